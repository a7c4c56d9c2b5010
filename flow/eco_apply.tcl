# ============================================================================
# eco_apply.tcl
# The ECO stage's threshold-voltage swaps, made on the routed database
# ============================================================================

# Reads the router's own result (5_3_fillcell.odb) without extracting it,
# swaps each cell that eco.tcl listed to its new flavour, and writes
# 5_route.odb. Each line of the list holds the cell, its master in the
# routed database and its new master. A cell whose master differs from the
# list, or a new master with another layout, stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# The same names as in eco.tcl, which renamed cells apart from nets before
# its extraction
source [file join $::env(FLOW_DIR) cell_names.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set swaps 0
set handle [open $::env(OBJECTS_DIR)/5_4_eco_swaps.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 964 "The routed database has no cell $name."
  }
  if {[[$inst getMaster] getName] ne $old} {
    utl::error FLW 965 "$name is [[$inst getMaster] getName] in the routed database, not $old."
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_layout
  regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_layout
  set master [$db findMaster $new]
  if {$master eq "NULL" || $old_layout ne $new_layout} {
    utl::error FLW 966 "$name: $new is not another flavour of $old."
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 967 "$name could not take $new."
  }
  incr swaps
}
close $handle
utl::report "ECO applied $swaps swaps"
log_cmd write_db $::env(RESULTS_DIR)/5_route.odb
