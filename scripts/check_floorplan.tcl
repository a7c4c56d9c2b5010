# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

# openroad -exit scripts/check_floorplan.tcl, with CHECK_ODB naming the
# placed database. CHECK_EDIT may name a script that edits the design first.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set flow_dir    [file join $project_dir flow]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# ============================================================================
# Targets
# ============================================================================

set target_utilization   52.0
set placed_band          {44.0 54.0}
set routed_band          {50.0 54.0}
set outline              {406.134 253.800}
set target_aspect        1.6
set aspect_band          0.02
set halo                 2.0
set narrow_channel       25.0
set copy_bank_width      72.0
set source_bank_width    50.0
set end_channel          40.0
set north_pin_spill      5.0
set centre_pin_band      2.0
set chain_count          16
set chain_balance        1.10
set slvt_share_limit     32.0
set top_signal_layer     M7
set bottom_signal_layer  M2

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
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Flow settings, as exported in flow/config.mk.
set settings [dict create]
set config [open [file join $flow_dir config.mk]]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  global settings
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  return unset
}

set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ============================================================================
# Utilization and outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set cells      0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller]} {
    # Filler and decap cells of a routed design are no part of utilization.
    continue
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {![string match TAPCELL* [$master getName]]} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
}
set core_area   [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect      [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
puts [format "Utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), aspect %.3f" \
  $utilization $cell_area $macro_area $core_area $aspect]

# The outline was fixed at RTL freeze so that the routed design fills 52% of
# it. Before routing, the clock tree, hold buffers and repair are still to
# come, so a placed design may lie up to eight points lower.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
lassign [expr {$routed ? $routed_band : $placed_band}] low high
set faults {}
if {$utilization < $low || $utilization > $high} {
  lappend faults [format "utilization %.2f%% of a %s design, expected %.0f%% to %.0f%%" \
    $utilization [expr {$routed ? "routed" : "placed"}] $low $high]
}
lassign $outline outline_w outline_h
if {abs(($core_x1 - $core_x0) - $outline_w) > 0.001 || abs(($core_y1 - $core_y0) - $outline_h) > 0.001} {
  lappend faults [format "core %.3f x %.3f um, the frozen outline is %.3f x %.3f um" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $outline_w $outline_h]
}
if {abs($aspect - $target_aspect) > $aspect_band} {
  lappend faults [format "aspect ratio %.3f, target %.2f" $aspect $target_aspect]
}
verdict utilization $faults

set slvt_share [expr {100.0 * $slvt_cells / max($cells, 1)}]
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt_cells $cells $slvt_share]
set faults {}
if {$slvt_share > $slvt_share_limit} {
  lappend faults [format "SLVT share %.1f%% over %.0f%%" $slvt_share $slvt_share_limit]
}
verdict slvt_share $faults

# ============================================================================
# Macros: banks, places and orientations
# ============================================================================

source [file join $flow_dir banks.tcl]
set faults {}
if {[catch {find_banks $block $bank_query} banks]} {
  lappend faults $banks
  set banks [dict create]
}

proc pin_side {orient} {
  return [expr {$orient in {R0 MX} ? "west" : "east"}]
}

proc control_side {orient} {
  return [expr {$orient in {R0 MY} ? "top" : "bottom"}]
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# A two-row bank keeps its control pins towards the channel between its rows.
proc row_of {inst members} {
  set centres [lmap other $members {lindex [box_um $other] 1}]
  set middle  [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2.0}]
  return [expr {[lindex [box_um $inst] 1] < $middle ? "lower" : "upper"}]
}

dict for {bank members} $banks {
  foreach inst $members {
    set name   [$inst getName]
    set orient [$inst getOrient]
    lassign [box_um $inst] x0 y0 x1 y1
    switch $bank {
      copy {
        set row [row_of $inst $members]
        set want_control [expr {$row eq "lower" ? "top" : "bottom"}]
        if {[pin_side $orient] ne "east" || [control_side $orient] ne $want_control} {
          lappend faults "$name ($bank, $row row) is $orient"
        }
        if {$x1 > $core_x0 + $copy_bank_width + 0.5} {
          lappend faults "$name lies east of the copy bank's $copy_bank_width um"
        }
      }
      source {
        set row [row_of $inst $members]
        set want_control [expr {$row eq "lower" ? "top" : "bottom"}]
        if {[pin_side $orient] ne "west" || [control_side $orient] ne $want_control} {
          lappend faults "$name ($bank, $row row) is $orient"
        }
        if {$x0 < $core_x1 - $source_bank_width - 0.5} {
          lappend faults "$name lies west of the source bank's $source_bank_width um"
        }
      }
      line {
        # Read data pins down towards the logic, so control pins up.
        if {[control_side $orient] ne "top"} {
          lappend faults "$name ($bank) has its control pins down ($orient)"
        }
        set line_x0 [expr {$core_x0 + $copy_bank_width + $end_channel}]
        set line_x1 [expr {$core_x1 - $source_bank_width - $end_channel}]
        if {$y1 < $core_y1 - 0.5 || $x0 < $line_x0 - 0.5 || $x1 > $line_x1 + 0.5} {
          lappend faults "$name lies outside the line bank's place on the north edge"
        }
      }
      coeff {
        if {$y0 > $core_y0 + 0.5} {
          lappend faults "$name is not on the south edge"
        }
      }
    }
  }

  # Pairs face each other: the western macro's pins look east, the other's west.
  if {$bank in {line coeff}} {
    set by_x [lsort -real -index 1 [lmap inst $members {list $inst [lindex [box_um $inst] 0]}]]
    foreach {west east} [lmap entry $by_x {lindex $entry 0}] {
      if {[pin_side [$west getOrient]] ne "east" || [pin_side [$east getOrient]] ne "west"} {
        lappend faults "[$west getName] and [$east getName] do not face each other"
      }
    }
  }
}
verdict macro_orientation $faults

# ============================================================================
# Keep-outs: halos and channel blockages
# ============================================================================

# Rows must stop short of every halo, and a ring of hard blockages must cover
# it, which keeps global placement out. Cells are held to the halo once they
# are legalized.
set macros [concat {*}[dict values $banks]]
set faults {}
set reach  [expr {round($halo * $dbu)}]

set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc covered {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} {
      return 1
    }
  }
  return 0
}

