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
# Every leaf driver thus has the same number of cells above it, and every
# net of the H levels has its loads at equal distances from its driver.
# The builder is then told to skip all of these nets, so it builds only
# the tree of hclk.

global clock_leaf_nets

namespace eval clock_htree {
  variable levels        3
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
  variable nets {}
}

# Masters from the environment, as CLOCK_HTREE_MASTERS, CLOCK_HTREE_TAP and
# CLOCK_HTREE_CLUSTER, for trials
foreach {name variable} {CLOCK_HTREE_MASTERS masters CLOCK_HTREE_TAP tap_master
                         CLOCK_HTREE_CLUSTER cluster_master
                         CLOCK_HTREE_QUANTILE region_quantile} {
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
  set side [expr {1 << $levels}]
  utl::info FLW 945 [format "H-tree over %.1f x %.1f um from (%.1f, %.1f), %d leaf drivers, %d taps." \
    [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [llength $loads] [expr {$side * $side}]]

  # Each load goes to the tap of its grid cell.
  set step_x [expr {double($x1 - $x0) / $side}]
  set step_y [expr {double($y1 - $y0) / $side}]
  set by_tap [dict create]
  foreach load $loads x $xs y $ys {
    set i [expr {max(0, min($side - 1, int(floor(($x - $x0) / max($step_x, 1.0)))))}]
    set j [expr {max(0, min($side - 1, int(floor(($y - $y0) / max($step_y, 1.0)))))}]
    dict lappend by_tap "$i $j" $load
    $load disconnect
  }

  # H levels from the centre down. A node covers a rectangle of cells of the
  # grid and stands at its centre. It drives the centres of its two halves,
  # split across its longer side in um, so that its two loads stand at equal
  # distances on one straight wire. A node is made only if a tap under it
  # has loads, and a single cell is a tap.
  set frontier [list [list 0 0 $side $side $root_net]]
  set taps {}
  set level 0
  while {[llength $frontier]} {
    set next {}
    foreach node $frontier {
      lassign $node i0 j0 w h input_net
      set used 0
      dict for {key group} $by_tap {
        lassign $key i j
        if {$i >= $i0 && $i < $i0 + $w && $j >= $j0 && $j < $j0 + $h} {
          set used 1
          break
        }
      }
      if {!$used} {
        continue
      }
      set x [expr {$x0 + ($i0 + $w / 2.0) * $step_x}]
      set y [expr {$y0 + ($j0 + $h / 2.0) * $step_y}]
      if {$w == 1 && $h == 1} {
        set net [new_node $block $tap_master "clock_htree_tap_${i0}_${j0}" $x $y $input_net]
        lappend taps [list $i0 $j0 $net]
        continue
      }
      set across_x [expr {$w > 1 && ($h == 1 || $w * $step_x >= $h * $step_y)}]
      set reach [expr {($across_x ? $w * $step_x : $h * $step_y) / 4.0 / $dbu}]
      set master [lindex $masters end]
      foreach {distance name} $masters {
        if {$reach >= $distance} {
          set master $name
          break
        }
      }
      set net [new_node $block $master "clock_htree_${level}_${i0}_${j0}" $x $y $input_net]
      if {$across_x} {
        set half [expr {$w / 2}]
        lappend next [list $i0 $j0 $half $h $net] [list [expr {$i0 + $half}] $j0 $half $h $net]
      } else {
        set half [expr {$h / 2}]
        lappend next [list $i0 $j0 $w $half $net] [list $i0 [expr {$j0 + $half}] $w $half $net]
      }
    }
    set frontier $next
    incr level
  }

  # Cluster buffers under each tap
  set clusters 0
  foreach tap $taps {
    lassign $tap i j tap_net
    set group {}
    foreach load [dict get $by_tap "$i $j"] {
      if {[string match clock_macro_* [[$load getInst] getName]]} {
        $load connect $tap_net
      } else {
        lappend group $load
      }
    }
    if {![llength $group]} {
      continue
    }
    set parts [expr {max(1, ([llength $group] + $cluster_loads - 1) / $cluster_loads)}]
    foreach cluster [split_wide [split_sinks $group $parts] [expr {round($cluster_span * $dbu)}]] {
      set sx 0
      set sy 0
      foreach load $cluster {
        lassign [iterm_xy $load] x y
        incr sx $x
        incr sy $y
      }
      set name "clock_htree_cluster_[incr clusters]"
      set net [new_node $block $cluster_master $name [expr {$sx / [llength $cluster]}] \
                 [expr {$sy / [llength $cluster]}] $tap_net]
      foreach load $cluster {
        $load connect $net
      }
    }
  }
  utl::info FLW 946 "H-tree: [llength $taps] taps, $clusters cluster buffers."
  return [concat [list [$root_net getName]] $nets]
}

set clock_leaf_nets [concat $clock_leaf_nets [clock_htree::build $root_net]]
