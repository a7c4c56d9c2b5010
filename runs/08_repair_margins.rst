===================================================
Run 08: repair margins before routing, and an ECO
===================================================

Run 07 went from +3.8 ps after placement to -190.1 ps, 446 setup and 534
slew misses at global route, because the repairs before routing worked to
zero slack and left a register driving 85 loads on one buffer. This run
repeats run 07's design from a clean clone on 8 threads with these changes:

- Repairs before routing keep margins: 30 ps of setup, and 20% of slew and
  capacitance (``SETUP_SLACK_MARGIN``, ``SLEW_MARGIN``, ``CAP_MARGIN``).
- The flow constraints bound fanout at 32, so that placement buffers
  high-fanout nets.
- An ECO stage on the routed database (``make eco``) repairs what routing
  leaves, and renames cells that share a net's name before extraction.

Synthesis to global route ran at commit 4a3df5f, the later stages at commit
dc860a9, which adds the ECO stage and the final renaming and changes no
earlier stage.

Placement
=========

Synthesis gave 148,577 cells and 45,972 um2 with the macros, as in run 07.
Design repair with the fanout bound split 626 nets over 32 loads. Setup
repair after detailed placement stopped short of its 30 ps margin::

   Slack after global placement     slow setup WNS    -14.4 ps, TNS   -179.3 ps   (run 07: -22.4 ps)
   Slack after detailed placement   slow setup WNS    -14.1 ps, TNS   -190.5 ps   (run 07: -19.2 ps)
   Slack after setup repair         slow setup WNS      0.2 ps, TNS      0.0 ps   (run 07: 3.8 ps)

Clock tree
==========

The leaf step and the builder gave the same structure as in run 07::

   [INFO FLW-0931] Leaf level: 1793 gates (1409 clones), 749 register buffers, 22 macro buffers.
   [INFO CTS-0010]  Clock net "clock_root" has 2564 sinks.
   [INFO CTS-0019]  Total number of sinks after clustering: 875.
   [INFO RSZ-0046] Found 23864 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8526 hold buffers.
   slow setup WNS     29.3 ps, TNS        0.0 ps

Hold repair, now under the 30 ps setup margin, inserted 8,526 buffers (run
07: 14,781) and stopped at -33.9 ps of hold (TNS -0.93 ns), on scan hops
between clusters of one cloned gate that hang on different halves of the
H-tree. Why it stopped there was not traced. The stage took
35.3 min (run 07: 10.7 min), 19 min of it in hold repair.

Every macro buffer ended at BUFx16f. The size loop read each arrival before
the timer had taken the swap into account, so no smaller size ever seemed
to meet the target. The clock report on the clock-tree database, with the
flow's wire model, gave:

======================================  ==================  ==================  ========
figure                                  run 07, clock tree  run 08, clock tree  limit
======================================  ==================  ==================  ========
skew at SS, macro pins included         111.1 ps            102.8 ps            80 ps
insertion delay at SS                   422.3 ps            419.5 ps            350 ps
macro lead at SS (largest)              7.4 ps              5.2 ps              20 ps
macro lag at SS (largest)               69.2 ps             74.2 ps             0 ps
worst clock slew at SS                  96.5 ps             89.9 ps
hold-buffer share                       7.0%                6.8%                10%
SLVT share                              8.3%                8.5%                32%
======================================  ==================  ==================  ========

The latest sinks are the clock pins of line macros 3 to 7 (373 to 420 ps),
whose launching registers sit at the bank's western end and arrive at 323
to 362 ps. The path report of line macro 6 shows where the lag comes
from::

   clkbuf_leaf_289_clock_root/Y (BUFx8_ASAP7_75t_SL)               62.0 ps   (46.5 ps at the launching leaf)
   clock_macro_..._g_macro[6]..._clk/Y (BUFx16f_ASAP7_75t_SL)      31.0 ps
   u_line_bank.g_macro[6].u_sram.u_macro/clk (wire, 32.8 fF)       22.0 ps

The macro buffer stood 20 um from its pin, and the wire into the 25 fF pin
took 22 ps. The first builder level below the root took 94 ps into 42 fF.

Global route
============

Global routing ended with no overflow, and the repair margins removed most
of run 07's misses::

   [INFO GRT-0018] Total wirelength: 1547588 um          (run 07: 1,540,525 um)
   Total         11987890       2152586           17.96%             0 /  0 /  0

   tns max -2258.07                                      (run 07: -13503.03)
   wns max -142.29                                       (run 07: -190.09)
   setup violation count 107                             (run 07: 446)
   hold violation count 106                              (run 07: 121)
   max slew violation count 78                           (run 07: 534)
   max cap violation count 0
   max fanout violation count 0

