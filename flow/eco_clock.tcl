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
# The stage reads the router's own result (5_3_fillcell.odb) and writes only
# the list of swaps, 5_4_eco_clock_swaps.txt, one line of cell, routed
# master and new master each. eco.tcl makes them before it times anything,
# and lists them with its own swaps for eco_apply.tcl.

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

# ============================================================================
# Leads
# ============================================================================

set lead_middle 10.0
set lead_low    3.0
set lead_high   17.0
set sizes       {BUFx12 BUFx16f BUFx24}
set slew_limit  60.0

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
  if {$best ne $start} {
    incr macro_swaps
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $best {} best_layout
  if {$best_layout ne $layout} {
    incr macro_resized
  }
  utl::report [format "ECO macro clock %s: %s -> %s, lead %.1f -> %.1f ps, slew at SS %.1f -> %.1f ps" \
    [get_full_name $macro_pin] $start $best $first_lead $best_lead $first_slew $best_slew]
  if {$best_slew > $slew_limit} {
    utl::warn FLW 979 [format "Clock slew %.1f ps at SS at %s is over %.0f ps." \
      $best_slew [get_full_name $macro_pin] $slew_limit]
  }
}
utl::report "ECO macro clock swaps $macro_swaps, of which resized $macro_resized"

# ============================================================================
# Result
# ============================================================================

set handle [open $::env(OBJECTS_DIR)/5_4_eco_clock_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $routed_masters [$inst getName]] ne $master} {
    puts $handle [list [$inst getName] [dict get $routed_masters [$inst getName]] $master]
  }
}
close $handle
utl::report "ECO wrote $::env(OBJECTS_DIR)/5_4_eco_clock_swaps.txt"
