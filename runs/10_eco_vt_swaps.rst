==========================================================
Run 10: ECO on run 09 by threshold-voltage swaps
==========================================================

Run 09's routed database missed hold by 8.6 ps at FF on two scan hops and
had 48 slew misses at SS (4 at TT, 3 at FF) on the line-bank gather. This
run repairs them on that database with the ECO stage (``make eco``,
``flow/eco.tcl``) and repeats the finishing stages and the sign-off. The
stages up to detailed routing are run 09's (clean clone of commit
5f225b9, 10 threads); the ECO stage and the finishing stages ran in a
copy of that build at commit c69c8dd on 6 and 8 threads.

Two ways of repairing with new cells
====================================

The first version of the stage on this run repaired as on run 08, with
buffers and resizing (12 threshold-voltage swaps, 17 slew buffers in 15
nets, 36 hold buffers; 134 cells added, 266 nets changed), then removed
the wires of the changed nets only and let the router keep every other
wire. Its repairs reached, with the stage's own extraction::

   ECO repair slow setup WNS      7.3 ps    slow hold  WNS     26.8 ps
   ECO repair fast hold  WNS     10.0 ps    slew 0  capacitance 0

The router read the kept wires and still reported violations over the
whole die in its first pass::

   Completing 10% with 0 violations.         elapsed time = 00:02:22
   Completing 40% with 2200146 violations.   elapsed time = 00:09:38
   Completing 60% with 3510914 violations.   elapsed time = 00:14:30, memory = 30289.73 (MB)

It was stopped there (run 08's first version of the stage, which also kept
the wires of unchanged nets, had 2.1 million at 30%). A route of every net from its guides, the
other way, takes as long as the first detailed route (1 h 58 min on run
09) and a second sign-off, which did not fit before this landing. Neither
was taken.

Threshold-voltage swaps
=======================

The three flavours of an ASAP7 cell (RVT, LVT, SLVT) share one layout: the
kit's three cell LEFs differ only in the implant layers of the
obstructions. A swap between them keeps every pin, wire and place, so the
routed design needs no new route. The stage now does only that:

- Slew: each pin over its limit at SS has its driver swapped to SLVT, in
  rounds until no driver is left to swap.
- Hold: for each endpoint under 2 ps of hold slack at FF, the first cell
  along its worst path (the launching flip-flop first) that keeps 50 ps of
  setup slack at SS goes one flavour slower (SLVT to LVT, LVT to RVT).

