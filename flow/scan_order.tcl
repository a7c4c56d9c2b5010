# ============================================================================
# scan_order.tcl
# Scan chains stitched again along the leaves of the built clock tree
# ============================================================================

# scan_stitch.tcl stitches the chains after global placement, before the
# clock tree exists, so that a hop between two flip-flops of different leaf
# buffers or leaf gates is common: on run 18's clock-tree database 13,671 of
# 29,335 hops crossed leaves, and hold repair put a buffer on 21,083 scan
# inputs. This step runs once the tree is built and before hold repair. Each
# chain takes whole leaves, and walks them in the order of scan_stitch.tcl
# (north through the west half of its strip, south through the east half),
# so that a hop stays inside one leaf or goes to a neighbouring one. The
# chain ports, the chain count, the clock of each chain and the rule that a
# chain never ends on a synchronizer's first stage stay as scan_stitch.tcl
# made them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set scan_chains 16
set hclk_chain  15

# ============================================================================
# Present chains
# ============================================================================

proc scan_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The next flip-flop after a net, and the buffers passed on the way.
# Returns {flop buffers}, with flop "out" at the chain's output buffer.
proc scan_next {net out_buffer} {
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $out_buffer} {
        return [list out $buffers]
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $buffers]
      }
      if {[scan_is_buffer $inst]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list {} $buffers]
}

set chain_flops [dict create]
set passed      {}
set total       0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_buffer  [$block findInst "scan_chain_${chain}_in_buffer"]
  set out_buffer [$block findInst "scan_chain_${chain}_out_buffer"]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 980 "Chain $chain has no port buffers."
  }
  set net   [[$in_buffer findITerm Y] getNet]
  set flops {}
  while {1} {
    lassign [scan_next $net $out_buffer] flop buffers
    lappend passed {*}$buffers
    if {$flop eq "out"} {
      break
    }
    if {$flop eq ""} {
      utl::error FLW 981 "Chain $chain breaks after [llength $flops] flip-flops."
    }
    if {[llength $flops] > 100000} {
      utl::error FLW 981 "Chain $chain does not reach its output."
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  dict set chain_flops $chain $flops
  incr total [llength $flops]
}

# ============================================================================
# First stages of synchronizers
# ============================================================================

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The leaf net of a flip-flop's clock and the net of its data source's clock
# differ at a synchronizer's first stage only by the port behind them.
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set pin  [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $pin] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return ""
}

proc scan_first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      return 0
    }
    set source [scan_clock_port [$clock_pin getNet]]
    return [expr {$source ne "" && $source ne [scan_clock_port [[$flop findITerm CLK] getNet]]}]
  }
  return 0
}

# ============================================================================
# Leaves and their order
# ============================================================================

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaves of a list of flip-flops: {leaf_net x y flops}, at the centroid.
proc scan_leaves {flops} {
  set members [dict create]
  foreach flop $flops {
    dict lappend members [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set leaves {}
  dict for {leaf list} $members {
    set sx 0
    set sy 0
    foreach flop $list {
      lassign [scan_centre $flop] x y
      incr sx $x
      incr sy $y
    }
    set n [llength $list]
    lappend leaves [list $leaf [expr {$sx / $n}] [expr {$sy / $n}] $list]
  }
  return $leaves
}

# Flip-flops of one leaf in the direction of the leg, row band by row band.
set ::scan_band [expr {10 * $dbu}]
proc scan_leaf_order {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign [scan_centre $flop] x y
    lappend keyed [list [expr {$y / $::scan_band}] $x $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -$direction -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Leaves of one chain: the west half by centroid north, then the east half
# south, each leaf's flip-flops together.
proc scan_u_order {leaves} {
  set by_x [lsort -integer -index 1 $leaves]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach leaf $north {
    lappend order {*}[scan_leaf_order [lindex $leaf 3] increasing]
  }
  foreach leaf $south {
    lappend order {*}[scan_leaf_order [lindex $leaf 3] decreasing]
  }
  return $order
}

# The clk chains take whole leaves, west to east by centroid, each up to its
# share of the flip-flops, in the order of their scan_in pins.
set clk_flops {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain != $hclk_chain} {
    lappend clk_flops {*}[dict get $chain_flops $chain]
  }
}
set clk_leaves [lsort -integer -index 1 [scan_leaves $clk_flops]]

set chain_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain != $hclk_chain} {
    lappend chain_ports [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]]
  }
}
set chain_order [lmap entry [lsort -integer -index 1 $chain_ports] {lindex $entry 0}]

set new_chains [dict create]
set clk_count  [llength $clk_flops]
set strips     [llength $chain_order]
set strip      0
set taken      0
set strip_leaves {}
foreach leaf $clk_leaves {
  lappend strip_leaves $leaf
  incr taken [llength [lindex $leaf 3]]
  if {$strip < $strips - 1 && $taken >= ($strip + 1) * $clk_count / $strips} {
    dict set new_chains [lindex $chain_order $strip] [scan_u_order $strip_leaves]
    set strip_leaves {}
    incr strip
  }
}
dict set new_chains [lindex $chain_order $strip] [scan_u_order $strip_leaves]
dict set new_chains $hclk_chain [scan_u_order [scan_leaves [dict get $chain_flops $hclk_chain]]]

# A chain never ends on a synchronizer's first stage.
dict for {chain flops} $new_chains {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![scan_first_stage [lindex $flops $index]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 982 "Chain $chain holds first stages only."
  }
  if {$index < [llength $flops] - 1} {
    set moved [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $moved
    dict set new_chains $chain $flops
  }
}

set new_total 0
dict for {chain flops} $new_chains {
  incr new_total [llength $flops]
}
if {$new_total != $total || [dict size $new_chains] != $scan_chains} {
  utl::error FLW 983 "Reordered chains hold $new_total flip-flops in [dict size $new_chains] chains, not $total in $scan_chains."
}

# ============================================================================
# Stitch
# ============================================================================

dict for {chain flops} $chain_flops {
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  [[$block findInst "scan_chain_${chain}_out_buffer"] findITerm A] disconnect
}

# Buffers that carried only scan hops are left without loads.
set removed 1
set dead    0
while {$removed} {
  set removed 0
  set kept {}
  foreach buffer $passed {
    set net [[$buffer findITerm Y] getNet]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      lappend kept $buffer
      continue
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr dead
    set removed 1
  }
  set passed $kept
}

set crossings 0
dict for {chain flops} $new_chains {
  set net  [[[$block findInst "scan_chain_${chain}_in_buffer"] findITerm Y] getNet]
  set leaf ""
  set hops 0
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net       [[$flop findITerm QN] getNet]
    set flop_leaf [[$flop findITerm CLK] getNet]
    if {$leaf ne "" && $flop_leaf ne $leaf} {
      incr hops
    }
    set leaf $flop_leaf
  }
  [[$block findInst "scan_chain_${chain}_out_buffer"] findITerm A] connect $net
  incr crossings $hops
  utl::info FLW 984 "Chain $chain: [llength $flops] flip-flops, $hops hops between leaves."
}
utl::info FLW 985 "Scan chains along the leaves: $total flip-flops, $crossings hops between leaves, $dead scan buffers removed."
