# ============================================================================
# edit.tcl
# Floorplan and scan faults that check_floorplan must reject
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# ============================================================================
# A copy-bank macro turned to face west
# ============================================================================

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_copy_bank[./]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# ============================================================================
# The westernmost line-bank macro moved into the end channel
# ============================================================================

set west_line ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_line_bank[./]} [$inst getName]]} {
    if {$west_line eq "" || [[$inst getBBox] xMin] < [[$west_line getBBox] xMin]} {
      set west_line $inst
    }
  }
}
lassign [$west_line getLocation] line_x line_y
$west_line setPlacementStatus PLACED
$west_line setLocation [expr {$line_x - 30000}] $line_y

# ============================================================================
# A deblocked pin moved to the north edge
# ============================================================================

set bpin [lindex [[$block findBTerm dbk_tvalid] getBPins] 0]
foreach box [$bpin getBoxes] {
  odb::dbBox_destroy $box
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin [$tech findLayer M5] [expr {$middle - 12}] [expr {[$die yMax] - 240}] \
  [expr {$middle + 12}] [$die yMax]

# ============================================================================
# A source-bank macro without its halo blockages
# ============================================================================

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_src_bank[./]} [$inst getName]]} {
    set macro_box [$inst getBBox]
    break
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] >= [$macro_box xMin] - 2000 &&
      [$box xMin] <= [$macro_box xMax] + 2000 && [$box yMax] >= [$macro_box yMin] - 2000 &&
      [$box yMin] <= [$macro_box yMax] + 2000} {
    odb::dbBlockage_destroy $blockage
  }
}

# ============================================================================
# A chain cut between two flip-flops
# ============================================================================

foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    continue
  }
  set from_flop 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set from_flop 1
    }
  }
  if {$from_flop} {
    $scan_input disconnect
    break
  }
}
