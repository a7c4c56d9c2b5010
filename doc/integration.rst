==============================
Amasya-CDEF integration notes
==============================

1 Design
========

``amasya_cdef`` is one flat hard block in ASAP7 that gathers the CDEF and
loop-restoration statistics of every AV1 superblock. It takes deblocked and
source pixels on two AXI4-Stream inputs, sends one record per superblock on
an AXI4-Stream output, and is configured over AHB-Lite. The core runs on
``clk`` at 1.0625 GHz and the register port on ``hclk`` at 400 MHz.

Every figure in these notes names the run that produced it. Run 22 is the
latest run to GDS and the release run (release 1.2, commit fd8eb0c). It
passes sign-off (SIGNOFF PASS, 27 passed) and the clock report (13 of 13),
and it misses the project's own utilization band by 1.57 points (48.43% of
the fixed core). The release before it was release 1.1 (run 20, commit
68a9efa).

Run 22 is not one uninterrupted ``make signoff`` from a clean checkout. It
continued the folder of run 21 with a new ECO stage, so its stages up to the
routed database are those of run 21. They were made from commit c5157aa,
whose flow up to routing is the same as that of fd8eb0c. The floorplan,
pins and grid are those of runs 09 to 21. The clock tree is the drawn
H-tree of run 17 with the scan chains stitched along its leaves (since
run 19) and each macro clock leaf buffer within 8 um of its pin (since
run 21). On the routed database the ECO stage sized up 15 clock cells above
the latest registers in 17 steps to lower the insertion delay, put delay
buffers in front of 7 macro clock buffers to lower their lead, and added
45 hold buffers.

The pin groups below were first listed on run 06. The pin script places
them by query and has not changed since, and every centre was read back on
run 22's final database with the same values (section 3.2).

2 Deliverables
==============

The hand-off views are built from the final database of a run by
``make views`` into ``build/views``. ``make views-check`` reads the LEF, the
timing models, the netlist, the parasitics and the constraints back against
the flat database. The views of release 1.2 were built from run 22's final
database, and ``make views-check`` passed on them. The abstract LEF passed
7 of 7 checks, each of the five timing models passed 3 of 3 in a small top,
and the netlist with its SPEF matched the flat worst slack to 0.000 ps at
the four mode and corner pairs that it is read at. The views are listed
below.

==============  ==========================================  =========================================================
view            files                                       contents
==============  ==========================================  =========================================================
GDS             ``amasya_cdef.gds``                         layout of the block, as the flow's last stage writes it
netlist         ``amasya_cdef.v``                           Verilog netlist of the final database, without fill, tap
                                                            and decap cells
SPEF            ``amasya_cdef_SS.spef``,                    extracted parasitics at maximum RC (SS) and minimum RC
                ``amasya_cdef_FF.spef``                     (FF)
LEF             ``amasya_cdef.lef``                         abstract with the outline, the pins, the obstructions and
                                                            the free M7 tracks
Liberty         ``amasya_cdef_MODE_CORNER.lib``,            timing model of each mode and corner, with an early copy
                ``amasya_cdef_MODE_CORNER_early.lib``       for hold at the outputs
SDC             ``amasya_cdef_MODE_CORNER.sdc``             constraints of each mode and corner, as sign-off reads
                                                            them
clock report    Amasya-CDEF clock report                    arrival at the 22 macro clock pins and their flip-flops,
                                                            skew, insertion delay, lead, slew, tree cells and hold
                                                            buffers
==============  ==========================================  =========================================================

The timing views exist for the modes and corners below. The kit's
extraction rules hold a single model, so both SPEF files hold the same
extraction, and the typical models are timed with the SS file.

=========  ==========  =========================================================================
mode       corners     Liberty and SDC stems
=========  ==========  =========================================================================
``func``   SS, TT, FF  ``amasya_cdef_func_SS``, ``amasya_cdef_func_TT``, ``amasya_cdef_func_FF``
``shift``  SS, FF      ``amasya_cdef_shift_SS``, ``amasya_cdef_shift_FF``
=========  ==========  =========================================================================

