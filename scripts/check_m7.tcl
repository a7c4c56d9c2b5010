# ============================================================================
# check_m7.tcl
# Reserved M7 tracks free of the block's metal
# ============================================================================

# openroad -no_init -exit scripts/check_m7.tcl, with M7_ODB naming the routed
# database. M7_EDIT may name a script that edits the design first.

read_db $::env(M7_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

if {[info exists ::env(M7_EDIT)] && $::env(M7_EDIT) ne ""} {
  source $::env(M7_EDIT)
}

# ============================================================================
# Results
# ============================================================================

set passed 0
set failed 0

proc verdict {name faults} {
  global passed failed
  if {[llength $faults]} {
    incr failed
    puts "FAIL $name: [llength $faults] faults"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
  } else {
    incr passed
    puts "PASS $name"
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# ============================================================================
# Reserved tracks
# ============================================================================

# Every third M7 track, counted from the die's left edge, belongs to the chip
# buses. A shape of the block must keep the layer's minimum spacing from a
# bus wire of minimum width on such a track.
set m7      [$tech findLayer M7]
set faults  {}
set grid    [$block findTrackGrid $m7]
set m7_xs   {}
if {$grid eq "NULL"} {
  lappend faults "M7 has no track grid"
} else {
  set m7_xs [$grid getGridX]
}
if {[$m7 getDirection] ne "VERTICAL"} {
  lappend faults "M7 is [$m7 getDirection], expected VERTICAL"
}
if {[llength $m7_xs] < 3} {
  lappend faults "M7 has [llength $m7_xs] vertical tracks"
} else {
  set first [lindex $m7_xs 0]
  set pitch [expr {[lindex $m7_xs 1] - $first}]
  for {set index 1} {$index < [llength $m7_xs]} {incr index} {
    if {[lindex $m7_xs $index] != $first + $index * $pitch} {
      lappend faults "M7 track $index at x [um [lindex $m7_xs $index]] is off the [um $pitch] um pitch"
      break
    }
  }
}
verdict track_grid $faults
set tracks_known [expr {![llength $faults]}]

set track_count [llength $m7_xs]
set half        [expr {[$m7 getWidth] / 2}]
set reach       [expr {$half + [$m7 getSpacing]}]
if {$tracks_known} {
  puts "M7: [expr {($track_count + 2) / 3}] of $track_count tracks reserved, pitch [um $pitch] um,\
    keep-out [um $reach] um either side of a reserved track's centre"
}

# Reserved tracks that a shape from x0 to x1 comes too close to
proc reserved_near {x0 x1} {
  global first pitch reach track_count
  set low  [expr {int(ceil(double($x0 - $reach - $first) / $pitch))}]
  set high [expr {int(floor(double($x1 + $reach - $first) / $pitch))}]
  set found {}
  for {set index [expr {max($low, 0)}]} {$index <= min($high, $track_count - 1)} {incr index} {
    set centre [expr {$first + $index * $pitch}]
    if {$index % 3 == 0 && $centre - $reach < $x1 && $centre + $reach > $x0} {
      lappend found $centre
    }
  }
  return $found
}

# A fault for each reserved track that an M7 box comes too close to
proc judge_box {what x0 y0 x1 y1} {
  set faults {}
  foreach centre [reserved_near $x0 $x1] {
    lappend faults "$what ([um $x0] [um $y0] [um $x1] [um $y1]) reaches the reserved track at x [um $centre]"
  }
  return $faults
}

# M7 boxes of a via placed at x y, from a tech or a block via
proc via_boxes {via x y} {
  global m7
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m7} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# ============================================================================
# Obstructions over the reserved tracks
# ============================================================================

# Each reserved track is covered by obstructions of exactly one track width,
# which must join up over the die's whole height.
set faults {}
set spans  [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} {
    continue
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {!$tracks_known || [$box xMax] - [$box xMin] != 2 * $half ||
      ($centre - $first) % $pitch != 0 || (($centre - $first) / $pitch) % 3 != 0} {
    lappend faults "M7 obstruction ([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]])\
      is not one reserved track wide"
    continue
  }
  dict lappend spans $centre [list [$box yMin] [$box yMax]]
}
if {$tracks_known} {
  for {set index 0} {$index < $track_count} {incr index 3} {
    set centre [expr {$first + $index * $pitch}]
    set top    [$die yMin]
    if {[dict exists $spans $centre]} {
      foreach span [lsort -integer -index 0 [dict get $spans $centre]] {
        lassign $span y0 y1
        if {$y0 > $top} {
          break
        }
        set top [expr {max($top, $y1)}]
      }
    }
    if {$top < [$die yMax]} {
      lappend faults "reserved track at x [um $centre] is open from y [um $top] um"
    }
  }
}
verdict obstructions $faults

# ============================================================================
# Routing present
# ============================================================================

# Signal nets with two or more pins must carry a wire, or there is nothing
# to judge.
set faults    {}
set wired     0
set unwired   {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  } else {
    incr wired
  }
}
if {!$wired} {
  lappend faults "no signal net is routed, so an unrouted database cannot be judged"
} elseif {[llength $unwired]} {
  lappend faults "[llength $unwired] of [expr {$wired + [llength $unwired]}] signal nets have no wire,\
    e.g. [lindex $unwired 0]"
}
puts "Routed signal nets: $wired, without a wire: [llength $unwired]"
verdict routed $faults

# ============================================================================
# Signal wires
# ============================================================================

# Every wire is decoded into its segments and vias, and each M7 box is judged.
set faults     {}
set m7_shapes  0
set paths      [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || !$tracks_known} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set boxes [via_boxes $via $x $y]
      } elseif {[$shape getTechLayer] eq $m7} {
        set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach box $boxes {
        incr m7_shapes
        lappend faults {*}[judge_box "net [$net getName] M7 wire" {*}$box]
      }
    }
  }
}
puts "M7 signal shapes: $m7_shapes"
verdict signal_wires $faults

