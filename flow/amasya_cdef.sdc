# ============================================================================
# amasya_cdef.sdc
# Flow constraints: functional mode with the scan pins free
# ============================================================================

set MODE           func
set flow_scan_free 1

# A constraint that matches nothing stops the flow.
utl::teeStringBegin
source $::env(SDC_SOURCE)
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|no valid objects).*$} $sdc_messages unmatched]} {
  utl::error FLW 910 "Constraint matches nothing: $unmatched"
}

# The flow leaves scan_en and test_mode free so that shift paths get hold
# repair, but both change only between shift and capture at the 5 ns test
# clock. Their own paths are bounded to that period, as sign-off holds both
# constant in each mode.
set_max_delay 5000 -from [get_ports {scan_en test_mode}]
