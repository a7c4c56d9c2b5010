=========================================
Run 06: line-bank end channels and frozen outline
=========================================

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
