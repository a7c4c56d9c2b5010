# ============================================================================
# eco_clock.tcl
# Macro clock buffers' flavour for the lead, on the routed design
# ============================================================================

# The clock-tree stage sizes each macro clock buffer for a lead of 10 ps
# over the mean arrival at the registers that launch into the macro, on
# estimated wires; once routed, the pins moved by up to 10 ps from that
# (run 15 record). Here each macro buffer takes the flavour of its own cell
# (the same layout, so no wire changes) whose lead, read on the routed
# parasitics at SS as the clock report reads it, lies nearest the middle of
# the specification's window of 0 to 20 ps.
#
# Where no flavour brings the lead inside 3 to 17 ps, the buffer takes the
# next size of the tree's own ladder (BUFx12, BUFx16f, BUFx24) in the
# direction needed, in each flavour, and keeps the lead nearest the middle.
# A choice must keep the clock slew at the pin within the specification's
# 60 ps, read at SS, which bounds the typical figure that the limit names.
# On run 19 the two buffers of line macros 2 and 3 were already BUFx12 in
# SLVT and led by 0.3 and -0.5 ps here, since routing had taken about 11 ps
# of the 12.0 and 10.2 ps that the tree had set on estimated wires. A
# larger cell no longer fits its place, so eco_apply.tcl legalizes it and
# routes its two clock nets again.
#
# A macro buffer that is already at its slowest choice and still leads by
# more than 17 ps gets one or two small buffers in front of its input. Run
# 21's routed pins of line macros 4, 5 and 7 led by 34 to 41 ps with BUFx12
# in RVT, because its leaf wires of at most 8 um were about 20 ps faster than
# the tree stage's estimate.
#
# Before the leads, the stage brings the latest register clock pin under
# the insertion delay target (see below).
#
# The stage reads the router's own result (5_3_fillcell.odb) and writes the
# list of swaps, 5_4_eco_clock_swaps.txt, one line of cell, routed master
# and new master each, and the list of delay buffers,
# 5_4_eco_clock_delays.txt, one line of macro buffer and the masters in front
# of it, from its driver down. eco.tcl makes both before it times anything,
# and eco_apply.tcl makes them on the routed database.

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design 5_3_fillcell.odb 5_route.sdc
source [file join $::env(FLOW_DIR) cell_names.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Routed parasitics, as eco.tcl reads them
# ============================================================================

set spef_file $::env(OBJECTS_DIR)/5_4_eco_clock.spef
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $spef_file
foreach net [$block getNets] {
  $net destroyParasitics
}
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $spef_file
}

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

# Mean of the early and late arrival of the rising clock at a pin at SS, in
# ps, or "" where the clock does not reach it
proc slow_clock_arrival {pin} {
  set times {}
  foreach min_max {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow .*clock prop} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] < 2} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e12}]
}

# Worst clock slew at a pin in ps, the slow corner's
proc pin_slew {pin} {
  sta::find_timing_cmd 0
  return [get_property $pin slew_max]
}

# ============================================================================
# Insertion delay
# ============================================================================

# Run 21's latest registers read 357.8 ps at SS against the 350 ps limit.
# They sat under one tap (clock_htree_tap_0_4) that drives 17 cluster
# buffers, most of them followed by clock gates. Each round takes the latest
# register and tries the next size of each clock cell on its path from the
# H-tree node above its tap down, in its own flavour, and keeps the one that
# most lowers the registers' total excess over the target. Many gates end
# within a picosecond of each other, so the latest arrival alone does not
# move until the last of them is mended. The target leaves 8 ps for the
# route of the resized cells' nets.
set insertion_target 342.0
set late_window      25.0
set tree_rounds      30
set buffer_ladder    {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
set gate_ladder      {ICGx3 ICGx4 ICGx5}

proc next_size {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> layout vt]} {
    return ""
  }
  foreach ladder [list $::buffer_ladder $::gate_ladder] {
    set index [lsearch -exact $ladder $layout]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      return [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$vt
    }
  }
  return ""
}

# Clock cells from a register clock pin up to the H-tree node above its tap
proc clock_path_cells {pin} {
  set cells {}
  set above_tap 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend cells $cell
    if {$above_tap} {
      break
    }
    if {[string match clock_htree_tap_* [get_full_name $cell]]} {
      set above_tap 1
    }
    set pin ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $input lib_pin_name] in {A CLK}} {
        set pin $input
      }
    }
    if {$pin eq ""} {
      break
    }
  }
  return $cells
}

sta::find_timing_cmd 0
set port_time [slow_clock_arrival [sta::get_port_pin [get_ports clk]]]
if {$port_time eq ""} {
  set port_time 0.0
}

