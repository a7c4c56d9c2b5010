# ============================================================================
# final_prepare.tcl
# Resistance of the M8 and M9 power layers
# ============================================================================

# The platform gives M8 and M9 no resistance, and the flow's drop analysis
# stops on the mesh there. The figures are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
