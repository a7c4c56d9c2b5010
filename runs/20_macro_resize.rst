====================================================================
Run 20: macro clock buffers resized on the routed database, release
====================================================================

Run 20 is one uninterrupted ``make signoff NUM_CORES=12`` of commit 68a9efa
from a clean clone. Its flow differs from run 19's only in the ECO stage,
which can now give a macro clock buffer the next size where no flavour of
its own cell brings the pin's lead inside 3 to 17 ps. Sign-off passed
(SIGNOFF PASS, 27 checks passed), and the clock report passed all 10 of its
figures, with line macros 2 and 3 leading their launching flip-flops by 4.9
and 3.3 ps at SS (run 19: 0.0 and a lag of 0.8 ps). Of the own checks only
the floorplan check's utilization missed (48.42%, as in run 19). Run 20 is
release 1.1.

Cause
=====

In run 19 the two macro clock buffers of line macros 2 and 3 were BUFx12 in
SLVT, the fastest flavour of their cell, and the ECO stage read leads of
0.3 and -0.5 ps there on the routed parasitics. The tree's trim had
estimated 12.0 and 10.2 ps on placement parasitics, so routing had taken
about 11 ps, and a flavour swap could not give it back (run 19 record).

Fix
===

``flow/eco_clock.tcl`` first tries the three flavours of each macro clock
buffer as before. Where the best of them leaves the lead outside 3 to
17 ps, it tries the next sizes of the tree's own ladder (BUFx12, BUFx16f,
BUFx24) in the direction needed, each in three flavours, and stops at the
first size that brings the lead inside that window. ``flow/eco_apply.tcl``
accepts a new master of another size only at a macro clock buffer. It
legalizes the resized cell with the new ECO buffers while every other cell
is locked, and its input and output clock nets are routed again with the
nets of the new buffers and their neighbours (specification section 9).

How it was run
==============

A clean clone of commit 68a9efa, with ``build/`` linked to an empty folder,
started ``make signoff NUM_CORES=12`` at 01:03. Stage times from the logs:
synthesis, floorplan, placement, clock tree and global route 63 min in
all, detailed route 35 min, ECO stage 47 min (run 19: 65 min), finishing
stages 12 min. Sign-off ran from 03:41 to 04:19, beside the own checks,
which ended at 05:04.
Beside the flow ran an earlier trial of the same ECO stage at four threads
on a copy of run 19's routed database, which was stopped in its third
route session when this run's detailed route began (its first two
sessions ended as this run's did), the CI run of commit 3be7fe2, and,
once sign-off had ended, DRC with another seed, two timing sessions and a
trial of the ECO stage's lists with its extraction moved (below).

Stages
======

Every database up to the routed one equals run 19's: ``3_5_place_dp``
c45f6526, ``4_cts`` dcca0e0f, ``5_1_grt`` e1a8f2ba and ``5_3_fillcell``
6220778c, the same checksums.

The ECO stage
=============

``eco_clock.tcl`` read::

    ECO macro clock u_line_bank.g_macro[2].u_sram.u_macro/clk: BUFx12_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, lead 0.3 -> 5.9 ps
    ECO macro clock u_line_bank.g_macro[3].u_sram.u_macro/clk: BUFx12_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, lead -1.5 -> 4.0 ps
    ECO macro clock swaps 13, of which resized 2

The two buffers share one tap, so line macro 3 was read with line macro
2's buffer already resized (-1.5 ps in place of -0.5 ps). The other 11
swaps are run 19's. ``eco.tcl`` then read::

    ECO before fast hold  WNS      0.8 ps  TNS        0.0 ps  endpoints     0
    ECO hold swaps 3
    ECO after  fast hold  WNS      2.5 ps  TNS        0.0 ps  endpoints     0
    ECO cells swapped 16
    ECO wrote .../5_4_eco_buffers.txt (79 buffers)

With the two line macro clocks earlier, the stage listed 79 hold buffers
(run 19: 113), of which 11 on line macro data inputs (run 19: 45) and 39
on ``u_dbk_ingress.entry``. ``eco_apply.tcl`` legalized 81 cells (the 79
buffers and the two resized ones, largest move 2.6 um) and routed 496 nets
again, among them the four clock nets of the two resized buffers. Its log
line ``ECO cells added 81`` counts the two resized cells with the new ones.
The route took three of the five sessions:

=======  ============================================================
session  ended
=======  ============================================================
1        ``DRT-1231``: ``u_pixel_window.g_line_row[0].line_q[31]
         $_DFF_P_/SE`` has no access point, as in run 19
2        ``DRT-1231`` on ``u_pixel_window.g_slot[0].g_row[0].row_q[5]
         $_DFF_P_/SI`` (127 violations left), as in run 19
3        clean (``Number of violations = 0``)
=======  ============================================================

Both pins lie 49 to 67 um from the nearest new or resized cell, and they
are the pins of run 19's first two sessions.

Sign-off
========

``signoff run signoff/amasya_cdef.toml -j 12 --record`` (inside ``make
signoff``) ended::

    SIGNOFF PASS amasya_cdef: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its ``--record`` wrote the clone's ``runs/signoff.csv``, which is now the
committed file.

