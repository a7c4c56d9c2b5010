# ============================================================================
# final_prepare.tcl
# Power-layer resistance and cell names before the final views
# ============================================================================

# The platform gives M8 and M9 no resistance, and the flow's drop analysis
# stops on the mesh there. The figures are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ============================================================================
# Names
# ============================================================================

source [file join $::env(FLOW_DIR) cell_names.tcl]
