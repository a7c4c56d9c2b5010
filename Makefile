# ============================================================================
# Makefile
# Implementation flow and checks of amasya_cdef
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
WORK_HOME ?= $(CURDIR)/build/flow

DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
       WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
       $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)')

RESULTS   = $(WORK_HOME)/results/asap7/amasya_cdef/base
PLACED_GP = $(RESULTS)/3_3_place_gp.odb
CHECK_ODB ?= $(PLACED_GP)

.PHONY: synth floorplan place-gp place cts grt route finish gds
.PHONY: check-floorplan check-floorplan-bad signoff-ci early ci clean

# ============================================================================
# Flow stages
# ============================================================================

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place-gp:
	$(ORFS) 3_3_place_gp

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

finish:
	$(ORFS) finish

gds:
	$(ORFS) gds

# Clock, slew and hold repair on the routed database: larger clock cells
# above the latest registers and the macro clock buffers' flavour and delay
# buffers for their lead (flow/eco_clock.tcl), then threshold-voltage swaps
# (flow/eco.tcl), which keep every wire, then buffers for what swaps cannot
# mend, whose nets alone are routed again (flow/eco_apply.tcl). It reads the
# router's own result and writes 5_route.odb,
# which the finishing stages read, so it runs again whenever route or the
# script changes. make signoff runs it ahead of the finishing stages.
ECO_DONE = $(RESULTS)/5_4_eco.done

.PHONY: eco

eco:
	$(ORFS) route
	$(MAKE) --no-print-directory $(ECO_DONE)

# When the ECO route stops because pins lost their access points, or ends
# with violations, eco_apply.tcl lists those pins or the violations' nets
# in ECO_ACCESS and fails. It is then run again in a new session, which
# routes those pins' nets and those nets again too, up to five runs and
# only while the list of distinct entries grows.
ECO_ACCESS = $(WORK_HOME)/objects/asap7/amasya_cdef/base/5_5_eco_access_pins.txt

