=======================================================================
Run 21: macro check derate and short macro leaf wires, to the ECO stage
=======================================================================

Run 21 is ``make signoff NUM_CORES=12`` of commit c5157aa from a clean
clone, started at 19:29. It carries two changes at the macros: the 10%
SRAM derate now widens the macros' setup and hold windows, and each macro
clock buffer stands within 8 um of its pin. The run was stopped at 23:53,
in the pin access of the ECO stage's first route session, so it has no
final database, and its finishing stages, sign-off and own checks were not
run.
Release 1.1 (run 20) stays the release.

Cause
=====

The constraints derated the macros with ``-cell_delay`` only. The timer
derates a setup or hold window as a cell check, so the 50 ps windows of
``fakeram_256x128`` carried no derate at any corner. On a one-flop test with
the fakeram view, the hold and setup windows read 50.0 ps before the
change and 55.0 ps after it (``library hold time 0.0550`` with
``-early 1.10 -cell_check``, ``library setup time -0.0550`` with
``-late 1.10 -cell_check``).

The clock report timed SS and FF only, and sign-off's clock slew item
counts flip-flop clock pins only, so the macro clock pins were never
judged against the 60 ps typical limit. Run 20's report read 83.3 ps at SS
and 77.0 ps at FF at line macro 6. The macro leaf buffer stood halfway
toward the launching registers, up to 20 um from its pin, and that leaf
wire alone drives the 25 fF pin.

Fix
===

* ``constraints/amasya_cdef.sdc``: ``set_timing_derate -early 1.10`` and
  ``-late 1.10 -cell_check`` on the fakeram and fakeregfile cells.
* ``flow/clock_leaves.tcl``: the macro buffer stands no more than 8 um
  from its pin (was 20 um).
* ``flow/eco_clock.tcl``: a flavour or size for a macro clock buffer is
  taken only if the pin's clock slew at SS stays within 60 ps.
* ``scripts/clock_report.tcl`` (commit 21ac528, after the run started):
  a third session times TT and judges clock slew there, over every sink
  and over the 22 macro clock pins by themselves (``clk_macro_slew_tt``).

The old flow at the same stages
===============================

For a comparison at the same stages, commit a9dc66e (whose flow up to
routing is run 20's) was taken to global route in a clean clone on three
threads beside this run. Its databases are not run 20's (``3_5_place_dp``
143f1fdd against c45f6526), because the thread count differs. The new
clock report on its global-routed database::

    CLOCK FAIL clk_slew_tt 109.6 ps limit 60 (28970 sinks, mean 28.6, at u_line_bank.g_macro[6].u_sram.u_macro/clk)
    CLOCK FAIL clk_macro_slew_tt 109.6 ps limit 60 (3 of 22 pins over, largest at u_line_bank.g_macro[6].u_sram.u_macro/clk)

so the new judgement fails on the old flow, at the pin that run 20's
final database showed worst.

Stages
======

The derate changed timing-driven placement, so every database from
``3_3_place_gp`` on differs from the old flow's. Hold repair after the tree
found 974 endpoints (old flow: 997), inserted 1,394 buffers (1,361) and
ended at 10.001 ps against its 10 ps margin at a macro data input
(``u_line_bank.g_macro[2].u_sram.u_macro/wd_in[92]``). Global routing had
no overflow, and the detailed route ended with ``Number of violations =
0`` after 65 min.

The tree's trim read leads of -2.8 and -13.1 ps at source macros 2 and 3
at BUFx24 and hung both buffers one level higher (``FLW-0934``), on the
H-tree node that also drives two taps. That node then drove four loads,
and the tap under it 16 cluster buffers and two macro buffers (one of them
BUFx24). On the placement wire model the tree read skew 73.7 ps and
insertion 405.2 ps at SS, where the old flow read 59.2 and 388.1 ps, and
the latest register (``u_wiener_corr.gen_group[5].sum[310]``) arrived
about 17 ps later through that node, its tap and its cluster buffer.

The ECO stage
=============

``eco_clock.tcl`` read the leads and the clock slew at SS on the routed
parasitics (excerpt)::

    ECO macro clock u_line_bank.g_macro[4].u_sram.u_macro/clk: BUFx12_ASAP7_75t_R -> BUFx12_ASAP7_75t_R, lead 35.9 -> 35.9 ps, slew at SS 34.1 -> 34.1 ps
    ECO macro clock u_line_bank.g_macro[7].u_sram.u_macro/clk: BUFx12_ASAP7_75t_R -> BUFx12_ASAP7_75t_R, lead 40.7 -> 40.7 ps, slew at SS 37.6 -> 37.6 ps
    ECO macro clock u_src_bank.g_macro[3].u_sram.u_macro/clk: BUFx12_ASAP7_75t_R -> BUFx12_ASAP7_75t_R, lead 24.3 -> 24.3 ps, slew at SS 40.2 -> 40.2 ps
    ECO macro clock swaps 3, of which resized 0

