# ============================================================================
# eco.tcl
# Timing repair and incremental reroute of the routed design
# ============================================================================

# The stage reads the router's own result (5_3_fillcell.odb, which the stock
# flow copies unchanged to 5_route.odb) and writes 5_route.odb, the database
# that the finishing stages read. Its input is never overwritten, so the
# stage can run again.

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design 5_3_fillcell.odb 5_route.sdc
source [file join $::env(FLOW_DIR) cell_names.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Shift mode times the chain ports for hold at a minimum delay of 0, but the
# functional constraints that the database carries give them no hold check,
# so that run 08 kept a hold miss of 38 ps at SS from scan_in[6] in shift.
# The stage takes those two exceptions out, so that its hold repair covers
# both modes. It stops if a chain port is still untimed for hold.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
if {![llength [find_timing_paths -path_delay min -from [get_ports {scan_in[0]}]]]} {
  utl::error FLW 962 "The chain inputs are still without hold checks."
}

# Timing figures at both corners: worst and total slack and the number of
# failing endpoints for setup and hold, and slew and capacitance misses
proc report_eco {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      sta::redirect_string_begin
      report_checks -scenes $corner -path_delay $min_max -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0 -format end
      set endpoints 0
      foreach line [split [sta::redirect_string_end] "\n"] {
        if {[regexp {\s-[0-9.]+( \(VIOLATED\))?\s*$} $line]} {
          incr endpoints
        }
      }
      utl::report [format "ECO %-6s %-4s %-5s WNS %8.1f ps  TNS %10.1f ps  endpoints %5d" \
        $stage $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]] $endpoints]
    }
  }
  utl::report [format "ECO %-6s slew %d  capacitance %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ============================================================================
# Routed parasitics
# ============================================================================

# The extraction data stay in the block until the database is written, so
# they are removed again once the timer holds the parasitics.
set spef_file $::env(OBJECTS_DIR)/5_4_eco.spef
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $spef_file
foreach net [$block getNets] {
  $net destroyParasitics
}

foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $spef_file
}
report_eco before

# ============================================================================
# Repair
# ============================================================================

log_cmd remove_fillers
set cells_before [llength [$block getInsts]]

# Cells present before the repair, with their masters, so that only new and
# resized cells move in legalization
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Pins, masters and places on each net. A net whose signature changes
# loses its wires, because the router keeps every wire it finds.
proc net_signature {net} {
  set signature {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend signature [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend signature [$bterm getName]
  }
  return [lsort $signature]
}

set signatures_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures_before [$net getName] [net_signature $net]
  }
}

# The resizer buffers a net along its global route, which the database
# keeps as guides. Reading them back fails without them.
if {![grt::have_routes]} {
  utl::error FLW 961 "The routed database has no global route guides."
}

# The incremental global route starts ahead of the repairs, so that every
# net they touch gets new guides. It keeps its overflow, as the first global
# route did, rather than tearing up every net through a crowded gcell.
log_cmd global_route -start_incremental {*}$::env(GLOBAL_ROUTE_ARGS)

# Nets that the repairs leave alone keep their extracted parasitics, and
# the resizer estimates the nets it changes from their global routes.
est::set_parasitics_src global_routing
log_cmd repair_design -slew_margin 10 -cap_margin 10 -verbose

# Setup is repaired to 15 ps and hold to 10 ps, below the margins before
# routing, because these parasitics are the extracted ones; the margins
# cover the new detailed route below. Hold passes stop once 2,000
# endpoints have been tried.
log_cmd repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
log_cmd repair_timing -hold -setup_margin 0 -hold_margin 10 -max_iterations 2000 -verbose
report_eco repair

# ============================================================================
# Legalization
# ============================================================================

# Unchanged cells are locked, so that only new and resized cells move and
# the wires of their neighbours stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::report "ECO cells added [expr {[llength [$block getInsts]] - $cells_before}]"

# ============================================================================
# Reroute
# ============================================================================

# On a copy of run 08, the router kept the wires of unchanged nets but read
# the guides of every net and routed all of them again over those wires:
# 2.1 million violations at 30% of its first pass. Every signal wire is
# therefore removed, and the router routes the whole design again from the
# guides, which are the first global route's except on the changed nets.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {!([dict exists $signatures_before $name]
        && [dict get $signatures_before $name] eq [net_signature $net])} {
    incr changed
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO nets changed $changed"

log_cmd global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Repaired and legalized, with guides and without signal wires: the router
# can start again from here.
log_cmd write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb

# The router's options are the flow's own.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_args
utl::report "ECO router violations [drt::detailed_route_num_drvs]"

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 960 "The ECO left unrouted nets."
}

# ============================================================================
# Fill and result
# ============================================================================

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
log_cmd write_db $::env(RESULTS_DIR)/5_route.odb

# ============================================================================
# Figures after the ECO
# ============================================================================

log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $spef_file
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $spef_file
}
report_eco after
report_design_area
