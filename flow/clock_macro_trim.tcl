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

set lead_target 8e-12
set sizes {BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
           BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# On the drawn H-tree the macro buffers hang on their taps and arrive early,
# and in a trial the loop took BUFx3 and BUFx4f, whose edge at the 25 fF
# pin was 93.9 ps at SS (about 72 ps at TT against 60). There the sizes
# start at BUFx8.
if {[info exists ::env(CLOCK_HTREE)] && $::env(CLOCK_HTREE)} {
  set sizes [lrange $sizes [lsearch -exact $sizes BUFx8_ASAP7_75t_SL] end]
}

estimate_parasitics -placement
sta::find_timing_cmd 1

# ============================================================================
# Helpers
# ============================================================================

# Latest rising arrival of the clock at a pin. The arrivals are brought up
# to date first: without that, each size of the loop below read the arrival
# of the size before it, and in run 08 every macro buffer ended at the
# largest size.
proc clock_arrival {pin} {
  sta::find_timing_cmd 0
  set times {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {clock prop} [$path tag]]} {
      lappend times [$path arrival]
    }
  }
  $paths finish
  return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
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
foreach inst [$block getInsts] {
  if {![string match clock_macro_* [$inst getName]]} {
    continue
  }
  set macro_pin [macro_pin_of $inst]
  set launch {}
  foreach pin [launch_clock_pins $macro_pin] {
    set time [clock_arrival $pin]
    if {$time ne ""} {
      lappend launch $time
    }
  }
  if {![llength $launch]} {
    utl::warn FLW 935 "No launching registers found for [get_full_name $macro_pin]; its buffer keeps its size."
    continue
  }
  set mean   [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  set target [expr {$mean - $lead_target}]

  # Smallest size whose arrival is not later than the target
  set chosen [lindex $sizes end]
  foreach size $sizes {
    $inst swapMaster [[ord::get_db] findMaster $size]
    set time [clock_arrival $macro_pin]
    if {$time ne "" && $time <= $target} {
      set chosen $size
      break
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $chosen]
  set time [clock_arrival $macro_pin]
  set lead [expr {$time eq "" ? "unknown" : [format %.1f [expr {($mean - $time) * 1e12}]]}]
  utl::info FLW 936 "[get_full_name $macro_pin]: $chosen, lead $lead ps over [llength $launch] registers."
}