The worst setup path still starts at ``u_sgr_proj.column_shift``, now
through three BUFx6f into a carry chain with wires of 20 to 40 ps between
its cells. The worst hold path is the scan hop
``u_pixel_window.nxt_row_ok[1]`` to ``nxt_row_ok[5]`` at FF, whose clusters
part at the first level below the root. The stage took 35.8 min (run 07:
11.1 min), most of it in pin access and the stage's metrics.

Clock figures at global route
-----------------------------

The clock report was read on the clock-tree database with parasitics from
global routes made beside the run. In the first two, the clock leaf, macro
and root buffers had the names of the nets they drive, and the timer read
the SPEF nodes of those nets (``clock_leaf_3:26``) as pins of the buffers
and dropped them, so the leaf wires carried no parasitics. The third renamed
those cells first, as the final stage now does.

======================================  ==============  ==============  ==============  ========
figure                                  M4-M7, no leaf  M5-M7, no leaf  M4-M7, renamed  limit
======================================  ==============  ==============  ==============  ========
skew at SS                              76.8 ps         76.3 ps         81.5 ps         80 ps
insertion delay at SS                   310.4 ps        299.8 ps        363.7 ps        350 ps
macro lag at SS (largest)               43.3 ps         54.0 ps         57.2 ps         0 ps
skew at FF                              54.8 ps         65.3 ps         71.7 ps
worst clock slew at SS                  102.7 ps        96.4 ps         102.7 ps
setup WNS                               -114.2 ps       -116.2 ps       -114.2 ps
======================================  ==============  ==============  ==============  ========

Routing the clock on M5 to M7 gained 10 ps of insertion and lost 11 ps of
macro lag, so the run kept M4 to M7. With the leaf wires counted, global
route puts the tree 56 ps shallower and 21 ps tighter than the placement
model of the clock-tree stage, so the clock wire model of every stage before
routing (31.6 ohm/um, fitted to run 06) is pessimistic for this tree.

Clock-tree trial
----------------

A second clock-tree stage was run from this run's placement on 4 threads,
with three changes to the leaf step and the macro trim: the macro buffer
beside its pin (4 um in place of 20 um), an arrival read that brings the
timer up to date after each size swap (with BUFx24 added and the earliest
size kept when none meets the lead target), and the root and the three
builder levels below it sized from BUFx12 to BUFx24 for the earliest
arrival at their loads. Its figures against this run:

======================================  ==============  ==============  ==============  ==============
figure                                  run 08, tree    trial, tree     run 08, GRT     trial, GRT
======================================  ==============  ==============  ==============  ==============
skew at SS                              102.8 ps        106.7 ps        81.5 ps         112.2 ps
insertion delay at SS                   419.5 ps        411.7 ps        363.7 ps        380.7 ps
macro lag at SS (largest)               74.2 ps         17.3 ps         57.2 ps         66.6 ps
hold buffers inserted after the tree    8,526           24,102
hold WNS after the tree repair          -33.9 ps        -67.0 ps
setup WNS at global route               -114.2 ps       -125.4 ps
hold WNS at global route                -23.0 ps        -50.7 ps
======================================  ==============  ==============  ==============  ==============

The sized macro buffers met their lead on the placement model and missed it
again on the global routes, the trunk sizing gained 8 ps of insertion, and
hold became worse, so the trial was not taken into the flow. It shows two
faults that stay open: the macro size loop of runs 07 and 08 reads the
arrival from before each swap, so every macro buffer ends at the largest
size, and the sizes are chosen on a clock wire model that global routing
does not confirm.

Detailed route
==============

The router ended clean after 8 passes, in 2 h 16 min on 8 threads with a
peak of 22.1 GB (run 06: 29 passes, 1 h 25 min)::

   [INFO DRT-0199]   Number of violations = 45794.     (pass 0; run 06: 53193)
   ... 5459, 3183, 66, 1, 1, 4
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1248898 um.                      (run 06: 1,587,097 um)
   Total number of vias = 1763449.                      (run 06: 1.91 million)

Final database
==============

The flow's final report, with the extracted parasitics of the routed
design, gave at SS (hold at FF)::

   tns max -1191.14                                      (run 06: -4535.10)
   wns max -130.99                                       (run 06: -260.82)
   setup violation count 36
   hold violation count 76
   max slew violation count 96                           (run 06 sign-off: 1,094)
   max cap violation count 0                             (run 06 sign-off: 11)
   Design area 51469 um^2 50% utilization.

The worst setup path is the ``u_sgr_proj.column_shift`` carry chain of
global route. The worst hold path runs from ``u_line_bank.hold_q[691]`` to
``u_line_bank.lb_rd_data[211]`` at FF (-14.2 ps).

ECO stage
=========

