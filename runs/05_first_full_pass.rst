=========================================
Run 05: first full pass of the frozen RTL
=========================================

The whole design was taken from a clean checkout through synthesis,
floorplan, placement, clock tree, global and detailed routing, fill and GDS
with the project flow (``make place``, ``make cts`` and ``make route`` on
8 to 14 threads, then ``make signoff``, which runs the final stages, the
project's own checks and the whole sign-off command). The RTL is the frozen
RTL of commit cd67f34, unchanged since. The checkout followed the flow's
commits as the run went on, and each stage ran on the scripts committed
before it started, the last of them at commit a30263c. The run was made to
get a complete database and a complete list of misses, so it was left
dirty wherever fixing a figure would have cost a second pass.

Placement
=========

Synthesis gave 149,316 cells and 46,037 um2 with the macros. The first
attempt at placement stopped on the scan enable. The flow leaves
``scan_en`` free so that shift paths get hold repair, and so it timed the
29,000 scan enable pins against the 941 ps core clock. Global placement
gave::

   Slack after global placement
   slow setup WNS  -2388.3 ps, TNS -1218028.1 ps
   ... v u_line_bank.g_stage[0].u_q[35]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

Scan enable and test mode change only between shift and capture, at the
5 ns test clock, and sign-off holds both constant in each mode. The flow's
constraint file now bounds their paths to 5 ns, and placement was run
again::

   Slack after global placement     slow setup WNS   -852.8 ps
   Slack after detailed placement   slow setup WNS    -25.1 ps, TNS  -82.0 ps
   Slack after setup repair         slow setup WNS      1.1 ps, TNS    0.0 ps
                                    fast setup WNS    174.8 ps, TNS    0.0 ps

The floorplan and scan check on the placed database read::

   Utilization 55.5% (cells 23846 um2, macros 25842 um2, core 89520 um2), aspect 1.600
   SLVT 11487 of 150750 cells (7.6%)
   Chains on clk: 1903 to 1904 flip-flops; on hclk: 405
   check_floorplan: 8 passed, 0 failed

Clock tree
==========

A first trial of the tree on the placement of run 04, with the stock
builder and LVT buffers, gave a mean register arrival of about 570 ps at SS
and a spread of about 150 ps. The gated registers ranged from 486 to
631 ps and the ungated ones from 537 to 637 ps. Timing repair after the
tree then saw a setup WNS of -261 ps and a hold WNS of -134 ps on scan
paths, and hold repair took the hold TNS from -116 ns to -106 ns in ten
minutes, so the trial was stopped.

The per-branch figures showed the cause. Each clock gate's branch was tight
(a few ps), but the branch means spread from 457 to 558 ps: large gated
branches came early and the small ones late. The fixes that followed are
described in section 9 of the specification: SLVT clock buffers with
balanced levels, delay chains at the roots of early branches, the macro
clock pins balanced like the leaves, and scan chains ordered by clock net
inside 10 um bands (a 1,901-flop chain then changes clock net 144 times).
A chain at first went behind each clock gate. The gate's enable check then
lost the whole chain (-231 ps at ``u_pixel_window.u_nxt_gate``), so the
chain now goes in front of the gate's clock pin (-110 ps there).

On this run's placement the tree and its balance gave::

   Clock net "clk" for macros has 387 sinks        (the clock gates)
   Clock net "clk_regs" for registers has 9869 sinks
   Total number of delay buffers: 158
   Register tree and gated branches, before: 388 branches, means 470.9 to 625.1 ps
   Register tree and gated branches, after: 388 branches, means 599.8 to 631.4 ps
   Register tree leaves, gated branches and macros, before: 1621 branches, means 591.4 to 687.6 ps
   Register tree leaves, gated branches and macros, after: 1621 branches, means 651.5 to 687.6 ps
   Inserted 4795 clock balance buffers.

Repair after the tree, with the constraints read again, left::

   Unable to repair all setup violations.
   Found 28189 endpoints with hold violations.
   Unable to repair all hold checks within margin.
   Inserted 28662 hold buffers.
   slow setup WNS    -58.1 ps, TNS     -785.0 ps
   fast setup WNS    170.7 ps, TNS        0.0 ps

Nearly every endpoint was inside the flow's 20 ps hold margin, most of them
scan inputs, so one hold buffer went to almost every flip-flop. The clock
report (``make clock-report``) on this database, with placement parasitics
and clock wires as M5, gave the figures below.

=============================================  ============  ==========  =======
figure                                         SS            limit       verdict
=============================================  ============  ==========  =======
skew, 28,571 sinks with the macro clock pins   169.5 ps      80 ps       miss
insertion delay                                754.1 ps      350 ps      miss
largest lead of a macro over its flops         14.4 ps       20 ps       pass
largest lag of a macro behind its flops        8.3 ps        0 ps        miss
``hclk`` skew and insertion delay              19.1, 185.1   80, 350     pass
hold buffers, share of cell area               7.6%          10%         pass
SLVT share of cells                            12.0%         32%         pass
=============================================  ============  ==========  =======

At FF the skew was 131.4 ps and the insertion delay 507.4 ps. The branch
means lie within 36 ps, but single sinks spread by 170 ps. The earliest
(``u_dir_search.held[7][13]``) and the latest
(``u_line_bank.g_stage[2].luma_q[31]``) are outliers that the balance by
branch means does not reach.

Global route
============

A trial global route of run 04's placement after a trial tree, and the
first global route of this run, both had overflow left after many rounds.
The congestion reports of this run's first global route (30 rounds
allowed, stopped after 15) gave::

   after  5 rounds: 12,301 gcells over capacity, overflow 31,645 (10,000 horizontal)
   after 10 rounds: 10,650 gcells over capacity, overflow 23,882 ( 8,704 horizontal)
   after 15 rounds:  8,082 gcells over capacity, overflow 14,595