Its log on this run (the stage's own extraction, both corners in one
session)::

   ECO before slow setup WNS      7.3 ps  TNS        0.0 ps  endpoints     0
   ECO before fast hold  WNS     -8.6 ps  TNS      -14.6 ps  endpoints     2
   ECO before slew 48  capacitance 0
   ECO slew swaps 12
   ECO slew   slew 17  capacitance 0
   ECO swap cur_centre\[122\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (hold at u_pixel_window.nxt_col_ok[2]$_DFF_P_/SI)
   ECO swap cur_centre\[43\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (hold at u_pixel_window.nxt_col_ok[4]$_SDFF_PP1_/SI)
   ... 3 more flip-flops to RVT on scan hops under 2 ps
   ECO hold swaps 5
   ECO cells swapped 17

The twelve slew swaps are 4 line-bank ``hold_q`` flip-flops, 3 inverters
and 5 placement buffers (``place25657``, ``place25703``, ``place25740`` to
``place25742``). The 17 pins left over at SS are the loads of four of those
buffers (BUFx2 to BUFx5, 8 loads each over 36 fF of wire), already SLVT,
which need a larger buffer or a split net, and so a new route.

The stage's own figures after the swaps are not usable: in the same session
the timer reported a setup WNS of -1,004.7 ps at SS with no failing
endpoint in ``report_checks``. A fresh session on the written database with
sign-off's extraction of run 09 (the wires are unchanged) and one corner
loaded gave::

   CHK SS setup 7.3 hold 22.7 slew 17
   CHK FF setup 187.1 hold 0.7 slew 0

A first database with these swaps
==================================

The stage first wrote its database from the same session in which it had
extracted the parasitics, and the GDS that the finishing stages streamed
from it lacked 31 small M2 shapes that the database holds. The other
steps of that session rename cells and swap masters, so the extraction,
which builds its network from the wires in the database, is taken as the
cause; this was not traced further. Sign-off's ``lvs`` check
on that database found them::

   FAIL  lvs          6 of 7 items passed, 1403 s
           fail gds/wires: 31 wires, vias or pins of the database are missing from the GDS:
           on M2 at 146.496 8.217 um, on M2 at 194.376 11.457 um, on M2 at 262.194 15.543 um, ...

At the five places named, run 09's GDS holds a wire end and a 0.012 x
0.018 um M2 shape at its tip, and the new GDS holds the wire end 6 nm
shorter and no such shape (a read of both GDS files with KLayout). The stage
now writes only the list of swaps from that session, and a second session
(``flow/eco_apply.tcl``) makes them on a fresh copy of the routed database,
which it does not extract. This run's database comes from that second
version. Its GDS holds the wire ends and the small shapes at all five places,
as run 09's does (the same read).

The whole sign-off run on the first database also failed ``crossings``:
synthesis keeps every RTL register since run 09 and names a register that
drives a port of its module after the wire that the port drives one level
up (``u_cfg_cdc.pend_cfg`` is ``pend_cfg``, the status copies are
``copy_*``, and the echo of the core reset report is
``u_core_reset.u_echo_sync.d``), so three ``[[crossing]]`` entries named
flip-flops that the netlist no longer has. The entries now use the
netlist's names.

Clock-tree trial: macro buffers one level higher
================================================

Run 09's record traced the lag of the line macros to a builder leaf buffer
beside each macro buffer, fed over about 125 um from an H-tree buffer. A
clock-tree stage from run 09's placement, on 4 threads beside this run,
took such leaf buffers out where they drive only macro buffers and hung
the macro buffers on the net above (``flow/clock_macro_feed.tcl``, on with
``CLOCK_MACRO_FEED=1``; off in the flow)::

   [INFO FLW-0938] Macro buffers fed one level higher: 8, from 4 leaf buffers.

The macro trim then chose BUFx3 and BUFx4f for the line macros 2 to 7 and
reported leads of 10.7 to 26.9 ps over the mean of their launching
registers (run 09: -52.6 to +8.5 ps). The clock report on the clock-tree
database (placement wire model, as for run 09's tree) gave:

======================================  ==================  ==================  ========
figure                                  run 09, clock tree  trial, clock tree   limit
======================================  ==================  ==================  ========
skew at SS, macro pins included         146.6 ps            138.1 ps            80 ps
insertion delay at SS                   456.5 ps            448.0 ps            350 ps
macro lead at SS (largest)              8.5 ps              8.5 ps              20 ps
macro lag at SS (largest)               53.0 ps             44.8 ps             0 ps
worst clock slew at SS                  62.5 ps             112.7 ps
hold-buffer share                       7.3%                7.2%                10%
======================================  ==================  ==================  ========

The lag fell by 8 ps, not by the 50 ps that the trim's own figures
suggested, and the clock slew at line macro 6 rose to 112.7 ps, because
the H-tree buffer now drives the long wire and a BUFx3 drives the macro
pin. The trial was not taken. Its latest sink is line macro 2 at 448 ps,
and the H-tree alone reaches its last level at about 300 ps at SS (run
09's trace: 304.1 ps at the input of ``clkbuf_7_59__f``), so the insertion
limit needs a shorter trunk, not only a different macro feed.

Sign-off
========

The finishing stages of run 10 gave, in the flow's final report::

   worst slack max 7.25
   tns max 0.00
   max slew: 17 pins over, worst _242283_/C1 at 333.44 ps against 320 ps

The whole sign-off run (``signoff run signoff/amasya_cdef.toml -j 8
--record``, 1 h 47 min) was made on run 10's first database, whose cells,
grid, clock tree and wires are those of run 10, but whose GDS had lost the
31 M2 shapes above::

   SIGNOFF FAIL amasya_cdef (not signed off): 21 passed; failed: crossings, routing, drc, lvs;
   open: rtl, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 17 pins over; worst _242283_/C1 0.3334 ns (at most 0.32)
           fail slew/shift/SS: 17 pins over; worst _242283_/C1 0.3334 ns (at most 0.32)
   OPEN  rtl          5 of 6 items passed
           fail registers: 74 of 30317 registers' next states differ from the RTL
           note: 68 registers of the RTL have no partner
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed            (VDD 1.83%, VSS 1.76%)
   FAIL  drc          2 of 8 items passed            (56,768 V1.M2.EN.2 and 3,887 M3.S.6 markers, ...)
   FAIL  routing      5 of 20 items passed           (11,304 M3 corner spacing, ...)

It recorded ``runs/signoff.csv`` (setup slack +7.254 ps, hold slack
+0.666 ps, 216.4 mW). Setup and hold pass in func and shift at SS, TT and
FF for the first time (run 09: hold -8.6 ps at FF). The ``drc`` and
``routing`` failures are taken to come from the changed wires of that
database, since the rules that fail are via enclosure, end-of-line and
corner rules on M2 and M3, and run 08's database, routed the same way,
passed every DRC rule item; run 10's own database was checked again
below. ``rtl`` is the best so far (run
08: 2,295 of 30,025 registers not proved); the registers left are listed
in ``signoff/pending``.

On run 10's own database, ``signoff run --only`` gave::

   PASS  crossings    7 of 7 items passed, 222 s     (with the renamed [[crossing]] entries)
   PASS  lvs          7 of 7 items passed, 627 s
   PASS  drc          3 of 3 items passed, 2290 s     (default seed, 214 of 1,066 windows)
   PASS  routing      6 of 6 items passed, 2493 s
   PASS  drc          3 of 3 items passed, 1300 s     (--seed 2, another 214 windows)

A further ``signoff run --only slack,electrical,clocks -j 14`` on run 10's
own database gave the same figures as the whole run on the first
database::

   PASS  slack        42 of 42 items passed (setup +7.254 ps, hold +0.666 ps)
   OPEN  electrical   17 slew pins over at SS in each mode, worst 0.3334 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed

The project's own checks on run 10's database: clock report 7 of 10 (skew
124.0 ps, insertion 374.4 ps and lag 56.9 ps fail, as in run 09, since no
clock cell was swapped), ``make check-m7`` 7 of 7 and its bad case
rejected, ``make scan-shift`` all 16 chains. ``make check-floorplan`` (8
of 8) and its bad case ran on the first database, whose placement is the
same. The hand-off views were built from run 10's database: ``make
views-check`` passed all ten read-backs (the abstract LEF; each of the five
timing models in a small top, worst port-path difference 0.000 ps against
flat timing with ideal inputs; the netlist with its SPEF at func and shift,
SS and FF), and ``make views-check-bad`` rejected every bad case for every
listed reason.

Not run on run 10's own database: the gatesim, rtl, IR and power checks,
which ran on its first database only.
