# ============================================================================
# config.mk
# Flow settings of amasya_cdef, by stage
# ============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME     = amasya_cdef
export PLATFORM        = asap7
export FLOW_DIR
export PROJECT_DIR

# ============================================================================
# Design
# ============================================================================

export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/amasya_pkg.sv \
                        $(filter-out %/amasya_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE       = $(FLOW_DIR)/amasya_cdef.sdc
export SDC_SOURCE     = $(PROJECT_DIR)/constraints/amasya_cdef.sdc

export MACRO_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                        $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

# Slow corner for mapping; flops and clock buffers take the first Vt.
# State machines keep their RTL encoding and register names, so that the
# netlist's registers can be matched to the RTL. Registers that address a
# constant table stay ahead of it, because folding them into the table's
# read port would move them behind it under the table's output name.
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc -nofsm -nordff
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_registers.tcl
export ABC_CLOCK_PERIOD_IN_PS = 941

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so the
# top Makefile passes it on the command line with DFFHQx4 added.

# ============================================================================
# Corners
# ============================================================================

# The macros have a typical view only, which serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Wire model of every stage before extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# ============================================================================
# Floorplan
# ============================================================================

# Outline fixed at RTL freeze: 940 rows by 7,521 sites, 1.6:1, which gives
# 52% to the cells and macros of the first routed design (run 05, fill aside).
export DIE_AREA          = 0 0 408.294 255.96
export CORE_AREA         = 1.08 1.08 407.214 254.88

export FOOTPRINT_TCL     = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL       = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL           = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL      = $(FLOW_DIR)/post_pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
# Repairs before routing keep margin for what global routing adds: run 07
# went from +3.8 ps after placement to -190.1 ps and 534 slew misses at
# global route with no margin. Fanout is bounded in the flow constraints.
# The hold margin serves the repair after the clock tree (cts_finish.tcl).
# At 20 ps it put a buffer on 21,083 scan inputs of run 18; with the chains
# along the leaves (scan_order.tcl), every hop inside one leaf had 10 ps or
# more at FF without a buffer on that database, and a hop inside one leaf
# gains delay, not skew, from routing. Global route repairs again at 10 ps
# (grt_prepare.tcl) and the ECO stage at 8 ps on the routed database.
export SETUP_SLACK_MARGIN    = 30
export HOLD_SLACK_MARGIN     = 10
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# ============================================================================
# Clock tree
# ============================================================================

# The leaf level (clustered gates, register and macro buffers) is placed by
# its own script, and the builder makes the tree above it from SLVT buffers
# of one family, with no non-default rule (a wider M7 rule would reach the
# reserved tracks) and a buffer at most every 100 um. The macro buffers are
# sized after the build, and the constraints are read again before repair.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
                  -distance_between_buffers 100 \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
                  -root_buf BUFx12_ASAP7_75t_SL
# CLOCK_HTREE = 1 draws the tree above the leaves as an H-tree of its own
# (flow/clock_htree.tcl) in place of the builder's; the builder then makes
# the tree of hclk only. It is the flow's tree since run 17, whose routed
# trial met every figure of the clock report (runs 14 and 16 used the
# builder's, CLOCK_HTREE=0): taps at the centroid of their loads, and macro
# buffers from BUFx12 in RVT, LVT and SLVT up to BUFx24, so that a pin that
# leads too far is delayed without a weaker edge.
export CLOCK_HTREE ?= 1
ifeq ($(CLOCK_HTREE),1)
export CLOCK_HTREE_PLACE ?= centroid
export CLOCK_MACRO_SIZES ?= BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL \
                            BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
endif
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_leaves.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ============================================================================
# Routing and final stages
# ============================================================================

export MIN_CLK_ROUTING_LAYER = M4

# Global routing keeps a result with overflow, so that its congestion map can
# be read and the detailed router can try it, rather than stopping the run.
# Ten rounds of overflow removal take the overflow down by a quarter, and
# each later round takes several minutes for little more.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose \
                              -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_prepare.tcl

# Timing is repaired after the clock tree and again at global route, with
# the margins that grt_prepare.tcl sets, so that one detailed route follows
# the repairs: run 08 repaired only by an ECO on its routed database, whose
# full reroute takes as long as the first one. The ECO stage (make eco)
# mends the last slew and hold misses by threshold-voltage swaps, which
# need no new route.
export SKIP_INCREMENTAL_REPAIR = 0

# The platform has no antenna diode cell, so antenna repair has nothing to
# insert. At global route it found no violation and then lost the routes
# that the stage's parasitics need, and after detailed routing each round
# would rerun the router's first passes. The kit's rule deck has no antenna
# rules, and sign-off's antenna item has nothing to check.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_prepare.tcl
export GDS_ALLOW_EMPTY       = fake.*

# ============================================================================
# Stage inputs
# ============================================================================

# The stock rules do not list hook scripts, so a changed hook would not
# restart its stage.
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base

$(STAGE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(SYNTH_CANONICALIZE_TCL)
$(STAGE_RESULTS)/1_synth.odb: $(SDC_SOURCE)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/banks.tcl $(POST_FLOORPLAN_TCL)
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(POST_MACRO_PLACE_TCL)
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/report_slack.tcl $(LAYER_PARASITICS_FILE)
$(STAGE_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL) $(FLOW_DIR)/report_slack.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_DIR)/clock_macro_trim.tcl $(FLOW_DIR)/scan_order.tcl \
                              $(FLOW_DIR)/clock_htree.tcl $(SDC_SOURCE)
$(STAGE_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL)