$(ECO_DONE): $(wildcard $(RESULTS)/5_3_fillcell.odb) flow/eco_clock.tcl flow/eco.tcl flow/eco_apply.tcl
	rm -f $@ $(ECO_ACCESS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_clock
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	for attempt in 1 2 3 4 5; do \
	  before=$$(sort -u $(ECO_ACCESS) 2>/dev/null | wc -l); \
	  if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl \
	       RUN_LOG_NAME_STEM=5_5_eco_apply$$([ $$attempt = 1 ] || echo _$$attempt); then \
	    break; \
	  fi; \
	  after=$$(sort -u $(ECO_ACCESS) 2>/dev/null | wc -l); \
	  if [ $$attempt = 5 ] || [ $$after -le $$before ]; then exit 1; fi; \
	  echo "ECO route: $$((after - before)) new pins or nets to route again, run again"; \
	done
	test $(RESULTS)/5_route.odb -nt $(RESULTS)/5_3_fillcell.odb
	touch $@

# ============================================================================
# Whole sign-off
# ============================================================================

# Rebuilds the design from this checkout to GDS, then runs the project's own
# checks on the final database, each with its bad case, beside the sign-off
# command. It takes hours and runs outside CI. Every check runs even after
# another one failed, and the target fails if any of them did.
OWN_CHECKS    = check-floorplan check-floorplan-bad clock-report clock-report-doc-bad \
                clock-report-bad check-m7 check-m7-bad scan-shift scan-shift-bad \
                xcheck xcheck-bad views-check views-check-bad
SIGNOFF_OUT  ?= build/signoff/amasya_cdef

.PHONY: signoff own-checks

own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_ODB=$(RESULTS)/6_final.odb \
	    CLOCK_SPEF_SLOW=$(RESULTS)/6_final.spef CLOCK_SPEF_FAST=$(RESULTS)/6_final.spef \
	    CLOCK_SPEF_TYPICAL=$(RESULTS)/6_final.spef \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed: $(OWN_CHECKS)"

signoff:
	$(MAKE) --no-print-directory eco
	$(ORFS) finish
	mkdir -p $(CHECK_LOGS)
	status=0; \
	$(MAKE) --no-print-directory own-checks > $(CHECK_LOGS)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/amasya_cdef.toml -j $(NUM_CORES) --record --out $(SIGNOFF_OUT) || status=1; \
	wait $$own || status=1; \
	tail -n 20 $(CHECK_LOGS)/own_checks.log; \
	exit $$status

# ============================================================================
# Checks
# ============================================================================

CHECK_LOGS = $(WORK_HOME)/checks

check-floorplan: place-gp
	mkdir -p $(CHECK_LOGS)
	CHECK_ODB=$(CHECK_ODB) openroad -no_init -exit scripts/check_floorplan.tcl \
	  2>&1 | tee $(CHECK_LOGS)/check_floorplan.log

# The bad case edits the placed design in memory. The check must fail, and
# for each reason that the case lists.
check-floorplan-bad: place-gp
	mkdir -p $(CHECK_LOGS)
	if CHECK_ODB=$(CHECK_ODB) CHECK_EDIT=$(CURDIR)/tests/cases/floorplan_bad/edit.tcl \
	   openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECK_LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan accepted the bad case"; exit 1; \
	fi
	for name in $$(cat tests/cases/floorplan_bad/expected.txt); do \
	  grep -q "^FAIL $$name:" $(CHECK_LOGS)/check_floorplan_bad.log || \
	    { echo "check_floorplan missed $$name in the bad case"; exit 1; }; \
	done
	echo "check_floorplan rejected the bad case for every listed reason"

signoff-ci:
	signoff run signoff/amasya_cdef.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

early: place-gp
	signoff run signoff/amasya_cdef.toml --early $(PLACED_GP)

# CI takes the flow through global placement in a build folder of its own,
# where the flow's checks stop it on an unconstrained endpoint, an unmatched
# constraint, an illegal macro or an open supply. It skips the timing-driven
# and routability-driven parts of floorplan and placement, which none of its
# checks judge. The simulation checks run beside the flow, whose synthesis
# and placement use few threads most of the time, and each keeps its log.
CI_SETTINGS = WORK_HOME=$(CURDIR)/build/ci REMOVE_ABC_BUFFERS=1 GPL_TIMING_DRIVEN=0 \
              GPL_ROUTABILITY_DRIVEN=0
CI_LOGS     = build/ci_logs

ci:
	mkdir -p $(CI_LOGS)
	$(MAKE) signoff-ci > $(CI_LOGS)/signoff_ci.log 2>&1 & sims=$$!; \
	$(MAKE) xcheck xcheck-bad > $(CI_LOGS)/xcheck.log 2>&1 & xcheck=$$!; \
	status=0; \
	$(MAKE) $(CI_SETTINGS) place-gp check-floorplan check-floorplan-bad early || status=1; \
	wait $$sims || { echo "signoff-ci failed"; status=1; }; \
	wait $$xcheck || { echo "xcheck failed"; status=1; }; \
	cat $(CI_LOGS)/signoff_ci.log $(CI_LOGS)/xcheck.log; \
	exit $$status

clean:
	rm -rf $(WORK_HOME)/logs $(WORK_HOME)/objects $(WORK_HOME)/reports \
	  $(WORK_HOME)/results $(CHECK_LOGS)

# ============================================================================
# Simulations of the project's own
# ============================================================================

include sim/Makefile.sim

# ============================================================================
# Layout picture for the README (doc/img/placed.png is generated by this rule)
# ============================================================================

PICTURE_ODB ?= $(RESULTS)/5_1_grt.odb

picture:
	mkdir -p doc/img $(WORK_HOME)/picture
	LAYOUT_ODB=$(PICTURE_ODB) LAYOUT_DUMP=$(WORK_HOME)/picture/layout.txt \
	  openroad -no_init -exit scripts/layout_dump.tcl > $(WORK_HOME)/picture/dump.log 2>&1
	python3 scripts/layout_picture.py $(WORK_HOME)/picture/layout.txt doc/img/placed.png 2.0

# ============================================================================
# Reset X-check in Icarus
# ============================================================================

.PHONY: xcheck xcheck-bad

xcheck:
	scripts/xcheck.sh

# The bad case wraps the top with one control output forced unknown. The
# check must fail and name that output.
xcheck-bad:
	mkdir -p build/xcheck
	if scripts/xcheck.sh tests/cases/xcheck_bad > build/xcheck/xcheck_bad.log 2>&1; then \
	  echo "xcheck accepted the bad case"; exit 1; \
	fi
	expected=$$(cat tests/cases/xcheck_bad/expected.txt); \
	grep -q "^XCHECK FAIL $$expected " build/xcheck/xcheck_bad.log || \
	  { echo "xcheck did not name $$expected in the bad case"; exit 1; }
	grep '^XCHECK FAIL' build/xcheck/xcheck_bad.log
	echo "xcheck rejected the bad case"

# ============================================================================
# Clock report and free M7 tracks
# ============================================================================

.PHONY: clock-report clock-report-bad check-m7 check-m7-bad

CLOCK_ODB          ?= $(RESULTS)/6_final.odb
CLOCK_SPEF_SLOW    ?=
CLOCK_SPEF_FAST    ?=
CLOCK_SPEF_TYPICAL ?=
M7_ODB             ?= $(RESULTS)/6_final.odb

# Liberty of each corner, as the flow reads it
CLOCK_RUN = CLOCK_SLOW_LIBS="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
            CLOCK_FAST_LIBS="$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
            CLOCK_TYPICAL_LIBS="$$($(ORFS) print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p') \
                                $$($(ORFS) print-MACRO_LIBS | sed -n 's/^MACRO_LIBS: //p')" \
            FLOW_HOME=$(FLOW_HOME) CLOCK_ODB=$(CLOCK_ODB) \
            CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
            CLOCK_SPEF_TYPICAL=$(CLOCK_SPEF_TYPICAL)

clock-report:
	mkdir -p $(CHECK_LOGS)
	$(CLOCK_RUN) openroad -no_init -exit scripts/clock_report.tcl 2>&1 | tee $(CHECK_LOGS)/clock_report.log

# The bad case moves a macro clock pin and the clock pin of an AHB register
# onto their clock ports. The report must fail for each figure it lists.
clock-report-bad:
	mkdir -p $(CHECK_LOGS)
	if $(CLOCK_RUN) CLOCK_EDIT=$(CURDIR)/tests/cases/clock_bad/edit.tcl \
	   openroad -no_init -exit scripts/clock_report.tcl > $(CHECK_LOGS)/clock_report_bad.log 2>&1; then \
	  echo "clock_report accepted the bad case"; exit 1; \
	fi
	for name in $$(cat tests/cases/clock_bad/expected.txt); do \
	  grep -q "^CLOCK FAIL $$name " $(CHECK_LOGS)/clock_report_bad.log || \
	    { echo "clock_report missed $$name in the bad case"; exit 1; }; \
	done
	grep '^CLOCK FAIL' $(CHECK_LOGS)/clock_report_bad.log
	echo "clock_report rejected the bad case for every listed figure"

# Clock report datasheet from the log of one run's clock report. The run
# and its commit are named on the command line, for example
# make clock-report-doc CLOCK_DOC_RUN='run 07' CLOCK_DOC_COMMIT=abc1234.
.PHONY: clock-report-doc clock-report-doc-bad

CLOCK_DOC_LOG    ?= $(CHECK_LOGS)/clock_report.log
CLOCK_DOC        ?= doc/clock_report.rst
CLOCK_DOC_RUN    ?=
CLOCK_DOC_COMMIT ?= $(shell git rev-parse --short HEAD)

clock-report-doc:
	python3 scripts/clock_report_doc.py --run '$(CLOCK_DOC_RUN)' --commit '$(CLOCK_DOC_COMMIT)' \
	  $(CLOCK_DOC_LOG) $(CLOCK_DOC)

# The bad case damages the run's own clock report log: a macro row loses a
# field, a line is cut and two sections go missing. The generator must fail,
# write nothing and name every fault that the case lists.
CLOCK_DOC_BAD = $(CHECK_LOGS)/clock_report_doc_bad

clock-report-doc-bad:
	mkdir -p $(CHECK_LOGS)
	rm -f $(CLOCK_DOC_BAD).rst
	sed -f tests/cases/clock_report_doc_bad/damage.sed $(CLOCK_DOC_LOG) > $(CLOCK_DOC_BAD).in
	if cmp -s $(CLOCK_DOC_LOG) $(CLOCK_DOC_BAD).in; then echo "the damage changed nothing"; exit 1; fi
	if python3 scripts/clock_report_doc.py --run 'bad case' --commit 0000000 \
	   $(CLOCK_DOC_BAD).in $(CLOCK_DOC_BAD).rst > $(CLOCK_DOC_BAD).log 2>&1; then \
	  echo "clock_report_doc accepted the bad case"; exit 1; \
	fi
	[ ! -e $(CLOCK_DOC_BAD).rst ] || { echo "clock_report_doc wrote a datasheet from the bad case"; exit 1; }
	while read -r fault; do \
	  grep -q -F -- "$$fault" $(CLOCK_DOC_BAD).log || \
	    { echo "clock_report_doc missed '$$fault' in the bad case"; exit 1; }; \
	done < tests/cases/clock_report_doc_bad/expected.txt
	cat $(CLOCK_DOC_BAD).log
	echo "clock_report_doc rejected the bad case for every listed fault"

check-m7:
	mkdir -p $(CHECK_LOGS)
	M7_ODB=$(M7_ODB) openroad -no_init -exit scripts/check_m7.tcl 2>&1 | tee $(CHECK_LOGS)/check_m7.log

# The bad case puts metal and a wide rule on reserved tracks and opens one
# obstruction. The check must fail for each reason that the case lists.
check-m7-bad:
	mkdir -p $(CHECK_LOGS)
	if M7_ODB=$(M7_ODB) M7_EDIT=$(CURDIR)/tests/cases/m7_bad/edit.tcl \
	   openroad -no_init -exit scripts/check_m7.tcl > $(CHECK_LOGS)/check_m7_bad.log 2>&1; then \
	  echo "check_m7 accepted the bad case"; exit 1; \
	fi
	for name in $$(cat tests/cases/m7_bad/expected.txt); do \
	  grep -q "^FAIL $$name:" $(CHECK_LOGS)/check_m7_bad.log || \
	    { echo "check_m7 missed $$name in the bad case"; exit 1; }; \
	done
	echo "check_m7 rejected the bad case for every listed reason"

# ============================================================================
# Scan shift simulation of the gate-level netlist
# ============================================================================

.PHONY: scan-shift scan-shift-bad

SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_BUILD   ?= build/scan

scan-shift:
	SCAN_BUILD=$(SCAN_BUILD) scripts/scan_shift.sh $(SCAN_NETLIST)

# The bad case ties scan enable low at one flip-flop. The check must fail on
# exactly the chains that the case lists.
scan-shift-bad:
	mkdir -p $(SCAN_BUILD)/bad
	python3 tests/cases/scan_bad/edit.py $(SCAN_NETLIST) $(SCAN_BUILD)/bad/netlist.v
	if SCAN_BUILD=$(SCAN_BUILD)/bad scripts/scan_shift.sh $(SCAN_BUILD)/bad/netlist.v \
	   > $(SCAN_BUILD)/bad/scan_shift.log 2>&1; then \
	  echo "scan_shift accepted the bad case"; exit 1; \
	fi
	grep '^SCAN' $(SCAN_BUILD)/bad/scan_shift.log || true
	failed=$$(sed -n 's/^SCAN FAIL chain *\([0-9]*\) .*/\1/p' $(SCAN_BUILD)/bad/scan_shift.log | sort -nu | xargs); \
	expected=$$(sort -nu tests/cases/scan_bad/expected.txt | xargs); \
	[ -n "$$failed" ] && [ "$$failed" = "$$expected" ] || \
	  { echo "scan_shift failed chains '$$failed' in the bad case, expected '$$expected'"; exit 1; }
	echo "scan_shift rejected the bad case"

# ============================================================================
# Hand-off views
# ============================================================================

.PHONY: views views-check views-check-bad

# The views are built from the final database in VIEWS_DB into VIEWS_OUT.
# Each timing session runs on one thread, so make -j2 runs two of them.
VIEWS_DB   ?= $(RESULTS)
VIEWS_OUT  ?= build/views
VIEWS_BASE  = $(VIEWS_OUT)/amasya_cdef
VIEWS_LOGS  = $(VIEWS_OUT)/logs
VIEWS_CHECK = $(VIEWS_OUT)/check
SDC_SOURCE_FILE = constraints/amasya_cdef.sdc

# Timing models and constraints by mode and corner, and the corners of the
# netlist check
VIEWS_MODELS    = func_SS func_TT func_FF shift_SS shift_FF
VIEWS_NETLISTS  = func_SS func_FF shift_SS shift_FF
VIEWS_LIBRARIES = $(VIEWS_MODELS:%=$(VIEWS_BASE)_%.lib) $(VIEWS_MODELS:%=$(VIEWS_BASE)_%_early.lib)
VIEWS_SDCS      = $(VIEWS_MODELS:%=$(VIEWS_BASE)_%.sdc)

# Mode and corner of a stem such as func_SS
views_mode   = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

# The kit's single extraction model serves the typical corner too.
views_spef = $(VIEWS_BASE)_$(if $(filter FF,$(1)),FF,SS).spef

# Liberty files of each corner and the kit's files, as the flow reads them,
# with the sequential Liberty taken from VIEWS_LIBERTY (see below)
VIEWS_LIBERTY = $(VIEWS_OUT)/liberty
views_print = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')
views_libs  = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p' | sed 's|[^ ]*/\([^ /]*_SEQ_[^ ]*\)|$(VIEWS_LIBERTY)/\1|g')
VIEWS_RUN = VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) \
            VIEWS_LIBS_SS="$(call views_libs,SLOW_LIB_FILES)" \
            VIEWS_LIBS_FF="$(call views_libs,FAST_LIB_FILES)" \
            VIEWS_LIBS_TT="$(call views_libs,TC_NLDM_LIB_FILES) $(call views_print,MACRO_LIBS)"
