==========================================================
Run 11: slew margin 25% at global route
==========================================================

Run 10 (run 09's routed database after the ECO stage) left 17 slew misses
at SS on the line-bank gather, and run 09 before the ECO stage had 48,
worst 0.364 ns against 0.32 ns. Repair at global route had held those
nets to its 10% margin (0.288 ns at most), so the routed slew on them came
at least 26% over the repaired figure. This run changes only that margin,
to 25% (0.24 ns), in ``flow/grt_prepare.tcl`` (commit 1690513), and runs
every stage from synthesis to GDS, the ECO stage included, in a clean clone
of that commit with ``make eco NUM_CORES=12`` and ``make finish
NUM_CORES=12``: 4 h 15 min in all (10:02 to 14:17).

The stages up to the clock tree are run 09's: the same clock-tree figures
(setup +29.8 ps at SS after the tree, 9,593 hold buffers). The thread count
(12, run 09: 10) changed none of them.

Global route
============

Global routing ended with no overflow (18.33% of the routing resources in
use). The repairs on its parasitics gave, from the stage's log::

   [INFO RSZ-0034] Found 255 slew violations.
   [INFO RSZ-0039] Resized 47 instances.
   [INFO RSZ-0038] Inserted 425 buffers in 218 nets.
   [INFO RSZ-0094] Found 156 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 18 buffers.
   [INFO RSZ-0046] Found 493 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 678 hold buffers.

against 75 slew violations and 136 buffers in 75 nets on run 09. The
stage's report: worst setup slack +14.96 ps, no setup violation, one slew
violation left. The stage took 57 min.

Detailed route
==============

The router ended clean (``[INFO DRT-0199] Number of violations = 0.``),
in 1 h 10 min of routing on 12 threads with a peak of 23.2 GB (run 09: 1 h
58 min on 10 threads, 7 passes).

ECO stage and final report
==========================

The ECO stage's own extraction (both corners in one session) gave::

   ECO before slow setup WNS     14.7 ps  TNS        0.0 ps  endpoints     0
   ECO before slow hold  WNS     17.5 ps  TNS        0.0 ps  endpoints     0
   ECO before fast setup WNS    187.1 ps  TNS        0.0 ps  endpoints     0
   ECO before fast hold  WNS     -9.5 ps  TNS      -16.5 ps  endpoints     3
   ECO before slew 3  capacitance 0
   ECO swap u_line_bank.hold_q\[62\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL (slew at _249296_/B)
   ECO slew swaps 1
   ECO slew   slew 1  capacitance 0
   ECO hold swaps 6
   ECO cells swapped 7

The hold swaps are the launching flip-flops of run 10's scan hops
(``cur_centre[122]``, ``[43]``, ``[46]``, ``[92]``) and two more
(``u_pixel_window.win_fetch_done``, ``u_cdef_engine.g_lane[3].u_lane.s2_room[43]``),
each LVT to RVT. As on run 10, the figures that the same session prints
after the swaps are not usable (setup -919.2 ps with no failing endpoint).

The flow's final report on the written database: worst setup slack +14.70
ps, TNS 0, no capacitance violation, and one slew violation::

   _249296_/B                            320.00  348.94  -28.94 (VIOLATED)

The pin left over is an AND4 input 49 um from its driver, the scan
flip-flop ``u_line_bank.hold_q[62]`` (SDFHx1, the kit's only scan
flip-flop size), whose net also takes the scan input of the neighbouring
``hold_q[60]``. Repair at global route left it as it was; why it did not
buffer that net was not traced. The ECO stage swaps drivers only, and this
driver is SLVT after it.

Cell area without fill: 51,875 um2 (run 09: 51,827).

Sign-off checks
===============

``signoff run --only slack,electrical -j 8`` on this run's final database
(28 min)::

   FAIL  slack        40 of 42 items passed, 1705 s
         fail hold/func/FF: -0.000265 ns (at least 0), cur_centre[122]$_DFF_P_/QN to u_pixel_window.nxt_col_ok[2]$_DFF_P_/SI; 1 of 62925 endpoints miss
         fail hold/shift/FF: -0.000265 ns (at least 0), the same path; 1 of 62940 endpoints miss
   OPEN  electrical   11 of 13 items passed, 1700 s
         fail slew/func/SS: 1 pins over; worst _249296_/B 0.3489 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst _249296_/B 0.3489 ns (at most 0.32)
   figures: period_ns=0.941 setup_slack_ns=0.014699 hold_slack_ns=-0.000265

Setup is met with +14.7 ps at SS (run 10: +7.3 ps). Slew misses fell from
17 to 1 at SS, none at TT and FF, no capacitance miss. Hold misses by
0.265 ps at FF on one scan hop, the one whose launching flip-flop the ECO
stage had already taken from LVT to RVT; the stage looks for the next cell
on the path only when the first one lacks setup room, so this hop needs a
hold buffer and a route, or a delay taken elsewhere on the path. Run 10
met hold with +0.666 ps on the same kind of hop.

So run 11 is better than run 10 on slew and setup and worse on hold by a
fraction of a picosecond; neither is signed off.

The rtl check
=============

``signoff run --only rtl`` on this run's placed database (the check reads
the netlist of ``files.odb``; a copy of ``3_5_place_dp.odb`` stood in for
the final database in a scratch folder, 20 min) gave the same figures as
the whole run on run 10: 74 of 30,317 registers differ, 38 are undecided,
68 RTL registers have no partner. Its ``points.txt`` names the cause: every
register that synthesis removed is a bit that holds a constant once loaded
and has no reset, so synthesis turned it into that constant, while the
RTL's copy starts free in the check:

- the two low bits of ``preset_index`` in the cdef_engine lanes (lane l
  only ever holds l and l + 4 at four lanes);
- the low bits of the window's row and column bounds ``win_rhi_y``,
  ``win_chi_y`` (3 bits, always 111) and ``win_rhi_c``, ``win_chi_c`` (2
  bits, always 11), their copies ``fd_*`` and ``gd_*``, the reach values
  built from them and four ``next_info`` bits;
- sgr_proj ``c5_ps``, ``c7_b`` and the low bits of ``f1_weighted_1`` and
  ``_2`` (these cause no difference).

The 74 differing registers are those that read such bits: lanes 1 to 3 of
``preset``, and pixel_window ``first_row``, ``last_row``, ``first_mask``,
``gen_chi``, ``gen_info``, ``next_info`` and the upper ``fd_reach`` bits.
The fix belongs in the RTL (hold those bits as constants, not in
registers), with this check as its reason; it needs a new synthesis and a
full run and was not made in this run.

Not run on run 11
=================

The whole sign-off run, and its checks other than those above; the
project's own checks (clock report, floorplan, M7 tracks, scan shift) and
the views. The clock tree is run 09's, so the clock report's figures of
run 10 are expected to stand, but were not measured on this run.
