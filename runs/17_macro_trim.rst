=====================================================================
Run 17: the macro trim's readings, and the drawn H-tree with true leads
=====================================================================

Run 17 is a trial. It takes run 14's placed database through the drawn
H-tree of run 15 (``CLOCK_HTREE=1``) with the macro clock trim mended and
the taps at the centroid of their loads, and then through routing and
the ECO stage's clock step, to measure the tree with the clock report on
extracted parasitics. No sign-off check was run on run 17. After it, the
flow takes trial D's tree as its default (``CLOCK_HTREE=1``, taps at the
centroid, the macro sizes of trial D, in ``flow/config.mk``); runs 14 and
16 used the builder's tree.

Cause: why the trim and the clock report disagreed
==================================================

Run 15 left open why the macro trim's leads differed from the clock
report's. A first trial of this run (A: taps at the centroid, BUFx12 as
the smallest macro buffer, the trim as in run 15) shows it plainly. The
trim read line macro 4's lead as +15.6 ps at BUFx12; the clock report on
the tree database read -5.5 ps. A probe in a new session on the same
database (not kept), with the trim's own way of reading arrivals, read
-3.9 ps (latest arrivals) and -5.5 ps (mean of early and late, as the
report), so the database and the report agree, and the trim's session
does not. Running the trim itself in that probe session, and reading the
arrivals again after its loop, gave the trim's figures again: every swap
had moved the pin by about 15 ps.

The trim swaps a macro buffer's master through the database
(``swapMaster``). That drops the estimated parasitics of the buffer's two
nets, and the timer then reads them as ideal wires until the next
``estimate_parasitics``: the macro pin and, through the tap's net, the
registers under the same tap read early. The trim now estimates both nets
again after each swap (``est::estimate_parasitic_net``). On the next trial
database its readings and the clock report's, in a new session, were equal
to 0.1 ps at all 22 macro pins (for example 14.3, 10.0 and -4.1 ps at copy
macro 0, copy macro 1 and line macro 4).

The trim was also changed so that its figures are the report's: arrivals
are the mean of the early and late arrival at SS; the launch mean is read
again for every size tried; three passes, because a macro buffer's size
moves the other leaves of its tap (by up to 4 ps); a target of 10 ps, the
middle of the specification's window; and a buffer that stays under 5 ps
at its largest size is hung one level higher, kept only if its lead then
lies nearer the window (line macro 4: -4.0 ps at BUFx24, 12.2 ps one level
up). ``CLOCK_MACRO_SIZES`` lists slower flavours of one size, so that a pin
that leads too much is delayed without a weaker edge.

The ECO stage's new first step (``flow/eco_clock.tcl``) reads the lead of
each macro pin on the routed parasitics, the way the clock report does,
and gives each macro buffer the threshold-voltage flavour of its own cell
whose lead lies nearest 10 ps. On run 14's routed database it read the
clock report's figures to 0.1 ps (-39.0 ps at line macro 2, 20.7 ps at
line macro 3) and moved line macro 3 from 20.7 to 14.1 ps
(``BUFx6f_SL`` to ``BUFx6f_L``); the other 21 were already at SLVT and
lagging, which no flavour mends. With a clock cell swapped in its session,
the ECO stage's hold listing then crashed the timer (``Path::vertex``): it
read each endpoint's setup slack between path ends, and the first such
read brought the timer up to date and freed the paths not yet visited.
It now lists the endpoints first; on the same database it then ran to its
end (89 buffers listed, as the release code listed).

Trials at the tree stage
========================

All from run 14's placed database, on three threads, with the flow's
settings otherwise. Figures are the clock report's on each tree database
(placement wire model), at SS.

=======================================  ======== =========  ======  ======  ============
trial                                    skew     insertion  lead    lag     clock slew
=======================================  ======== =========  ======  ======  ============
run 15, taps at the grid's centres       56.5 ps  389.1 ps   22.8    10.3    71.4 ps
A, taps at the centroid, BUFx12 floor    58.5 ps  387.3 ps   28.5    5.5     64.5 ps
D, A with the mended trim, flavours      59.2 ps  388.1 ps   18.5    none    64.9 ps
F, D with 32 taps (8 x 4), BUFx16f taps  77.8 ps  387.8 ps   21.7    none    65.6 ps
E, builder's tree, mended trim           113.7 ps 429.1 ps   15.7    19.8    64.2 ps
run 14's flow (run 12's tree database)   146.6 ps 456.5 ps   8.5     53.0    62.5 ps
limit                                    80 ps    350 ps     20      0       (60 at TT)
=======================================  ======== =========  ======  ======  ============