foreach macro $macros {
  set box    [$macro getBBox]
  set left   [expr {max([$box xMin] - $reach, [$core xMin])}]
  set right  [expr {min([$box xMax] + $reach, [$core xMax])}]
  set bottom [expr {max([$box yMin] - $reach, [$core yMin])}]
  set top    [expr {min([$box yMax] + $reach, [$core yMax])}]
  foreach ring [list [list $left $bottom [$box xMin] $top] [list [$box xMax] $bottom $right $top] \
                     [list [$box xMin] $bottom [$box xMax] [$box yMin]] \
                     [list [$box xMin] [$box yMax] [$box xMax] $top]] {
    lassign $ring x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0 && ![covered $x0 $y0 $x1 $y1 $hard]} {
      lappend faults "halo of [$macro getName] is not covered by a hard blockage"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && [$row_box xMax] > $left &&
        [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
      lappend faults "row [$row getName] enters the halo of [$macro getName]"
    }
  }
}

set legal [dict create]
foreach row [$block getRows] {
  dict set legal [[$row getBBox] yMin] [list [[$row getBBox] xMin] [$row getSpacing]]
}
set legalized 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $legal $y] || ($x - [lindex [dict get $legal $y] 0]) % [lindex [dict get $legal $y] 1]} {
    set legalized 0
    break
  }
}

if {$legalized} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[$box xMin] < [$macro_box xMax] + $reach && [$box xMax] > [$macro_box xMin] - $reach &&
          [$box yMin] < [$macro_box yMax] + $reach && [$box yMax] > [$macro_box yMin] - $reach} {
        lappend faults "[$inst getName] lies within $halo um of [$macro getName]"
      }
    }
  }
} else {
  puts "Cells are not legalized yet: halos are judged by rows and blockages."
}
verdict halos $faults

set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set faults {}
set narrow [expr {round($narrow_channel * $dbu)}]
foreach a $macros {
  set box_a [$a getBBox]
  foreach b $macros {
    set box_b [$b getBBox]
    set gap_x [expr {[$box_b xMin] - [$box_a xMax]}]
    set low_y [expr {max([$box_a yMin], [$box_b yMin])}]
    set top_y [expr {min([$box_a yMax], [$box_b yMax])}]
    if {$gap_x > 0 && $gap_x < $narrow && $top_y > $low_y &&
        ![covered [$box_a xMax] $low_y [$box_b xMin] $top_y $soft]} {
      lappend faults "channel between [$a getName] and [$b getName] has no soft blockage"
    }
    set gap_y [expr {[$box_b yMin] - [$box_a yMax]}]
    set low_x [expr {max([$box_a xMin], [$box_b xMin])}]
    set top_x [expr {min([$box_a xMax], [$box_b xMax])}]
    if {$gap_y > 0 && $gap_y < $narrow && $top_x > $low_x &&
        ![covered $low_x [$box_a yMax] $top_x [$box_b yMin] $soft]} {
      lappend faults "channel between [$a getName] and [$b getName] has no soft blockage"
    }
  }
}
verdict channel_blockages $faults