The Liberty models hold the latency of the block's clock trees. Their arcs
are nominal, so the top applies its own on-chip variation. The early copy
(library name with ``_early``) is read with ``read_liberty -min`` for hold
at the outputs. The SRAM views of the kit are typical-only, so every timing
figure that rests on them, the Liberty models included, is an estimate.

The Liberty models are written with ideal inputs. No input, ``clk`` and
``hclk`` included, has a driving cell or an input transition, so every arc
starts at an ideal edge on the block's pin. The top times its own driver
into the pin capacitance that the model gives, and its own clock tree up to
the clock pins. The SDC views keep the BUFx4 driving cells of the
constraints (section 5) for the top to use at its own ports. A model
written with those driving cells would count the BUFx4 into its arcs on
top of the driver that the top already times. The changes that they made
to the ``func`` model at SS, on run 09's final database before its ECO
stage, are listed below.

=====================  ========  ==================================
arc                    clock     change with the driving cells
=====================  ========  ==================================
clock to output        ``clk``   +6.2 ps at every output
clock to output        ``hclk``  +22.1 ps at every output
setup at the inputs    ``clk``   +0.0 to +24.7 ps
hold at the inputs     ``clk``   -23.9 to +0.4 ps
setup at the inputs    ``hclk``  -15.6 to -4.2 ps
hold at the inputs     ``hclk``  +5.9 to +17.3 ps
=====================  ========  ==================================

The chain outputs are left out of the first two rows. The only bound on
``scan_out`` in ``func`` ignores clock latency, so the tables of those pins
in the ``func`` models hold arrivals without it, and the driving cells did
not change them. ``make views-check`` holds each model to flat timing with
ideal inputs, to 0.1 ps at every probed port, and the models of run 22
were within 0.001 ps. A model written with the driving cells misses that at
all 60 probed port paths (run 22, ``make views-check-bad``).

The models do not follow the transition at a clock pin. At SS a 20 ps
transition at ``clk`` adds 4.7 ps to the block's clock latency, and a 40 ps
one adds 9.2 ps (8.9 ps at ``hclk``). These figures were taken with the
changes listed above, on run 09's database, when the models were first
written with ideal inputs, and they were not measured again on run 22. The
top must allow for this latency at the transition that its tree gives at
each clock pin.

The clock report datasheet is generated by ``make clock-report-doc`` from
the clock report of the run that is handed over, and it names that run and
its commit.

3 Physical interface
====================

3.1 Outline
-----------

The die is 408.294 x 255.960 um with the core 1.080 um inside each edge
(406.134 x 253.800 um), fixed at RTL freeze. Coordinates below are in um
from the die's lower-left corner. The Amasya-CDEF block specification,
section 8, gives the floorplan.

3.2 Signal pins
---------------

Each signal pin is 0.024 um wide and reaches 0.240 um in from the die edge,
on M4 on the west and east edges and on M5 on the north and south edges.
Pins of a group sit on a 0.192 um pitch, with bit 0 nearest the origin. The
groups are listed below with the range of pin centres along the edge, as
``scripts/pin_centres.tcl`` reads them on run 22's final database (the
same as run 06's).

======  =====  ===================================  ====  =====================
edge    layer  ports                                pins  centres (um)
======  =====  ===================================  ====  =====================
west    M4     ``dbk_tdata[63:0]``                  64    y 121.260 to 133.356
west    M4     ``dbk_tuser[3:0]``                   4     y 133.548 to 134.124
west    M4     ``dbk_tlast``, ``dbk_tvalid``,       3     y 134.316 to 134.700
               ``dbk_tready``
north   M5     ``src_tdata[63:0]``                  64    x 327.900 to 339.996
north   M5     ``src_tuser[3:0]``                   4     x 340.188 to 340.764
north   M5     ``src_tlast``, ``src_tvalid``,       3     x 340.956 to 341.340
               ``src_tready``
east    M4     ``stat_tdata[63:0]``                 64    y 121.548 to 133.644
east    M4     ``stat_tuser``, ``stat_tlast``,      4     y 133.836 to 134.412
               ``stat_tvalid``, ``stat_tready``
