===============================================
Run 15: a drawn H-tree above the clock leaves
===============================================

Run 15 takes run 14's placed database through a clock tree whose levels
above the leaves are drawn by ``flow/clock_htree.tcl`` (``CLOCK_HTREE=1``),
then through global and detailed routing, to measure the tree with the
clock report on extracted parasitics. It is a trial: the flow keeps the
builder's tree unless ``CLOCK_HTREE=1`` is set, run 15 stopped in its ECO
stage, and no sign-off check was run on it.

Cause: where the builder's tree loses its balance
=================================================

Run 12's final database with its SPEF was timed at SS, and every cell of the
``clk`` tree was walked from the port with the late arrival at its input
(a probe in OpenSTA, not kept; late arrivals include the 5% derate, so they
run about 6% above the clock report's means). By stage, from the input of
one level to the inputs of the next:

=====================================  ========  =============  ======================
stage                                  nets      delay, ps      loads and wire
=====================================  ========  =============  ======================
root buffer to the core centre         1         39.9           131 um
centre to level 3                      1         56.0           4 loads, 195 um
level 3 to level 4                     4         46.4 to 53.1   125 um at most
level 4 to the 128 taps                8         58.4 to 66.0   16 loads, up to 171 um
taps to the cluster buffers            128       33.0 to 75.8   up to 138 um
cluster buffers to the leaf drivers    920       19.9 to 43.5
leaf drivers to the sinks              2,713     15.3 to 50.8   1 to 14 sinks
=====================================  ========  =============  ======================

Two stages make most of the skew. The builder puts no buffer at the lower
branch points of its H-tree (``-distance_between_buffers 100``), so one
BUFx12 drives 16 taps on one net of up to 171 um, routed as one Steiner
tree: on that net the near taps see the clock up to 41.0 ps before the far
ones. And its clustering hangs the line bank's leaves, the latest sinks, on
one tap whose net spans 138 um, back and forth across the region (75.8 ps
for that stage). The line macros' buffers hang on the same tap.

Trials at the clock-tree stage
==============================

Each trial built the tree on run 12's placed database (the same floorplan
and placement as run 11) in its own session, read the constraints again,
sized the macro buffers as the flow does and legalized, without timing
repair. Figures are the probe's late arrivals at SS with the flow's
placement wire model, and, where it was run, the clock report on the
trial's database. On run 12's own clock-tree database the clock report
gave skew 146.6 ps and insertion 456.5 ps (final database: 121.9 and
373.8 ps, about 0.82 times).

=============================================================  ==============  ===========  ======================
trial                                                          sink spread     latest       clock report
=============================================================  ==============  ===========  ======================
builder, the flow's settings                                   156.6 ps        486.1 ps     (146.6 / 456.5 ps)
builder, a buffer at each branch point over 20 um              110.5 ps        622.9 ps
builder, buffers every 50 um, branch points over 20 um         108.4 ps        631.4 ps
builder, buffers every 150 um, branch points over 40 um        101.1 ps        575.5 ps
builder, buffers every 100 um, branch points over 60 um        102.3 ps        562.0 ps
builder, nets with spread over 8 ps split by a cloned driver   129.6 ps        590.9 ps
same, from level 4 down                                        118.4 ps        451.5 ps
same, and tree cells sized toward the median arrival           132.0 ps        466.4 ps
drawn H-tree, 4-way levels, 64 taps                            71.0 ps         464.9 ps
drawn H-tree, binary levels, 64 taps                           65.3 ps         445.2 ps     58.8 / 415.8 ps
same, built from inverters                                     110.6 ps        463.5 ps
same (buffers), leaf levels sized toward the median            73.1 ps         449.1 ps
binary, region without the outer 1% of leaves                  67.3 ps         424.3 ps
same, macro buffers on their taps                                                           57.8 / 393.5 ps
same, macro buffers from BUFx8 up (``flow/clock_htree.tcl``)                                57.5 / 393.2 ps
=============================================================  ==============  ===========  ======================

Buffers at the branch points balance the upper levels (the taps' arrivals
within 16 ps, against 68 ps) but add up to 14 buffer levels and 75 to
180 ps. Splitting a net by cloning its driver moves the spread one level
up, since each clone stands at the centroid of its half and lengthens the
net above it. Sizing tree cells toward one arrival did not move the
extremes, which are set by wires and by leaf loads. An inverter tree saved
nothing on the long upper wires and was more sensitive to the taps' loads.

The drawn H-tree (``flow/clock_htree.tcl``) builds every level above the
clusters itself: a binary tree from the centre of the leaf region, each
node a buffer at the centre of its rectangle of an 8 x 8 grid driving the
centres of its two halves on one straight wire (BUFx24 where the halves
are over 60 um apart, BUFx16f over 30 um, else BUFx12), a BUFx12 tap in
each grid cell, and under each tap cluster buffers (BUFx8) of at most six
leaf drivers within 25 um. The region leaves out the outer 1% of the leaf
drivers on each side, whose few leaves in the bank channels hang on the
edge taps. Every leaf driver then has the same number of cells above it,
and the builder makes only the tree of ``hclk``. Macro buffers hang on
their taps directly, because a macro's 25 fF pin and longer leaf wire take
about a cluster level's delay more than a register's leaf; the macro trim
then starts from BUFx8, since with BUFx3 and BUFx4f the edge at a line
macro's pin was 93.9 ps at SS.

