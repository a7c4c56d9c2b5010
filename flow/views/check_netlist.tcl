# ============================================================================
# check_netlist.tcl
# Netlist, parasitics and constraints as handed over, in OpenSTA
# ============================================================================

# sta -no_init -exit flow/views/check_netlist.tcl, with VIEWS_LIBS (the
# corner's Liberty files), VIEWS_NETLIST, VIEWS_SPEF, VIEWS_SDC and
# VIEWS_FLAT (the figures of check_flat.tcl at the same mode and corner).
# The worst slacks must equal the flat ones of the final database.

# The written constraints round their values to 0.001 ps.
set tolerance 0.01

source $::env(VIEWS_FLAT)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design amasya_cdef
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

set faults {}
foreach side {max min} {
  set label [dict get {max setup min hold} $side]
  set views [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set flat  [dict get $flat_worst $side]
  set difference [expr {$views - $flat}]
  puts [format "Worst %s slack %s %s: views %.3f ps, flat %.3f ps, difference %.3f ps" \
    $label $flat_mode $flat_corner $views $flat $difference]
  if {abs($difference) > $tolerance} {
    lappend faults [format "%s slack differs by %.3f ps" $label $difference]
  }
}

if {[llength $faults]} {
  puts "FAIL netlist_timing: [join $faults {, }]"
  exit 1
}
puts "PASS netlist_timing"
