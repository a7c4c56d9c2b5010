=========================================================================
Run 19: scan chains along the clock tree's leaves, one clean make signoff
=========================================================================

Run 19 is one uninterrupted ``make signoff NUM_CORES=12`` of commit 27e70bb
from a clean clone. It is the first run whose scan chains are stitched
again along the leaves of the built clock tree, with the hold margin of the
repair after the tree lowered from 20 ps to 10 ps. Sign-off passed
(SIGNOFF PASS, 27 checks passed), and the hold buffers that the clock
report counts fell from 23,189 to 1,433 (0.4% of cell area). The own
checks found two misses: utilization fell further below the project's
band (48.42%), and the clock of line macro 3 lags its launching flip-flops
by 0.8 ps at SS, where run 18 had every macro pin 1.4 ps or more ahead.
Release 1.0 therefore stays run 18.

Cause
=====

The chains were stitched after global placement, before the tree exists,
so neighbouring flip-flops of a chain often sit on different leaves. On run
18's clock-tree database, with the hold buffers on scan inputs taken out,
13,671 of the 29,335 hops went from one leaf to another, and such a hop
can fail hold by the skew between the two leaves. The repair after the
tree, with its 20 ps margin, then put a buffer on 21,083 scan inputs, and
the clock report gave 23,189 hold buffers in all (6.7% of cell area).

The same database, timed at FF with placement parasitics, showed that a
hop inside one leaf never had less than 10 ps of hold slack unbuffered,
while hops between leaves went down to below zero.

Fix
===

``flow/scan_order.tcl`` runs after the tree is built and before hold
repair (specification section 6.4). Each ``clk`` chain takes whole leaves,
dealt west to east by centroid, and walks them north through its west half
and south through its east half. The ``hclk`` chain is ordered the same
way, and no chain ends on a synchronizer's first stage. The hold margin of
the repair after the tree is 10 ps, as at global route. Before the run, the
order was tried on run 18's clock-tree database: hops between leaves fell
from 13,671 to 2,659, and the hop length of all chains grew from 109.5 mm
to 120.5 mm.

How it was run
==============

A clean clone of commit 27e70bb, with ``build/`` linked to an empty folder,
started ``make signoff NUM_CORES=12`` at 19:26. Stage times from the logs:
synthesis 7 min, floorplan 4 min, placement 25 min, clock tree 11 min,
global route 21 min, detailed route 37 min (run 18: 29 min), ECO stage
65 min, finishing stages 12 min. Sign-off ran from 22:27 to 23:07, beside
the own checks, which ended at 23:43. Beside the flow ran only a scan
shift simulation of the clock-tree database (below) and, once sign-off
had ended, the clock report again on the final database (below).

Stages
======

Placement gave run 18's database (``3_5_place_dp`` c45f6526, ``slow setup
WNS 1.9 ps``). The tree's step read::

    [INFO FLW-0985] Scan chains along the leaves: 29351 flip-flops, 2659 hops between leaves, 14 scan buffers removed.
    [INFO RSZ-0046] Found 997 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1361 hold buffers.

with chains of 1,922 to 1,939 flip-flops on ``clk`` (39 hops between leaves
on the ``hclk`` chain of 405). Hold repair ended at +10.0 ps against its
10 ps margin, where run 18's stopped at -11.9 ps against 20 ps after 22,835
buffers. Slow setup after the tree was +27.9 ps (run 18: +28.5 ps). A
scan shift simulation (``scripts/scan_shift.sh``) of a netlist written
from the clock-tree database passed on all 16 chains.

Global route: 0 overflow on every layer, 172 slew misses and 317 setup
endpoints repaired (276 and 26 buffers), 97 hold endpoints (72 buffers),
ending at +11.9 ps of setup and +10.0 ps of hold. Detailed route ended
clean (``Number of violations = 0``).

The ECO stage
=============