# ============================================================================
# Special wires
# ============================================================================

set faults    {}
set m7_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set boxes {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        set boxes [via_boxes $via $x $y]
      } elseif {[$box getTechLayer] eq $m7} {
        set boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      foreach shape $boxes {
        incr m7_shapes
        if {$tracks_known} {
          lappend faults {*}[judge_box "net [$net getName] M7 special wire" {*}$shape]
        }
      }
    }
  }
}
puts "M7 special shapes: $m7_shapes"
verdict special_wires $faults

# ============================================================================
# Pins, fill and cells
# ============================================================================

set faults {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7 && $tracks_known} {
        lappend faults {*}[judge_box "pin [$bterm getName]" \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $m7 && $tracks_known} {
    set rect [$fill getRect]
    lappend faults {*}[judge_box "M7 fill" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

# No cell or macro view of this kit draws on M7, so any master that does is
# named rather than placed shape by shape.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq $m7} {
      lappend faults "master [$master getName] has M7 geometry"
      break
    }
  }
}
verdict pins_fill_cells $faults

# ============================================================================
# Non-default rules
# ============================================================================

# A rule wider or wider spaced than the default on M7 would reach a reserved
# track from a free one.
set faults    {}
set rule_nets [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict lappend rule_nets $rule [$net getName]
  }
}
set count 0
dict for {rule nets} $rule_nets {
  incr count [llength $nets]
  puts "Non-default rule [$rule getName]: [llength $nets] nets, e.g. [lindex $nets 0]"
  set layer_rule [$rule getLayerRule $m7]
  if {$layer_rule ne "NULL" &&
      ([$layer_rule getWidth] > [$m7 getWidth] || [$layer_rule getSpacing] > [$m7 getSpacing])} {
    lappend faults "rule [$rule getName] sets M7 width [um [$layer_rule getWidth]] um and spacing\
      [um [$layer_rule getSpacing]] um on [llength $nets] nets"
  }
}
puts "Nets with a non-default rule: $count"
verdict non_default_rules $faults

# ============================================================================
# Summary
# ============================================================================

puts "check_m7: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