# ============================================================================
# Pin sides
# ============================================================================

proc channel_between_rows {members} {
  set lower {}
  set upper {}
  foreach inst $members {
    lassign [box_um $inst] x0 y0 x1 y1
    if {[row_of $inst $members] eq "lower"} {
      lappend lower $y1
    } else {
      lappend upper $y0
    }
  }
  return [list [tcl::mathfunc::max {*}$lower] [tcl::mathfunc::min {*}$upper]]
}

set pin_rules {}
if {[dict exists $banks copy] && [dict exists $banks source] && [dict exists $banks line]} {
  lassign [channel_between_rows [dict get $banks copy]] copy_y0 copy_y1
  lassign [channel_between_rows [dict get $banks source]] source_y0 source_y1
  set line_east   [tcl::mathfunc::max {*}[lmap inst [dict get $banks line] {lindex [box_um $inst] 2}]]
  set source_west [tcl::mathfunc::min {*}[lmap inst [dict get $banks source] {lindex [box_um $inst] 0}]]
  set die_centre  [expr {[um [$die xMax]] / 2.0}]
  set pin_rules [list \
    {dbk_*}                        west  $copy_y0 $copy_y1 \
    {stat_*}                       east  $source_y0 $source_y1 \
    {src_*}                        north [expr {$line_east - $north_pin_spill}] \
                                         [expr {$source_west + $north_pin_spill}] \
    {clk rst_n}                    south [expr {$die_centre - $centre_pin_band}] \
                                         [expr {$die_centre + $centre_pin_band}] \
    {ahb_* hclk hresetn scan_* test_mode} south -1e9 1e9]
}

set faults {}
set ruled {}
foreach {patterns edge low high} $pin_rules {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [dict exists $ruled $name]} {
      continue
    }
    dict set ruled $name 1
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      lappend faults "$name has no pin"
      continue
    }
    set box   [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x     [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y     [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $edge {
      west  { set ok [expr {[$box xMin] == [$die xMin] && $y >= $low && $y <= $high}] }
      east  { set ok [expr {[$box xMax] == [$die xMax] && $y >= $low && $y <= $high}] }
      north { set ok [expr {[$box yMax] == [$die yMax] && $x >= $low && $x <= $high}] }
      south { set ok [expr {[$box yMin] == [$die yMin] && $x >= $low && $x <= $high}] }
    }
    if {!$ok} {
      lappend faults [format "%s at (%.2f, %.2f) on %s is not on its %s place" $name $x $y $layer $edge]
    }
    set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
    if {$horizontal != ($edge in {west east})} {
      lappend faults "$name is on $layer, across its edge"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $ruled [$bterm getName]]} {
    lappend faults "[$bterm getName] has no edge rule"
  }
}
verdict pin_sides $faults

# ============================================================================
# Routing layers
# ============================================================================

set faults {}
if {[setting MAX_ROUTING_LAYER] ne $top_signal_layer} {
  lappend faults "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER]"
}
if {[setting MIN_ROUTING_LAYER] ne $bottom_signal_layer} {
  lappend faults "MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER]"
}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] eq "SIGNAL" && $level > $top_level} {
        lappend faults "signal pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] ne "M9"} {
        lappend faults "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

set paths      [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  set above ""
  while {$above eq "" && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [expr {[$shape isVia] ? "NULL" : [$shape getTechLayer]}]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set above [$layer getName]
        break
      }
    }
  }
  if {$above ne ""} {
    lappend faults "net [$net getName] routed on $above"
  }
}

foreach rule [$block getNonDefaultRules] {
  foreach layer_rule [$rule getLayerRules] {
    if {[[$layer_rule getLayer] getName] eq "M7"} {
      lappend faults "non-default rule [$rule getName] has an M7 width or spacing"
    }
  }
}

