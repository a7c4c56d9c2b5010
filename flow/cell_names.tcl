# ============================================================================
# cell_names.tcl
# Cell names apart from net names
# ============================================================================

# A SPEF node of net X reads as X:N, which the timer takes for pin N of a
# cell named X. A cell that shares its name with a net would therefore lose
# that net's parasitics, so it gets a suffix. Run 08's clock leaf, macro and
# root buffers had the names of the nets they drive.
set block   [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set new "${name}_cell"
  while {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
    append new _
  }
  $inst rename $new
  incr renamed
}
utl::info FLW 975 "Cells renamed apart from nets: $renamed."
