=====================================================
Run 14: the changed RTL from a clean clone, release 1.0
=====================================================

Run 14 is the release run: ``make signoff NUM_CORES=12`` from a clean clone,
on the RTL with the constant bits of commits 7f57b69, 27c935c and 175e625,
the flow of run 11 and the ECO stage of run 12.

How it was run
==============

* A clean clone of commit 85059b5 in its own folder, with ``build/`` linked
  to an empty folder, started ``make signoff NUM_CORES=12`` at 23:48. Every
  stage from synthesis to the routed database (``5_3_fillcell.odb``) ran in
  that clone.
* The ECO stage stopped at 01:45 in its detailed route (below). Commit
  95213fc changes ``flow/eco_apply.tcl`` and the ECO stage's rule in the
  Makefile, which no stage before the ECO stage reads. The clone was moved
  to 95213fc, and ``make signoff NUM_CORES=12`` was started again at 02:48
  in the same folder. Make found every stage to the routed database up to
  date and ran the ECO stage, the finishing stages, the project's own
  checks and the whole sign-off run. Run 14's database is thus the one that
  commit 95213fc builds, but it was not made by one uninterrupted command.
  A first fix, which started the router again in the same session, was
  tried at 02:25 and stopped at 02:46 (below).
* Other runs shared the machine (15 cores): clock-tree trials on one or two
  threads each during the whole run, and run 15 on 8 threads from 01:49.
  Stage times below are therefore not those of an idle machine.

Stages
======

The flow's own lines:

* Synthesis 4 min 19 s, floorplan 3 min, placement 21 min 50 s (global
  placement 12 min 25 s). After setup repair in placement:
  ``slow setup WNS 1.9 ps, TNS 0.0 ps``.
* Clock tree 14 min 5 s. After the tree and repair:
  ``slow setup WNS 30.0 ps, TNS 0.0 ps``, ``fast setup WNS 193.1 ps``.
  Hold repair: ``Found 24371 endpoints with hold violations``, final
  -42.7 ps on ``u_cdef_engine.g_lane[3].u_lane.s2_room[35]$_DFF_P_/SI``
  against its 20 ps margin, area ``+3.6%``.
* Global route 29 min 54 s: overflow 0 on every layer. Repair at global
  route ended at ``14.924`` ps of setup (margin 15 ps) and hold at its
  10 ps margin with ``Inserted 915 hold buffers``.
* Detailed route 33 min 10 s, 22.7 GB: ``Number of violations = 0``.

Hold buffers after the tree
===========================

