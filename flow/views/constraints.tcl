# ============================================================================
# constraints.tcl
# Constraints of one mode, with or without input drive
# ============================================================================

# Sourced by liberty.tcl and check_flat.tcl with MODE set. VIEWS_INPUTS is
# "driven" to read the constraints as sign-off does, or "ideal" to leave out
# their set_driving_cell and set_input_transition, so that every input,
# clocks included, switches with zero transition and no driver delay.
set clock_tree_built 1
set inputs $::env(VIEWS_INPUTS)
if {$inputs ni {driven ideal}} {
  error "VIEWS_INPUTS must be driven or ideal, not $inputs"
}

# Input drive left out
set drive_commands {set_driving_cell set_input_transition}
set drive_skipped 0
if {$inputs eq "ideal"} {
  foreach command $drive_commands {
    rename $command views_$command
    proc $command {args} {
      incr ::drive_skipped
    }
  }
}

source constraints/amasya_cdef.sdc

if {$inputs eq "ideal"} {
  foreach command $drive_commands {
    rename $command {}
    rename views_$command $command
  }
  utl::info FLW 990 "Constraints read with ideal inputs, $drive_skipped drive commands left out"
}
set_propagated_clock [all_clocks]
