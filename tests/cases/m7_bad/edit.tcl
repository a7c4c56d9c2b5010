# ============================================================================
# edit.tcl
# Metal on reserved M7 tracks that check_m7 must reject
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set m7    [$tech findLayer M7]
set m7_xs [[$block findTrackGrid $m7] getGridX]
set half  [expr {[$m7 getWidth] / 2}]

# Reserved track 300, in the middle of the core
set track  [lindex $m7_xs 900]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

# ============================================================================
# A signal wire along the reserved track
# ============================================================================

set net     [odb::dbNet_create $block m7_bad_signal]
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $track [expr {$middle - 20000}]
$encoder addPoint $track [expr {$middle + 20000}]
$encoder end

# ============================================================================
# A supply strap across the reserved track
# ============================================================================

set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m7 [expr {$track - 200}] [expr {$middle - 5000}] \
  [expr {$track + 200}] [expr {$middle + 5000}] STRIPE

# ============================================================================
# A wide M7 rule on one clock net
# ============================================================================

set rule       [odb::dbTechNonDefaultRule_create $block m7_bad_wide]
set layer_rule [odb::dbTechLayerRule_create $rule $m7]
$layer_rule setWidth 160
$layer_rule setSpacing 72
[[$block findBTerm clk] getNet] setNonDefaultRule $rule

# ============================================================================
# A gap in the obstruction of the next reserved track
# ============================================================================

set next [lindex $m7_xs 903]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box xMin] == $next - $half} {
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $m7 [expr {$next - $half}] [$die yMin] [expr {$next + $half}] \
      [expr {$middle - 1000}]
    odb::dbObstruction_create $block $m7 [expr {$next - $half}] [expr {$middle + 1000}] \
      [expr {$next + $half}] [$die yMax]
    break
  }
}