Run 13 (the same commit's RTL to the clock tree, run 12 record) reported
``Inserted 16602 hold buffers`` after the tree against run 12's ``Inserted
9593 hold buffers``, and run 14 repeats that line. The count is not the
number of cells: the databases after the tree hold 24,641 cells named
``holdN`` in run 14 and 25,434 in run 12, all BUFx2, and the repair's area
line reads ``+3.6%`` in run 14 against ``+3.7%`` in run 12. Run 14 thus has
fewer hold buffers than run 12, and the line that raised the question
counts something other than the cells it leaves. Counted by a short
``odb`` script on both ``4_1_cts.odb`` files (not kept).

The ECO route and DRT-1231
==========================

The first ECO run listed 17 threshold-voltage swaps and 10 hold buffers,
legalized the buffers (largest move 2.2 um) and started the detailed route
of their 20 nets, which stopped in its pin access step::

  [ERROR DRT-1231] Pin u_dir_search.held\[160\]$_DFF_P_/SE does not have access point
  Error: eco_apply.tcl, 173 DRT-1231

The pin is the scan enable of a register beside one of the new buffers, on
a net (19 pins) that the ECO did not touch and whose guides the stage had
cleared. The first fix caught the error, gave that net guides without its
wires in an incremental global route and started the router again in the
same session. The second route passed pin access but read thousands of
violations in its first pass (3,238 at 60%, where run 12's ECO route had
24), so the router had started from a wrong state, and the run was
stopped. Commit 95213fc instead writes the pins that the router names to a
file and fails, and the Makefile runs ``eco_apply.tcl`` again in a new
session, which routes those pins' nets with the ECO's own, up to three
runs and only while the list grows.

Sign-off
========

``make signoff`` ran ``signoff run signoff/amasya_cdef.toml -j 12 --record``
on the final database beside the own checks. Its last line::

  SIGNOFF FAIL amasya_cdef (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The failed items::

  fail hold/func/FF: -0.001146 ns (at least 0), u_sgr_proj.c8_a[2]$_DFF_P_/QN to u_sgr_proj.u_odd_rows.u_macro/wdata_in[47]; 1 of 62832 endpoints miss, by 0.001146 ns in all
  fail hold/shift/FF: -0.001146 ns (at least 0), u_sgr_proj.c8_a[2]$_DFF_P_/QN to u_sgr_proj.u_odd_rows.u_macro/wdata_in[47]; 1 of 62847 endpoints miss, by 0.001146 ns in all

``lock`` is not applicable because the clone has no locked limits beside
it; ``record`` wrote 14 figures to ``runs/signoff.csv``. Figures from its
report:

====================================  ==========================  =================
figure                                run 14                      run 12
====================================  ==========================  =================
setup at SS, func                     +24.9 ps                    +15.3 ps
hold at FF (func and shift)           -1.1 ps, 1 endpoint          +4.1 ps
hold at SS and TT                     +22.2 and +11.8 ps
worst slew at SS                      312.7 ps (limit 320)        302.9 ps
clock slew at TT                      46.9 ps                     49.5 ps
port skew at SS (clk)                 26.0 ps (limit 47.05)
IR drop, VDD and VSS                  1.83% and 1.76%             1.83% and 1.76%
cells without buffers and ties        138,776
registers                             29,383
DRC (default seed, 214 of 1,066       0 judged markers
windows)
mutants, all and control              100% and 80% (16 of 20)     100% and 85%
``rtl``                               pass, 6 of 6 items          74 registers differ
====================================  ==========================  =================

The hold miss is a regfile data input whose launching register sits beside
it. The ECO stage buffers hold endpoints that it reads under its margin
at FF with its own extraction, and it did not list this one, so it read
4 ps or more where sign-off reads -1.1 ps. The margin is now 8 ps (commit
after this run, not yet run). A pending row names the miss.

Own checks
==========

``make own-checks`` on the final database, beside the sign-off run:

* Clock report (``doc/clock_report.rst`` is generated from it): 7 passed,
  3 failed. Skew 98.5 ps at SS (limit 80; earliest sink
  ``u_line_bank.hold_q[803]``, latest line macro 2's clock pin), insertion
  349.3 ps (limit 350, passes), macro lead 20.7 ps at line macro 3 (limit
  20), lag 39.0 ps at line macro 2 (limit 0), hold buffers 7.3% of cell
  area (25,556 cells), SLVT 8.1%, clock slew at SS 81.6 ps at line macro
  6, hclk skew 12.7 ps.
* Floorplan and scan check: 8 of 8 (utilization 50.2%, aspect 1.600, SLVT
  8.1%); free M7 tracks: pass, 2,133 M7 signal shapes, no non-default
  rule; both bad cases rejected.
* Scan shift simulation of the final netlist: all 16 chains pass (29,351
  scan flip-flops; compile 432 s, run 2 s), and the bad case fails on
  chain 9 as it must. Four-state reset check and its bad case: as
  expected. The clock report's and its generator's bad cases were
  rejected.
* Hand-off views built from the final database and read back (``make
  views-check``): the abstract LEF, the five timing models in a small top
  (func at SS, TT and FF, shift at SS and FF) and the netlist with its SPEF
  at four mode and corner pairs, each against flat timing, all pass;
  ``make views-check-bad`` rejected every damaged view for every listed
  reason.
* The own checks' last line: ``Own checks failed: clock-report`` (its three
  misses above); every other own check passed.

DRC on another seed
===================

The deck draws 214 of the die's 1,066 windows from its seed. On run 14's
final database (in its clone, at commit 95213fc), ``signoff run
signoff/amasya_cdef.toml --only drc --seed 3 -j 3`` (its own output
folder, 46 min) gave::

   PASS  drc          3 of 3 items passed, 2750 s
           note: the deck ran on 214 of the die's 1066 windows; --seed draws others

Run 14's database has thus passed DRC on two draws of 214 windows each
(the default seed in the whole sign-off run, and seed 3); the other
windows were not drawn.
