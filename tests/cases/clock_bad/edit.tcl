# ============================================================================
# edit.tcl
# Clock pins moved onto the clock ports' nets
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
