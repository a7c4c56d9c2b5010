# ============================================================================
# check_lef.tcl
# Abstract LEF read back against the final database
# ============================================================================

# openroad -no_init -exit flow/views/check_lef.tcl, with VIEWS_DB naming the
# folder of the final database and VIEWS_LEF the abstract to judge.

read_db $::env(VIEWS_DB)/6_final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
read_lef -library $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  error "$::env(VIEWS_LEF) holds no macro named [$block getName]"
}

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

proc set_area {region} {
  set area 0
  foreach rect [odb::getRectangles $region] {
    set area [expr {$area + double([$rect dx]) * [$rect dy]}]
  }
  return $area
}

proc box_set {boxes} {
  set sets [lmap box $boxes {odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  if {![llength $sets]} {
    return [odb::newSetFromRect 0 0 0 0]
  }
  return [odb::orSets $sets]
}

# ============================================================================
# Outline
# ============================================================================

set faults {}
if {[$master getType] ne "BLOCK"} {
  lappend faults "class [$master getType], expected BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults "size [um [$master getWidth]] x [um [$master getHeight]] um,\
    die [um [$die dx]] x [um [$die dy]] um"
}
verdict outline $faults

# ============================================================================
# Pins
# ============================================================================

# Shapes of a block pin or a master pin, as "layer xmin ymin xmax ymax"
proc bterm_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  return [lsort $shapes]
}

proc mterm_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  return [lsort $shapes]
}

set faults {}
set mterms [dict create]
foreach mterm [$master getMTerms] {
  dict set mterms [$mterm getName] $mterm
}
foreach bterm [$block getBTerms] {
  set pin_name [$bterm getName]
  if {![dict exists $mterms $pin_name]} {
    lappend faults "pin $pin_name is missing"
    continue
  }
  set mterm [dict get $mterms $pin_name]
  dict unset mterms $pin_name
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend faults "pin $pin_name is [$mterm getIoType] [$mterm getSigType],\
      expected [$bterm getIoType] [$bterm getSigType]"
  }
  if {[mterm_shapes $mterm] ne [bterm_shapes $bterm]} {
    lappend faults "pin $pin_name has other shapes than the database's"
  }
}
foreach pin_name [dict keys $mterms] {
  lappend faults "pin $pin_name is not a port of the database"
}
verdict pins $faults

# ============================================================================
# Edges and layers of the signal pins
# ============================================================================

# The specification places the deblocked ports west, the source ports north,
# the statistics ports east and every other port south. A pin on an east or
# west edge must run on a horizontal layer, and on a north or south edge on
# a vertical one.
set faults {}
set counts [dict create west 0 north 0 east 0 south 0]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_name [$mterm getName]
  switch -glob $pin_name {
    dbk_*   { set wanted west }
    src_*   { set wanted north }
    stat_*  { set wanted east }
    default { set wanted south }
  }
  foreach box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {
    set edges {}
    if {[$box xMin] == 0}                     { lappend edges west }
    if {[$box xMax] == [$master getWidth]}    { lappend edges east }
    if {[$box yMin] == 0}                     { lappend edges south }
    if {[$box yMax] == [$master getHeight]}   { lappend edges north }
    set direction [[$box getTechLayer] getDirection]
    set layer_wanted [expr {$wanted in {west east} ? "HORIZONTAL" : "VERTICAL"}]
    if {$edges ne $wanted} {
      lappend faults "pin $pin_name touches edges '$edges', expected $wanted"
    } elseif {$direction ne $layer_wanted} {
      lappend faults "pin $pin_name on $wanted edge is on [[$box getTechLayer] getName] ($direction)"
    } else {
      dict incr counts $wanted
    }
  }
}
puts "Signal pins by edge: $counts"
verdict edges $faults

# ============================================================================
# Obstructions
# ============================================================================

set outline [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] $box
}

