# ============================================================================
# grt_prepare.tcl
# Global routing that keeps its overflow
# ============================================================================

# The first global route keeps its overflow (-allow_congestion in
# GLOBAL_ROUTE_ARGS), so that the congestion map can be read and the
# detailed router can try the result. The stock stage then routes again
# incrementally around its power recovery, and an incremental route that
# ends with overflow drops every route, which stops the stage at its
# parasitics. With repair and power recovery off, nothing changes between
# the two incremental calls, so they are skipped.
if {!$::env(SKIP_INCREMENTAL_REPAIR) || $::env(RECOVER_POWER) != 0} {
  utl::error FLW 940 "grt_prepare.tcl skips incremental routes, which needs repair and power recovery off."
}

if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      utl::info FLW 941 "Incremental global route skipped: no change since the last route."
      return
    }
    global_route_stock {*}$args
  }
}