``eco_clock.tcl`` changed the flavour of 11 macro clock buffers for their
lead. ``eco.tcl`` read::

    ECO before fast hold  WNS     -1.5 ps  TNS       -2.5 ps  endpoints     2
    ECO hold swaps 4
    ECO after  fast hold  WNS      2.2 ps  TNS        0.0 ps  endpoints     0
    ECO cells swapped 15
    ECO wrote .../5_4_eco_buffers.txt (113 buffers)

With its 8 ps margin it listed 113 hold buffers (run 18: 60): 45 on data
inputs of the line macros, 39 on ``u_dbk_ingress.entry``, 13 on scan
inputs and the rest spread. The lower margin after the tree left these
non-scan paths for the ECO stage, which run 18's 20 ps margin had buffered
before routing. The route of their nets took four of the five sessions
that the stage allows:

=======  ============================================================
session  ended
=======  ============================================================
1        ``DRT-1231``: ``u_pixel_window.g_line_row[0].line_q[31]
         $_DFF_P_/SE`` has no access point (first iteration)
2        ``DRT-1231`` on ``u_pixel_window.g_slot[0].g_row[0].row_q[5]
         $_DFF_P_/SI`` in the third iteration (176 violations left by
         the second)
3        ``DRT-1231`` on ``u_line_bank.hold_q[472]$_SDFF_PN0_/SI`` in
         the third iteration
4        clean (``Number of violations = 0``)
=======  ============================================================

None of the three pins belongs to a cell beside a new one: two lie 4 to
5 um from the nearest new buffer and the first 21 um. As in run 18, four
of five sessions leave little room.

Sign-off
========

``signoff run signoff/amasya_cdef.toml -j 12 --record`` (inside ``make
signoff``) ended::

    SIGNOFF PASS amasya_cdef: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its ``--record`` wrote the clone's ``runs/signoff.csv``. The committed
file keeps run 18's figures, because release 1.0 stays run 18.

``signoff run signoff/amasya_cdef.toml --only drc --seed 7 -j 6`` on the
same database, in its own output folder after the run had ended, passed
too (``PASS drc 3 of 3 items passed, 1370 s``, 214 of the 1,066 windows).

Worst paths, from sign-off's timing reports on the final database:

* Setup at SS, +20.8 ps: ``u_cdef_engine.base_step[10]`` to
  ``u_cdef_engine.next_unit[1]``.
* Hold at FF, +2.5 ps (run 18: +8.0 ps, a scan hop):
  ``u_line_bank.g_macro[0].u_sram.wdata[101]`` to the write data input
  ``wd_in[101]`` of line macro 1, through two hold buffers. The macro
  clock arrives 31.8 ps after the launching clock at FF, and the macro
  view asks for 50 ps of hold. The flow's own final report, on the
  flow's parasitics, read -1.6 ps on this path.

Own checks
==========

=====================  =========================================================
check                  result on run 19's final database
=====================  =========================================================
clock report           9 of 10 passed: skew 70.1 ps (80), insertion 344.8 ps
                       (350), largest lead 16.2 ps (20), hold buffers 0.4%
                       (10%), SLVT 9.2% (32%); **fail** ``clk_lag_ss 0.8 ps
                       limit 0 (at u_line_bank.g_macro[3].u_sram.u_macro/clk)``
floorplan              7 of 8 passed; ``utilization 48.42% of a routed
                       design, expected 50% to 54%``
free M7 tracks         7 of 7 passed, 2,147 M7 signal shapes
scan shift             16 of 16 chains (1,922 to 1,939 flip-flops on
                       ``clk``, 405 on ``hclk``)
four-state reset       pass
views                  every view read back (LEF, five timing models in a
                       small top, netlist and SPEF at four mode and corner
                       pairs); every bad case rejected
=====================  =========================================================

Each check's bad case failed as it must. ``make signoff`` ended with
``Own checks failed: check-floorplan clock-report`` and exit status 2.