VIEWS_KIT = VIEWS_RULES="$(call views_print,RCX_RULES)" \
            VIEWS_TECH_LEF="$(call views_print,TECH_LEF)" \
            VIEWS_SITE_LEF="$(call views_print,SC_LEF)"
OPENROAD_VIEWS = openroad -no_init -threads 1 -exit
STA_VIEWS      = sta -no_init -threads 1 -exit

# The kit's clock gates lose their falling clock arc in shift mode, so every
# timing session reads sequential Liberty with that arc's condition removed.
$(VIEWS_LIBERTY)/done: flow/views/clock_gates.tcl
	mkdir -p $(VIEWS_LIBERTY)
	tclsh flow/views/clock_gates.tcl $(VIEWS_LIBERTY) $$(echo $(call views_print,SLOW_LIB_FILES) \
	  $(call views_print,FAST_LIB_FILES) $(call views_print,TC_NLDM_LIB_FILES) | tr ' ' '\n' | grep _SEQ_)
	touch $@

views: $(VIEWS_BASE).gds $(VIEWS_BASE).v $(VIEWS_BASE).lef $(VIEWS_LIBRARIES) $(VIEWS_SDCS)
	ls -l $^ $(VIEWS_BASE)_SS.spef $(VIEWS_BASE)_FF.spef

