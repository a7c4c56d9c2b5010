# ============================================================================
# clock_htree.tcl
# Upper core clock tree as a drawn H-tree (a trial, on with CLOCK_HTREE=1)
# ============================================================================

# Sourced at the end of clock_leaves.tcl, once every leaf driver (clustered
# gates, register buffers and macro buffers) hangs on the root buffer's net.
# The builder's tree above the leaves spread its loads unequally: one buffer
# drove 16 H-tree taps over about 150 um of one net, whose near loads saw the
# clock up to 40 ps before the far ones, and its clustering sent the line
# bank's leaves back and forth across the region (run 14 record). Here the
# levels above the leaves are drawn instead:
#
#   root buffer at the pin -> centre of the leaf region
#   binary levels, each driver at the centre of a rectangle of the grid and
#   its two loads at the centres of its halves, down to 64 taps on an
#   8 x 8 grid
#   under each tap, cluster buffers of at most cluster_loads leaf drivers
#   within cluster_span, at their centroid
#   leaf drivers as placed by clock_leaves.tcl
#
# A macro buffer hangs on its tap directly. Its 25 fF pin and longer leaf
# wire take about the delay of a cluster level more than a register leaf,
# and one level higher the buffer can be sized for the macro's lead.
#
# Every register leaf driver thus has the same number of cells above it, a
# macro buffer one fewer, and every net of the H levels has its loads at
# equal distances from its driver.
# The builder is then told to skip all of these nets, so it builds only
# the tree of hclk.

global clock_leaf_nets

namespace eval clock_htree {
  variable levels        3
  # Taps across and up; both 1 << levels unless CLOCK_HTREE_GRID gives
  # them, as "8 4" for 32 taps, one binary level fewer
  variable grid          {}
  variable region_quantile 0.01
  variable cluster_loads 6
  variable cluster_span  25.0
  # Node buffer by the distance to its two loads in um, largest first
  variable masters {
    60 BUFx24_ASAP7_75t_SL
    30 BUFx16f_ASAP7_75t_SL
    0  BUFx12_ASAP7_75t_SL
  }
  variable tap_master BUFx12_ASAP7_75t_SL
  variable cluster_master BUFx8_ASAP7_75t_SL
  # Where a tap and the nodes above it stand: "centre" puts each at the
  # centre of its rectangle of the grid (run 15); "centroid" puts a tap at
  # the centroid of its loads and each node above at the midpoint of its two
  # children, so that a node's two wires stay equal in length while the taps
  # follow the leaves (the line bank's registers stand in the channels
  # between the line macros, away from the cells' centres).
  variable place centre
  variable nets {}
}

# Masters from the environment, as CLOCK_HTREE_MASTERS, CLOCK_HTREE_TAP and
# CLOCK_HTREE_CLUSTER, for trials
foreach {name variable} {CLOCK_HTREE_MASTERS masters CLOCK_HTREE_TAP tap_master
                         CLOCK_HTREE_CLUSTER cluster_master
                         CLOCK_HTREE_QUANTILE region_quantile CLOCK_HTREE_PLACE place
                         CLOCK_HTREE_GRID grid} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set clock_htree::$variable $::env($name)
  }
}

proc clock_htree::new_node {block master name x y input_net} {
  variable nets
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend nets [$net getName]
  return $net
}

