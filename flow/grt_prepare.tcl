# ============================================================================
# grt_prepare.tcl
# Global routing that keeps its overflow
# ============================================================================

# The stock stage routes again incrementally after repair, without
# -allow_congestion, and a result that still has overflow then stops the
# run. Every global route of this stage keeps the overflow instead, so that
# the congestion map can be read and the detailed router can try the result.
if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    global_route_stock {*}$args
  }
}
