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