The lag comes from the line bank. Its eight macros share the 143
write-data registers that launch into them, whose mean clock arrival at SS
rose from 309.3 ps (run 18) to 319.5 ps, while the clock pins of line
macros 2 and 3 arrive at 319.5 and 320.3 ps (run 18: 301.2 and 301.7). The
tree's macro trim had estimated leads of 12.0 and 10.2 ps at these two
pins on placement parasitics (``FLW-0936``), so routing took about 11 ps
of lead from them. Their macro clock buffers already have the fastest
flavour, so the ECO stage could not pull them ahead (its log reads
``lead -0.5 -> -0.5 ps`` at line macro 3). A trial edit of the clock report's
session that made line macro 3's buffer a BUFx16f, on the same parasitics,
moved the lag to line macro 2 (1.0 ps), which shares its tap. With a
BUFx16f at both, the same edit gave leads of 4.7 and 3.7 ps and every
other clock report figure unchanged (skew 70.1 ps, insertion 344.8 ps).
That edit keeps the routed parasitics and ignores the larger cell's
footprint, so it is no result. A flow change along those lines (a size
step in the ECO stage's macro clock trim, with the new cells placed and
their nets routed again) was not made in this run.

The clock report counted only the buffers that repair_timing names
``holdN``, so the ECO stage's ``eco_hold_N`` buffers (run 18: 60, run
19: 113) were left out of the hold-buffer share. The report now counts
both, and its bad case renames cells to ``eco_hold_N`` to make the share
fail. Run again with that change on run 19's final database, it read
1,546 hold buffers, 112.7 of 23,664.6 um2 (0.5%); run 18's 6.7% leaves
out its 60 ECO buffers, about 5 um2.

Before and after
================

The table compares run 18 and run 19 on their final databases.

=====================================  ==================  ==================
figure                                 run 18              run 19
=====================================  ==================  ==================
scan hops between leaves               13,671 (1)          2,659
hold buffers after the tree            22,835              1,361
hold buffers, ECO stage                60                  113
hold buffers in all (clock report)     23,189 (2)          1,433 (1,546)
hold-buffer share of cell area         6.7%                0.4% (0.5%)
cell area (sign-off)                   25,248 um2          23,665 um2
utilization (floorplan check)          49.96%              48.42%
setup at SS (sign-off)                 +23.6 ps            +20.8 ps
hold at FF, SS, TT (sign-off)          +8.0, +31.2,        +2.5, +29.5,
                                       +17.0 ps            +17.4 ps
skew, insertion at SS                  71.3, 347.8 ps      70.1, 344.8 ps
macro lead at SS                       1.4 to 18.1 ps      -0.8 to 16.2 ps
clock slew at TT (sign-off)            46.4 ps             46.3 ps
global route overflow                  0                   0
detailed route time                    28 min 38 s         37 min
ECO route sessions                     4 of 5              4 of 5
wire length (sign-off)                 1,238,426 um        1,233,900 um
power (typical, workload)              212.9 mW            212.3 mW
IR drop, VDD and VSS                   1.83%, 1.76%        1.83%, 1.76%
drc (default seed)                     3 of 3 passed       3 of 3 passed
=====================================  ==================  ==================

(1) Counted on run 18's clock-tree database with the scan hold buffers
taken out. (2) Without the ECO stage's buffers, as the clock report then
counted; the figures in brackets for run 19 count them.

Verdict
=======

The chains along the leaves do what they were made for: hold buffers
fall from 6.7% to 0.5% of cell area and sign-off still passes. With
1,583 um2 fewer cells, utilization drops to 48.42%, and the lower margin
after the tree sends 53 more hold buffers to the ECO stage and leaves hold
at FF with 2.5 ps. The line bank's clock lag of 0.8 ps is a miss of
the specification's 0 to 20 ps lead, and it stands in ``signoff/pending``
with this run's figure. Release 1.0 stays run 18 (commit 0747d00), whose
flow differs from this commit in the scan order and the hold margin after
the tree. Not run: DRC with seeds other than the default and 7, and
``signoff run --release``.
