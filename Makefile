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

.PHONY: synth floorplan place-gp place cts route finish gds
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

route:
	$(ORFS) route

finish:
	$(ORFS) finish

gds:
	$(ORFS) gds

# ============================================================================
# Whole sign-off
# ============================================================================

# Rebuilds the design from this checkout to GDS, then runs the project's own
# checks on the final database, each with its bad case, beside the sign-off
# command. It takes hours and runs outside CI. Every check runs even after
# another one failed, and the target fails if any of them did.
OWN_CHECKS    = check-floorplan check-floorplan-bad clock-report clock-report-bad \
                check-m7 check-m7-bad scan-shift scan-shift-bad xcheck xcheck-bad
SIGNOFF_OUT  ?= build/signoff/amasya_cdef

.PHONY: signoff own-checks

own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_ODB=$(RESULTS)/6_final.odb \
	    CLOCK_SPEF_SLOW=$(RESULTS)/6_final.spef CLOCK_SPEF_FAST=$(RESULTS)/6_final.spef \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed: $(OWN_CHECKS)"

signoff:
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
# checks judge, to stay near 20 minutes.
CI_SETTINGS = WORK_HOME=$(CURDIR)/build/ci REMOVE_ABC_BUFFERS=1 GPL_TIMING_DRIVEN=0 \
              GPL_ROUTABILITY_DRIVEN=0

ci:
	$(MAKE) signoff-ci
	$(MAKE) xcheck xcheck-bad
	$(MAKE) $(CI_SETTINGS) place-gp check-floorplan check-floorplan-bad early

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

CLOCK_ODB       ?= $(RESULTS)/6_final.odb
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
M7_ODB          ?= $(RESULTS)/6_final.odb

# Liberty of both corners, as the flow reads it
CLOCK_RUN = CLOCK_SLOW_LIBS="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
            CLOCK_FAST_LIBS="$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
            FLOW_HOME=$(FLOW_HOME) CLOCK_ODB=$(CLOCK_ODB) \
            CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST)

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