$(VIEWS_BASE).gds: $(VIEWS_DB)/6_final.gds
	mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_BASE).v $(VIEWS_BASE)_SS.spef $(VIEWS_BASE)_FF.spef &: $(VIEWS_DB)/6_final.odb flow/views/netlist.tcl
	mkdir -p $(VIEWS_LOGS)
	$(VIEWS_RUN) $(VIEWS_KIT) $(OPENROAD_VIEWS) flow/views/netlist.tcl > $(VIEWS_LOGS)/netlist.log 2>&1 || \
	  { tail -n 20 $(VIEWS_LOGS)/netlist.log; exit 1; }

$(VIEWS_BASE).lef: $(VIEWS_DB)/6_final.odb flow/views/lef.tcl
	mkdir -p $(VIEWS_LOGS)
	$(VIEWS_RUN) $(OPENROAD_VIEWS) flow/views/lef.tcl > $(VIEWS_LOGS)/lef.log 2>&1 || \
	  { tail -n 20 $(VIEWS_LOGS)/lef.log; exit 1; }

# The timing models are taken with ideal inputs, because the top drives the
# block's pins itself. The constraints keep their driving cells for the top.
$(VIEWS_BASE)_%.lib $(VIEWS_BASE)_%_early.lib &: $(VIEWS_DB)/6_final.odb $(VIEWS_BASE)_SS.spef \
                                                 $(VIEWS_LIBERTY)/done flow/views/liberty.tcl \
                                                 flow/views/constraints.tcl $(SDC_SOURCE_FILE)
	mkdir -p $(VIEWS_LOGS)
	$(VIEWS_RUN) VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) VIEWS_INPUTS=ideal \
	  VIEWS_LIBS="$$VIEWS_LIBS_$(call views_corner,$*)" VIEWS_SPEF=$(call views_spef,$(call views_corner,$*)) \
	  $(OPENROAD_VIEWS) flow/views/liberty.tcl > $(VIEWS_LOGS)/liberty_$*.log 2>&1 || \
	  { tail -n 20 $(VIEWS_LOGS)/liberty_$*.log; exit 1; }

