# ============================================================================
# clock_balance.tcl
# Delay buffers at the roots of early clock branches
# ============================================================================

# The tree builder balances the clock gates' branches against the register
# tree only coarsely, and the register tree's leaves spread by about 75 ps.
# Each early branch gets a chain of buffers at its root until it meets the
# target: first the whole register tree and the gates' branches against the
# latest of them, then each leaf of the register tree and each gate's branch
# against the 98th percentile, so that a few late leaves do not set it.
# This file is sourced inside a procedure, so the settings are global.
set block                  [ord::get_db_block]
set ::clock_balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set ::clock_balance_delay  22.0
set ::clock_balance_margin 12.0
set ::clock_balance_chain  6

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}

# Registers and clock gates below a net, through buffers only.
proc branch_sinks {net} {
  set registers {}
  set gates     {}
  set nets      [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $name]} {
        lappend registers $iterm
      } elseif {[regexp {^ICG} $name]} {
        lappend gates $inst
      } elseif {[regexp {^BUFx} $name]} {
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $registers $gates]
}

# Register clock pins as the timer names them, by database pin.
set ::clock_balance_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set ::clock_balance_pins [sta::sta_to_db_pin $pin] $pin
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set pin [dict get $::clock_balance_pins $iterm]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# ============================================================================
# Branches
# ============================================================================

# A branch is named by the input pins that its delay chain goes in front of:
# a clock gate's clock pin, or the pin of the clock port's net that leads to
# the registers without a clock gate.
set clock_net   [[$block findBTerm clk] getNet]
set root_branch {}
set branches    {}
set gates       {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
    continue
  }
  set inst   [$iterm getInst]
  set output [output_iterm $inst]
  if {![regexp {^BUFx} [[$inst getMaster] getName]] || $output eq "NULL"} {
    continue
  }
  lassign [branch_sinks [$output getNet]] registers found_gates
  lappend gates {*}$found_gates
  if {[llength $registers] && ![llength $found_gates]} {
    set root_branch [list root [list $iterm] $registers]
  }
}
foreach gate [lsort -unique $gates] {
  set net [[output_iterm $gate] getNet]
  lassign [branch_sinks $net] registers found_gates
  if {![llength $registers]} {
    continue
  }
  # The chain goes in front of the gate's clock pin, which keeps the gate's
  # enable check as late as its registers allow.
  lappend branches [list [$gate getName] [list [$gate findITerm CLK]] $registers]
}
if {![llength $root_branch] || ![llength $branches]} {
  utl::error FLW 930 "The register tree or the clock gates' branches were not found."
}
set gate_branches $branches

# ============================================================================
# Delay chains
# ============================================================================

proc report_spread {branches label} {
  set means [lmap branch $branches {mean_arrival [lindex $branch 2]}]
  utl::info FLW 931 [format "%s: %d branches, means %.1f to %.1f ps" $label \
    [llength $branches] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  return $means
}

# Puts a chain of count buffers in front of the loads. The chain is driven
# from the loads' old net and drives a new one, which takes the loads over.
proc delay_chain {loads count} {
  set block    [ord::get_db_block]
  set location [[[lindex $loads 0] getInst] getLocation]
  set feed     [[lindex $loads 0] getNet]
  for {set step 0} {$step < $count} {incr step} {
    set name   [incr ::clock_balance_count]
    set buffer [odb::dbInst_create $block $::clock_balance_master "clock_balance_buffer_$name"]
    set net    [odb::dbNet_create $block "clock_balance_$name"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  foreach load $loads {
    $load disconnect
    $load connect $feed
  }
}

proc balance {branches label percentile} {
  estimate_parasitics -placement
  set means  [report_spread $branches "$label, before"]
  set sorted [lsort -real $means]
  set target [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
  foreach branch $branches mean $means {
    set count [expr {min($::clock_balance_chain, int(round(($target - $mean) / $::clock_balance_delay)))}]
    if {$target - $mean >= $::clock_balance_margin && $count >= 1} {
      delay_chain [lindex $branch 1] $count
    }
  }
  estimate_parasitics -placement
  report_spread $branches "$label, after"
}

set ::clock_balance_count 0
balance [concat [list $root_branch] $gate_branches] "Register tree and gated branches" 1.0

# Leaves of the register tree: nets below it that drive registers, with the
# register pins as loads.
set leaf_branches {}
set nets [list [[lindex [lindex $root_branch 1] 0] getNet]]
for {set index 0} {$index < [llength $nets]} {incr index} {
  set registers {}
  foreach iterm [[lindex $nets $index] getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $name]} {
      lappend registers $iterm
    } elseif {[regexp {^BUFx} $name]} {
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  if {[llength $registers]} {
    lappend leaf_branches [list leaf $registers $registers]
  }
}
# Macro clock pins, each behind a buffer of its own (macro_clock.tcl). The
# chain goes in front of that buffer, which keeps driving the macro's large
# clock pin.
set macro_branches {}
for {set index 0} {[set net [$block findNet "macro_clock_$index"]] ne "NULL"} {incr index} {
  set twin [$block findInst "macro_clock_buffer_$index"]
  foreach pin [get_pins -of_objects [get_nets "macro_clock_$index"]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict set ::clock_balance_pins $iterm $pin
      lappend macro_branches [list macro [list [$twin findITerm A]] [list $iterm]]
    }
  }
}
if {[llength $macro_branches] != 22} {
  utl::error FLW 933 "Found [llength $macro_branches] macro clock pins behind their buffers, expected 22."
}

balance [concat $leaf_branches $gate_branches $macro_branches] \
  "Register tree leaves, gated branches and macros" 0.98

utl::info FLW 932 "Inserted $::clock_balance_count clock balance buffers."
