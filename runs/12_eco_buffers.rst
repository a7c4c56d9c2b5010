==========================================================
Run 12: ECO buffers routed alone
==========================================================

Run 11 left one slew pin at SS (``_249296_/B``, 348.9 ps against 320 ps)
and one hold miss at FF (-0.265 ps on a scan hop), which the ECO stage
could not mend by threshold-voltage swaps: the slew pin's driver was
already SLVT, and the hop's only cell, its launching flip-flop, had
already been taken to RVT. Both need a buffer, and so a route. Run 09's
and run 08's trials of an incremental detailed route had rerouted every
net over the kept wires (up to 3.5 million violations in the first pass).

The ECO stage now lists, after its swaps, every slew pin still over its
limit and every hold endpoint under 4 ps at FF with at least 100 ps of
setup slack at SS (``flow/eco.tcl``). ``flow/eco_apply.tcl`` makes the
swaps on a fresh copy of the routed database and then, for that list:
removes the fillers, inserts a BUFx4 beside the driver of each slew net
(driving all its loads) and a BUFx2 beside each hold endpoint (in front of
that pin alone), legalizes the new cells with every other cell locked,
destroys the wires of the nets that touch a new cell, routes them globally
by incremental route, clears the route guides of every other signal net,
and runs the detailed router. Nets without guides keep their wires, so the
router takes up the new nets alone. Clock nets keep their guides: on a
small routed design, a clock net's M1 shapes read back from the database
showed four spacing marks, which the router mended only when that net
could be routed again (with the clock guides cleared too, the marks grew
to 77 and the stage stopped with FLW-0971, as it must). The stage stops
on any violation that the router leaves, on an open net, and on a cell it
cannot place.

Run 12 is the same flow as run 11 (a clean clone of commit 77b659a, whose
flow equals run 11's commit 1690513, on 12 threads) up to the routed
database, and the ECO stage of commit c584b2b on it, then ``make finish``.

Flow
====

Every figure up to the route equals run 11's: 255 slew violations and 425
buffers in 218 nets, 156 setup endpoints and 18 buffers, 678 hold buffers
at global route, no overflow, and a clean detailed route (violations per
pass 47,665, 5,418, 2,998, 50, 24, 6, 6, 0). On an otherwise idle machine
the stages took 1 h 47 min from synthesis to the routed database (global
route 29.5 min, detailed route 34.8 min with a peak of 23.0 GB), against
4 h 15 min for all of run 11 beside other runs.

ECO stage
=========

The first try of the new stage crashed (signal 11 in the timer's
``getProperty``) when it read the slack of a path end after the swaps;
the stage no longer reads it (commit c584b2b). The second try gave the
same swaps as run 11 (1 slew, 6 hold) and the list::

   ECO after  fast hold  WNS     -0.3 ps  TNS       -0.3 ps  endpoints     1
   ECO after  slew 1  capacitance 0
   ECO buffer for slew _249296_/B
   ECO wrote .../5_4_eco_buffers.txt (12 buffers)

that is, the slew pin and eleven hold endpoints under 4 ps at FF (ten
scan inputs and the D input of ``u_pixel_window.fd_sx[0]``). Then::

   ECO cells added 12, nets routed again 24
   [INFO DRT-0157] Number of guides:     134273
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The detailed route took 17.5 min (its first two passes still cover the
whole die), and the stage 22.8 min in all.

At global route the slew pin's net (``_004643_``, from
``u_line_bank.hold_q[62]`` to the AND4 and to the scan input of
``hold_q[60]``, 49 um apart) already read 353.4 ps with 22.9 fF of wire:
the last incremental global route after the repairs had given it a long
detour (139 guide boxes), and no repair followed that route.

The flow's final report on the written database: worst setup slack +15.27
ps, TNS 0, and no slew, capacitance, fanout, setup or hold violation.
Cell area without fill 51,876 um2 (run 11: 51,875).

Sign-off
========