$(VIEWS_BASE)_%.sdc: $(VIEWS_DB)/6_final.odb $(VIEWS_BASE)_SS.spef $(VIEWS_LIBERTY)/done flow/views/sdc.tcl \
                     $(SDC_SOURCE_FILE)
	mkdir -p $(VIEWS_LOGS)
	$(VIEWS_RUN) VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) \
	  VIEWS_LIBS="$$VIEWS_LIBS_$(call views_corner,$*)" VIEWS_SPEF=$(call views_spef,$(call views_corner,$*)) \
	  $(OPENROAD_VIEWS) flow/views/sdc.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 || \
	  { tail -n 20 $(VIEWS_LOGS)/sdc_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Views read back
# ----------------------------------------------------------------------------

# Flat figures of the final database at each mode and corner, kept for the
# bad cases: flat_* with the constraints' input drive for the netlist check,
# and ideal_* with ideal inputs, as the timing models are taken, for the top
# that reads a model
.PRECIOUS: $(VIEWS_CHECK)/flat_%.tcl $(VIEWS_CHECK)/ideal_%.tcl

VIEWS_FLAT_DEPS = $(VIEWS_DB)/6_final.odb $(VIEWS_DB)/6_final.spef $(VIEWS_LIBERTY)/done \
                  flow/views/check_flat.tcl flow/views/constraints.tcl $(SDC_SOURCE_FILE)

$(VIEWS_CHECK)/flat_%.tcl: $(VIEWS_FLAT_DEPS)
	mkdir -p $(VIEWS_CHECK)
	$(VIEWS_RUN) VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) VIEWS_INPUTS=driven \
	  VIEWS_LIBS="$$VIEWS_LIBS_$(call views_corner,$*)" VIEWS_FLAT=$@.part \
	  $(OPENROAD_VIEWS) flow/views/check_flat.tcl > $(VIEWS_CHECK)/flat_$*.log 2>&1 || \
	  { tail -n 20 $(VIEWS_CHECK)/flat_$*.log; exit 1; }
	mv $@.part $@

