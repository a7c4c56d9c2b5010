# ============================================================================
# cts_finish.tcl
# Macro clock pins onto the register tree, then timing repair
# ============================================================================

source [file join $::env(FLOW_DIR) macro_clock.tcl]

# ============================================================================
# Constraints after the tree
# ============================================================================

# Port budgets count from the mean register arrival, so the constraints are
# read again once the tree exists, and again after the branches have been
# balanced. They keep their variables at global level, and this hook runs
# inside a procedure.
set ::clock_tree_built 1
uplevel #0 [list source [file join $::env(FLOW_DIR) amasya_cdef.sdc]]
set_propagated_clock [all_clocks]

source [file join $::env(FLOW_DIR) clock_balance.tcl]
uplevel #0 [list source [file join $::env(FLOW_DIR) amasya_cdef.sdc]]
set_propagated_clock [all_clocks]

# ============================================================================
# Legalize and repair
# ============================================================================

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
