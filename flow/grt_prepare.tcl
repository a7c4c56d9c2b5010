# ============================================================================
# grt_prepare.tcl
# Repair margins at global route, and incremental routes kept only where
# something changed
# ============================================================================

# The first global route keeps its overflow (-allow_congestion in
# GLOBAL_ROUTE_ARGS), so that the congestion map can be read. The stock
# stage then repairs design and timing on the global-route parasitics and
# routes the changed nets again incrementally.
#
# Margins: the ECO stage on run 08's routed database repaired to +14.4 ps
# setup at SS and +10.0 ps hold at FF with margins of 15 ps setup, 10 ps
# hold and 10% slew and capacitance, and run 08's global-route estimate
# (-142.3 ps) lay within 12 ps of its routed figure (-131.0 ps). The
# placement margins (30 ps setup, 20 ps hold) stopped hold repair after the
# tree at -33.9 ps, so the smaller margins are used here, where the wires
# are known.
#
# Slew: with a 10% margin here, run 09's routed database had 48 slew misses
# at SS on the line-bank gather, worst 0.364 ns against 0.32 ns, so the
# routed slew on those nets came at least 26% over what this repair had held
# them to (at most 0.288 ns). A 25% margin (0.24 ns) covers that ratio;
# the ECO stage's swaps to SLVT come on top.
if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
  set ::env(SETUP_SLACK_MARGIN) 15
  set ::env(HOLD_SLACK_MARGIN)  10
  set ::env(SLEW_MARGIN)        25
  set ::env(CAP_MARGIN)         10
  utl::info FLW 942 "Repair at global route: setup margin 15 ps, hold margin 10 ps, slew margin 25%, capacitance margin 10%."
}

# With repair and power recovery off, nothing changes between the stock
# stage's incremental calls, and an incremental route that ends with
# overflow drops every route, which stops the stage at its parasitics: the
# calls are then skipped.
if {$::env(SKIP_INCREMENTAL_REPAIR) && $::env(RECOVER_POWER) == 0 &&
    [info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      utl::info FLW 941 "Incremental global route skipped: no change since the last route."
      return
    }
    global_route_stock {*}$args
  }
}