$(VIEWS_CHECK)/ideal_%.tcl: $(VIEWS_FLAT_DEPS)
	mkdir -p $(VIEWS_CHECK)
	$(VIEWS_RUN) VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) VIEWS_INPUTS=ideal \
	  VIEWS_LIBS="$$VIEWS_LIBS_$(call views_corner,$*)" VIEWS_FLAT=$@.part \
	  $(OPENROAD_VIEWS) flow/views/check_flat.tcl > $(VIEWS_CHECK)/ideal_$*.log 2>&1 || \
	  { tail -n 20 $(VIEWS_CHECK)/ideal_$*.log; exit 1; }
	mv $@.part $@

# The LEF against the database, each timing model in a top of its own, and
# the netlist, parasitics and constraints in OpenSTA, each against the flat
# figures. Each check leaves its exit status in a .done file, so that every
# check runs even after another one failed.
VIEWS_CHECKS = lef $(VIEWS_MODELS:%=top_%) $(VIEWS_NETLISTS:%=netlist_%)

$(VIEWS_CHECK)/lef.done: views flow/views/check_lef.tcl
	mkdir -p $(VIEWS_CHECK)
	$(VIEWS_RUN) VIEWS_LEF=$(VIEWS_BASE).lef \
	  $(OPENROAD_VIEWS) flow/views/check_lef.tcl > $(VIEWS_CHECK)/lef.log 2>&1; echo $$? > $@