proc clock_htree::build {root_net} {
  variable levels
  variable grid
  variable region_quantile
  variable masters
  variable cluster_master
  variable tap_master
  variable cluster_loads
  variable cluster_span
  variable nets
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # The leaf drivers and their region
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [iterm_xy $load] x y
    lappend xs $x
    lappend ys $y
  }
  # The region leaves out the outer quantile of the drivers on each side:
  # the few leaves in the channels of the west and east banks hang on the
  # nearest edge tap rather than stretch every level of the tree.
  set sorted_x [lsort -integer $xs]
  set sorted_y [lsort -integer $ys]
  set low  [expr {int($region_quantile * [llength $loads])}]
  set high [expr {[llength $loads] - 1 - $low}]
  set x0 [lindex $sorted_x $low]
  set x1 [lindex $sorted_x $high]
  set y0 [lindex $sorted_y $low]
  set y1 [lindex $sorted_y $high]
  set side_x [expr {1 << $levels}]
  set side_y $side_x
  if {[llength $grid] == 2} {
    lassign $grid side_x side_y
  }
  utl::info FLW 945 [format "H-tree over %.1f x %.1f um from (%.1f, %.1f), %d leaf drivers, %d taps." \
    [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [llength $loads] [expr {$side_x * $side_y}]]

  # Each load goes to the tap of its grid cell.
  set step_x [expr {double($x1 - $x0) / $side_x}]
  set step_y [expr {double($y1 - $y0) / $side_y}]
  set by_tap [dict create]
  foreach load $loads x $xs y $ys {
    set i [expr {max(0, min($side_x - 1, int(floor(($x - $x0) / max($step_x, 1.0)))))}]
    set j [expr {max(0, min($side_y - 1, int(floor(($y - $y0) / max($step_y, 1.0)))))}]
    dict lappend by_tap "$i $j" $load
    $load disconnect
  }

  # The leaves under each tap are grouped first: a macro buffer hangs on
  # the tap itself, and the other leaf drivers go to cluster buffers of at
  # most cluster_loads drivers within cluster_span, at their centroid.
  set groups [dict create]
  dict for {key group} $by_tap {
    set macros {}
    set others {}
    foreach load $group {
      if {[string match clock_macro_* [[$load getInst] getName]]} {
        lappend macros $load
      } else {
        lappend others $load
      }
    }
    set clusters {}
    if {[llength $others]} {
      set parts [expr {max(1, ([llength $others] + $cluster_loads - 1) / $cluster_loads)}]
      set clusters [split_wide [split_sinks $others $parts] [expr {round($cluster_span * $dbu)}]]
    }
    dict set groups $key [list $macros $clusters]
  }

  # Positions, from the taps up. A node covers a rectangle of cells of the
  # grid and drives its two halves, split across its longer side in um. A
  # node is made only if a tap under it has loads, and a single cell is a
  # tap. With place "centre", every node stands at its rectangle's centre,
  # so that its two loads stand at equal distances on one straight wire.
  # With "centroid", a tap stands at the centroid of its cluster buffers and
  # macro buffers, and a node at the midpoint of its two children, which
  # keeps its two wires equal; a node with one child takes the centre of the
  # empty half as the other end.
  variable plan
  set plan [dict create]
  plan_node $groups 0 0 $side_x $side_y $x0 $y0 $step_x $step_y

  # Cells from the centre down, level by level
  set frontier [list [list 0 0 $side_x $side_y $root_net]]
  set taps {}
  set level 0
  while {[llength $frontier]} {
    set next {}
    foreach node $frontier {
      lassign $node i0 j0 w h input_net
      set key "$i0 $j0 $w $h"
      if {![dict exists $plan $key]} {
        continue
      }
      lassign [dict get $plan $key] x y reach
      if {$w == 1 && $h == 1} {
        set net [new_node $block $tap_master "clock_htree_tap_${i0}_${j0}" $x $y $input_net]
        lappend taps [list $i0 $j0 $net]
        continue
      }
      set master [lindex $masters end]
      foreach {distance name} $masters {
        if {$reach >= $distance} {
          set master $name
          break
        }
      }
      set net [new_node $block $master "clock_htree_${level}_${i0}_${j0}" $x $y $input_net]
      foreach child [halves $i0 $j0 $w $h $step_x $step_y] {
        lappend next [concat $child [list $net]]
      }
    }
    set frontier $next
    incr level
  }

  # Cluster buffers under each tap
  set clusters 0
  foreach tap $taps {
    lassign $tap i j tap_net
    lassign [dict get $groups "$i $j"] macros cluster_list
    foreach load $macros {
      $load connect $tap_net
    }
    foreach cluster $cluster_list {
      lassign [centroid $cluster] sx sy
      set name "clock_htree_cluster_[incr clusters]"
      set net [new_node $block $cluster_master $name $sx $sy $tap_net]
      foreach load $cluster {
        $load connect $net
      }
    }
  }
  utl::info FLW 946 "H-tree: [llength $taps] taps, $clusters cluster buffers."
  return [concat [list [$root_net getName]] $nets]
}