Trial D's trim (``CLOCK_MACRO_SIZES`` = BUFx12 in RVT, LVT and SLVT, then
BUFx16f and BUFx24 in SLVT) read leads of 10.2 to 16.5 ps at 20 macro
pins, and -2.6 and -0.4 ps at source macros 2 and 3, whose one-level-up
position led by too much even at the slowest size and was not kept; the
clock report read every lead between 0.9 and 18.5 ps. Hold buffers 6.6% of
cell area (22,835 inserted after the tree), SLVT 7.8%. Only insertion
misses, by the tree's depth: ten cells from the port to a register at
SS.

One binary level fewer (trial F, ``CLOCK_HTREE_GRID="8 4"``) saved no
insertion: each tap then drives twice the cluster buffers over a cell of
38 x 55 um, and what the level saved the taps' larger loads took back,
while skew rose to 77.8 ps. Trial D is the one routed below.

The mended trim on the builder's tree (trial E, the flow's settings, not
routed; that version of the trim made two passes) hung 15 of the 22 macro
buffers one level higher, and still read lags of up to 22.0 ps at line
macros and 17.2 ps at copy macros, with those buffers at BUFx16f: over the
line and copy banks the builder's taps arrive too late for any size, so
the trim alone cannot close the builder's tree.

Trial D, routed
===============

Trial D's tree database went on in its own clone of commit e938baa, with
the same settings (``CLOCK_HTREE=1 CLOCK_HTREE_PLACE=centroid
CLOCK_MACRO_SIZES="BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_L
BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"``): global
route on three threads beside run 16 (overflow 0 on every layer, repair
ended at ``worst slack max 14.47`` ps with ``Inserted 354 hold buffers``),
then the detailed route on 12 threads alone (31 min, 22.7 GB,
``Number of violations = 0`` after four optimization passes).

The ECO stage's first step, ``flow/eco_clock.tcl``, then ran on the
routed database (``5_3_fillcell.odb``). It read leads of 2.9 to 24.2 ps,
two of them over 20 ps (copy macros 0 and 2), and gave nine macro buffers
another flavour::

   ECO macro clock u_copy_bank.g_macro[0].u_sram.u_macro/clk: BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_R, lead 24.2 -> 6.4 ps
   ECO macro clock u_copy_bank.g_macro[2].u_sram.u_macro/clk: BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R, lead 22.7 -> 11.4 ps
   ECO macro clock u_copy_bank.g_macro[3].u_sram.u_macro/clk: BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL, lead 2.9 -> 10.1 ps
   ECO macro clock swaps 9

The ECO stage's second step (``flow/eco.tcl``, with the nine clock swaps
applied first) then read trial D's routed timing: ``slow setup WNS
23.6 ps``, ``fast hold WNS -1.1 ps`` on 2 endpoints (run 14's routed
database: 24.7 ps, and -6.8 ps on 10 endpoints), 3 hold swaps to
``fast hold WNS 2.0 ps``, and 60 hold buffers listed under the 8 ps margin
(run 14's database: 89). The route of those buffers (``eco_apply.tcl``),
the finishing stages and sign-off were not run on trial D; the hold
buffers change no clock cell. A probe (not kept) applied the nine swaps to the
routed database with the ECO stage's cell names and wrote it, and the
clock report read it with the SPEF that ``eco_clock.tcl`` had extracted
(no unmatched name):

=================================  =========  ======================  =======================
figure                             limit      trial D, routed, ECO    run 14, final database
                                              flavours
=================================  =========  ======================  =======================
skew at SS, macro pins included    80 ps      71.3 ps                 98.5 ps
insertion delay at SS              350 ps     347.8 ps                349.3 ps
macro leads at SS                  0 to 20    1.4 to 18.2 ps          -39.0 to 20.7 ps
skew at FF                                    46.9 ps                 82.6 ps
hold buffers                       under 10%  6.7%                    7.3%
SLVT cells                         32%        7.9%                    8.1%
clock slew at SS, worst sink                  81.4 ps (line macro 6)  81.6 ps (line macro 6)
=================================  =========  ======================  =======================

Every figure that the clock report judges passes on trial D's routed
database, the first time on any routed database of this block. Insertion
passes by 2.2 ps: the routed tree is 0.896 times the tree stage's
estimate (388.1 ps). At FF the largest lag is 12.8 ps (line macro 4),
which the specification does not judge. The skew ends moved out of the
line bank (``u_dir_search.cost[66]`` to
``u_dbk_ingress.g_luma[1].row_q[34]``).

This is a trial: it has no final database and no sign-off run, and its
clock slew at TT (sign-off's clocks item) was not measured; run 14's tree,
with 81.6 ps at SS at the same pin, read 46.9 ps at TT there.