south   M5     ``hclk``, ``hresetn``                2     x 102.060 to 102.252
south   M5     ``ahb_haddr[11:0]``                  12    x 102.444 to 104.556
south   M5     ``ahb_hrdata[31:0]``                 32    x 104.748 to 110.700
south   M5     ``ahb_hready``, ``ahb_hreadyout``,   4     x 110.892 to 111.468
               ``ahb_hresp``, ``ahb_hsel``
south   M5     ``ahb_hsize[2:0]``,                  5     x 111.660 to 112.428
               ``ahb_htrans[1:0]``
south   M5     ``ahb_hwdata[31:0]``                 32    x 112.620 to 118.572
south   M5     ``ahb_hwrite``                       1     x 118.764
south   M5     ``clk``, ``rst_n``, ``scan_en``,     4     x 204.156 to 204.732
               ``test_mode``
south   M5     ``scan_in[15:0]``,                   32    x 12.780 to 395.724,
               ``scan_out[15:0]``                         in pairs (section 7)
======  =====  ===================================  ====  =====================

Single pins in a row follow the order given, one pitch apart. The west,
north and east groups enter through the channels of the copy bank, between
the line bank and the source bank, and of the source bank.

3.3 Routing layers
------------------

Signals are routed on M1 to M7, and M8 and M9 carry only the block's power
grid. The layers and the signal wire length of run 22 (sign-off's
figures on its final database) are listed below.

=====  ==========  ========  ================================  ================
layer  direction   pitch     use in the block                  wire, run 22
=====  ==========  ========  ================================  ================
M1     vertical    0.036 um  cells, power rails                0 um
M2     horizontal  0.036 um  signals, power rails              318,399 um
M3     vertical    0.036 um  signals                           433,982 um
M4     horizontal  0.048 um  signals, west and east pins       243,194 um
M5     vertical    0.048 um  signals, north and south pins,    110,126 um
                             power straps
M6     horizontal  0.064 um  signals, power straps             117,211 um
M7     vertical    0.064 um  signals on two tracks of three    12,616 um
M8     horizontal  0.080 um  power mesh                        0 um
M9     vertical    0.080 um  power mesh and supply pins        0 um
=====  ==========  ========  ================================  ================

Apart from its connection to the M9 supply pins, the top must not route over
the core on any layer except the free M7 tracks of section 3.4, and it must
not place vias from those tracks to M6 or M8 over the core.

3.4 Free M7 tracks
------------------

M7 runs vertically on a 0.064 um pitch, with 6,380 tracks across the die
whose first centre is at x 0.016. Every third track, starting with the
first, is left to chip buses that cross the core. The free tracks have
their centres at x = 0.016 + 0.192 k (k = 0 to 2,126), a 0.192 um period
with 2,127 tracks (run 22, ``make check-m7``, 7 of 7 passed).

In the block's database each free track is covered by an M7 obstruction of
one track width (0.032 um) over the die's whole height. The block keeps
every M7 shape at least 0.048 um from a free track's centre, which is the
minimum spacing of 0.032 um from a wire of minimum width on that track. Run
22 has 2,173 M7 signal shapes and 7,296 M7 power shapes, none on a free track,
and no non-default rule on any net. The power grid's via stacks to M8 land
on M7 pads of one track width between the free tracks.

The abstract LEF gives the same picture from the other side. It covers each
of the other two tracks of every three with a 0.032 um obstruction over the
die's height, so the top's router sees only the free tracks. Bus wires on
them must be of minimum width (0.032 um), because a wider M7 wire needs
0.072 um of spacing and would reach the block's wires.

3.5 Power pins and IR drop
--------------------------

The supply pins are the block's M9 straps, which run over the core's height
from y 1.071 to y 254.889. They are listed below.

=====  =====  =======  ================================  ============
net    layer  straps   centres (um)                      width
=====  =====  =======  ================================  ============
VDD    M9     38       x 3.152 to 400.976, 10.752 pitch  0.960 um
VSS    M9     38       x 4.688 to 402.512, 10.752 pitch  0.960 um
=====  =====  =======  ================================  ============

Each VSS strap lies 1.536 um east of its VDD strap, and both follow the
0.192 um period of the free M7 tracks. The top's grid must connect to every
strap. Below them the block has an M8 mesh, M5 and M6 straps and M1 and M2
rails.