The ECO stage was run once on a copy of the routed database, on 4 threads,
beside the final stage of the run. With its own extraction it reported
before any repair::

   ECO before slow setup WNS   -131.0 ps  TNS    -1191.1 ps  endpoints    36
   ECO before slow hold  WNS     13.9 ps  TNS        0.0 ps  endpoints     0
   ECO before fast setup WNS    164.6 ps  TNS        0.0 ps  endpoints     0
   ECO before fast hold  WNS    -14.8 ps  TNS     -324.0 ps  endpoints    69
   ECO before slew 96  capacitance 0

Its repairs then gave::

   repair_design -slew_margin 5 -cap_margin 5    Found 19 slew violations, inserted 28 buffers in 19 nets (92 s)
   repair_timing -setup -setup_margin 10         43 endpoints, WNS -131.0 to -16.8 ps (129 s)
   repair_timing -hold -hold_margin 5            193 endpoints, 204 hold buffers, hold WNS +5.0 ps (41 s)
   ECO cells added 236
   ECO nets changed 557
   ECO nets to route 561

The repairs took under five minutes. The setup repair stopped on the same
``u_sgr_proj.f0_beta_2`` carry chain, which needs more than sizing. The
incremental detailed route of the 561 nets spent about 40 minutes in pin
access on 4 threads and was still in its first pass when this record was
written, so the stage has not yet produced a routed database, and it stays
out of ``make signoff`` until it has.

A second version of the stage (commit 56d229a) restores the hold checks of
the chain ports, repairs to margins of 15 ps setup, 10 ps hold and 10%
slew, and routes every signal net again from new guides, because the
incremental route had rerouted every net over the kept wires (2.1 million
violations at 30% of its first pass). On a copy of this run's routed
database, on 8 threads, its repairs gave::

   before   setup at SS -131.0 ps (36 endpoints)   hold at SS -38.1 ps   hold at FF -33.0 ps   slew 96
   after    setup at SS  +14.4 ps                  hold at SS +30.1 ps   hold at FF +10.0 ps   slew 0
   ECO cells added 600, nets changed 1,429, nets rerouted by global route 542

Its detailed route had 46,097 violations after the first pass and 5,022
after the second, and was stopped in its third pass when the machine was
shut down, so it produced no routed database. Run 09 moved the same
margins to the global-route stage instead.

Sign-off checks
===============

The sign-off checks were run on the final database in three groups with
``signoff run --only``, not as one whole run:

- ``size``, ``structure``, ``equiv``, ``crossings``: pass.
- ``rtl``: fails on 2,295 of 30,025 registers (run 06: 3,541 of 29,870),
  with 564 RTL registers without a partner (run 06: 727). Macro inputs
  pass, so their pending row was removed.
- ``slack``: fails. Setup -131.0 ps at SS in func on 36 of 62,093
  endpoints (1.19 ns in all). Hold in func -14.8 ps at FF on 69 endpoints
  and -0.8 ps at TT on 4; in shift -38.0 ps at SS, -34.2 ps at TT and
  -32.8 ps at FF on 83 endpoints, worst from ``scan_in[6]`` to the scan
  input of ``u_sgr_proj.f0_beta_1[9]``. No pulse-width miss, so its
  pending row was removed.
- ``electrical``: fails on slew, 96 pins at SS, 58 at TT and 65 at FF in
  each mode (worst 404 ps against 320 ps). No capacitance miss, so its
  pending row was removed.
- ``parasitics`` and ``corners``: pass. ``sdc``, ``constrained`` and
  ``exceptions`` pass. ``clocks`` fails only on clock slew, 98.5 ps at TT
  against 60 ps on 2 of 28,927 clock pins, worst at
  ``u_line_bank.hold_q[178]``, whose cloned clock gate drives three
  registers spread over 46 um from one end of them.
- ``drc`` (default seed, 214 of 1,066 windows, 1 h 44 min): every rule
  item passes, so the grid's cut rows removed the M6.W.2 and V7.M7.EN.1
  markers of run 06. A second seed was not run.

The clock report (``make clock-report``) on the final database with its
SPEF gave the figures below, and ``doc/clock_report.rst`` is generated from
it.

======================================  ==================  ==================  ========
figure                                  run 06, final       run 08, final       limit
======================================  ==================  ==================  ========
skew at SS, macro pins included         249.5 ps            80.2 ps             80 ps
insertion delay at SS                   736.9 ps            333.8 ps            350 ps
macro lead at SS (largest)              40.2 ps             4.4 ps              20 ps
macro lag at SS (largest)               25.5 ps             55.8 ps             0 ps
skew at FF                              not reported        71.0 ps
worst clock slew at SS                  435.1 ps            119.1 ps
hold-buffer share                       7.8%                6.8%                10%
SLVT share                              10.3%               8.5%                32%
======================================  ==================  ==================  ========

Not run on run 08: the function checks (CI ran design, bench, coverage and
mutants on commit f9536ef), gatesim, the layout checks, LVS, IR drop, the
views and the own checks other than the clock report.
