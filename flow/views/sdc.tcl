# ============================================================================
# sdc.tcl
# Constraints of one mode and corner as handed over
# ============================================================================

# openroad -no_init -exit flow/views/sdc.tcl, from the project's root, with
# VIEWS_DB, VIEWS_OUT, VIEWS_MODE, VIEWS_CORNER, VIEWS_LIBS (the corner's
# Liberty files) and VIEWS_SPEF.

suppress_message STA 1212

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)/6_final.odb
read_spef $::env(VIEWS_SPEF)

# Sign-off reads the constraints in one session for each mode and corner,
# and the port budgets count from the register nearest the mean clock
# arrival at that corner. They are written out from the same session, with
# that register as each delay's reference pin.
set MODE $::env(VIEWS_MODE)
set clock_tree_built 1
source constraints/amasya_cdef.sdc
set_propagated_clock [all_clocks]

set name [[ord::get_db_block] getName]
write_sdc -no_timestamp -digits 3 $::env(VIEWS_OUT)/${name}_${MODE}_$::env(VIEWS_CORNER).sdc
