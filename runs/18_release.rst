=====================================================================
Run 18: release 1.0, one clean make signoff of commit 0747d00
=====================================================================

Run 18 is release 1.0: one uninterrupted ``make signoff NUM_CORES=12`` of
commit 0747d00 from a clean clone, with the drawn H-tree that run 17 made
the flow's default. Sign-off passed (SIGNOFF PASS, 27 checks passed). The
own checks passed but one: the floorplan check's utilization, 49.96%
against the project's routed band of 50% to 54%. ``make signoff`` therefore
ended with exit status 2, after every stage and check had run.

How it was run
==============

* A clean clone of commit 0747d00 in its own folder, with ``build/``
  linked to an empty folder, started ``make signoff NUM_CORES=12`` at
  12:24 and ended at 16:39 (4 h 15 min). No other flow ran beside it until
  its finishing stages: then a rerun of the ECO stage's listing step on a
  copy of its routed database (three threads, 15:18 to 15:23; the log fix
  below), and once sign-off had ended, a DRC run with another seed (below).
* Stage times (the flow's table): synthesis 4 min 14 s, placement 19 min 39 s,
  clock tree 12 min 30 s, global route 20 min 49 s, detailed route
  28 min 38 s (22.1 GB), ECO stage 70 min (13:53 to 15:03), finishing
  stages 11 min, then sign-off and the own checks side by side to 16:39.

Stages
======

Placement gave run 14's database (``3_5_place_dp`` c45f6526), and the tree
and the routed database equal run 17's trial D (``4_1_cts`` db742c32,
``5_2_route`` 2839ae00): the flow repeats exactly at 12 threads, and trial
D's figures in the run 17 record stand for these stages. The flow's lines:
placement ``slow setup WNS 1.9 ps``, after the tree ``slow setup WNS
28.5 ps``, global route 0 overflow on every layer, detailed route clean.

The ECO stage
=============

``eco_clock.tcl`` set 9 macro clock buffers to a slower flavour on the
routed parasitics, taking the largest lead from 24.2 ps (copy macro 0) to
18.2 ps (copy macro 4). ``eco.tcl`` then read::

    ECO before fast hold  WNS     -1.1 ps  TNS       -1.8 ps  endpoints     2
    ECO hold swaps 3
    ECO after  fast hold  WNS      2.0 ps  TNS        0.0 ps  endpoints     0
    ECO cells swapped 12
    ECO wrote .../5_4_eco_buffers.txt (60 buffers)

