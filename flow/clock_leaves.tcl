# ============================================================================
# clock_leaves.tcl
# Leaf level of the core clock tree by placement cluster
# ============================================================================

# ORFS sources this file inside a procedure.
global clock_leaf_nets

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set leaf_sinks   14
set leaf_span    [expr {30 * $dbu}]
set gate_master  [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set leaf_master  [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
set macro_master [[ord::get_db] findMaster BUFx10_ASAP7_75t_SL]
set root_master  [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set clock_net    [[$block findBTerm clk] getNet]

# ============================================================================
# Helpers
# ============================================================================

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Median bisection along the longer side, into parts of equal count.
proc split_sinks {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [iterm_xy $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$axis == 0 ? $x : $y}] $sink]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $pair 1]
  }
  set low_parts [expr {$parts / 2}]
  set cut [expr {round([llength $ordered] * double($low_parts) / $parts)}]
  return [concat [split_sinks [lrange $ordered 0 [expr {$cut - 1}]] $low_parts] \
                 [split_sinks [lrange $ordered $cut end] [expr {$parts - $low_parts}]]]
}

# Clusters wider than the span, sinks of sparse logic, are halved again,
# down to single sinks: in run 08 a gate clone drove three registers spread
# over 46 um from one end, and its clock slew was 98.5 ps at TT against 60.
proc split_wide {clusters span} {
  set result {}
  foreach cluster $clusters {
    set xs {}
    set ys {}
    foreach sink $cluster {
      lassign [iterm_xy $sink] x y
      lappend xs $x
      lappend ys $y
    }
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$extent > $span && [llength $cluster] > 1} {
      set result [concat $result [split_wide [split_sinks $cluster 2] $span]]
    } else {
      lappend result $cluster
    }
  }
  return $result
}

proc place_at_centroid {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [iterm_xy $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  set box [[$inst getMaster] getWidth]
  set x [expr {$sum_x / [llength $sinks] - $box / 2}]
  set y [expr {$sum_y / [llength $sinks]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock pins of the registers that launch into the data inputs timed
# against one macro clock pin
proc launch_clock_pins {clock_pin} {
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
  return [get_fanin -to $inputs -startpoints_only -flat]
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
}

# ============================================================================
# Sinks of clk
# ============================================================================

set gates     {}
set registers {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend registers $iterm
  }
}
utl::info FLW 930 "clk drives [llength $gates] clock gates, [llength $registers] registers and [llength $macro_pins] macro clock pins."

set clock_leaf_nets {}
set clones 0

# ============================================================================
# Gated leaves
# ============================================================================

# A gate whose registers are spread over the floorplan is cloned, one copy per
# cluster, so that every gated leaf is one gate driving nearby registers.
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set parts    [expr {max(1, ([llength $sinks] + $leaf_sinks - 1) / $leaf_sinks)}]
  set clusters [split_wide [split_sinks $sinks $parts] $leaf_span]
  set enable   [[$gate findITerm ENA] getNet]
  set test     [[$gate findITerm SE] getNet]

  $gate swapMaster $gate_master
  place_at_centroid $gate [lindex $clusters 0]
  lappend clock_leaf_nets [$gated_net getName]

  for {set part 1} {$part < [llength $clusters]} {incr part} {
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_leaf$part"]
    set net   [odb::dbNet_create $block "[$gated_net getName]_leaf$part"]
    [$clone findITerm CLK] connect $clock_net
    [$clone findITerm ENA] connect $enable
    [$clone findITerm SE] connect $test
    [$clone findITerm GCLK] connect $net
    move_sinks [lindex $clusters $part] $net
    place_at_centroid $clone [lindex $clusters $part]
    lappend clock_leaf_nets [$net getName]
    incr clones
  }
}

# ============================================================================
# Ungated leaves
# ============================================================================

# Ungated registers get a buffer of the gate's delay, so that gated and
# ungated registers sit at the same depth of the tree.
set parts [expr {([llength $registers] + $leaf_sinks - 1) / $leaf_sinks}]
set index 0
foreach cluster [split_wide [split_sinks $registers $parts] $leaf_span] {
  set buffer [odb::dbInst_create $block $leaf_master "clock_leaf_$index"]
  set net    [odb::dbNet_create $block "clock_leaf_$index"]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  move_sinks $cluster $net
  place_at_centroid $buffer $cluster
  lappend clock_leaf_nets [$net getName]
  incr index
}

# ============================================================================
# Macro leaves
# ============================================================================

# Each macro clock pin has a leaf buffer of its own, sized after the build
# for a small lead over the registers that drive the macro. The buffer stands
# halfway between the pin and those registers, so that the tree reaches it
# among their leaves, but no further than macro_reach from the pin. The leaf
# wire drives the 25 fF pin alone, so its resistance sets the pin's edge: at
# 20 um the routed line macros saw 83.3 ps of clock slew at SS and 77.0 ps
# at FF, against 60 ps at TT (run 20). On the flow's clock wire model 8 um
# adds about 15 ps to the buffer's own edge.
set macro_reach [expr {8 * $dbu}]
foreach pin $macro_pins {
  set macro  [$pin getInst]
  set name   "clock_macro_[string map {. _} [$macro getName]]_[[$pin getMTerm] getName]"
  set launch {}
  foreach start [launch_clock_pins [get_pins "[$macro getName]/[[$pin getMTerm] getName]"]] {
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $start]]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [lindex [split [get_full_name $start] /] end]]
    if {$iterm ne "NULL"} {
      lappend launch $iterm
    }
  }
  set buffer [odb::dbInst_create $block $macro_master $name]
  set net    [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  move_sinks [list $pin] $net
  lassign [iterm_xy $pin] pin_x pin_y
  if {[llength $launch]} {
    place_at_centroid $buffer $launch
    lassign [$buffer getLocation] x y
    set dx   [expr {($x - $pin_x) / 2.0}]
    set dy   [expr {($y - $pin_y) / 2.0}]
    set span [expr {hypot($dx, $dy)}]
    if {$span > $macro_reach} {
      set dx [expr {$dx * $macro_reach / $span}]
      set dy [expr {$dy * $macro_reach / $span}]
    }
    $buffer setLocation [expr {round($pin_x + $dx)}] [expr {round($pin_y + $dy)}]
  } else {
    place_at_centroid $buffer [list $pin]
  }
  lappend clock_leaf_nets [$net getName]
}

# ============================================================================
# Root buffer
# ============================================================================

# A buffer at the pin drives the trunk, so that the port sees one short wire
# and the tree starts from a sharp edge.
set clock_port [$block findBTerm clk]
set pin_box    [$clock_port getBBox]
set core       [$block getCoreArea]
set root       [odb::dbInst_create $block $root_master clock_root]
set root_net   [odb::dbNet_create $block clock_root]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin]
$root setPlacementStatus PLACED

# A drawn H-tree above the leaves (a trial, on with CLOCK_HTREE=1)
if {[info exists ::env(CLOCK_HTREE)] && $::env(CLOCK_HTREE)} {
  source [file join $::env(FLOW_DIR) clock_htree.tcl]
}

global_connect
utl::info FLW 931 "Leaf level: [expr {[llength $gates] + $clones}] gates ($clones clones), $index register buffers, [llength $macro_pins] macro buffers."

# The builder makes the tree above the leaves only. It takes the skipped
# nets as one string of names, with the escapes of bus indices kept.
set_cts_config -skip_nets [join $clock_leaf_nets " "]