# Latest of the given register clock pins: latency in ps, its pin and the
# sum of the latencies over the target
proc latest_register {pins} {
  sta::find_timing_cmd 0
  set latest -1e9
  set latest_pin ""
  set excess 0.0
  foreach pin $pins {
    set time [slow_clock_arrival $pin]
    if {$time eq ""} {
      continue
    }
    set latency [expr {$time - $::port_time}]
    if {$latency > $latest} {
      set latest $latency
      set latest_pin $pin
    }
    if {$latency > $::insertion_target} {
      set excess [expr {$excess + $latency - $::insertion_target}]
    }
  }
  return [list $latest $latest_pin $excess]
}

set registers {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match fake* $master] && ![string match ICG* $master]} {
    lappend registers $pin
  }
}
set first_latest [lindex [latest_register $registers] 0]
set late {}
foreach pin $registers {
  set time [slow_clock_arrival $pin]
  if {$time ne "" && $time - $port_time > $first_latest - $late_window} {
    lappend late $pin
  }
}
utl::report [format "ECO insertion delay at SS %.1f ps, %d registers within %.0f ps of it" \
  $first_latest [llength $late] $late_window]

set tree_resized 0
for {set round 1} {$round <= $tree_rounds} {incr round} {
  lassign [latest_register $late] latest latest_pin excess
  if {$latest <= $insertion_target} {
    break
  }
  set best        ""
  set best_excess [expr {$excess - 1.0}]
  foreach cell [clock_path_cells $latest_pin] {
    set name   [get_full_name $cell]
    set master [get_property $cell ref_name]
    set bigger [next_size $master]
    if {$bigger eq ""} {
      continue
    }
    replace_cell $name $bigger
    lassign [latest_register $late] time - trial_excess
    replace_cell $name $master
    if {$trial_excess < $best_excess} {
      set best        [list $name $master $bigger $time]
      set best_excess $trial_excess
    }
  }
  if {$best eq ""} {
    utl::warn FLW 980 [format "No larger clock cell lowers the latest arrival %.1f ps at %s." \
      $latest [get_full_name $latest_pin]]
    break
  }
  lassign $best name master bigger time
  replace_cell $name $bigger
  incr tree_resized
  utl::report [format "ECO clock cell %s: %s -> %s, latest register %.1f -> %.1f ps, excess %.0f -> %.0f ps" \
    $name $master $bigger $latest $time $excess $best_excess]
}
lassign [latest_register $late] latest latest_pin
utl::report [format "ECO insertion delay at SS %.1f -> %.1f ps (%s), %d clock cells resized" \
  $first_latest $latest [get_full_name $latest_pin] $tree_resized]
if {$latest > $insertion_target} {
  utl::warn FLW 981 [format "Insertion delay %.1f ps at SS is over the target of %.0f ps." \
    $latest $insertion_target]
}

# ============================================================================
# Leads
# ============================================================================

set lead_middle 10.0
set lead_low    3.0
set lead_high   17.0
set sizes       {BUFx12 BUFx16f BUFx24}
set slew_limit  60.0

# Delay buffers, about 6 to 23 ps at SS in front of a BUFx12 (run 21)
set delay_masters {BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set delay_count   2
set delays        {}

# Lead of a macro clock pin over the mean of its launching registers in ps
proc macro_lead {macro_pin launch} {
  sta::find_timing_cmd 0
  set pin_time [slow_clock_arrival $macro_pin]
  set times {}
  foreach pin $launch {
    set time [slow_clock_arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {$pin_time eq "" || ![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $pin_time}]
}

# Clock pins of the registers that launch into the data inputs timed
# against one macro clock pin (as clock_leaves.tcl finds them)
proc macro_launch_pins {clock_pin} {
  set inputs {}
  set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      lappend inputs [$edge to_pin]
    }
  }
  $edges finish
  if {![llength $inputs]} {
    return {}
  }
  set pins {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      lappend pins $pin
    }
  }
  return $pins
}

