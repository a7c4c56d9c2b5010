==============================
Amasya-CDEF integration notes
==============================

1 Design
========

``amasya_cdef`` is one flat hard block in ASAP7 that gathers the CDEF and
loop-restoration statistics of every AV1 superblock. It takes deblocked and
source pixels on two AXI4-Stream inputs, sends one record per superblock on
an AXI4-Stream output, and is configured over AHB-Lite. The core runs on
``clk`` at 1.0625 GHz and the register port on ``hclk`` at 400 MHz. The
block is not yet signed off.

2 Deliverables
==============

The hand-off views are built from the routed database by ``make handoff``,
which is planned and does not exist yet. The views are listed below.

==================  ===============================================================  ==================
view                contents                                                         status
==================  ===============================================================  ==================
GDS                 layout of ``amasya_cdef`` with its macros                        not yet produced
netlist             Verilog netlist of the routed block                              not yet produced
SPEF                extracted parasitics at maximum and minimum RC                   not yet produced
LEF                 outline, pins, obstructions and the free M7 tracks               not yet produced
Liberty             timing abstract for each sign-off corner                         not yet produced
SDC                 constraints of the ``func`` and ``shift`` modes                  not yet produced
clock report        arrival at the 22 macro clock pins and their flip-flops, skew,   not yet produced
                    insertion delay, hold-buffer area
==================  ===============================================================  ==================

The SRAM views of the kit are typical-only. Every timing figure of the block
that rests on them, the Liberty abstracts included, is an estimate.

3 Physical interface
====================

The core is 406.134 x 253.800 um inside a die of 408.294 x 255.960 um,
fixed at RTL freeze. Deblocked ports are on the west edge,
source ports on the north edge, statistics ports on the east edge, and the
AHB, scan, clock and reset ports on the south edge, with ``clk`` and
``rst_n`` at its centre. The Amasya-CDEF block specification, section 8,
gives the floorplan.

The block routes signals on M1 to M7. Every third vertical M7 track
(0.192 um period) is left free over the whole core, and the top may route
chip buses across the core on those tracks. The top must not use any other
layer or track over the core. M8 and M9 carry the block's power mesh, and
its M9 straps are the supply pins (VDD and VSS). The top's grid must connect
to every strap.

The block keeps static IR drop within 3% on each rail, counted from its M9
supply pins. The drop of the top's grid up to those pins adds to it, so the
chip budget must hold both.

4 Clocks and resets
===================

``clk`` (941 ps) and ``hclk`` (2.5 ns) are asynchronous to each other, and
the block needs no phase relation between them. In scan shift both run at
200 MHz with ``scan_en`` and ``test_mode`` at 1, and both are 0 in
functional use. The port budgets are counted from the mean arrival of
``clk`` at the block's flip-flops, so the top must balance its own clock to
the neighbouring blocks against that arrival, which the Liberty abstract
gives.

``rst_n`` can be asserted at any time. It is synchronized inside the block,
and ``clk`` must run while it is asserted, because the core registers reset
synchronously. ``hresetn`` must follow AHB-Lite, with its release in step
with ``hclk``, and ``hclk`` must run while it is asserted. After a core
reset the block resends its configuration from the register side, so
``hclk`` must also run for the stream inputs to become ready. What each
reset does at the ports is given in the Amasya-CDEF interface, section 5.

5 Port timing
=============

The neighbours of the block may use the share of the cycle listed below on
each interface, in both directions and in ``func`` unless stated. The
minimum delay is 0.

=========================  ===================  ========================
ports                      clock                input and output delay
=========================  ===================  ========================
``dbk_*``                  ``clk``              375 ps
``src_*``                  ``clk``              470 ps
``stat_*``                 ``clk``              425 ps
``ahb_*``                  ``hclk``             1.1 ns
``hresetn``                ``hclk``             1.1 ns, input
every port in ``shift``    its chain's clock    2.0 ns
=========================  ===================  ========================

6 Streams and registers
=======================

The two inputs are 64-bit AXI4-Stream slaves. Each carries a superblock in
1,536 beats of four 10-bit samples, in filter-unit order. ``tlast`` is set
on the last beat of every superblock, ``tuser[0]`` on the first beat of a
frame, and ``tuser[3:1]`` carries a frame tag that the sender increments
from frame to frame. Both inputs must present the same frame, because a
frame starts on both inputs in the same cycle. The block
buffers one superblock ahead on each input, so an input that runs more than
about a superblock ahead of the other waits with ``tready`` low.

The output is a 64-bit AXI4-Stream master. Every superblock gives a record
of 614 beats, or a one-beat error record after a framing fault.
``stat_tuser`` marks the first beat and ``stat_tlast`` the last. The output
can be held back, and a long stall stops processing and then the inputs.
A receiver drops a record that a new ``stat_tuser`` cuts, which happens only
after a core reset.

The register port is an AHB-Lite subordinate with no wait states and an
OKAY response to every transfer. The Amasya-CDEF interface gives the beats
(section 2), the registers and the commit (section 3), the records
(section 4) and the resets (section 5).

7 Test
======

The block has 16 scan chains. Chains 0 to 14 shift on ``clk`` and chain 15
on ``hclk``, with ``scan_in[i]`` and ``scan_out[i]`` on the south edge. The
``rst_n`` reset synchronizer is the only logic outside the chains, and with
``test_mode`` at 1 the core reset is taken straight from ``rst_n``.
