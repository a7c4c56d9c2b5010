=====================================================
Run 09: repair at global route, kept register names
=====================================================

Run 08 left -131.0 ps of setup, hold misses in both modes and 96 slew
misses on its routed database, because nothing repaired after the tree.
Its ECO stage reached +14.4 ps of setup and +10.0 ps of hold on a copy, but
the full reroute that it needs takes as long as the first route. This run
moves those repairs to the global-route stage, so that one detailed route
follows them. It was built from a clean clone at commit 5f225b9 on 10
threads, with these changes against run 08:

- Synthesis keeps every RTL register as its own flip-flop
  (``flow/synth_registers.tcl``), for sign-off's ``rtl`` check.
- The flow constraints keep the hold checks of the chain ports, which run
  08 left untimed in the flow.
- Repair at global route (``SKIP_INCREMENTAL_REPAIR = 0``) with margins of
  15 ps setup, 10 ps hold and 10% slew and capacitance.
- Sparse leaf clusters of the clock tree are split down to single sinks,
  because a gate clone drove three registers over 46 um in run 08.
- The macro buffers' size loop brings the timer up to date after each
  swap.

Placement
=========

Synthesis gave 148,480 cells and 46,035 um2 with the macros (run 08:
148,577). Setup repair after detailed placement reached +2.2 ps::

   Slack after global placement     slow setup WNS    -26.5 ps, TNS   -431.9 ps   (run 08: -14.4 ps)
   Slack after detailed placement   slow setup WNS    -27.1 ps, TNS   -416.9 ps   (run 08: -14.1 ps)
   Slack after setup repair         slow setup WNS      2.2 ps, TNS      0.0 ps   (run 08: 0.2 ps)

The scan stitch gave fifteen chains of 1,930 or 1,931 flip-flops on ``clk``
and the chain of 405 on ``hclk``.

Clock tree
==========

The split of sparse clusters added 117 gate clones and 37 register
buffers::

   [INFO FLW-0931] Leaf level: 1910 gates (1526 clones), 786 register buffers, 22 macro buffers.
   [INFO CTS-0019]  Total number of sinks after clustering: 920.      (run 08: 875)
   [INFO RSZ-0032] Inserted 9593 hold buffers.                         (run 08: 8,526)

With the size loop fixed, three macro buffers took smaller sizes (BUFx6f
twice, BUFx10 once) and the rest stayed at BUFx16f, because even the
largest size arrives after the mean of their launching registers. Hold
repair after the tree stopped at -53.6 ps (run 08: -33.9 ps) under its
30 ps setup margin. The stage took 37 min.

The clock report on the clock-tree database, with the flow's wire model,
gave:

======================================  ==================  ==================  ========
figure                                  run 08, clock tree  run 09, clock tree  limit
======================================  ==================  ==================  ========
skew at SS, macro pins included         102.8 ps            146.6 ps            80 ps
insertion delay at SS                   419.5 ps            456.5 ps            350 ps
macro lead at SS (largest)              5.2 ps              8.5 ps              20 ps
macro lag at SS (largest)               74.2 ps             53.0 ps             0 ps
worst clock slew at SS                  89.9 ps             62.5 ps
hold-buffer share                       6.8%                7.3%                10%
======================================  ==================  ==================  ========

Clock slew fell by 27 ps, but skew and insertion delay rose. The latest
sinks are line macros 2 and 3 (455 ps), and the line bank's launching
registers arrive between 348 and 436 ps. A trace of the tree on the same
database (late arrivals, placement wire model) shows where the macro lag
comes from::

   sink or cell                         cell       location (um)    arrival at its input
   u_line_bank.g_macro[3] clk pin       macro      (196.5, 254.4)   486.1 ps
   clock_macro_..._g_macro[3]           BUFx16f    (186.6, 247.9)   451.8 ps
   clkbuf_leaf_250_clock_root           BUFx8      (186.6, 254.6)   406.4 ps
   clkbuf_7_59__f_clock_root            BUFx12     (149.0, 166.3)   304.1 ps   (fanout 16)
   clkbuf_3_3_0_clock_root              BUFx12     (172.2, 145.5)   203.3 ps

   u_cdef_engine.by_direction[308] CLK  flop       (178.0, 142.0)   329.5 ps
   u_cdef_engine...u_icg_leaf20         ICGx3      (177.6, 142.3)   313.9 ps
   clkbuf_leaf_78_clock_root            BUFx8      (174.2, 142.6)   286.7 ps
   clkbuf_7_54__f_clock_root            BUFx12     (181.8, 144.4)   250.0 ps

The line macros stand upright, 84 um tall, with their clock pins at the top
edge of the core, while the registers that launch into them sit below the
macros. The macro buffer stands within 20 um of its pin, so the builder
reaches it with a leaf buffer beside it, fed over 125 um from an H-tree
buffer that drives 16 other loads: that one hop costs 102 ps, against 37 ps
for the same hop beside the registers.

