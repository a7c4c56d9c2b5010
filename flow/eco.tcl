# ============================================================================
# eco.tcl
# Slew and hold repair on the routed design: swaps, then buffer list
# ============================================================================

# The three threshold-voltage flavours of a cell share one layout apart from
# the implant layers (the kit's three cell LEFs differ only there), so a
# swap keeps every pin, every wire and every cell's place. The stage swaps
# first, and lists what swaps cannot mend for a buffer: a slew miss whose
# driver is already at its fastest flavour, and a hold miss whose path has no
# cell left to slow.
#
# The stage reads the router's own result (5_3_fillcell.odb, which the stock
# flow copies unchanged to 5_route.odb) and writes the list of swaps and the
# list of buffers; eco_apply.tcl then writes 5_route.odb, the database that
# the finishing stages read. Its input is never overwritten, so the stage
# can run again.

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design 5_3_fillcell.odb 5_route.sdc
source [file join $::env(FLOW_DIR) cell_names.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Masters as routed, against which the swap list is written
set block_masters [dict create]
foreach inst [$block getInsts] {
  dict set block_masters [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Routed parasitics
# ============================================================================

# The routed wires are extracted before any clock swap, because a resized
# macro clock buffer's output pin no longer meets the routed wire: run 20's
# extraction after the swaps left the two resized buffers out of their nets,
# which then lost about 10 ps of wire delay at FF, so that the stage read
# 8.7 ps of hold at line macro 3 where sign-off found 0.2 ps. The block's
# own extraction data are then dropped. This session's database is not
# written (see the end of the script).
set spef_file $::env(OBJECTS_DIR)/5_4_eco.spef
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $spef_file
foreach net [$block getNets] {
  $net destroyParasitics
}

# ============================================================================
# Macro clock swaps
# ============================================================================

# Macro clock buffers take the flavour that eco_clock.tcl chose for their
# lead, before this session times anything, so that the hold repair below
# sees the final clock. A swap in the clock tree within this session left
# the timer in a state in which it crashed later (STA, in Path::vertex)
# while it listed the hold endpoints (a trial on run 14's routed
# database).
set clock_swaps 0
set handle [open $::env(OBJECTS_DIR)/5_4_eco_clock_swaps.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    utl::error FLW 974 "Clock swap list: $name is not $old in the routed database."
  }
  replace_cell $name $new
  incr clock_swaps
}
close $handle
utl::report "ECO macro clock swaps applied $clock_swaps"

# Delay buffers in front of macro clock buffers, as eco_clock.tcl chose them.
# Their short nets have no extracted parasitics in this session.
set clock_delays 0
set handle [open $::env(OBJECTS_DIR)/5_4_eco_clock_delays.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name chain
  set input [get_pins "$name/A"]
  lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
  foreach master $chain {
    insert_buffer -buffer_cell $master -load_pins $input \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_clock_delay -net_name eco_clock_delay_net
    incr clock_delays
  }
}
close $handle
utl::report "ECO clock delay buffers inserted $clock_delays"

# Shift mode times the chain ports for hold at a minimum delay of 0, but the
# functional constraints that the database carries give them no hold check,
# so that run 08 kept a hold miss of 38 ps at SS from scan_in[6] in shift.
# The stage takes those two exceptions out, so that its hold repair covers
# both modes. It stops if a chain port is still untimed for hold.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
if {![llength [find_timing_paths -path_delay min -from [get_ports {scan_in[0]}]]]} {
  utl::error FLW 962 "The chain inputs are still without hold checks."
}

# Timing figures at both corners: worst and total slack and the number of
# failing endpoints for setup and hold, and slew and capacitance misses
proc report_eco {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      sta::redirect_string_begin
      report_checks -scenes $corner -path_delay $min_max -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0 -format end
      set endpoints 0
      foreach line [split [sta::redirect_string_end] "\n"] {
        if {[regexp {\s-[0-9.]+( \(VIOLATED\))?\s*$} $line]} {
          incr endpoints
        }
      }
      utl::report [format "ECO %-6s %-4s %-5s WNS %8.1f ps  TNS %10.1f ps  endpoints %5d" \
        $stage $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]] $endpoints]
    }
  }
  utl::report [format "ECO %-6s slew %d  capacitance %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ============================================================================
# Timing on the routed parasitics
# ============================================================================

# The parasitics were extracted above, before the clock swaps. The timer
# reads them back from the SPEF for both corners.
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $spef_file
}
report_eco before

# ============================================================================
# Swaps
# ============================================================================

# Master of another flavour of a cell, or "" where the kit has none
proc flavour {inst vt} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base]} {
    return ""
  }
  if {[[ord::get_db] findMaster $base$vt] eq "NULL"} {
    return ""
  }
  return $base$vt
}

proc swap {inst master reason} {
  utl::report "ECO swap [$inst getName] [[$inst getMaster] getName] -> $master ($reason)"
  replace_cell [$inst getName] $master
}

# ----------------------------------------------------------------------------
# Slew: drivers to the fastest flavour
# ----------------------------------------------------------------------------

# Each round takes the pins over their slew limit at the slow corner and
# gives the cell that drives each of them its fastest flavour. Routed run 09
# had 48 such pins at SS, on the line-bank gather, all driven by LVT and RVT
# cells. The flow's list of cells not to use does not apply: it keeps the
# tools from choosing a cell, and a swap keeps the cell that is there.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -scenes slow -max_slew -violators -max_count 1000000 -no_line_splits
  set pins {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

set slew_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set swapped 0
  foreach name [slew_violators] {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[string match *_SL [[$inst getMaster] getName]]} {
        continue
      }
      set master [flavour $inst SL]
      if {$master ne ""} {
        swap $inst $master "slew at [get_full_name [get_pins $name]]"
        incr swapped
      }
    }
  }
  incr slew_swaps $swapped
  if {!$swapped} {
    break
  }
}
utl::report "ECO slew swaps $slew_swaps"
report_eco slew

