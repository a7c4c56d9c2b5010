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

# Shift mode times the chain ports for hold at a minimum delay of 0, which
# the functional constraints leave out. The flow repairs hold in one mode,
# so it takes those two exceptions out again.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]

# Fanout bound for repair before routing only. Run 07 lost 190 ps at global
# route on a register driving 85 loads, which placement had left unbuffered.
set_max_fanout 32 [current_design]