# Centroid of some pins, in database units
proc clock_htree::centroid {pins} {
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [iterm_xy $pin] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
}

# The two halves of a rectangle of cells, split across its longer side in um
proc clock_htree::halves {i0 j0 w h step_x step_y} {
  set across_x [expr {$w > 1 && ($h == 1 || $w * $step_x >= $h * $step_y)}]
  if {$across_x} {
    set half [expr {$w / 2}]
    return [list [list $i0 $j0 $half $h] [list [expr {$i0 + $half}] $j0 $half $h]]
  }
  set half [expr {$h / 2}]
  return [list [list $i0 $j0 $w $half] [list $i0 [expr {$j0 + $half}] $w $half]]
}

# Position of a node and the distance to its loads in um, stored in plan by
# its rectangle; returns the position, or "" where no tap under it has loads.
proc clock_htree::plan_node {groups i0 j0 w h x0 y0 step_x step_y} {
  variable plan
  variable place
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centre_x [expr {$x0 + ($i0 + $w / 2.0) * $step_x}]
  set centre_y [expr {$y0 + ($j0 + $h / 2.0) * $step_y}]
  if {$w == 1 && $h == 1} {
    if {![dict exists $groups "$i0 $j0"]} {
      return ""
    }
    lassign [dict get $groups "$i0 $j0"] macros clusters
    if {$place eq "centroid"} {
      set points {}
      foreach load $macros {
        lappend points [iterm_xy $load]
      }
      foreach cluster $clusters {
        lappend points [centroid $cluster]
      }
      set sx 0
      set sy 0
      foreach point $points {
        lassign $point px py
        set sx [expr {$sx + $px}]
        set sy [expr {$sy + $py}]
      }
      set position [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    } else {
      set position [list $centre_x $centre_y]
    }
    dict set plan "$i0 $j0 $w $h" [concat $position 0]
    return $position
  }
  set children {}
  set used {}
  foreach half [halves $i0 $j0 $w $h $step_x $step_y] {
    lassign $half hi hj hw hh
    set child [plan_node $groups $hi $hj $hw $hh $x0 $y0 $step_x $step_y]
    if {$child ne ""} {
      lappend used $child
      lappend children $child
    } else {
      lappend children [list [expr {$x0 + ($hi + $hw / 2.0) * $step_x}] \
                             [expr {$y0 + ($hj + $hh / 2.0) * $step_y}]]
    }
  }
  if {![llength $used]} {
    return ""
  }
  if {$place eq "centroid"} {
    lassign [lindex $children 0] ax ay
    lassign [lindex $children 1] bx by
    set position [list [expr {($ax + $bx) / 2.0}] [expr {($ay + $by) / 2.0}]]
    set reach [expr {(abs($ax - $bx) + abs($ay - $by)) / 2.0 / $dbu}]
  } else {
    set position [list $centre_x $centre_y]
    set across_x [expr {$w > 1 && ($h == 1 || $w * $step_x >= $h * $step_y)}]
    set reach [expr {($across_x ? $w * $step_x : $h * $step_y) / 4.0 / $dbu}]
  }
  dict set plan "$i0 $j0 $w $h" [concat $position $reach]
  return $position
}

set clock_leaf_nets [concat $clock_leaf_nets [clock_htree::build $root_net]]
