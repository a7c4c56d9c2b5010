=================================================
Run 06: line-bank end channels and frozen outline
=================================================

Run 05 overflowed global routing at both ends of the line bank (review
fault 17). This run takes the same frozen RTL through ``make signoff`` from
a clean checkout of commit eaba737, on 8 threads, with three changes:

- The line-bank pairs stand back to back with only their 2 um halos
  between them, which widens the channels at both ends of the line bank
  from 8 um to 45.2 um. The source pins now sit over the eastern channel.
- The core is the outline fixed at RTL freeze, 406.134 x 253.800 um,
  in place of the 378 x 237 um that 52% of the synthesized netlist gave.
- Synthesis runs with ``-nofsm``, so that state machines keep their RTL
  encoding and register names for the ``rtl`` check.

The detailed router was given its stock limit of 64 passes.

Placement and clock tree
========================

Synthesis gave 148,526 cells and 45,948 um2 with the macros (149,316 and
46,037 um2 in run 05). The floorplan stage reported::

   [INFO IFP-0102] Core area:                       103076.809 um^2
   [INFO FLW-0905] Line bank x 117.2 to 310.9 um, end channels 45.2 um

Placement came out close to timing, which run 05 reached only after its
repair::

   Slack after global placement     slow setup WNS     -4.2 ps   (run 05: -852.8 ps)
   Slack after detailed placement   slow setup WNS     -6.3 ps   (run 05: -25.1 ps)
   Slack after setup repair         slow setup WNS      2.9 ps, TNS 0.0 ps

The tree and its balance step gave shorter branches than in run 05, and
repair after the tree left setup met::

   Register tree and gated branches, after: 385 branches, means 585.7 to 610.4 ps
   Register tree leaves, gated branches and macros, after: 1669 branches, means 594.5 to 637.3 ps
   Inserted 1964 clock balance buffers.                       (run 05: 4,795)
   Found 27007 endpoints with hold violations.
   Unable to repair all hold checks within margin.
   Inserted 1751 hold buffers.                                (run 05: 28,662)
   slow setup WNS      0.4 ps, TNS        0.0 ps              (run 05: -58.1 ps)
   fast setup WNS    182.4 ps, TNS        0.0 ps

Hold repair stopped at a worst slack of -57.1 ps inside its 20 ps margin
(``u_line_bank.hold_q[717]`` scan input), with 5.0 ns of hold TNS left
against the margin.

Global route
============

The overflow fell from 20,531 to 498, in 350 gcells with an overflow of
one or two each::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2013801        616557           30.62%             1 /  0 /  5
   M3             2713230        904413           33.33%             0 /  3 /  4
   M4             2086652        487258           23.35%             1 /  0 / 15
   M5             2277559        387854           17.03%             0 /  1 /  1
   M6             1667447        299194           17.94%             4 /  0 / 472
   M7             1219091         51454            4.22%             0 /  1 /  1
   Total         11977780       2746730           22.93%             6 /  5 / 498

Nearly all of it is horizontal, on M6 over the western line-bank pairs
(x 100 to 180 um, y 160 to 254 um). The nets there are read data of line
macros 0 to 3, which leave the 12 um channel of their pair over the
neighbouring macros, where M6 is the only horizontal layer. Timing with
global-route parasitics::

   tns max -6015.31                                           (run 05: -80116.93)
   wns max -207.52                                            (run 05: -801.86)

The worst path (``u_line_bank.hold_q[702]`` to
``u_line_bank.lb_rd_data[222]``) spends about 900 ps in two placement
buffers, an AND4x1 and an INVx1 driving 31 to 44 fF of wire each, with
slews of 255 to 382 ps. No timing repair runs after global routing in the
flow, so these stayed as placed.

The overflow and the timing were not what the flow asks for before
detailed routing (no overflow, timing nearly met). ``make signoff`` went on
into the detailed router, and the run was let through, because the
overflow was small and spread, and a complete database on the new
floorplan was wanted for sign-off.

A trial of the stock repair at global route was made beside the run on a
copy of the clock-tree database (``SKIP_INCREMENTAL_REPAIR = 0``, 6
threads). Its ``repair_design`` with global-route parasitics took 51
minutes for 711 slew and 3 capacitance violations (1,351 buffers), and the
incremental route after it had not ended 25 minutes later, when the trial
was stopped. Repair at this stage is too slow at this size. Setup, slew
and hold are left to an ECO stage on the routed database.

Detailed route
==============