and, with its hold margin of 8 ps, listed 60 hold buffers: 59 on scan inputs (26 in ``u_dbk_ingress``,
16 in ``u_stat_egress``, the rest spread) and one on a data input of line
macro 4. Its log also held one
``[*** LOG ERROR #0001 ***] [logger] argument not found`` and none of the
60 ``ECO buffer for`` lines: each line carried a Tcl list whose braces the
logger read as format fields. The buffer list itself was complete. Commit
9679573 writes the line without braces; the listing step run again with it
on a copy of this run's routed database gave the same swap and buffer
lists and all 60 lines, with no log error. The fix came after this run, so
release 1.0 keeps the fault in its log.

The route of the new cells' nets took four of the five sessions that the
stage allows:

=======  ============================================================
session  ended
=======  ============================================================
1        ``DRT-1231``: ``u_pixel_window.g_slot[2].g_row[6].row_q[9]
         $_DFF_P_/SE`` has no access point
2        ``FLW-0971``: 46 violations (shorts and spacing on M2 to M4)
         among the hold buffers at x 75 to 93 um, y 116 to 127 um; 31
         more nets listed
3        ``FLW-0971``: 1 violation, M3 spacing between net ``_028577_``
         and a VDD rail
4        clean (``Number of violations = 0``)
=======  ============================================================

Each session routed 584 nets (the new cells' and those of 258 cells
beside them) plus the listed ones. Four of five sessions leave little room:
a run whose ECO lists more buffers in that corner of the ``u_dbk_ingress``
rows may run out of sessions, as run 16 did with three.

Sign-off
========

``signoff run signoff/amasya_cdef.toml -j 12 --record`` (inside ``make
signoff``) ended::

    SIGNOFF PASS amasya_cdef: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``
(``14 figures were written to runs/signoff.csv, not compared``); run 16's
second whole run, which compared them, counted it as passed (28). The
figures of this run, from sign-off's report:

=====================================  ======================================
figure                                 run 18 (run 16 in brackets)
=====================================  ======================================
setup at SS, func                      +23.6 ps (+24.7 ps)
hold at FF, func and shift             +8.0 ps (+3.6 ps), a scan hop in
                                       ``u_wiener_corr``
hold at SS and TT                      +31.2 ps and +17.0 ps (+22.9, +15.6)
clock slew at TT (sign-off's clocks)   46.4 ps of 60 ps, 0 of 29,353 pins over
signal slew                            0 pins over at every corner
IR drop, VDD and VSS                   1.83% and 1.76% (12.8 and 12.3 mV)
power (typical, workload)              212.9 mW (216.0 mW)
cell area                              25,248 um2 (25,499 um2)
wire length                            1,238,426 um (1,242,240 um)
drc (default seed)                     3 of 3 items passed
=====================================  ======================================

``signoff run signoff/amasya_cdef.toml --only drc --seed 5 -j 8`` on the
same database, in its own output folder after sign-off had ended, passed
too (``PASS drc 3 of 3 items passed, 1136 s``), on another 214 of the
1,066 windows, and so did ``--seed 6`` (folder of its own, same
command).

Worst paths
===========

From sign-off's timing reports on the final database (func mode, one
corner a session), shortened to the cells that decide each path:

* Setup at SS, +23.6 ps: ``u_stat_egress.wiener_idx[5]`` to
  ``u_stat_egress.capture_wiener[14]``. Launch clock 335.9 ps through the
  root buffer, six H-tree levels, a tap, a cluster buffer and a leaf
  buffer; 843 ps of data through an index decode whose select fans out
  over four placement buffers (11 to 27 loads each, 240 ps) into the
  capture mux. The capture flop sits behind the ``u_wiener_gate`` clock
  gate, 285.0 ps after the edge, with 28 ps of uncertainty and 18.3 ps of
  reconvergence pessimism back.
* Hold at FF, +8.0 ps: ``u_wiener_corr.carry_row[114]`` to
  ``u_wiener_corr.sum_row[135]/SI``, a scan hop. QN at 220.0 ps, one hold
  buffer (16.4 ps), SI at 236.6 ps against the capture clock at 226.2 ps
  with 8 ps of uncertainty, 13.1 ps of pessimism back and 7.5 ps of hold
  time.

Own checks
==========

=====================  =========================================================
check                  result on run 18's final database
=====================  =========================================================
clock report           10 of 10 passed: skew 71.3 ps (80), insertion 347.8 ps
                       (350), macro lead 1.4 to 18.1 ps (0 to 20), hold
                       buffers 6.7% (10%), SLVT 7.9% (32%)
floorplan              7 of 8 passed; ``utilization 49.96% of a routed
                       design, expected 50% to 54%`` (the check printed
                       50.0%; commit after this run prints two decimals)
free M7 tracks         7 of 7 passed, 2,127 of 6,380 tracks reserved
scan shift             16 of 16 chains (15 of 1,929 or 1,930 flip-flops on
                       ``clk``, one of 405 on ``hclk``)
four-state reset       pass
views                  every view read back (LEF, five timing models in a
                       small top, netlist and SPEF at four mode and corner
                       pairs, 0.000 ps from flat timing); every bad case
                       rejected
=====================  =========================================================

Each check's bad case failed as it must. The clock report of this run is
``doc/clock_report.rst``.

The utilization miss
====================

The outline was fixed at RTL freeze for 52% with run 05's 27,710 um2 of
cells. Repairs that met timing with fewer buffers, and the drawn H-tree
(730 um2 of clock cells), left 25,248 um2 (sign-off's cell area), so the
fixed core is 49.96% full (run 14: 50.2%). The requirement fixes the
outline, so utilization cannot be brought back by the floorplan, and the
band of the check is not widened after the fact. The miss stands in
``signoff/pending``.

Verdict
=======

Release 1.0 is this run: commit 0747d00, SIGNOFF PASS, every own check but
the utilization band. ``signoff run --release`` was not run, because the
utilization miss is open.