The requirement holds static IR drop within 3% on each rail, and in a
hierarchy that limit is divided between the levels, because their drops add.
The block is signed off against the whole 3% counted from its M9 pins. Its
measured share is listed below, at the typical supply of 0.70 V with the
power of the sustained workload (212.3 mW in all, run 22) and 5 mW added for each
fakeram_256x128 and 2 mW for each fakeregfile_128x64. The power and the drop
are estimates, because the macros' power is only what their Liberty views
and these additions give.

=====  ================  ==================  ===============================
rail   block, run 22     left to the top     at 0.70 V
=====  ================  ==================  ===============================
VDD    12.8 mV, 1.83%    1.17%               8.2 mV
VSS    12.3 mV, 1.76%    1.24%               8.7 mV
=====  ================  ==================  ===============================

The drop of the top's grid up to the M9 pins must stay within the share left
to it. A later run can take up to the whole 3%, so the chip's budget must be
set from the figures of the run that is handed over.

4 Clocks and resets
===================

``clk`` (941 ps) and ``hclk`` (2.5 ns) are asynchronous to each other, and
the block needs no phase relation between them. Every crossing inside the
block is a synchronizer or a handshake whose data is held, and the
constraints bound each direction to one core period with no hold check. In
scan shift both clocks run at 200 MHz (5 ns) and stay asynchronous, with
``scan_en`` and ``test_mode`` at 1. Both are 0 in functional use.

The port budgets are counted from the mean arrival of each clock at the
block's flip-flops, not from the clock pin, so the top must balance its own
clock to the neighbouring blocks against that arrival. The Liberty models
give it from an ideal edge at the clock pin (section 2). The mean arrivals
at the flip-flops of run 22 (sign-off's timing sessions in func mode, one
corner each) are listed below, and they include the constraints' BUFx4 at
the clock pin.

=========  ==========  ==========  ==========
clock      SS          TT          FF
=========  ==========  ==========  ==========
``clk``    310.7 ps    246.1 ps    211.2 ps
``hclk``   149.9 ps    112.0 ps    92.1 ps
=========  ==========  ==========  ==========

The clock tree of run 22 meets the specification's limits at SS, with a
skew of 66.2 ps including the macro clock pins, an insertion delay of
344.1 ps, and each macro clock pin 0.7 to 18.8 ps ahead of the flip-flops
that launch into it. The Amasya-CDEF clock report gives these figures in
full.

``rst_n`` can be asserted at any time. It is synchronized inside the block,
and ``clk`` must run while it is asserted, because the core registers reset
synchronously. ``hresetn`` must follow AHB-Lite, with its release in step
with ``hclk``, and ``hclk`` must run while it is asserted. After a core
reset the block resends its configuration from the register side, so
``hclk`` must also run for the stream inputs to become ready.

``clk`` may stop at any other time. The core resumes where it stopped, and
meanwhile BUSY stays 1 for a transfer in flight and the counter copies are
not refreshed. ``hclk`` may stop at other times too. The core and its
streams carry on, a configuration transfer in flight still reaches the
core, and BUSY returns to 0 once ``hclk`` runs again.

Either domain can be reset alone. A core reset alone holds ``dbk_tready``,
``src_tready`` and ``stat_tvalid`` low, cuts the record in flight and keeps
the registers. A fabric reset alone returns the registers to their reset
values while the core and its streams carry on. What each reset does at the
ports is given in the Amasya-CDEF interface, section 5.1 (core reset alone)
and section 5.2 (fabric reset alone).

5 Port timing
=============

The neighbours of the block may use the share of the cycle listed below on
each interface, as input delay on the block's inputs and output delay on
its outputs. The minimum delay is 0. The budgets are those of the
Amasya-CDEF block specification, section 7.2, and they stand in the
constraints of each mode.

=========================  ===================  ===========  ============
ports                      clock                input delay  output delay
=========================  ===================  ===========  ============
``dbk_*``                  ``clk``              375 ps       375 ps
``src_*``                  ``clk``              470 ps       470 ps
``stat_*``                 ``clk``              425 ps       425 ps
``ahb_*``                  ``hclk``             1.1 ns       1.1 ns
``hresetn``                ``hclk``             1.1 ns
every port in ``shift``    its chain's clock    2.0 ns       2.0 ns
=========================  ===================  ===========  ============

