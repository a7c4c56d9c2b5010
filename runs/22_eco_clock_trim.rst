===============================================================
Run 22: ECO stage for insertion delay and macro leads on run 21
===============================================================

Run 22 takes run 21's folder (commit c5157aa, ``make signoff
NUM_CORES=12`` from a clean clone, stopped at the start of its ECO route)
to commit fd8eb0c, whose flow up to the routed database is the same as
c5157aa's, and runs ``make signoff NUM_CORES=12`` there again. make found
the stages up to ``5_3_fillcell`` current and started at the ECO stage at
02:05, so the routed database is run 21's.

Cause
=====

Run 21's routed database read, in the clock report before its ECO stage,
an insertion delay of 357.8 ps at SS (limit 350) and macro leads of up to
40.7 ps (limit 20)::

    CLOCK FAIL clk_insertion_ss 357.8 ps limit 350
    CLOCK FAIL clk_lead_ss 40.7 ps limit 20 (at u_line_bank.g_macro[7].u_sram.u_macro/clk)

The latest registers sat under one H-tree tap, ``clock_htree_tap_0_4``, a
BUFx12 that drives 17 cluster buffers (35 fF, 43 ps of slew at its
output), most of them followed by clock gates. The path to the latest
register (``u_dbk_ingress.g_luma[11].row_q[26]``) spent 39 ps in that tap
and its wire, against about 30 ps at a tap with four clusters, and 37 ps
in its ICGx3 gate. Upsizing the tap alone, in a trial on the routed
parasitics, gave 350.4 ps with BUFx16f and 352.7 ps with BUFx24, whose
input load slows the node above it.

The six leading macros already had BUFx12 in RVT, the slowest choice of
the ECO stage. Their leaf wires of at most 8 um are about 20 ps faster
than the tree stage's wire model, which set the leads (run 21 record).

Fix
===

``flow/eco_clock.tcl`` (commit fd8eb0c) adds two steps on the routed
parasitics, and ``flow/eco.tcl`` and ``flow/eco_apply.tcl`` make the same
changes:

* Insertion delay. Each round takes the latest register and tries the
  next size of each clock cell on its path, from the H-tree node above its
  tap down to its gate or leaf buffer (BUFx2 to BUFx24, ICGx3 to ICGx5,
  in the cell's own flavour). It keeps the change that most lowers the
  sum of the latencies over 342 ps among the registers within 25 ps of the
  latest, up to 30 rounds. The sum is used because many gates end within a
  picosecond of each other, so the latest arrival alone hardly moves.
* Macro leads. A macro buffer that still leads by more than 17 ps at its
  best flavour and size gets up to two delay buffers in front of its
  input, each chosen from BUFx4f and BUFx2 in SLVT, BUFx2 in LVT, BUFx3
  and BUFx2 in RVT (about 6 to 23 ps at SS) for the lead nearest 10 ps.
  The macro buffer still drives the pin, so the pin's clock slew does not
  change.

Resized clock buffers and clock gates are legalized, and their nets are
routed again with the ECO stage's other nets, as are both nets of each
delay buffer.

Stages
======

The ECO stage ran from 02:05 to 02:57 and the finishing stages to 03:13,
on 12 threads. ``eco_clock.tcl`` read (excerpt)::

    ECO insertion delay at SS 357.8 ps, 2949 registers within 25 ps of it
    ECO clock cell clock_htree_tap_0_4_cell: BUFx12_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, latest register 357.8 -> 350.4 ps, excess 4535 -> 1625 ps
    ECO clock cell clock_htree_5_3_6_cell: BUFx12_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, latest register 349.0 -> 347.9 ps, excess 1377 -> 735 ps
    [WARNING FLW-0980] No larger clock cell lowers the latest arrival 343.8 ps at u_dbk_ingress.g_luma[6].row_q[22]$_DFF_P_/CLK.
    ECO insertion delay at SS 357.8 -> 343.8 ps (u_dbk_ingress.g_luma[6].row_q[22]$_DFF_P_/CLK), 17 clock cells resized
    [WARNING FLW-0981] Insertion delay 343.8 ps at SS is over the target of 342 ps.
    ECO macro clock u_line_bank.g_macro[7].u_sram.u_macro/clk: BUFx12_ASAP7_75t_R -> BUFx12_ASAP7_75t_R after BUFx2_ASAP7_75t_R and BUFx4f_ASAP7_75t_SL, lead 40.7 -> 5.1 ps, slew at SS 37.6 -> 37.6 ps
    ECO macro clock swaps 4, of which resized 0, delay buffers in front of 7

The 17 steps resized 15 cells: two taps, one H-tree node, four cluster
buffers, one leaf buffer and seven clock gates, of which the leaf buffer
and one gate took two steps (the log counts steps). Seven macro
buffers got delay buffers (line macros 4 to 7, copy macro 4, source
macros 2 and 3), eight in all, and every macro lead read 5.1 to 14.5 ps.
The stage stopped 1.8 ps above its own target, with 6.2 ps left to the
limit.

``eco.tcl`` then read, with the derated windows and the delay buffers in
place::

    ECO before slow setup WNS     12.2 ps  TNS        0.0 ps  endpoints     0
    ECO before fast hold  WNS      1.6 ps  TNS        0.0 ps  endpoints     0
    ECO hold swaps 1
    ECO after  slow setup WNS     12.2 ps  TNS        0.0 ps  endpoints     0
    ECO after  fast hold  WNS      2.5 ps  TNS        0.0 ps  endpoints     0
    ECO wrote .../5_4_eco_buffers.txt (45 buffers)

After its one swap the stage read the same setup slack as before it. Run
21's reading of -1,122.5 ps after four swaps listed no failing endpoint,
like the reading of -1,004.7 ps on run 09 that a fresh session on the
written database gave as +7.3 ps; ``eco.tcl`` takes no figure after its
swaps as a result, and its buffers read setup room per endpoint.

``eco_apply.tcl`` made the 20 swaps (15 of them to another size), the
eight delay buffers and the 45 hold buffers, and routed 491 nets again in
one session: ``Number of violations = 0`` after 32 min, with no pin
without access points.

Sign-off
========

``signoff run signoff/amasya_cdef.toml -j 12 --record`` ran from 03:13 to
04:28 beside the own checks::

    SIGNOFF PASS amasya_cdef: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its slack items, at the worst endpoint of each mode and corner:

=======  ======  ==========  ==========
mode     corner  setup       hold
=======  ======  ==========  ==========
func     SS      +12.7 ps    +30.0 ps
func     TT      +161.0 ps   +16.9 ps
func     FF      +206.0 ps   +1.5 ps
shift    SS      +448.1 ps   +20.3 ps
shift    TT      +570.4 ps   +15.0 ps
shift    FF      +634.7 ps   +1.5 ps
=======  ======  ==========  ==========

The worst hold endpoint is ``u_copy_bank.g_macro[4].u_sram.u_macro`` at
``wd_in[87]``, from ``cw_data[87]`` through an ECO hold buffer, against
the derated 55 ps window (``library hold time 0.0550``), whose clock now
passes a delay buffer (``eco_clock_delay29148``, BUFx2 in SLVT). The
figure rests on the typical-only macro view and is an estimate.

The clock report on the final database and its SPEF::

    CLOCK PASS clk_skew_ss 66.2 ps limit 80 (28970 sinks, earliest u_line_bank.hold_q[786]$_SDFF_PN0_/CLK, latest cw_data[44]$_DFF_P_/CLK)
    CLOCK PASS clk_insertion_ss 344.1 ps limit 350
    CLOCK PASS clk_lead_ss 18.8 ps limit 20 (at u_line_bank.g_macro[3].u_sram.u_macro/clk)
    CLOCK PASS clk_lag_ss -0.7 ps limit 0 (at u_line_bank.g_macro[7].u_sram.u_macro/clk)
    CLOCK PASS hold_buffer_share 0.5 % limit 10 (116.8 of 23673.5 um2)
    CLOCK PASS clk_slew_tt 46.2 ps limit 60 (28970 sinks, mean 26.9, at u_pixel_window.g_slot[3].g_row[3].row_q[30]$_DFF_P_/CLK)
    CLOCK PASS clk_macro_slew_tt 31.5 ps limit 60 (0 of 22 pins over, largest at u_sgr_proj.u_even_rows.u_macro/wclk)
    clock_report: 13 passed, 0 failed

The floorplan check failed on utilization, as in runs 18 to 20::

    Utilization 48.43% (cells 24079 um2, macros 25842 um2, core 103077 um2), aspect 1.600
    FAIL utilization: 1 faults

Every other own check passed: the clock report and its bad cases, the M7
track check (2,173 M7 signal shapes, none on a reserved track), the scan
shift simulation of all 16 chains (15 of 1,918 to 1,941 flip-flops on
``clk`` and one of 405 on ``hclk``), the four-state reset check and the
hand-off views against flat timing, each with its bad case. A second DRC
run with ``--seed 9`` (``signoff run --only drc``) on the same database
passed its three items (``PASS  drc  3 of 3 items passed``) on another 214 windows.

``make signoff`` ended at 05:31 with ``Own checks failed: check-floorplan``
and exit status 2, after every stage and check had run (3 h 26 min from
the start of the ECO stage).

Before and after
================

The table compares run 21's routed database before its ECO stage with
run 22's final database, both read by the clock report on extracted
parasitics, and run 20 (release 1.1) for reference.

=====================================  ==============  ==============  ==============
figure                                 run 20 final    run 21 routed   run 22 final
=====================================  ==============  ==============  ==============
macro clock slew at TT, worst pin      not timed       31.5 ps         31.5 ps
skew at SS                             70.1 ps         79.9 ps         66.2 ps
insertion delay at SS                  344.8 ps        357.8 ps        344.1 ps
macro lead at SS                       3.3 to 16.2 ps  4.8 to 40.7 ps  0.7 to 18.8 ps
hold at FF, sign-off                   +0.2 ps (50 ps  -1.1 ps (ECO    +1.5 ps (55 ps
                                       windows)        stage)          windows)
setup at SS, sign-off                  +20.8 ps        +12.2 ps (ECO   +12.7 ps
                                                       stage)
=====================================  ==============  ==============  ==============

Verdict
=======

Run 22 meets every figure of the clock report and passes sign-off with
the derated macro windows. The routed leads moved after the ECO route:
line macro 3, which the stage had read at 6.4 ps and left alone, led by
18.8 ps on the final database, and line macro 7 by 0.7 ps where the
stage had read 5.1 ps. Both are inside the window, with 1.2 and 0.7 ps to
spare. The worst hold endpoint keeps 1.5 ps at FF, where the ECO stage's
own reading had left it above its 8 ps buffer margin: that session times
the delay buffers' new nets without wires and the rerouted clock nets on
their old extraction. Insertion delay passes by 5.9 ps.

Run 22 is not one ``make signoff`` from a clean checkout: its stages up
to the routed database were run 21's, made from commit c5157aa, whose
flow up to that database equals fd8eb0c's. The floorplan check fails on
utilization (48.43%) as in runs 18 to 20.