# ----------------------------------------------------------------------------
# Hold: cells on short paths to a slower flavour
# ----------------------------------------------------------------------------

# Each round takes the worst path to every endpoint under the hold margin at
# the fast corner and slows the first cell along it that has room: the
# launching flip-flop first, then the cells after it. A cell has room when
# its setup slack at the slow corner stays at 50 ps or more, and it moves
# one flavour a round (SLVT to LVT, LVT to RVT). Routed run 09 missed hold by
# 8.6 ps on two scan hops (u_pixel_window.nxt_col_ok[2] and [4]), whose
# launching flip-flops have hundreds of picoseconds of setup slack.
set hold_margin 2.0
set setup_room  50.0
set slower [dict create SL L L R]

# Worst setup slack at the cell's outputs in ps; an output on no timed path
# has all the room there is.
proc setup_slack {sta_inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $sta_inst -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  # The cells along each short path are listed before any swap, because a
  # swap invalidates the timer's paths.
  set paths {}
  foreach path_end [find_timing_paths -scenes fast -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $hold_margin] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port]} {
        lappend cells [get_cells -of_objects $pin]
      }
    }
    lappend paths [list [get_full_name [$path_end pin]] $cells]
  }
  set swapped 0
  set done {}
  foreach path $paths {
    lassign $path endpoint cells
    foreach sta_inst $cells {
      set inst [sta::sta_to_db_inst $sta_inst]
      if {[$inst getName] in $done} {
        break
      }
      if {![regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> vt] || ![dict exists $slower $vt]} {
        continue
      }
      set master [flavour $inst [dict get $slower $vt]]
      if {$master eq "" || [setup_slack $sta_inst] < $setup_room} {
        continue
      }
      swap $inst $master "hold at $endpoint"
      lappend done [$inst getName]
      incr swapped
      break
    }
  }
  incr hold_swaps $swapped
  if {!$swapped} {
    break
  }
}
utl::report "ECO hold swaps $hold_swaps"
# In this session the timer's worst slack after the swaps is not to be
# trusted: on run 09 it gave -1,004.7 ps of setup at SS with no failing
# endpoint in report_checks, while a fresh session on the written database
# gave +7.3 ps. The figures after the ECO come from the finishing stages and
# from sign-off.
report_eco after

# ============================================================================
# Misses left for buffers
# ============================================================================

# Run 11 missed hold at sign-off by 0.3 ps on an endpoint that this stage
# had already mended by a swap, so the buffers take a wider margin than the
# swaps. A hold buffer goes only where the endpoint keeps 100 ps of setup
# slack at the slow corner, since the buffer adds to the setup path as well.
# Run 14 missed hold at sign-off by 1.1 ps at FF on a regfile data input
# that this stage read at 4 ps or more, so the margin is 8 ps.
set buffer_hold_margin 8.0
set buffer_setup_room  100.0

set buffers {}
foreach name [slew_violators] {
  lappend buffers [list slew $name]
}
# The endpoints are all listed before any setup slack is read. Reading a
# slack brings the timer up to date after the swaps, which frees the paths
# of the path ends not yet visited: on run 14's routed database with the
# 8 ps margin, the next path end's pin then crashed the timer (STA, in
# Path::vertex). The slack of a path end itself is not read either: after
# the swaps, reading it crashed the timer on run 12.
set hold_pins {}
foreach path_end [find_timing_paths -scenes fast -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $buffer_hold_margin] {
  lappend hold_pins [get_full_name [$path_end pin]]
}
foreach name $hold_pins {
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  if {[string is double -strict $setup] && $setup < $buffer_setup_room} {
    utl::warn FLW 968 "Hold at [get_full_name $pin] left: setup slack $setup ps."
    continue
  }
  lappend buffers [list hold [get_full_name $pin]]
}
foreach buffer $buffers {
  utl::report "ECO buffer for [join $buffer]"
}

set changed 0
foreach inst [$block getInsts] {
  if {[dict exists $block_masters [$inst getName]] &&
      [dict get $block_masters [$inst getName]] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $block_masters] + $clock_delays} {
  utl::error FLW 963 "The ECO added or removed cells."
}
utl::report "ECO cells swapped $changed"

# ============================================================================
# Result
# ============================================================================

# The extraction above is the one step of this session that touches the
# routed wires, and a database written from such a session on run 09 lost
# 31 small M2 end patches in its GDS (sign-off's lvs check found them). This session
# therefore writes only the list of swaps, and eco_apply.tcl makes them on a
# fresh copy of the routed database.
set handle [open $::env(OBJECTS_DIR)/5_4_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $block_masters [$inst getName]] &&
      [dict get $block_masters [$inst getName]] ne $master} {
    puts $handle [list [$inst getName] [dict get $block_masters [$inst getName]] $master]
  }
}
close $handle
utl::report "ECO wrote $::env(OBJECTS_DIR)/5_4_eco_swaps.txt"

set handle [open $::env(OBJECTS_DIR)/5_4_eco_buffers.txt w]
foreach buffer $buffers {
  puts $handle $buffer
}
close $handle
utl::report "ECO wrote $::env(OBJECTS_DIR)/5_4_eco_buffers.txt ([llength $buffers] buffers)"
