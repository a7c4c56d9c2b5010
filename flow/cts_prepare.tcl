# ============================================================================
# cts_prepare.tcl
# Clock wire model and macro clock pins off the tree
# ============================================================================

# ORFS sources this file inside a procedure.
global macro_clock_pins

set block [ord::get_db_block]

# ============================================================================
# Clock wires on their real layer
# ============================================================================

# The platform estimates clock wires at about 51 ohm/um. The trunk and the
# branches are routed on M5 and above, so the tree is built with M5's figures.
set_wire_rc -clock -layer M5

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder would put the 22 macro clock pins on a separate macro tree
# with its own latency. They are taken off the clock net here and hung on the
# register tree after it is built (cts_finish.tcl).
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}

if {[llength $macro_clock_pins] != 22} {
  utl::error FLW 920 "Expected 22 macro clock pins on clk, found [llength $macro_clock_pins]"
}
utl::info FLW 921 "Took [llength $macro_clock_pins] macro clock pins off clk for the tree build."
