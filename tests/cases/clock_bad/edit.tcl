# ============================================================================
# edit.tcl
# Clock faults for the clock report's bad case
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# First copy-bank macro off its tree buffer
# ============================================================================

# The macro then sees clk at the port, well before the flip-flops that drive
# it, so its lead and the skew of clk must fail.
set port_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_copy_bank[./]} [$inst getName]]} {
    set clock_pin [$inst findITerm clk]
    $clock_pin disconnect
    $clock_pin connect $port_net
    break
  }
}

# ============================================================================
# Line macro clock buffer weakened
# ============================================================================

# The smallest buffer of the kit drives the 25 fF pin, so the clock slew at
# that macro clock pin must fail at TT.
set weak_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[string match clock_macro_u_line_bank_* [$inst getName]]} {
    $inst swapMaster $weak_master
    break
  }
}

# ============================================================================
# One register of the AHB port off the hclk tree
# ============================================================================

set port_net [[$block findBTerm hclk] getNet]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [regexp {^u_ahb_regs[./]} [$inst getName]] &&
      [string match SDF* [[$inst getMaster] getName]] && [$clock_pin getNet] ne $port_net} {
    $clock_pin disconnect
    $clock_pin connect $port_net
    break
  }
}

# ============================================================================
# Cells named as the ECO stage's hold buffers
# ============================================================================

# Combinational cells off the clock tree are renamed eco_hold_N, numbered
# clear of the stage's own, until they hold 11% of the standard-cell area,
# so the hold-buffer share must fail.
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] && ![string match clock* [$inst getName]]} {
    lappend candidates $inst
  }
}
set renamed_area 0.0
set index        900000
foreach inst $candidates {
  if {$renamed_area > 0.11 * $cell_area} {
    break
  }
  set master [$inst getMaster]
  if {![$inst rename eco_hold_[incr index]]} {
    continue
  }
  set renamed_area [expr {$renamed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
