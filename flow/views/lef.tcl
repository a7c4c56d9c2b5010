# ============================================================================
# lef.tcl
# Abstract LEF of the block for the top level
# ============================================================================

# openroad -no_init -exit flow/views/lef.tcl, with VIEWS_DB naming the folder
# of the final database and VIEWS_OUT the folder of the views.

read_db $::env(VIEWS_DB)/6_final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set name  [$block getName]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc rect_line {xmin ymin xmax ymax} {
  return "      RECT  [um $xmin] [um $ymin] [um $xmax] [um $ymax] ;"
}

# ============================================================================
# Outline and pins from the stock writer
# ============================================================================

# The writer gives the outline and every pin with its shapes. Its
# obstructions cover each layer in use over the whole outline, M7 and the
# pins included, so they are replaced below.
set stock $::env(VIEWS_OUT)/$name.stock.lef
write_abstract_lef -bloat_occupied_layers $stock
set handle [open $stock]
set stock_lines [split [read $handle] \n]
close $handle
file delete $stock

set obs_start [lsearch -exact $stock_lines "  OBS"]
set obs_end   [lsearch -exact $stock_lines "END $name"]
if {$obs_start < 0 || $obs_end < $obs_start} {
  utl::error FLW 980 "No obstruction section in the stock abstract of $name"
}

# ============================================================================
# Pin pockets
# ============================================================================

# Each signal pin sits in a pocket that is open to the die edge, so that the
# top can route onto it along its layer. The pocket keeps the layer's widest
# spacing from the obstruction, which counts as a wide shape.
proc widest_spacing {layer} {
  global die
  set spacing [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set spacing [expr {max($spacing, [$layer findV55Spacing [$die dx] [$die dy]])}]
  }
  return $spacing
}

set pockets [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer   [$box getTechLayer]
      set margin  [widest_spacing $layer]
      set pocket  [odb::newSetFromRect \
        [expr {max([$box xMin] - $margin, [$die xMin])}] [expr {max([$box yMin] - $margin, [$die yMin])}] \
        [expr {min([$box xMax] + $margin, [$die xMax])}] [expr {min([$box yMax] + $margin, [$die yMax])}]]
      dict lappend pockets [$layer getName] $pocket
    }
  }
}

# ============================================================================
# M1 to M6
# ============================================================================

set obs_lines {"  OBS"}
set outline [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
for {set level 1} {$level <= 6} {incr level} {
  set layer  [$tech findRoutingLayer $level]
  set region $outline
  if {[dict exists $pockets [$layer getName]]} {
    set region [odb::subtractSet $outline [odb::orSets [dict get $pockets [$layer getName]]]]
  }
  lappend obs_lines "    LAYER [$layer getName] ;"
  foreach rect [odb::getRectangles $region] {
    lappend obs_lines [rect_line [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

# ============================================================================
# M7 tracks left to the top
# ============================================================================

# Every third M7 track, counted from the die's left edge, is left to the chip
# buses. Each of the other tracks gets an obstruction of one track width over
# the whole height, so a bus wire on a reserved track sees minimum-width
# shapes at minimum spacing on both sides.
set m7      [$tech findLayer M7]
set m7_xs   [[$block findTrackGrid $m7] getGridX]
set m7_half [expr {[$m7 getWidth] / 2}]
lappend obs_lines "    LAYER M7 ;"
set free 0
for {set index 0} {$index < [llength $m7_xs]} {incr index} {
  if {$index % 3 == 0} {
    continue
  }
  set x [lindex $m7_xs $index]
  lappend obs_lines [rect_line [expr {$x - $m7_half}] [$die yMin] [expr {$x + $m7_half}] [$die yMax]]
  incr free
}
utl::info FLW 981 "M7: [llength $m7_xs] tracks, $free obstructed, [expr {[llength $m7_xs] - $free}] left to the top."

# ============================================================================
# M8 and M9 as the power grid gives them
# ============================================================================

# M8 carries the grid's straps and via pads, which become obstructions. The
# M9 straps are the supply pins, which the stock writer already lists.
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
if {![llength $shapes]} {
  utl::error FLW 982 "The power grid has no M8 shape"
}
lappend obs_lines "    LAYER M8 ;"
foreach rect [odb::getRectangles [odb::orSets $shapes]] {
  lappend obs_lines [rect_line [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
lappend obs_lines "  END"

# ============================================================================
# Output
# ============================================================================

set lef_lines [concat [lrange $stock_lines 0 [expr {$obs_start - 1}]] $obs_lines \
  [lrange $stock_lines $obs_end end]]
set handle [open $::env(VIEWS_OUT)/$name.lef w]
puts -nonewline $handle [join $lef_lines \n]
close $handle
utl::info FLW 983 "Wrote $::env(VIEWS_OUT)/$name.lef"