and later rounds took up to five minutes each. The global route that the
run kept (10 rounds) ended with 9,537 gcells over capacity and a total
overflow of 20,531. The overflow lies almost all
in the top 80 um of the core, in two places. The table gives the overflow
summed over 40 um squares of the top two rows after 10 rounds, west to
east.

=========  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
y (um)     0       40     80     120    160    200    240    280    320    360
=========  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
200-240    1,044   1,109  5,936  146    49     60     91     3,138  6,991  3,166
160-200    60      213    427    204    63     68     216    349    307    5
=========  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====

The cause is the floorplan. The upper row of the copy bank (y 130 to 214)
and the line bank (y 154 to 238) overlap in height, and the east pin edge
of copy macro 5 (x 73.1) faces the back of line macro 0 (x 81.1) across an
8 um gap. In the east, the pins of the source bank's west column
(x 329.6) face the back of line macro 7 (x 321.6) across another 8 um gap,
and the 71 source input pins (x 318.8 to 330.9) sit over that gap and
line macro 7 itself. Over a macro only M5 to M7 are free, so horizontal
wires there have M6 alone, less its straps. The fix belongs to timing
closure: a line bank that starts above the copy bank, wider gaps at both
ends, and source pins over a real channel.

To keep the run to its time, the global route was made again with ten
rounds of overflow removal, no timing repair at that stage and one round of
antenna repair, and the detailed router was bounded to 6 iterations. The
stock stage then stopped in its incremental route after the power recovery
step, which it calls without ``-allow_congestion``::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A hook of the stage (``flow/grt_prepare.tcl``) now adds that option to
every global route of the stage. The next attempt stopped after the antenna
repair, which has no diode to insert on this platform and still left the
stage without routes::

   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
   [INFO ANT-0002] Found 0 net violations.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Antenna repair is now off in the flow, and what ``check_antennas`` finds on
the routed database is left to the ECO stage. The fourth attempt showed the
real cause: an incremental route that ends with overflow drops every route,
and the stage's incremental pair around power recovery did so. With repair
and power recovery off nothing changes between the two calls, so the hook
skips them (and stops the stage if either is turned on). Each global route
took about 20 minutes (7 for pin access, 11 to 12 for routing).

Timing with global-route parasitics is far from closed. The stage's report
gave::

   tns max -80116.93
   wns max -801.86
   clk period_min = 1742.86 fmax = 573.77
   1020.86 source latency u_line_bank.g_stage[2].luma_q[71]$_DFF_P_/CLK ^
   -596.84 target latency u_dir_search.g_cost[0].cost_low[10]$_DFFE_PP_/CLK ^

The worst paths run through the congested top of the core. The worst one
(``u_line_bank.read_hit_q[3]`` to ``u_line_bank.hold_q[372]``) spends
318 ps on one detoured wire of 79 fF, and clock nets routed through the
same area carry up to 1,020 ps of latency against the 651 to 688 ps that
the tree was balanced for with placement parasitics. The floorplan fix
comes before any timing repair.

Detailed route
==============

The detailed router (12 threads, about 26 GB) was first given 6
iterations. Its first pass took 20 minutes and ended with::

   [INFO DRT-0199]   Number of violations = 115296.

and the second pass ran at about 20 minutes too. Six passes would have
taken about two hours, and with the overflow above they would not have
ended clean, so the run was stopped in its second pass. The
flow now stops the router after its passes 0 and 1, until the floorplan is
fixed, so that a complete database reaches the final stages and sign-off.
The run of record (14 threads) took 43 minutes and 28.5 GB and ended
with::

   [INFO DRT-0199]   Number of violations = 115296.      (pass 0)
   [INFO DRT-0199]   Number of violations = 55101.       (pass 1)
   Total wire length = 1996353 um.
   Total wire length on LAYER M2 = 326285 um.   M3 = 614195 um.   M4 = 403276 um.
   Total wire length on LAYER M5 = 315953 um.   M6 = 281174 um.   M7 = 55468 um.
   Total number of vias = 2222715.