A clock-tree trial from this run's placement, on 4 threads beside the
detailed route, put each macro buffer at the centroid of its launching
registers (up to 90 um from the pin) so that it drives the long wire
itself. The macro trim of that trial (FLW-0936, placement wire model, the
pin's lead over the mean of its launching registers) gave larger lags, not
smaller ones::

   macro                  run 09     trial
   line macro 3           -52.6 ps   -53.3 ps
   line macro 5            +8.3 ps   -62.8 ps
   line macro 6            +0.2 ps   -62.3 ps
   source macro 2          -3.4 ps   -69.9 ps
   copy macro 1           -21.1 ps   -44.3 ps

A BUFx16f driving the whole wire to the pin is slower than the builder's
hop, so the trial was not taken. What remains is to feed the macro buffers
from a higher level of the tree than the registers' leaves, so that the
longer wire is paid for with a level of buffering less, and to judge that at
global route.

Global route
============

Global routing ended with no overflow (18.3% of the routing resources in
use) in 8 min. The repairs on its parasitics then gave::

   repair_design     Found 75 slew violations, inserted 136 buffers in 75 nets (271 s)
   repair_timing     setup WNS -38.3 ps on 157 endpoints to +15.0 ps (113 resized, 18 buffers, 1 clone)
   repair_timing     hold WNS -33.7 ps (TNS -1.46 ns) to +10.0 ps, 668 hold buffers (1,128 s in all)
   global route report: setup, hold, slew, capacitance and fanout violation count 0

The incremental routes after each repair kept zero overflow. Pin access
took 16 min of the stage's 59.

Detailed route
==============

The router ended clean after 7 passes, in 1 h 58 min on 10 threads with a
peak of 22.8 GB (run 08: 8 passes, 2 h 16 min on 8 threads)::

   [INFO DRT-0199]   Number of violations = 48374.     (pass 0; run 08: 45794)
   ... 5096, 3045, 87, 5, 5
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1273579 um.                      (run 08: 1,248,898 um)
   Total number of vias = 1790371.                      (run 08: 1.76 million)

Final database
==============

The flow's final report, with the extracted parasitics of the routed design
at both corners, gave::

   worst slack max 7.25                                   (run 08: -130.99)
   tns max 0.00                                           (run 08: -1191.14)
   report_checks -path_delay min ... -7.25 slack (VIOLATED), Corner: fast
   max slew: 48 pins over, worst _242283_/C1 at 363.7 ps against 320 ps   (run 08: 96)

Setup is met at SS with 7.3 ps to spare. The worst hold path at FF runs
from ``cur_centre[122]`` to ``u_pixel_window.nxt_col_ok[2]`` (-7.3 ps). The
slew misses sit on the line-bank gather (``lb_rd_data`` and the gates ahead
of it), which global-route repair had left clean with a 10% margin.

The clock report on the final database with its SPEF gave the figures
below, and ``doc/clock_report.rst`` is generated from it.

======================================  ==================  ==================  ========
figure                                  run 08, final       run 09, final       limit
======================================  ==================  ==================  ========
skew at SS, macro pins included         80.2 ps             124.0 ps            80 ps
insertion delay at SS                   333.8 ps            374.4 ps            350 ps
macro lead at SS (largest)              4.4 ps              10.0 ps             20 ps
macro lag at SS (largest)               55.8 ps             56.9 ps             0 ps
skew at FF                              71.0 ps             111.7 ps
worst clock slew at SS                  119.1 ps            66.3 ps
worst clock slew at FF                  89.0 ps             60.3 ps
hold-buffer share                       6.8%                7.4%                10%
SLVT share                              8.5%                8.7%                32%
======================================  ==================  ==================  ========

The worst clock slew moved from the gate clone of run 08 to the clock pin
of line macro 4. Skew and insertion delay rose with the tree of this run,
as at the clock-tree stage, and the latest sink is still line macro 3.

Sign-off checks
===============

The whole flow took 5 h 12 min (18,696 s of stage time) from synthesis to
GDS. On the final database:

- ``make check-floorplan``: 8 of 8 pass (utilization 50.3% of the frozen
  outline, aspect 1.600, SLVT 8.7%).
- ``make check-m7``: 7 of 7 pass (3,149 M7 signal shapes, none on a
  reserved track, no non-default rule).
- ``make scan-shift``: all 16 chains shift on the final netlist (29,363
  scan flip-flops, chains of up to 1,931).
- ``make clock-report``: 7 of 10 figures pass; skew, insertion delay and
  macro lag fail (table above).
- Sign-off's ``slack`` (26 min, ``signoff run --only`` on 6 jobs): setup
  is met in both modes at SS, TT and FF, so its pending row was removed.
  Hold misses by 8.6 ps at FF on 2 of 62,925 endpoints in func and 2 of
  62,940 in shift, from ``cur_centre[122]`` to the scan input of
  ``u_pixel_window.nxt_col_ok[2]``.
- Sign-off's ``electrical``: 48 slew misses at SS, 4 at TT and 3 at FF in
  each mode, worst 0.364 ns against 0.32 ns at ``_242283_/C1`` on the
  line-bank gather. No capacitance miss.
- Sign-off's ``clocks`` (46 min): every item passes in both modes, clock
  slew at TT included, so its pending row was removed (run 08: 98.5 ps at
  TT on 2 pins).
- The logic checks (``rtl``, ``equiv``), ``drc``, ``lvs``, ``ir``,
  ``gatesim`` and the views were not run on this run.
