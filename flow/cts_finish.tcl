# ============================================================================
# cts_finish.tcl
# Constraints on the built tree, then timing repair
# ============================================================================

# ============================================================================
# Constraints after the tree
# ============================================================================

# Port budgets count from the mean register arrival, so the constraints are
# read again once the tree exists. They keep their variables at global
# level, and this hook runs inside a procedure.
set ::clock_tree_built 1
uplevel #0 [list source [file join $::env(FLOW_DIR) amasya_cdef.sdc]]
set_propagated_clock [all_clocks]

# Macro buffers on the level above their builder leaf (a trial, on with
# CLOCK_MACRO_FEED=1; see clock_macro_feed.tcl)
if {[info exists ::env(CLOCK_MACRO_FEED)] && $::env(CLOCK_MACRO_FEED)} {
  source [file join $::env(FLOW_DIR) clock_macro_feed.tcl]
}
source [file join $::env(FLOW_DIR) clock_macro_trim.tcl]

# Scan chains along the leaves of the tree, before hold repair
source [file join $::env(FLOW_DIR) scan_order.tcl]

# ============================================================================
# Legalize and repair
# ============================================================================

detailed_placement
estimate_parasitics -placement

# The cloned gates spread each enable net over its clusters.
repair_design_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join $::env(FLOW_DIR) report_slack.tcl]
