# ============================================================================
# netlist.tcl
# Final netlist and extracted parasitics of the block
# ============================================================================

# openroad -no_init -exit flow/views/netlist.tcl, with VIEWS_DB naming the
# folder of the final database, VIEWS_OUT the folder of the views and
# VIEWS_RULES the kit's extraction rules.

read_db $::env(VIEWS_DB)/6_final.odb
set block [ord::get_db_block]
set name  [$block getName]

# ============================================================================
# Netlist
# ============================================================================

# Fill, tap and decap cells have supply pins only and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_OUT)/$name.v

# ============================================================================
# Parasitics
# ============================================================================

# The kit's rules hold a single model, which gives both the maximum RC of the
# slow corner and the minimum RC of the fast one, so one extraction serves
# both files.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_OUT)/${name}_SS.spef
file copy -force $::env(VIEWS_OUT)/${name}_SS.spef $::env(VIEWS_OUT)/${name}_FF.spef