$(VIEWS_CHECK)/top_%.done: views $(VIEWS_CHECK)/ideal_%.tcl flow/views/check_top.tcl
	mkdir -p $(VIEWS_CHECK)/top_$*
	$(VIEWS_RUN) $(VIEWS_KIT) VIEWS_LEF=$(VIEWS_BASE).lef VIEWS_LIB=$(VIEWS_BASE)_$*.lib \
	  VIEWS_LIB_EARLY=$(VIEWS_BASE)_$*_early.lib VIEWS_SDC=$(VIEWS_BASE)_$*.sdc \
	  VIEWS_FLAT=$(VIEWS_CHECK)/ideal_$*.tcl VIEWS_WORK=$(VIEWS_CHECK)/top_$* \
	  $(OPENROAD_VIEWS) flow/views/check_top.tcl > $(VIEWS_CHECK)/top_$*.log 2>&1; echo $$? > $@

$(VIEWS_CHECK)/netlist_%.done: views $(VIEWS_CHECK)/flat_%.tcl flow/views/check_netlist.tcl
	$(VIEWS_RUN) VIEWS_LIBS="$$VIEWS_LIBS_$(call views_corner,$*)" VIEWS_NETLIST=$(VIEWS_BASE).v \
	  VIEWS_SPEF=$(call views_spef,$(call views_corner,$*)) VIEWS_SDC=$(VIEWS_BASE)_$*.sdc \
	  VIEWS_FLAT=$(VIEWS_CHECK)/flat_$*.tcl \
	  $(STA_VIEWS) flow/views/check_netlist.tcl > $(VIEWS_CHECK)/netlist_$*.log 2>&1; echo $$? > $@