# Every third M7 track, from the die's left edge, is covered over the die's
# height, and no other track is.
set m7       [$tech findLayer M7]
set m7_xs    [[$block findTrackGrid $m7] getGridX]
set m7_half  [expr {[$m7 getWidth] / 2}]
set covered_tracks [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} {
    continue
  }
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax] ||
      [$box xMax] - [$box xMin] != 2 * $m7_half} {
    lappend faults "M7 obstruction at x [um [$box xMin]] is not one track over the die"
    continue
  }
  dict set covered_tracks [expr {([$box xMin] + [$box xMax]) / 2}] 1
}
for {set index 0} {$index < [llength $m7_xs]} {incr index} {
  set x [lindex $m7_xs $index]
  if {$index % 3 == 0 && ![dict exists $covered_tracks $x]} {
    lappend faults "reserved M7 track at x [um $x] is open"
  }
  if {$index % 3 != 0 && [dict exists $covered_tracks $x]} {
    lappend faults "free M7 track at x [um $x] is covered"
  }
}
verdict routing_layers $faults

# ============================================================================
# Scan chains
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# Port behind a clock, enable or clear pin, through buffers, inverters and
# clock gates. Each net is traced once, since the enable nets are large.
proc port_behind {net} {
  global behind
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![info exists behind($key)]} {
    set behind($key) [trace_port $net]
  }
  return $behind($key)
}

proc trace_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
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

# Clock of the flip-flop that feeds a data pin, through buffers.
proc source_clock {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[is_flop $inst]} {
      return [port_behind [[$inst findITerm CLK] getNet]]
    }
    return ""
  }
  return ""
}

# Scan loads of a net, looking through buffers. Inverters are not followed,
# since the one behind QN leads into the functional logic.
proc scan_loads {net} {
  set loads {}
  set ports {}
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return [list $loads $ports]
}

set faults  {}
set visited [dict create]
set lengths [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend faults "chain $chain has no scan_in port"
    continue
  }
  set want_clock [expr {$chain < $chain_count - 1 ? "clk" : "hclk"}]
  set net   [$scan_in getNet]
  set count 0
  set last  ""
  while {1} {
    lassign [scan_loads $net] loads ports
    if {[llength $loads] + [llength $ports] != 1} {
      set after [expr {$last eq {} ? {scan_in} : [$last getName]}]
      lappend faults "chain $chain has [llength $loads] scan loads and [llength $ports] scan ports after $after"
      break
    }
    if {[llength $ports]} {
      if {[lindex $ports 0] ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends on [lindex $ports 0]"
      }
      break
    }
    set inst [lindex $loads 0]
    if {[dict exists $visited $inst]} {
      lappend faults "chain $chain meets [$inst getName] a second time"
      break
    }
    dict set visited $inst $chain
    set clock [port_behind [[$inst findITerm CLK] getNet]]
    if {$clock ne $want_clock} {
      lappend faults "chain $chain ($want_clock) holds [$inst getName] on '$clock'"
    }
    if {[port_behind [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend faults "[$inst getName] has its scan enable off scan_en"
    }
    incr count
    set last $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain stops at [$inst getName]"
      break
    }
  }
  dict set lengths $chain $count
  if {$last ne ""} {
    set data_clock [source_clock [[$last findITerm D] getNet]]
    if {$data_clock ne "" && $data_clock ne $want_clock} {
      lappend faults "chain $chain ends on synchronizer first stage [$last getName]"
    }
  }
}

# Every flip-flop is on a chain, but for the core reset synchronizer, whose
# flip-flops keep their asynchronous clear and take rst_n directly.
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [dict exists $visited $inst]} {
    continue
  }
  set clear [$inst findITerm RESETN]
  if {$clear eq "NULL" || [port_behind [$clear getNet]] ne "rst_n"} {
    lappend faults "[$inst getName] is on no chain"
  }
}

set clk_lengths [lmap chain [lrange [dict keys $lengths] 0 end-1] {dict get $lengths $chain}]
if {[llength $clk_lengths]} {
  set shortest [tcl::mathfunc::min {*}$clk_lengths]
  set longest  [tcl::mathfunc::max {*}$clk_lengths]
  puts "Chains on clk: $shortest to $longest flip-flops; on hclk: [lindex [dict values $lengths] end]"
  if {$longest > $chain_balance * max($shortest, 1) + 1} {
    lappend faults "clk chains range from $shortest to $longest flip-flops"
  }
}
verdict scan_chains $faults

# ============================================================================
# Summary
# ============================================================================

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