proc layer_set {layer_name} {
  global obstructions
  if {[dict exists $obstructions $layer_name]} {
    return [box_set [dict get $obstructions $layer_name]]
  }
  return [box_set {}]
}

# M1 to M6 are closed except for a pocket around each pin, which must keep
# the layer's widest spacing from the obstruction.
set faults {}
for {set level 1} {$level <= 6} {incr level} {
  set layer      [$tech findRoutingLayer $level]
  set layer_name [$layer getName]
  set covered    [layer_set $layer_name]
  set spacing    [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set spacing [expr {max($spacing, [$layer findV55Spacing [$die dx] [$die dy]])}]
  }
  set pockets {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend pockets [odb::newSetFromRect [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
            [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
  set open [odb::subtractSet $outline $covered]
  if {[llength $pockets]} {
    set pocket_set [odb::andSet [odb::orSets $pockets] $outline]
    set blocked    [set_area [odb::andSet $covered $pocket_set]]
    if {$blocked > 0} {
      lappend faults "$layer_name obstructs [format %.4f [expr {$blocked / $dbu / $dbu}]] um2 around its pins"
    }
    set open [odb::subtractSet $open $pocket_set]
  }
  set open_area [set_area $open]
  if {$open_area > 0} {
    lappend faults "$layer_name leaves [format %.4f [expr {$open_area / $dbu / $dbu}]] um2 open away from its pins"
  }
}
verdict obstructions_lower $faults

# Every third M7 track, counted from the die's left edge, must be free with
# the layer's spacing on both sides of a minimum-width wire, and every other
# track must be closed over the whole height.
set faults  {}
set m7      [$tech findLayer M7]
set m7_xs   [[$block findTrackGrid $m7] getGridX]
set half    [expr {[$m7 getWidth] / 2}]
set reach   [expr {$half + [$m7 getSpacing]}]
set covered [layer_set M7]
set reserved {}
set free {}
for {set index 0} {$index < [llength $m7_xs]} {incr index} {
  set x [lindex $m7_xs $index]
  if {$index % 3 == 0} {
    lappend reserved [odb::newSetFromRect [expr {$x - $reach}] [$die yMin] [expr {$x + $reach}] [$die yMax]]
  } else {
    lappend free [odb::newSetFromRect [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]]
  }
}
foreach rect [odb::getRectangles [odb::andSet $covered [odb::orSets $reserved]]] {
  lappend faults "M7 obstruction at x [um [$rect xMin]] to [um [$rect xMax]] um reaches a reserved track"
}
foreach rect [odb::getRectangles [odb::subtractSet [odb::orSets $free] $covered]] {
  lappend faults "free M7 track open at x [um [$rect xMin]] to [um [$rect xMax]], y [um [$rect yMin]] to [um [$rect yMax]] um"
}
puts "M7: [llength $reserved] reserved and [llength $free] closed tracks"
verdict obstructions_m7 $faults

# M8 obstructions must be the power grid's M8 shapes, no more and no less.
set faults {}
set m8     [$tech findLayer M8]
set shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m8} {
            lappend shapes [odb::newSetFromRect [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
              [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $m8} {
        lappend shapes [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set grid    [odb::orSets $shapes]
set covered [layer_set M8]
set missing [set_area [odb::subtractSet $grid $covered]]
set extra   [set_area [odb::subtractSet $covered $grid]]
if {$missing > 0 || $extra > 0} {
  lappend faults [format "M8 obstructions leave %.4f um2 of the grid out and add %.4f um2" \
    [expr {$missing / $dbu / $dbu}] [expr {$extra / $dbu / $dbu}]]
}
verdict obstructions_m8 $faults

# M9 holds the supply pins alone, and no layer above M8 or cut layer is
# obstructed.
set faults {}
dict for {layer_name boxes} $obstructions {
  set layer [$tech findLayer $layer_name]
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 8} {
    lappend faults "[llength $boxes] obstructions on $layer_name"
  }
}
verdict obstructions_upper $faults

puts "check_lef: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
