# ============================================================================
# clock_macro_trim.tcl
# Macro clock buffers sized for a small lead
# ============================================================================

# The macro clock pins load their leaf buffers with 25 fF, the registers that
# drive a macro sit on leaves of their own, and the tree arrives at each leaf
# a little differently. Each macro's buffer is therefore sized once the tree
# exists, so that the pin leads the mean of its launching registers by the
# target below, lags them as little as the sizes allow, and stays within the
# specification's 20 ps.

# The target is the middle of the specification's window, since the routed
# wires move each pin by up to about 10 ps from the tree stage's estimate.
set lead_target 10e-12
set sizes {BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
           BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# On the drawn H-tree the macro buffers hang on their taps and arrive early,
# and in a trial the loop took BUFx3 and BUFx4f, whose edge at the 25 fF
# pin was 93.9 ps at SS (about 72 ps at TT against 60). There the sizes
# start at BUFx8.
# CLOCK_MACRO_FLOOR names another smallest size, for trials (run 15's
# BUFx8 left 91.0 ps of clock slew at SS at line macro 6 once routed).
if {[info exists ::env(CLOCK_HTREE)] && $::env(CLOCK_HTREE)} {
  set floor BUFx8_ASAP7_75t_SL
  if {[info exists ::env(CLOCK_MACRO_FLOOR)] && $::env(CLOCK_MACRO_FLOOR) ne ""} {
    set floor $::env(CLOCK_MACRO_FLOOR)
  }
  set sizes [lrange $sizes [lsearch -exact $sizes $floor] end]
}
# CLOCK_MACRO_SIZES replaces the list, slowest first, for trials: on the
# drawn H-tree with a BUFx12 floor every macro pin led its registers by 16
# to 36 ps at the tree stage, and a slower flavour of the same size delays
# the pin without weakening its edge.
if {[info exists ::env(CLOCK_MACRO_SIZES)] && $::env(CLOCK_MACRO_SIZES) ne ""} {
  set sizes $::env(CLOCK_MACRO_SIZES)
}

estimate_parasitics -placement
sta::find_timing_cmd 1

# ============================================================================
# Helpers
# ============================================================================

# Mean of the early and late rising arrival of the clock at a pin at SS,
# as the clock report reads it. The arrivals are brought up to date first:
# without that, each size of the loop below read the arrival of the size
# before it, and in run 08 every macro buffer ended at the largest size.
proc clock_arrival {pin} {
  sta::find_timing_cmd 0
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
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# launch_clock_pins comes from clock_leaves.tcl, read earlier in the stage.

proc macro_pin_of {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# ============================================================================
# Sizing
# ============================================================================

set block [ord::get_db_block]

# Mean arrival at a list of clock pins, or "" where none is timed
proc mean_arrival {pins} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# A macro buffer shares its parent net with other leaves, some of which
# clock the registers that launch into the macro, so each size changes their
# arrival too. The mean is therefore read again for every size tried (run
# 15's trim read it once per macro, and its leads differed from the clock
# report's by up to 13 ps), and the sizing makes three passes, since a
# later macro's size moves the leaves of an earlier one (by up to 4 ps on
# the drawn H-tree).
set macros {}
foreach inst [$block getInsts] {
  if {![string match clock_macro_* [$inst getName]]} {
    continue
  }
  set macro_pin [macro_pin_of $inst]
  set launch [launch_clock_pins $macro_pin]
  if {![llength $launch]} {
    utl::warn FLW 935 "No launching registers found for [get_full_name $macro_pin]; its buffer keeps its size."
    continue
  }
  lappend macros [list $inst $macro_pin $launch]
}

# A master swap through the database drops the estimated parasitics of the
# cell's nets, and the timer then reads them as ideal wires: on the drawn
# H-tree the trim read line macro 4's pin 15 ps earlier than a new session
# on the same database did, and the registers under the same tap earlier
# too (run 15 record). Both nets are estimated again after every swap.
proc swap_size {inst size} {
  $inst swapMaster [[ord::get_db] findMaster $size]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      estimate_net $net
    }
  }
}

# Lead in seconds of a macro pin over its launching registers, or ""
proc macro_lead {macro_pin launch} {
  set time [clock_arrival $macro_pin]
  set mean [mean_arrival $launch]
  if {$time eq "" || $mean eq ""} {
    return ""
  }
  return [expr {$mean - $time}]
}

# Smallest size whose lead reaches the target, else the largest
proc size_for_lead {inst macro_pin launch} {
  set sizes $::clock_trim_sizes
  set chosen [lindex $sizes end]
  foreach size $sizes {
    swap_size $inst $size
    set lead [macro_lead $macro_pin $launch]
    if {$lead ne "" && $lead >= $::clock_trim_target} {
      set chosen $size
      break
    }
  }
  swap_size $inst $chosen
  return [macro_lead $macro_pin $launch]
}

# A macro buffer that stays under half the target at its largest size
# hangs one level higher in the tree: on the net that feeds the buffer now
# driving it, which gives the clock about one buffer's delay earlier (on
# the drawn H-tree, line macro 4 lagged by 4.1 ps at BUFx24, all its
# launching registers on cluster buffers of the same tap). It goes back if
# its lead then lies further from the target. A driver left without loads
# is removed at the end.
proc input_driver {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc move_input {inst net} {
  set input [$inst findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  estimate_net $old
  estimate_net $net
}

# How far a lead lies from the window of 2 to 18 ps, then from the target:
# a lead inside the window beats any lead outside it.
proc lead_score {lead} {
  set outside [expr {max(0.0, 2e-12 - $lead, $lead - 18e-12)}]
  return [expr {$outside * 100 + abs($lead - $::clock_trim_target)}]
}

proc feed_higher {inst macro_pin launch lead} {
  set driver [input_driver $inst]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return $lead
  }
  set upper [[$driver findITerm A] getNet]
  set lower [[$inst findITerm A] getNet]
  set size  [[$inst getMaster] getName]
  move_input $inst $upper
  set higher [size_for_lead $inst $macro_pin $launch]
  if {$higher eq "" || [lead_score $higher] >= [lead_score $lead]} {
    move_input $inst $lower
    swap_size $inst $size
    return $lead
  }
  lappend ::clock_trim_left [$driver getName]
  utl::info FLW 934 [format "%s: lead %.1f ps at %s, fed one level higher, lead %.1f ps." \
    [get_full_name $macro_pin] [expr {$lead * 1e12}] $size [expr {$higher * 1e12}]]
  return $higher
}

proc estimate_net {net} {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "" || $sta_net eq "NULL"} {
    utl::error FLW 939 "The timer has no net [$net getName]."
  }
  est::estimate_parasitic_net $sta_net
}

set ::clock_trim_left   {}
set ::clock_trim_sizes  $sizes
set ::clock_trim_target $lead_target
set fed {}
for {set pass 1} {$pass <= 3} {incr pass} {
  foreach macro $macros {
    lassign $macro inst macro_pin launch
    set lead [size_for_lead $inst $macro_pin $launch]
    if {$pass < 3 && $lead ne "" && $lead < $lead_target / 2 && [$inst getName] ni $fed} {
      set before [[[$inst findITerm A] getNet] getName]
      set lead [feed_higher $inst $macro_pin $launch $lead]
      if {[[[$inst findITerm A] getNet] getName] ne $before} {
        lappend fed [$inst getName]
      }
    }
    set shown [expr {$lead eq "" ? "unknown" : [format %.1f [expr {$lead * 1e12}]]}]
    utl::info FLW 936 "[get_full_name $macro_pin]: [[$inst getMaster] getName], lead $shown ps over [llength $launch] registers (pass $pass)."
  }
}

# Tree buffers left without loads by the moves above
foreach name [lsort -unique $::clock_trim_left] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    utl::info FLW 933 "Clock buffer $name left without loads, removed."
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