``signoff run signoff/amasya_cdef.toml --only drc --seed 8 -j 6`` on the
same database, in its own output folder after the run had ended, passed
too (``PASS drc 3 of 3 items passed, 1461 s``, 214 of the 1,066 windows).

Worst paths, from sign-off's timing reports on the final database:

* Setup at SS, +20.8 ps, as in run 19: ``u_cdef_engine.base_step[10]`` to
  ``u_cdef_engine.next_unit[1]``.
* Hold at FF, +0.2 ps (run 19: +2.5 ps): ``u_line_bank.g_macro[0].u_sram.
  wdata[18]`` to the write data input ``wd_in[18]`` of line macro 3,
  through two hold buffers of the repair after the tree. The macro clock
  arrives at 241.2 ps and the launching flip-flop's at 194.3 ps at FF, and
  the macro view asks for 50 ps of hold. The next endpoint is ``wd_in[27]``
  of line macro 2. The flow's own final report, on the flow's parasitics,
  reads -2.5 ps at line macro 2's ``wd_in[27]``.

The ECO stage had read 8.7 ps of hold at that input, above its 8 ps
buffer margin, so it listed no buffer there. ``eco.tcl`` extracted the
routed wires after it had applied the clock swaps, and a resized buffer's
output pin no longer met its routed wire, so the extraction left both
resized buffers out of their nets (their SPEF nets have no driver, and
these two are the only such nets apart from ports). The stage therefore
timed the two macro clock nets without their wire delay, 10.4 ps at FF at
line macro 3 once routed. The same session type on the final database and
SPEF reads 0.17 ps at that input, as sign-off does, and ``eco_clock.tcl``,
which extracts before any swap, read the two leads within 1 ps of the
clock report.

After this run, ``eco.tcl`` extracts before its clock swaps. Tried on this
run's routed database up to its lists (the route, finishing stages and
sign-off were not run), it read ``ECO before fast hold WNS 0.2 ps``,
swapped the launching flip-flop of ``wd_in[18]`` to RVT among 5 hold
swaps, and listed 102 buffers (this run: 79), 28 of them on data inputs
of line macros 2 and 3, ``wd_in[27]`` of line macro 2 among them.

Own checks
==========

=====================  =========================================================
check                  result on run 20's final database
=====================  =========================================================
clock report           10 of 10 passed: skew 70.1 ps (80), insertion 344.8 ps
                       (350), largest lead 16.2 ps (20), smallest lead 3.3 ps
                       at line macro 3 (0), hold buffers 0.5% (10%), SLVT 9.2%
                       (32%)
floorplan              7 of 8 passed; ``utilization 48.42% of a routed
                       design, expected 50% to 54%``
free M7 tracks         3 of 3 passed, 2,126 M7 signal shapes
scan shift             16 of 16 chains (1,922 to 1,939 flip-flops on
                       ``clk``, 405 on ``hclk``)
four-state reset       pass
views                  every view read back (LEF, five timing models in a
                       small top, netlist and SPEF at four mode and corner
                       pairs, 0.000 ps from flat timing); every bad case
                       rejected
=====================  =========================================================

Each check's bad case failed as it must. ``make signoff`` ended at 05:04
(4 h 1 min in all) with ``Own checks failed: check-floorplan`` and exit
status 2.

Before and after
================

The table compares run 19 and run 20 on their final databases.

=====================================  ==================  ==================
figure                                 run 19              run 20
=====================================  ==================  ==================
macro clock buffers resized            0                   2
lead at line macros 2 and 3, SS        0.0, -0.8 ps        4.9, 3.3 ps
lead at line macros 2 and 3, FF        -7.5, -8.6 ps       -5.6, -7.5 ps
macro lead at SS, all pins             -0.8 to 16.2 ps     3.3 to 16.2 ps
hold buffers, ECO stage                113                 79
hold buffers in all (clock report)     1,546               1,512
hold-buffer share of cell area         0.5%                0.5%
cell area (sign-off)                   23,665 um2          23,662 um2
utilization (floorplan check)          48.42%              48.42%
setup at SS (sign-off)                 +20.8 ps            +20.8 ps
hold at FF, SS, TT (sign-off)          +2.5, +29.5,        +0.2, +29.5,
                                       +17.4 ps            +17.4 ps
skew, insertion at SS                  70.1, 344.8 ps      70.1, 344.8 ps
clock slew at TT (sign-off)            46.3 ps             46.3 ps
ECO route sessions                     4 of 5              3 of 5
wire length (sign-off)                 1,233,900 um        1,233,892 um
power (typical, workload)              212.3 mW            212.3 mW
IR drop, VDD and VSS                   1.83%, 1.76%        1.83%, 1.76%
drc (default seed)                     3 of 3 passed       3 of 3 passed
=====================================  ==================  ==================

The FF leads are the clock report's, which judges only SS.

Verdict
=======

The size step closes the line bank's lead at SS with 3.3 ps to spare, and
the clock report passes in full. With sign-off passing, run 20 passes
every check but the floorplan check's utilization, as run 18 did, and
becomes release 1.1 on the current flow. Utilization stays a miss (the
outline is fixed), and hold at FF closes with 0.2 ps, so a change that
delays a line macro's write data or moves its clock later at FF would fail
it. Not run: DRC with seeds other than those named above, and ``signoff
run --release``, which cannot pass while utilization is open.