The clock slew at SS at the 22 macro pins lay between 22.7 and 40.2 ps,
but six pins led their launching flip-flops by more than 20 ps: line
macros 4, 5 and 7 (35.9, 34.3, 40.7 ps), copy macro 4 (25.3 ps) and source
macros 2 and 3 (24.5, 24.3 ps). Each of them already had the slowest
flavour of BUFx12, the smallest size of the stage's ladder, so the stage
could not delay them. The tree's trim had set those leads on the
placement wire model, which gave the long leaf wires of earlier runs
their delay; with the short leaf wire the routed pins arrive earlier than
that model says.

``eco.tcl`` then read, with the derated windows::

    ECO before fast hold  WNS     -1.1 ps  TNS       -1.2 ps  endpoints     2
    ECO hold swaps 4
    ECO after  fast hold  WNS      2.2 ps  TNS        0.0 ps  endpoints     0
    ECO wrote .../5_4_eco_buffers.txt (62 buffers)

It also printed ``ECO after slow setup WNS -1122.5 ps`` and ``ECO after
fast setup WNS -729.2 ps``, where it had read +12.2 and +223.4 ps before
its swaps. The cause was not found. The stage times setup only for its
report, and its buffers need 100 ps of setup room, read per endpoint, so
this reading may also have cut the buffer list.

Routed figures
==============

The clock report on the routed database (``5_3_fillcell``) with the ECO
stage's extraction, before any ECO change, at SS, FF and TT. The database's
cells were first renamed apart from their nets (``CLOCK_EDIT`` =
``flow/cell_names.tcl``), as the ECO stage renames them before it extracts.
A first reading without that step lost the parasitics of the nets whose
driver shares their name (``STA-1652 ... pin clock_leaf_92:18 not found``)
and read 232.5 ps of insertion; it is void. The valid reading::

    CLOCK PASS clk_skew_ss 79.9 ps limit 80
    CLOCK FAIL clk_insertion_ss 357.8 ps limit 350
    CLOCK FAIL clk_lead_ss 40.7 ps limit 20 (at u_line_bank.g_macro[7].u_sram.u_macro/clk)
    CLOCK PASS clk_lag_ss -4.8 ps limit 0 (at u_copy_bank.g_macro[5].u_sram.u_macro/clk)
    CLOCK PASS clk_slew_tt 46.2 ps limit 60 (28970 sinks, mean 26.9, at u_pixel_window.g_slot[3].g_row[3].row_q[30]$_DFF_P_/CLK)
    CLOCK PASS clk_macro_slew_tt 31.5 ps limit 60 (0 of 22 pins over, largest at u_sgr_proj.u_even_rows.u_macro/wclk)

The macro clock pins read 18.0 to 31.5 ps at TT. Skew passes by 0.1 ps,
and insertion misses by 7.8 ps (run 20's final database: 70.1 and
344.8 ps).

Before and after
================

The table compares the old flow and run 21 at the same stages, with the
clock report's figures on the placement wire model after the tree and on
global routing after it.

=====================================  ==================  ==================
figure                                 old flow            run 21
=====================================  ==================  ==================
macro clock slew at TT, tree stage     59.4 ps             28.0 ps
macro clock slew at TT, global route   109.6 ps (3 over)   33.0 ps (0 over)
skew, insertion at SS, tree stage      59.2, 388.1 ps      73.7, 405.2 ps
skew, insertion at SS, global route    60.4, 378.6 ps      73.5, 393.6 ps
hold buffers after the tree            1,361               1,394
=====================================  ==================  ==================

On the routed database, with extracted parasitics, run 20 (final, after
its ECO stage) and run 21 (before its ECO stage) compare as below.

=====================================  ==================  ==================
figure                                 run 20              run 21
=====================================  ==================  ==================
macro clock slew at SS, worst pin      83.3 ps             40.2 ps
macro clock slew at TT                 not timed           31.5 ps (0 over)
skew, insertion at SS                  70.1, 344.8 ps      79.9, 357.8 ps
macro lead at SS                       3.3 to 16.2 ps      4.8 to 40.7 ps
hold at FF, ECO stage before swaps     0.8 ps (50 ps       -1.1 ps (55 ps
                                       windows)            windows)
=====================================  ==================  ==================

Verdict
=======

The derate reaches the macro windows, and hold repair works against it:
the routed database read -1.1 ps at FF before the ECO stage's swaps and
+2.2 ps after them, with 62 buffers listed for the 8 ps margin. The short
leaf wire brings every macro clock pin well inside 60 ps. It also moves
the pins about 20 ps earlier once routed, beyond what the ECO stage's
flavours can take back, and the tree stage's feed of two source macro
buffers one level higher slows the registers under that node. A next run
needs the trim to read leads on a wire model that keeps the leaf wire's
short delay, or the ECO stage a slower step than BUFx12 in RVT, and no
macro buffer on an H-tree node.

Not run: the ECO route, the finishing stages, sign-off, the own checks and
DRC. The setup reading after the ECO stage's swaps is unexplained.