The router ended clean after 29 passes, in 1 h 25 min on 8 threads with a
peak of 24.0 GB::

   [INFO DRT-0199]   Number of violations = 53193.     (pass 0; run 05: 115296)
   [INFO DRT-0199]   Number of violations = 6411.      (pass 1; run 05: 55101, where it was stopped)
   ... 4350, 189, 43, 42, 42, 24, 24, 22, 22, 20, ... 3, 2, 2, 2, 2, 10, 10, 2, 2
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1587097 um.                      (run 05: 1,996,350 um)
   Total number of vias = 1907859.                      (run 05: 2.22 million)

Final database
==============

The flow's final report, with the extracted parasitics of the routed
design, gave::

   tns max -4535.10
   wns max -260.82
   clk period_min = 1201.82 fmax = 832.07
   781.69 source latency u_line_bank.hold_q[467]$_SDFF_PN0_/CLK ^
   -545.35 target latency u_line_bank.lb_rd_data[227]$_DFF_P_/CLK ^

The worst setup path (``u_line_bank.hold_q[462]`` to
``u_line_bank.lb_rd_data[222]``) is the one of the global route. Its
flip-flop drives 41 fF with a slew of 543 ps, and the AND4x1 and INVx1
after it drive 33 and 20 fF, so about 970 ps of the path are weak cells on
long wires. The worst hold path in the report is a line-bank scan hop
(-194.0 ps), whose capture clock arrives about 240 ps after its launch
clock. Setup, slew and hold are the next work.

The flow's own IR estimate on this database, with default activity, was
10.0% on VDD and 13.3% on VSS. It is not the specification's condition.
Sign-off's ``ir`` check, with the macro powers of the specification,
passed.

Sign-off
========

``make signoff`` then ran the project's own checks beside the whole
sign-off run (``signoff run signoff/amasya_cdef.toml -j 8 --record``,
70 minutes, with the locked limits beside the checkout). Before it
started, the checkout was brought to commit 2d7a80a, which changes only
records and ``signoff/pending``. It ended::

   SIGNOFF FAIL amasya_cdef (not signed off): 22 passed; failed: drc, clocks; open: rtl, slack, electrical, sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures. The checks are listed below against
run 05.

============  ==================================================  ==========================
check         run 06                                              run 05
============  ==================================================  ==========================
lock          pass                                                pass
design        pass, 14 of 14                                      pass
bench         pass, 16 of 16 (12 runs in 45 s)                    pass (41 s)
coverage      pass                                                pass
mutants       pass                                                pass
gatesim       pass, 24 of 24                                      pass
size          pass (148,506 cells synthesized)                    pass (149,296)
structure     pass                                                pass
equiv         pass                                                pass
rtl           fail, 3,541 of 29,870 registers not proved          fail, 5,000 of 29,843
crossings     pass                                                pass
placement     pass                                                pass
macros        pass                                                pass
grid          pass                                                pass
routing       pass, 6 of 6                                        fail, 47,171 rule violations
lvs           pass, 7 of 7                                        fail, 556 shorts
drc           fail, 2 rules (741 M6.W.2, 46 V7.M7.EN.1)           fail, 19 rules
ir            pass                                                pass
power         pass (229.2 mW, estimate)                           pass (241.1 mW)
parasitics    pass                                                pass
corners       pass                                                pass
slack         fail, setup -260.8 ps, hold -194.8 ps               fail, -914.5 ps, -317.9 ps
electrical    fail, 1,094 slew and 11 capacitance pins at SS      fail, 3,634 and 5
clocks        fail, clock slew 427 ps at TT on 88 pins            fail, 857 ps on 525 pins
sdc           fail, the ``hresetn`` budget (pending)              same
constrained   pass                                                pass
exceptions    pass                                                pass
goals         pass (12,430 cycles a superblock)                   pass
============  ==================================================  ==========================

The clock check failed on one item beyond its misses, a pending row under
which nothing failed any more: the port skew of run 05 (82.4 ps) is within
its limit now. The row has been removed, and the DRC row now names the
grid. With the pending list of commit 3de3610, ``signoff run
signoff/amasya_cdef.toml --only clocks,drc -j 8`` on the same database
gave::

   OPEN  clocks       14 of 16 items passed, 1850 s
   OPEN  drc          3 of 5 items passed, 1853 s

