# ============================================================================
# wire_rc.tcl
# Layer and wire parasitics for every stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# ============================================================================
# Estimated wires
# ============================================================================

# Run 06 extraction put 22.7 ohm and 0.182 fF on each routed micron of its
# 300 longest signal nets and 31.6 ohm and 0.186 fF on each estimated micron
# of clock net over 100 um, where the platform model gave 1.42, 0.95, 0.61
# and 0.92 times these.
set_wire_rc -signal -resistance 2.27e-02 -capacitance 0.182
set_wire_rc -clock  -resistance 3.16e-02 -capacitance 0.186