views-check: $(VIEWS_CHECKS:%=$(VIEWS_CHECK)/%.done)
	failed=""; \
	for check in $(VIEWS_CHECKS); do \
	  grep -h -E '^(PASS|FAIL|Worst|Flat|check_)' $(VIEWS_CHECK)/$$check.log || true; \
	  [ "$$(cat $(VIEWS_CHECK)/$$check.done)" = 0 ] || failed="$$failed $$check"; \
	done; \
	rm -f $(VIEWS_CHECK)/*.done; \
	if [ -n "$$failed" ]; then echo "View checks failed:$$failed"; exit 1; fi; \
	echo "View checks passed: $(VIEWS_CHECKS)"

# The bad cases are damaged copies of the views: a LEF with a closed M7
# track moved onto a reserved one and a pin deleted, a timing model with one
# pin deleted and one with an output arc 10% slower, the functional
# constraints with a faster core clock, and a functional model written with
# the constraints' driving cells at its inputs. Each check must fail, for
# every reason that tests/cases/views_bad/expected.txt lists against its case.
VIEWS_BAD = $(VIEWS_OUT)/bad

views-check-bad: views $(VIEWS_CHECK)/flat_func_SS.tcl $(VIEWS_CHECK)/ideal_func_SS.tcl
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/liberty_pin $(VIEWS_BAD)/liberty_arc $(VIEWS_BAD)/liberty_driven
	tclsh tests/cases/views_bad/damage.tcl $(VIEWS_OUT) $(VIEWS_BAD)
	$(VIEWS_RUN) VIEWS_MODE=func VIEWS_CORNER=SS VIEWS_INPUTS=driven VIEWS_LIBS="$$VIEWS_LIBS_SS" \
	  VIEWS_SPEF=$(VIEWS_BASE)_SS.spef VIEWS_OUT=$(VIEWS_BAD)/liberty_driven \
	  $(OPENROAD_VIEWS) flow/views/liberty.tcl > $(VIEWS_BAD)/liberty_driven/liberty.log 2>&1 || \
	  { tail -n 20 $(VIEWS_BAD)/liberty_driven/liberty.log; exit 1; }
	$(VIEWS_RUN) VIEWS_LEF=$(VIEWS_BAD)/lef.lef \
	  $(OPENROAD_VIEWS) flow/views/check_lef.tcl > $(VIEWS_BAD)/lef.log 2>&1; echo $$? > $(VIEWS_BAD)/lef.done
	for case in liberty_pin liberty_arc; do \
	  $(VIEWS_RUN) $(VIEWS_KIT) VIEWS_LEF=$(VIEWS_BASE).lef VIEWS_LIB=$(VIEWS_BAD)/$$case.lib \
	    VIEWS_LIB_EARLY=$(VIEWS_BASE)_func_SS_early.lib \
	    VIEWS_SDC=$(VIEWS_BASE)_func_SS.sdc VIEWS_FLAT=$(VIEWS_CHECK)/ideal_func_SS.tcl VIEWS_WORK=$(VIEWS_BAD)/$$case \
	    $(OPENROAD_VIEWS) flow/views/check_top.tcl > $(VIEWS_BAD)/$$case.log 2>&1; echo $$? > $(VIEWS_BAD)/$$case.done; \
	done
	$(VIEWS_RUN) $(VIEWS_KIT) VIEWS_LEF=$(VIEWS_BASE).lef VIEWS_LIB=$(VIEWS_BAD)/liberty_driven/amasya_cdef_func_SS.lib \
	  VIEWS_LIB_EARLY=$(VIEWS_BAD)/liberty_driven/amasya_cdef_func_SS_early.lib \
	  VIEWS_SDC=$(VIEWS_BASE)_func_SS.sdc VIEWS_FLAT=$(VIEWS_CHECK)/ideal_func_SS.tcl VIEWS_WORK=$(VIEWS_BAD)/liberty_driven \
	  $(OPENROAD_VIEWS) flow/views/check_top.tcl > $(VIEWS_BAD)/liberty_driven.log 2>&1; \
	  echo $$? > $(VIEWS_BAD)/liberty_driven.done
	$(VIEWS_RUN) VIEWS_LIBS="$$VIEWS_LIBS_SS" VIEWS_NETLIST=$(VIEWS_BASE).v VIEWS_SPEF=$(VIEWS_BASE)_SS.spef \
	  VIEWS_SDC=$(VIEWS_BAD)/sdc.sdc VIEWS_FLAT=$(VIEWS_CHECK)/flat_func_SS.tcl \
	  $(STA_VIEWS) flow/views/check_netlist.tcl > $(VIEWS_BAD)/sdc.log 2>&1; echo $$? > $(VIEWS_BAD)/sdc.done
	missed=""; \
	while read -r case reason; do \
	  [ "$$(cat $(VIEWS_BAD)/$$case.done)" != 0 ] || missed="$$missed $$case(accepted)"; \
	  grep -q -F -- "$$reason" $(VIEWS_BAD)/$$case.log || missed="$$missed $$case($$reason)"; \
	done < tests/cases/views_bad/expected.txt; \
	grep -h -E '^(FAIL|Error)|^  [a-z_]+\[?[0-9]*\]? (max|min):' $(VIEWS_BAD)/*.log || true; \
	if [ -n "$$missed" ]; then echo "View checks missed in the bad cases:$$missed"; exit 1; fi; \
	echo "View checks rejected every bad case for every listed reason"