The block assumes the conditions below outside its ports, in every mode.

=======================================  =========================================================
item                                     value
=======================================  =========================================================
driver of every input, clocks included   BUFx4_ASAP7_75t_R
load on every output                     10 fF
setup uncertainty                        28 ps on ``clk``, 75 ps on ``hclk``
hold uncertainty                         8 ps on both clocks
on-chip variation                        5% on cells and wires, 10% on the SRAM macro arcs and windows
``rst_n``                                asynchronous, bounded to 941 ps from the pin, no hold
``scan_in``, ``scan_out`` in ``func``    no budget, bounded to 941 ps, no hold
``scan_en``, ``test_mode`` in ``func``   held at 0
=======================================  =========================================================

Each budget refers to the flip-flop whose clock arrival is nearest the
mean at that corner, and the SDC views name that flip-flop as the
reference pin of each delay.

6 Streams and registers
=======================

The two inputs are 64-bit AXI4-Stream slaves. Each carries a superblock in
1,536 beats of four 10-bit samples, in filter-unit order. ``tlast`` is set
on the last beat of every superblock, ``tuser[0]`` on the first beat of a
frame, and ``tuser[3:1]`` carries a frame tag that the sender increments
from frame to frame. Both inputs must present the same frame, because a
frame starts on both inputs in the same cycle. Each input holds whole
superblocks: it takes at most two superblocks and the two beats held
behind its port, 3,074 beats, counted from the first beat of the oldest
superblock still in process, and a superblock is processed only once both
inputs have delivered it. Either input can therefore run at most 3,074
beats ahead of the other, less the beats that the other has taken of the
superblock that it is receiving, which is 1,539 to 3,074 beats when every
earlier superblock has been processed. It then holds ``tready`` low, so a
sender whose streams drift more than 1,539 beats apart must buffer the
difference itself.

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
on ``hclk``, so no chain changes clock. In shift mode both clocks run at
200 MHz with ``scan_en`` and ``test_mode`` at 1, and every port has 2.0 ns
of budget. The clock gates take ``scan_en`` on their test enable, so every
gated branch is clocked during shift. The ``rst_n`` reset synchronizer is
the only logic outside the chains, and with ``test_mode`` at 1 the core
reset is taken straight from ``rst_n``.

The chains of run 22 are listed below with their south-edge pins. They are
stitched along the clock tree's leaves. Their lengths were measured by
``make scan-shift`` on the final netlist, in which every chain passed, and
their pin centres were read from the final database by
``scripts/pin_centres.tcl``. A load or unload takes 1,941 shift cycles,
which is 9.7 us at 200 MHz.

=====  ========  ===========  =================  ==================
chain  clock     flip-flops   ``scan_in`` x      ``scan_out`` x
=====  ========  ===========  =================  ==================
0      ``clk``   1,941        12.780             12.972
1      ``clk``   1,931        38.268             38.460
2      ``clk``   1,929        63.804             63.996
3      ``clk``   1,918        89.292             89.484
4      ``clk``   1,939        118.956            119.148
5      ``clk``   1,923        140.364            140.556
6      ``clk``   1,933        165.852            166.044
7      ``clk``   1,929        191.388            191.580
8      ``clk``   1,924        216.924            217.116
9      ``clk``   1,933        242.412            242.604
10     ``clk``   1,933        267.948            268.140
11     ``clk``   1,930        293.484            293.676
12     ``clk``   1,930        318.972            319.164
13     ``clk``   1,935        344.508            344.700
14     ``clk``   1,918        369.996            370.188
15     ``hclk``  405          395.532            395.724
=====  ========  ===========  =================  ==================

Each ``clk`` chain takes a strip of the core, so its two pins sit together
below that strip. The chains hold 28,946 flip-flops on ``clk`` and 405 on
``hclk`` (run 22). Since run 19 the flow stitches the chains again along
the clock tree's leaves once the tree is built, so the flip-flops of a
chain and its length follow the tree while its pins stay in place.
