# ============================================================================
# place_repair.tcl
# Setup repair after detailed placement, at both corners
# ============================================================================

# The stage reads the platform's wire model after the design is loaded.
source $::env(LAYER_PARASITICS_FILE)

estimate_parasitics -placement
utl::report "Slack after detailed placement"
source [file join $::env(FLOW_DIR) report_slack.tcl]

repair_timing_helper -setup

detailed_placement
optimize_mirroring
utl::info FLW 970 "Placement violations [check_placement -verbose]."

estimate_parasitics -placement
utl::report "Slack after setup repair"
source [file join $::env(FLOW_DIR) report_slack.tcl]