The failing items of the whole run, in the tool's own words::

   fail setup/func/SS: -0.26082 ns (at least 0), u_line_bank.hold_q[462]$_SDFF_PN0_/QN to u_line_bank.lb_rd_data[222]$_DFF_P_/D; 112 of 60718 endpoints miss, by 4.535 ns in all
   fail setup/func/TT: -0.040227 ns (at least 0), u_line_bank.write_data_q[0]$_DFF_P_/QN to u_line_bank.g_macro[6].u_sram.u_macro/wd_in[0]; 2 of 60718 endpoints miss, by 0.08003 ns in all
   fail hold/func/FF: -0.19346 ns (at least 0), u_line_bank.hold_q[335]$_SDFF_PN0_/QN to u_line_bank.hold_q[467]$_SDFF_PN0_/SI; 909 of 60553 endpoints miss, by 14.04 ns in all
   fail pulse_width/func/SS: -0.016964 ns (at least 0), u_line_bank.hold_q[569]$_SDFF_PN0_/CLK; 2 of 28944 endpoints miss, by 0.03381 ns in all
   fail slew/func/SS: 1094 pins over; worst _177492_/C 0.9107 ns (at most 0.32), u_line_bank.lb_rd_data[217]$_DFF_P_/D 0.8775 ns (at most 0.32)
   fail capacitance/func/SS: 11 pins over; worst u_line_bank.hold_q[554]$_SDFF_PN0_/QN 53.8 fF (at most 46.08), u_line_bank.hold_q[552]$_SDFF_PN0_/QN 51.94 fF (at most 46.08)
   fail slew/func/TT: 427.43 ps (at most 60), u_line_bank.hold_q[569]$_SDFF_PN0_/CLK; 88 of 28944 pins over
   fail registers: 3541 of 29870 registers' next states differ from the RTL
   fail rule/M6.W.2: 741 of 'Max. vertical width of M6 : 640nm' at (82.26, 219.08) in amasya_cdef, (87.63, 219.08) in amasya_cdef, (82.06, 220.64) in amasya_cdef and 738 more; stock blocks have none
   fail rule/V7.M7.EN.1: 46 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (82.26, 187.14) in amasya_cdef, (87.63, 187.14) in amasya_cdef, (237.97, 59.10) in amasya_cdef and 43 more; stock blocks have none
   note: the deck ran on 214 of the die's 1066 windows; --seed draws others

The DRC markers are 0.054 um wide and 0.852 um tall, 5.376 um apart along
x (the M5 strap period) in pairs 1.56 um apart along y (the M8 straps).
A query of the database found 10,944 M6 shapes of 0.054 x 0.852 um in the
supply nets: the pads that the grid's via stacks from M5 to M8 leave on
M6. The same rule failed in run 05 (678 markers), where it was taken for
router leftovers. The fix belongs in the grid script. Setup, slew and
capacitance misses lie in the line-bank read path, which was never
repaired with routed parasitics. The hold misses are scan hops between
line-bank registers whose clocks arrive up to 240 ps apart.

The rtl check improved with ``-nofsm`` but still finds 727 RTL registers
without a partner by name, among them the one-hot ``u_stat_egress.section``
and unpacked arrays such as ``u_dir_search.down_pair``. The registers that
read them are then compared with free inputs, and differ.

Own checks
==========

The own checks ran on the final database (``make own-checks``), and each
rejected its bad case.

=================  =========================================================  ==========================
check              run 06                                                     run 05
=================  =========================================================  ==========================
floorplan          8 of 8 pass: 50.9% at 1.600, SLVT 10.3%                    8 of 8 (59.8%, 12.0%)
clock report       6 pass, 4 fail                                             6 pass, 4 fail
  skew (SS)        249.5 ps against 80 ps                                     354.4 ps
  insertion (SS)   736.9 ps against 350 ps                                    910.4 ps
  macro lead       40.2 ps at line macro 4, against 20 ps                     55.9 ps
  macro lag        25.5 ps at copy macro 0, against 0 ps                      11.9 ps
  ``hclk``         15.7 ps skew, 160.3 ps insertion                           19.1, 181.9 ps
  hold buffers     7.8% of cell area                                          7.6%
free M7 tracks     7 of 7 pass, 8,976 M7 signal shapes, no non-default rule   7 of 7 (28,447 shapes)
scan shift         16 of 16 chains                                            16 of 16
four-state reset   pass                                                       pass
=================  =========================================================  ==========================

Not done in this run: timing repair after global routing or on the routed
database, the grid fix for the M6 pads, and any change to the clock tree.
The detailed router started with 498 of overflow and -207.5 ps of setup
slack at global route, against the flow's rule.