set macro_swaps   0
set macro_resized 0
foreach inst [$block getInsts] {
  if {![string match clock_macro_* [$inst getName]]} {
    continue
  }
  set macro_pin ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set macro_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set launch [macro_launch_pins $macro_pin]
  set start [[$inst getMaster] getName]
  set best $start
  set best_lead [macro_lead $macro_pin $launch]
  if {$best_lead eq ""} {
    utl::warn FLW 973 "No lead for [get_full_name $macro_pin]; its buffer keeps $start."
    continue
  }
  set first_lead $best_lead
  set first_slew [pin_slew $macro_pin]
  set best_slew  $first_slew
  set slew_cap   [expr {max($slew_limit, $first_slew)}]
  foreach vt {R L SL} {
    set master [flavour $inst $vt]
    if {$master eq "" || $master eq $start} {
      continue
    }
    replace_cell [$inst getName] $master
    set lead [macro_lead $macro_pin $launch]
    set slew [pin_slew $macro_pin]
    if {$lead ne "" && $slew <= $slew_cap && abs($lead - $lead_middle) < abs($best_lead - $lead_middle)} {
      set best $master
      set best_lead $lead
      set best_slew $slew
    }
  }

  # Next sizes, one at a time
  regsub {_ASAP7_75t_(R|L|SL)$} $start {} layout
  set index [lsearch -exact $sizes $layout]
  if {$index >= 0 && ($best_lead < $lead_low || $best_lead > $lead_high)} {
    if {$best_lead < $lead_low} {
      set steps [lrange $sizes [expr {$index + 1}] end]
    } else {
      set steps [lreverse [lrange $sizes 0 [expr {$index - 1}]]]
    }
    foreach step $steps {
      foreach vt {R L SL} {
        set master ${step}_ASAP7_75t_$vt
        if {[[ord::get_db] findMaster $master] eq "NULL"} {
          continue
        }
        replace_cell [$inst getName] $master
        set lead [macro_lead $macro_pin $launch]
        set slew [pin_slew $macro_pin]
        if {$lead ne "" && $slew <= $slew_cap && abs($lead - $lead_middle) < abs($best_lead - $lead_middle)} {
          set best $master
          set best_lead $lead
          set best_slew $slew
        }
      }
      if {$best_lead >= $lead_low && $best_lead <= $lead_high} {
        break
      }
    }
  }

  if {[[$inst getMaster] getName] ne $best} {
    replace_cell [$inst getName] $best
  }

  # Delay buffers in front of a buffer that still leads too far
  set chain {}
  set input [get_pins "[$inst getName]/A"]
  lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  while {$best_lead > $lead_high && [llength $chain] < $delay_count} {
    set buffer [insert_buffer -buffer_cell [lindex $delay_masters 0] -load_pins $input \
                  -location $location -buffer_name eco_clock_delay -net_name eco_clock_delay_net]
    set buffer_name [get_full_name $buffer]
    set choice ""
    set choice_lead $best_lead
    foreach master $delay_masters {
      replace_cell $buffer_name $master
      set lead [macro_lead $macro_pin $launch]
      set slew [pin_slew $macro_pin]
      if {$lead ne "" && $slew <= $slew_cap && abs($lead - $lead_middle) < abs($choice_lead - $lead_middle)} {
        set choice $master
        set choice_lead $lead
        set best_slew $slew
      }
    }
    if {$choice eq ""} {
      utl::error FLW 982 "No delay buffer brings the lead at [get_full_name $macro_pin] nearer $lead_middle ps."
    }
    replace_cell $buffer_name $choice
    lappend chain $choice
    set best_lead $choice_lead
  }
  if {[llength $chain]} {
    lappend delays [list [$inst getName] $chain]
  }

  if {$best ne $start} {
    incr macro_swaps
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $best {} best_layout
  if {$best_layout ne $layout} {
    incr macro_resized
  }
  utl::report [format "ECO macro clock %s: %s -> %s%s, lead %.1f -> %.1f ps, slew at SS %.1f -> %.1f ps" \
    [get_full_name $macro_pin] $start $best [expr {[llength $chain] ? " after [join $chain { and }]" : ""}] \
    $first_lead $best_lead $first_slew $best_slew]
  if {$best_slew > $slew_limit} {
    utl::warn FLW 979 [format "Clock slew %.1f ps at SS at %s is over %.0f ps." \
      $best_slew [get_full_name $macro_pin] $slew_limit]
  }
}
utl::report "ECO macro clock swaps $macro_swaps, of which resized $macro_resized, delay buffers in front of [llength $delays]"

# ============================================================================
# Result
# ============================================================================

set handle [open $::env(OBJECTS_DIR)/5_4_eco_clock_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $routed_masters [$inst getName]] &&
      [dict get $routed_masters [$inst getName]] ne $master} {
    puts $handle [list [$inst getName] [dict get $routed_masters [$inst getName]] $master]
  }
}
close $handle
utl::report "ECO wrote $::env(OBJECTS_DIR)/5_4_eco_clock_swaps.txt"

set handle [open $::env(OBJECTS_DIR)/5_4_eco_clock_delays.txt w]
foreach delay $delays {
  puts $handle $delay
}
close $handle
utl::report "ECO wrote $::env(OBJECTS_DIR)/5_4_eco_clock_delays.txt"
