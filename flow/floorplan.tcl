# ============================================================================
# floorplan.tcl
# Macro banks, channel blockages and pins
# ============================================================================

# ORFS sources this file inside a procedure, so the values that the
# procedures below share are declared global.
global core_x0 core_y0 core_y1 m4_origin m4_pitch pin_pitch die_x1 die_y1 bank_members

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

# ============================================================================
# Banks
# ============================================================================

source [file join $::env(FLOW_DIR) banks.tcl]
if {[catch {find_banks $block $bank_query} bank_members]} {
  utl::error FLW 901 "Floorplan: $bank_members"
}

# ============================================================================
# Bank geometry (um, from the core's lower-left corner)
# ============================================================================

set ram_w [um [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set ram_h [um [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set rf_w  [um [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]

set copy_bank_width    72.0
set source_bank_width  50.0
set row_channel        21.0
set line_channel       12.0
set line_pair_gap      4.0
set coeff_channel      12.0
set coeff_centre_x     [expr {0.6 * $core_w}]
set narrow_channel     25.0

# Macro pins sit on M4, so each macro is moved to the nearest height inside
# the core at which its first signal pin lies on an M4 track.
set m4        [$tech findLayer M4]
set m4_grid   [$block findTrackGrid $m4]
set m4_origin [um [lindex [$m4_grid getGridY] 0]]
set m4_pitch  [expr {[um [lindex [$m4_grid getGridY] 1]] - $m4_origin}]

proc pin_offset {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  utl::error FLW 903 "[$inst getName] has no signal pin on M4"
}

proc place_bank_macro {inst x y orient} {
  global core_x0 core_y0 core_y1 m4_origin m4_pitch
  set height [um [[$inst getMaster] getHeight]]
  set pin_y  [pin_offset $inst]
  if {$orient in {MX R180}} {
    set pin_y [expr {$height - $pin_y}]
  }
  set site_x [expr {$core_x0 + 0.054 * round($x / 0.054)}]
  set abs_y  [expr {$core_y0 + $y}]
  set steps  [expr {round(($abs_y + $pin_y - $m4_origin) / $m4_pitch)}]
  set abs_y  [expr {$m4_origin + $steps * $m4_pitch - $pin_y}]
  if {$abs_y < $core_y0} {
    set abs_y [expr {$abs_y + $m4_pitch}]
  }
  if {$abs_y + $height > $core_y1} {
    set abs_y [expr {$abs_y - $m4_pitch}]
  }
  $inst setOrient $orient
  $inst setLocation [dbu $site_x] [dbu $abs_y]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Copy bank: west, 3 columns x 2 rows, pins east
# ----------------------------------------------------------------------------

set copy_gap      [expr {($copy_bank_width - 3 * $ram_w) / 2.0}]
set two_row_y0    [expr {($core_h - 2 * $ram_h - $row_channel) / 2.0}]
set two_row_y1    [expr {$two_row_y0 + $ram_h + $row_channel}]

set index 0
foreach inst [dict get $bank_members copy] {
  set column [expr {$index / 2}]
  set row    [expr {$index % 2}]
  set x      [expr {$column * ($ram_w + $copy_gap)}]
  if {$row == 0} {
    place_bank_macro $inst $x $two_row_y0 MY
  } else {
    place_bank_macro $inst $x $two_row_y1 R180
  }
  incr index
}

# ----------------------------------------------------------------------------
# Line bank: north, four facing pairs, read data pins down
# ----------------------------------------------------------------------------

# The copy bank's upper row and the source bank reach up beside the line
# bank, so their pin edges need wide channels at both ends of it. The pairs
# stand back to back, where no pins are, with only their halos between them,
# and the rest of the width goes to the two end channels.
# A fakeram's read data pins lie at the end opposite its control pins. They
# face down here, so that the read registers and the gather of all four pairs
# sit at the bank's south edge. With them at the top, the read data crossed
# the neighbouring macros on M6 and overflowed global routing (run 06).
set pair_width   [expr {2 * $ram_w + $line_channel}]
set line_width   [expr {4 * $pair_width + 3 * $line_pair_gap}]
set end_channel  [expr {($core_w - $copy_bank_width - $source_bank_width - $line_width) / 2.0}]
set line_bank_x0 [expr {$copy_bank_width + $end_channel}]
set pair_gap     $line_pair_gap
set line_y       [expr {$core_h - $ram_h}]
utl::info FLW 905 [format "Line bank x %.1f to %.1f um, end channels %.1f um" \
  $line_bank_x0 [expr {$line_bank_x0 + $line_width}] $end_channel]

set index 0
foreach inst [dict get $bank_members line] {
  set pair [expr {$index / 2}]
  set x    [expr {$line_bank_x0 + $pair * ($pair_width + $pair_gap)}]
  if {$index % 2 == 0} {
    place_bank_macro $inst $x $line_y MY
  } else {
    place_bank_macro $inst [expr {$x + $ram_w + $line_channel}] $line_y R0
  }
  incr index
}

# ----------------------------------------------------------------------------
# Source bank: east, 2 columns x 2 rows, pins west
# ----------------------------------------------------------------------------

set source_gap [expr {$source_bank_width - 2 * $ram_w}]
set source_x0  [expr {$core_w - $source_bank_width}]

set index 0
foreach inst [dict get $bank_members source] {
  set column [expr {$index / 2}]
  set x      [expr {$source_x0 + $column * ($ram_w + $source_gap)}]
  if {$index % 2 == 0} {
    place_bank_macro $inst $x $two_row_y0 R0
  } else {
    place_bank_macro $inst $x $two_row_y1 MX
  }
  incr index
}

# ----------------------------------------------------------------------------
# Coefficient rows: south-centre, facing each other
# ----------------------------------------------------------------------------

lassign [dict get $bank_members coeff] coeff_west coeff_east
set coeff_x [expr {$coeff_centre_x - $coeff_channel / 2.0 - $rf_w}]
place_bank_macro $coeff_west $coeff_x 0.0 MY
place_bank_macro $coeff_east [expr {$coeff_centre_x + $coeff_channel / 2.0}] 0.0 R0

# ============================================================================
# Halos and channel blockages
# ============================================================================

# Each macro keeps a 2 um halo. Rows are cut there too, but global placement
# and its timing buffers would otherwise still reach into it. The halo is a
# ring of four blockages, because the macro placer counts a blockage over a
# macro twice.
set halo [dbu 2.0]
foreach inst [concat {*}[dict values $bank_members]] {
  set box [$inst getBBox]
  set x0  [$box xMin]
  set y0  [$box yMin]
  set x1  [$box xMax]
  set y1  [$box yMax]
  set left   [expr {max($x0 - $halo, [$core xMin])}]
  set right  [expr {min($x1 + $halo, [$core xMax])}]
  set bottom [expr {max($y0 - $halo, [$core yMin])}]
  set top    [expr {min($y1 + $halo, [$core yMax])}]
  foreach {bx0 by0 bx1 by1} [list $left $bottom $x0 $top  $x1 $bottom $right $top \
                               $x0 $bottom $x1 $y0  $x0 $y1 $x1 $top] {
    if {$bx1 > $bx0 && $by1 > $by0} {
      odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1
    }
  }
}

# Channels narrower than narrow_channel get a soft blockage, so that global
# placement leaves them to the hold and port buffers of the macros beside them.
# The channel of a line pair also takes the read registers of both macros,
# whose read data pins face it, so its blockage admits cells at the full
# placement density. Read registers pushed out to the end channels carry the
# read data across the neighbouring macros on M6, the only horizontal layer
# above them. The placer scales a blockage's density by its own target, so
# 50% here left room for only about 80% of the read registers.
set line_channel_density 100.0
set macros      [concat {*}[dict values $bank_members]]
set line_macros [dict get $bank_members line]
foreach a $macros {
  set box_a [$a getBBox]
  foreach b $macros {
    if {$a eq $b} {
      continue
    }
    set box_b [$b getBBox]
    set gap_x [expr {[$box_b xMin] - [$box_a xMax]}]
    set low_y [expr {max([$box_a yMin], [$box_b yMin])}]
    set top_y [expr {min([$box_a yMax], [$box_b yMax])}]
    if {$gap_x > 0 && $gap_x < [dbu $narrow_channel] && $top_y > $low_y} {
      set blockage [odb::dbBlockage_create $block [$box_a xMax] $low_y [$box_b xMin] $top_y]
      $blockage setSoft
      set facing [expr {[$a getOrient] in {R180 MY} && [$b getOrient] in {R0 MX}}]
      if {$facing && $a in $line_macros && $b in $line_macros} {
        $blockage setMaxDensity $line_channel_density
      }
    }
    set gap_y [expr {[$box_b yMin] - [$box_a yMax]}]
    set low_x [expr {max([$box_a xMin], [$box_b xMin])}]
    set top_x [expr {min([$box_a xMax], [$box_b xMax])}]
    if {$gap_y > 0 && $gap_y < [dbu $narrow_channel] && $top_x > $low_x} {
      set blockage [odb::dbBlockage_create $block $low_x [$box_a yMax] $top_x [$box_b yMin]]
      $blockage setSoft
    }
  }
}

# ============================================================================
# Pins
# ============================================================================

set die    [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set pin_pitch 0.192

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $matched]} {
      utl::error FLW 904 "No port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Pins of one group sit pin_pitch apart, centred on a point of an edge.
proc place_group {names edge centre} {
  global pin_pitch die_x1 die_y1
  set start [expr {$centre - $pin_pitch * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $start] \
                -pin_size {0.24 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_x1 $start] \
                -pin_size {0.24 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $start $die_y1] \
                -pin_size {0.024 0.24} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $start 0] \
                -pin_size {0.024 0.24} -force_to_die_boundary }
    }
    set start [expr {$start + $pin_pitch}]
  }
}

proc bank_channel_y {bank} {
  global bank_members
  set tops {}
  set bottoms {}
  foreach inst [dict get $bank_members $bank] {
    lappend bottoms [um [[$inst getBBox] yMin]]
    lappend tops [um [[$inst getBBox] yMax]]
  }
  return [expr {([lindex [lsort -real $tops] 0] + [lindex [lsort -real $bottoms] end]) / 2.0}]
}

# ----------------------------------------------------------------------------
# West: deblocked input through the copy bank's channel
# ----------------------------------------------------------------------------

place_group [ports {dbk_tdata* dbk_tuser* dbk_tlast dbk_tvalid dbk_tready}] west \
  [bank_channel_y copy]

# ----------------------------------------------------------------------------
# East: statistics output through the source bank's channel
# ----------------------------------------------------------------------------

place_group [ports {stat_tdata* stat_tuser stat_tlast stat_tvalid stat_tready}] east \
  [bank_channel_y source]

# ----------------------------------------------------------------------------
# North: source input between the line bank and the source bank
# ----------------------------------------------------------------------------

set line_east   [tcl::mathfunc::max {*}[lmap inst [dict get $bank_members line] {um [[$inst getBBox] xMax]}]]
set source_west [tcl::mathfunc::min {*}[lmap inst [dict get $bank_members source] {um [[$inst getBBox] xMin]}]]
place_group [ports {src_tdata* src_tuser* src_tlast src_tvalid src_tready}] north \
  [expr {($line_east + $source_west) / 2.0}]

# ----------------------------------------------------------------------------
# South: clock and reset at the centre, fabric port west, scan pairs spread
# ----------------------------------------------------------------------------

# Each scan_in and scan_out pair sits at the foot of the strip that its chain
# is stitched through. Pins that would collide are pushed east.
set south_centre [expr {$die_x1 / 2.0}]
set wanted {}
foreach name [ports {clk rst_n scan_en test_mode}] {
  lappend wanted [list $name $south_centre]
}
foreach name [ports {hclk hresetn ahb_*}] {
  lappend wanted [list $name [expr {$south_centre - 0.25 * $die_x1}]]
}
for {set chain 0} {$chain < 16} {incr chain} {
  set x [expr {($chain + 0.5) * $die_x1 / 16.0}]
  lappend wanted [list "scan_in\[$chain\]" $x] [list "scan_out\[$chain\]" $x]
}

set next_free 0.0
foreach entry [lsort -real -index 1 $wanted] {
  lassign $entry name x
  set x [expr {max($x, $next_free)}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.24} \
    -force_to_die_boundary
  set next_free [expr {$x + $pin_pitch}]
}