The whole run, ``signoff run signoff/amasya_cdef.toml -j 8 --record`` on
the final database (56 min, in the clone, whose ``signoff/pending`` still
held run 11's rows)::

   PASS  lvs          7 of 7 items passed, 722 s
   FAIL  electrical   13 of 14 items passed, 1632 s
   FAIL  slack        42 of 43 items passed, 1646 s
   PASS  gatesim      24 of 24 items passed, 2040 s
   PASS  clocks       16 of 16 items passed, 2407 s
   PASS  ir           2 of 2 items passed, 2497 s
   OPEN  rtl          5 of 6 items passed, 2836 s
   PASS  mutants      2 of 2 items passed, 2860 s
   PASS  drc          3 of 3 items passed, 3090 s
   PASS  routing      6 of 6 items passed, 3374 s
   figures: ... setup_slack_ns=0.015273 hold_slack_ns=0.00405 ...
   SIGNOFF FAIL amasya_cdef (not signed off): 24 passed; failed: slack, electrical; open: rtl

The slack and electrical checks fail only on their pending rows::

   pending/hold/* fail nothing fails under the pending row amasya_cdef:slack:hold/*: remove the row
   pending/slew/* fail nothing fails under the pending row amasya_cdef:electrical:slew/*: remove the row

and every timing and electrical item passes: setup +15.273 ps at SS
(``nxt_centre[122]`` to ``u_cdef_engine.by_direction[327]``), hold +4.05
ps at FF (a scan hop in ``u_sgr_proj.coef``), no slew pin over its limit
at any corner (worst 302.9 ps at SS against 320 ps), no capacitance miss,
clock slew 49.5 ps at TT. Both rows are removed. The ``rtl`` check gives
run 10's figures (74 of 30,317 registers differ, 38 undecided, 68 without
a partner), since run 12 was built from the RTL before its fix; on the
changed RTL the check proves all 30,240 registers on its placed database.
The DRC deck passed on the default seed's 214 of 1,066 windows, and on
another 214 with ``signoff run --only drc --seed 2`` (23 min)::

   PASS  drc          3 of 3 items passed, 1372 s

The views were built from the final database and read back by ``make
views-check``, which passed, and ``make views-check-bad`` rejected each
damaged view (both within ``make own-checks``).

The project's own checks on the final database (``make own-checks``):
floorplan and scan 8 of 8 (utilization 50.3%, aspect 1.600), M7 tracks 7
of 7 (3,202 M7 signal shapes), scan shift through all 16 chains, the
four-state reset check, each with its bad case failing as it must. The
clock report passes 7 of 10 figures and misses as run 10 did::

   CLOCK FAIL clk_skew_ss 121.9 ps limit 80 (28982 sinks, ..., latest u_line_bank.g_macro[3].u_sram.u_macro/clk)
   CLOCK FAIL clk_insertion_ss 373.8 ps limit 350
   CLOCK FAIL clk_lag_ss 55.3 ps limit 0 (at u_line_bank.g_macro[3].u_sram.u_macro/clk)
   CLOCK PASS hold_buffer_share 7.4 % limit 10 (1903.7 of 25628.6 um2)

``doc/clock_report.rst`` is generated from this report.

Before and after
================

The table compares run 11 (swaps only) with run 12 (swaps and buffers) on
the same routed database.

===========================  =================  =================
figure                       run 11             run 12
===========================  =================  =================
setup at SS (sign-off)       +14.699 ps         +15.273 ps
hold at FF (sign-off)        -0.265 ps, 1 end   +4.050 ps
slew pins over at SS         1 (348.9 ps)       0 (worst 302.9)
ECO cells swapped / added    7 / 0              7 / 12
nets routed in the ECO       0                  24
ECO stage time               not recorded       22.8 min
sign-off checks passed       not run in full    24 (slack and
                                                electrical pass
                                                but for their rows)
===========================  =================  =================

Not run on run 12
=================

``make signoff`` from a clean checkout was not run: run 12 was
built stage by stage in one clone, with the ECO stage updated in that
clone between the route and the ECO stage. The changed RTL has not been
routed. A clean clone of it (commit 9782b00, 12 threads) reached the clock
tree before this record was committed, beside other runs::

   synthesized cells                 147,933        (run 12: 148,480)
   setup at SS after placement       +1.9 ps        (run 12: +2.2 ps)
   setup at SS after the tree        +30.0 ps       (run 12: +29.8 ps)
   hold buffers after the tree       16,602         (run 12: 9,593)

The tree of the changed RTL needed 73% more hold buffers, which may bring
the hold-buffer share (7.4% on run 12, limit 10%) near its limit; the
cause was not traced, and its global route had not ended.