Two findings stay open from the trials. The macro trim read leads of 17 to
38 ps on the last trial where the clock report, in a new session on the
same database, read -13.8 to 24.9 ps; in one session the launching
registers' arrivals read 13 ps earlier after the trim loop than before it.
The cause was not found, and the trim's choice is judged by the clock
report alone. And the tap's delay follows its load (24 ps with two
cluster buffers, 50 ps with 29), which is the largest part of the
remaining skew.

Run 15
======

Run 15 was made in a clean clone of the H-tree commit as first made, on
top of commit 85059b5; its flow files equal those of commit 6328685 but
for the ECO stage's fix, which came later and now stands before it,
with run 14's database to placement copied in (``1_*`` to ``3_*`` results
and logs, with dates later than the sources, so that make started at the
clock tree), and ``CLOCK_HTREE=1 make eco NUM_CORES=8`` at 01:49. Before
the ECO stage the clone was moved to commit 6328685 for the ECO stage's
fix of run 14.

At the clock tree the flow's own lines read: ``H-tree over 303.0 x 220.3
um from (50.4, 12.2), 2657 leaf drivers, 64 taps``, ``H-tree: 64 taps,
497 cluster buffers``; after repair ``slow setup WNS`` +30.05 ps, hold
repaired to -14.6 ps (run 14: -42.7 ps) with area ``+3.4%`` (run 14:
``+3.6%``). The clock report on the clock-tree database:

=================================  =========  =======================  =======================
figure                             limit      run 15, tree database    run 14's flow (run 12)
=================================  =========  =======================  =======================
skew at SS, macro pins included    80 ps      56.5 ps                  146.6 ps
insertion delay at SS              350 ps     389.1 ps                 456.5 ps
largest macro lead                 20 ps      22.8 ps (copy macro 4)   8.5 ps
largest macro lag                  0 ps       10.3 ps (source macro 2) 53.0 ps
hold buffers                       under 10%  6.6%                     7.3%
clock slew at SS, worst sink       (60 at TT) 71.4 ps (line macro 4)   62.5 ps
=================================  =========  =======================  =======================

Global route took 25 min 24 s with overflow 0 and ended its repair at
+14.9 ps of setup and its 10 ps hold margin (``Inserted 390 hold
buffers``; run 14: 915). The detailed route ended clean
(``Number of violations = 0``) after 54 min 47 s on 8 threads beside run
14. Before the ECO stage the flow read +17.6 ps of setup at SS and -3.3 ps
of hold at FF on 16 endpoints. The ECO stage listed 30 buffers; its first
route stopped with DRT-1231 on another register's scan enable
(``u_pixel_window.g_slot[1].g_row[0].row_q[42]``) and its second run went
past pin access, as the fix of run 14 intends, but was killed by the
kernel (exit 137) for want of memory while run 14's sign-off ran beside
it. Run 15 therefore has no final database.

The clock tree does not change in the ECO stage, so the tree was measured
on the routed database before it: ``5_3_fillcell.odb`` with the cells
renamed apart from the nets as the ECO stage does, extracted with the
flow's rules (``extract_parasitics``, SPEF written and read back in the
clock report, with no unmatched node). A first reading that used the ECO
stage's SPEF on the database without the renamed cells lost the
parasitics of nets that share a name with a cell (``STA-1652``, ``pin
clock_leaf_93:55 not found``) and gave 230.9 ps of insertion; it is void.

=================================  =========  =========================  =========================
figure                             limit      run 15, routed, extracted  run 14, final database
=================================  =========  =========================  =========================
skew at SS, macro pins included    80 ps      79.5 ps                    98.5 ps
insertion delay at SS              350 ps     357.5 ps                   349.3 ps
largest macro lead                 20 ps      28.8 ps (copy macro 4)     20.7 ps (line macro 3)
largest macro lag                  0 ps       20.1 ps (line macro 3)     39.0 ps (line macro 2)
skew at FF                                    59.9 ps                    82.6 ps
hold buffers                       under 10%  6.7%                       7.3%
clock slew at SS, worst sink                  91.0 ps (line macro 6)     81.6 ps (line macro 6)
=================================  =========  =========================  =========================

Run 14 has the same placement with the builder's tree, and its figures come
from its final database (clock report of ``make own-checks``). Against it
the drawn tree takes skew from 98.5 ps to 79.5 ps and the largest macro
lag from 39.0 ps to 20.1 ps, but it adds 8.2 ps of insertion, which then
misses its limit by 7.5 ps, and it worsens the macro lead (28.8 ps) and
the clock slew at the line macros (91.0 ps at SS, where run 14's 81.6 ps
passed sign-off's clock slew item at TT; run 15's was not judged at TT).
It meets only skew, by 0.5 ps. Both skew ends now lie in the line bank
(``u_line_bank.hold_q[803]`` and ``hold_q[227]``), whose registers stand
in the channels between the line macros, away from the grid's tap
points. The placement wire model read the tree's insertion 1.09 times
too long (389.1 ps at the tree against 357.5 ps routed), where it read
the builder's tree 1.22 times too long, so the trials at the tree stage
favoured the drawn tree more than routing did.

What the next trial needs, from these figures: macro buffers on a BUFx16f
floor at the line macros, or their own tap at the top edge, for the clock
slew; taps placed at the centroid of their cell's leaves rather than its
centre, with the parent wires kept equal by moving the parents with them,
for the line bank's channels; and about 15 ps less insertion, for example
from one binary level fewer (32 taps) where the taps' loads allow. The
flow keeps the builder's tree (``CLOCK_HTREE`` is 0), and the H-tree stays
a trial.