Final stages
============

Fill, the final report and the GDS ran through ``make signoff``. The GDS
(292 MB) was streamed from the final database. The flow's own static drop
analysis, with its default activity at SS (0.466 W) and every M9 strap as
a source, read::

   Net              : VSS
   Percentage drop  : 12.93 %
   (VDD)            : 12.32 %

This is the flow's estimate, not the specification's condition. Sign-off's
``ir`` check judges the drop at the workload's power.

Own checks on the final database
================================

The clock report read the final SPEF at both corners. Its figures at SS
are listed below.

=============================================  ============  ==========  =======
figure                                         SS            limit       verdict
=============================================  ============  ==========  =======
skew, 28,571 sinks with the macro clock pins   354.4 ps      80 ps       miss
insertion delay                                910.4 ps      350 ps      miss
largest lead of a macro over its flops         55.9 ps       20 ps       miss
largest lag of a macro behind its flops        11.9 ps       0 ps        miss
``hclk`` skew and insertion delay              19.1, 181.9   80, 350     pass
hold buffers, share of cell area               7.6%          10%         pass
SLVT share of cells                            12.0%         32%         pass
=============================================  ============  ==========  =======

A few of its 22 rows (ps at SS; lead is the mean arrival of the launching
flip-flops less the pin's)::

   pin                                  arrival  launch mean   lead
   u_copy_bank.g_macro[1] ... /clk        624.8        612.9  -11.9
   u_line_bank.g_macro[2] ... /clk        594.3        650.1   55.9
   u_src_bank.g_macro[1] ... /clk         592.2        616.5   24.3
   u_sgr_proj.u_even_rows ... /rclk       583.5        601.5   18.0

The top four levels of the clock tree (the nets from ``clk`` to the
level-3 buffers of the register tree and of the gates' tree) were routed
on M4 (1,111 um) and M5 (1,076 um), with 129 um on M6 and none on M7, at
single width with no non-default rule. The plan's trunk on M5 alone is not
enforced by the flow, which routes clock nets on M4 to M7. The M7 check
found 28,447 signal shapes and 6,248 supply shapes on M7, none on a
reserved track, every obstruction in place and no non-default rule
(``check_m7: 7 passed, 0 failed``).

The line-bank macros lead by 49 to 56 ps because their launching
flip-flops are clocked through the congested top of the core, while each
macro's own buffer sits beside it. The floorplan and scan check passed all
eight items on the final database (59.8%, SLVT 12.0%, chains as placed).

Sign-off
========

``make signoff`` started the whole sign-off run (``signoff run
signoff/amasya_cdef.toml -j 14 --record``) on the final database beside the
own checks, but the session ended before it finished. The whole run was
then made again on the same checkout and database (``signoff run
signoff/amasya_cdef.toml -j 6 --record``, 81 minutes, with the locked
limits beside the checkout). It ended::

   SIGNOFF FAIL amasya_cdef (not signed off): 20 passed; failed: routing, lvs, clocks; open: rtl, drc, slack, electrical, sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures. The checks of that run are listed
below. Routing, LVS and clocks failed because their misses were not yet in
``signoff/pending``. They are listed now.

============  =========================================================================
check         result
============  =========================================================================
lock          pass, 2 of 2
design        pass, 14 of 14
bench         pass, 16 of 16 (12 runs in 41 s, over the 40 s that sign-off asks for)
coverage      pass, 3 of 3
mutants       pass (30 of 30 over all modules, 15 of 20 in control logic)
gatesim       pass, 24 of 24 (synthesized and final netlist, three random starts and all ones)
size          pass, 2 of 2
structure     pass, 7 of 7
equiv         pass, 6 of 6 (functional mode)
rtl           fail, 4 of 6 (registers and macro inputs, see below)
crossings     pass, 7 of 7
placement     pass, 4 of 4
macros        pass, 11 of 11
grid          pass, 7 of 7
routing       fail, 4 of 42 (47,171 rule violations, 13,348 shorts)
lvs           fail, 6 of 7 (556 shorts, VDD to VSS among them)
drc           fail, 3 of 22 (deck on 188 of 936 windows)
ir            pass, 2 of 2
power         pass, 4 of 4 (estimate: typical-only macro views)
parasitics    pass, 3 of 3
corners       pass, 11 of 11
slack         fail, 30 of 42
electrical    fail, 1 of 13
clocks        fail, 11 of 16 (port skew and clock slew)
sdc           fail, 22 of 23 (the hresetn budget, see the pending list)
constrained   pass, 19 of 19
exceptions    pass, 3 of 3
goals         pass, 1 of 1 (12,430 cycles a superblock)
antenna       not applicable: the kit has no antenna rules
============  =========================================================================

The failing items, in the tool's own words::

   fail setup/func/SS: -0.91451 ns (at least 0), u_line_bank.read_hit_q[3]$_SDFF_PP0_/QN to u_line_bank.hold_q[372]$_SDFF_PN0_/D; 1088 of 60741 endpoints miss, by 113.3 ns in all
   fail hold/func/SS: -0.31791 ns (at least 0), u_dir_search.held[3][27]$_DFF_P_/QN to u_line_bank.g_stage[2].luma_q[51]$_DFF_P_/SI; 331 of 60576 endpoints miss, by 13.96 ns in all
   fail hold/func/FF: -0.29454 ns (at least 0), u_dir_search.held[3][27]$_DFF_P_/QN to u_line_bank.g_stage[2].luma_q[51]$_DFF_P_/SI; 1757 of 60576 endpoints miss, by 37.44 ns in all
   fail pulse_width/func/SS: -0.437 ns (at least 0), u_line_bank.g_stage[2].luma_q[14]$_DFF_P_/CLK; 9 of 28954 endpoints miss, by 2.179 ns in all
   fail slew/func/SS: 3634 pins over; worst clone_2_u_line_bank.g_hold[3].u_gate.u_icg/SE 2.387 ns (at most 0.32)
   fail capacitance/func/SS: 5 pins over; worst u_src_ingress.g_luma[12].row_q[12]$_DFF_P_/QN 64.94 fF (at most 46.08)
   fail port_skew/func/SS/clk: 0.082411 ns (at most 0.04705), u_src_ingress.entry[41]$_DFF_P_/CLK at 0.6906, mean 0.6082; 90 of 265 port registers over
   fail slew/func/TT: 857.28 ps (at most 60), u_line_bank.g_stage[2].luma_q[14]$_DFF_P_/CLK; 525 of 28954 pins over
   fail shorts: 556 shorts: VDD to VSS to _000117_ to _000899_, _003480_ to _003500_ to _005792_, _013347_ to net28363, _015809_ to net28524, _016204_ to _027780_ and 551 more
   fail registers: 5000 of 29843 registers' next states differ from the RTL
   note: 730 registers of the RTL have no partner: u_stat_egress.section[4], u_stat_egress.section[3], u_stat_egress.section[2], u_stat_egress.section[1], u_stat_egress.section[0] and 725 more

DRC found the detailed router's leftovers in the two congested corners
at the top of the core (x 39 to 48 um and 361 to 368 um, y 218 to 231 um),
for example 879 of M4.S.2 and 678 of M6.W.2.

The worst setup path is the one that global routing showed, and the worst
hold path is a scan hop between a register of the direction search and a
line-bank register, whose clocks arrive 354 ps apart after routing. Both
come from the top of the core. No timing repair ran after global routing,
so slew and capacitance misses on detoured wires were left as they are.
The routing and LVS shorts are the unfinished detailed route. The RTL
registers without a partner are state machines that synthesis re-encoded,
and the registers that read them count as different. Every miss is listed
in ``signoff/pending``.

The scan shift simulation of the final netlist passed every chain
(15 chains of 1,903 to 1,904 flip-flops on ``clk``, 405 on ``hclk``; build
436 s, run 1 s).

RTL freeze and outline
======================

The RTL is frozen at commit cd67f34, the last change to ``rtl/``. Every
later change to the design is made in the flow, or as an ECO with its patch
in ``eco/``. The areas of this pass and the outline that 52% utilization
at 1.6:1 gives are listed below. The outline is to join the locked limits.

=================================================  ====================
item                                               value
=================================================  ====================
standard cells of the final database, fill aside   27,710 um2
macros, 18 fakeram_256x128 and 2 fakeregfile       25,842 um2
core at 52%                                        102,985 um2
core outline at 1.6:1, on the row and site grid    406.134 x 253.800 um
=================================================  ====================

The outline is 940 rows of 0.27 um by 7,521 sites of 0.054 um, which gives
51.95% at a ratio of 1.600. The core of this run (378.5 x 236.5 um,
89,520 um2) was sized from the synthesized netlist, and scan, the clock
tree and 28,662 hold buffers then took it to 59.8%::

   Utilization 59.8% (cells 27710 um2, macros 25842 um2, core 89520 um2), aspect 1.600
   SLVT 22911 of 191536 cells (12.0%)
   check_floorplan: 8 passed, 0 failed
