=====================================
Amasya-CDEF block specification
=====================================

1 Design
========

Amasya-CDEF collects, for every AV1 superblock of a frame, the statistics
that an encoder's rate controller needs to choose CDEF strengths and a
loop-restoration filter. Deblocked and source pixels arrive on two
AXI4-Stream inputs, one superblock at a time. The block runs eight CDEF
strength presets on every pixel, the Wiener correlator and the self-guided
projector, and sends one record per superblock on an AXI4-Stream output.
Configuration is written over AHB-Lite on the fabric clock.

The block is one flat level, ``amasya_cdef``, in ASAP7. It contains 18
fakeram_256x128 and 2 fakeregfile_128x64 macros and runs on a 1.0625 GHz
core clock (941 ps). The 4:2:0 sampling and 10-bit samples are fixed.

The filter definitions follow the AV1 Bitstream and Decoding Process
Specification, section 7.15 (CDEF process) and section 7.17 (loop
restoration process). Where this block departs from those definitions, the
departure is stated in section 3.

2 Geometry and data flow
========================

2.1 Frames and superblocks
--------------------------

A frame is W luma columns by H luma rows. W and H are multiples of 8, from
8 to 4096. The chroma planes are W/2 by H/2. The frame is cut into
superblocks of 64 x 64 luma samples in raster order, ceil(W/64) columns by
ceil(H/64) rows. Superblock (sy, sx) covers luma rows 64 sy to 64 sy + 63
and columns 64 sx to 64 sx + 63, and chroma rows 32 sy to 32 sy + 31 and
columns 32 sx to 32 sx + 31.

Every superblock is sent whole on both inputs, including the samples that
lie outside the frame (padding). Padding samples can hold any value. They
never count in any statistic.

2.2 Filter units
----------------

A superblock holds 8 x 8 filter units. Unit (ur, uc) is the luma block of
rows 8 ur to 8 ur + 7 and columns 8 uc to 8 uc + 7 of the superblock, with
the co-located 4 x 4 blocks of U and V. Its index is 8 ur + uc. Because W and
H are multiples of 8, a unit is either wholly inside the frame or wholly
outside it.

2.3 Availability
----------------

Filters read neighbours up to three samples away. For a sample at row r and
column c of its plane, counted from the superblock's top-left corner of that
plane (N = 64 for luma and 32 for chroma), a neighbour at (r', c') is
available when rlo <= r' <= rhi and clo <= c' <= chi, with the bounds below.
Wp and Hp are the plane's frame size and (oy, ox) the superblock's origin in
that plane.

=====  =======================================
bound  value
=====  =======================================
rlo    0 if sy = 0, else -3
rhi    min(N - 1, Hp - 1 - oy)
clo    0 if sx = 0, else -3
chi    min(N - 1, Wp - 1 - ox)
=====  =======================================

Rows above the superblock come from the line buffers and columns to its left
from the left superblock's copy. Samples right of or below the superblock
and outside the frame are unavailable. CDEF leaves an unavailable tap out.
The restoration units take the nearest available sample instead, which is
the sample at (clamp(r', rlo, rhi), clamp(c', clo, chi)).

AV1 reads the samples right of and below the superblock from the frame. This
block holds no lookahead of the next superblock row or column, so it treats
them as unavailable, and its statistics differ from AV1's there.

2.4 Processing order
--------------------

Samples are processed in strips. Strip j (0 to 7) is luma rows 8 j to
8 j + 7, then U rows 4 j to 4 j + 3, then V rows 4 j to 4 j + 3, each row
from column 0 to the last column of the plane. A superblock is therefore
6,144 steps, and every sample of the superblock is stepped, padding
included. Padding steps produce nothing.

3 Statistics
============

3.1 Direction search
--------------------

For every unit, the direction yDir and variance var of its 8 x 8 luma block
are found as in section 7.15.2 (CDEF direction process) of the AV1
specification with BitDepth 10,
on deblocked samples. The variance is reduced to a class.

::

   vc = 0                                          if var = 0
   vc = 1                                          if var > 0 and var >> 6 = 0
   vc = 1 + min(FloorLog2(var >> 6), 12)           otherwise

3.2 CDEF trials
---------------

Every sample of the superblock is filtered with each of the eight presets.
A preset holds a luma primary strength (0 to 15), a luma secondary code (0
to 3), a chroma primary strength and a chroma secondary code. The frame has
one damping value D from 3 to 6. The filter is that of section 7.15.3
(CDEF filter process) of the AV1 specification with BitDepth 10 (coeffShift = 2), the sample's own
deblocked value as input, and the following settings.

==================  ==============================================  ==============================================
setting             luma                                            chroma (U and V)
==================  ==============================================  ==============================================
secondary strength  code 0, 1, 2, 3 gives 0, 1, 2, 4, then << 2     the same
primary strength    strength << 2                                   strength << 2
direction           0 if the primary strength is 0, else yDir       0 if the primary strength is 0, else yDir of
                                                                    the co-located luma unit
primary strength    0 if vc = 0, else (pri x (3 + vc) + 8) >> 4,    not adjusted
after direction     where pri is the strength above
damping             D + 2                                           D + 1
==================  ==============================================  ==============================================

The damping includes coeffShift, as the AV1 specification does for 10-bit
samples.

Taps that are unavailable (section 2.3) are left out of the sum and of the
minimum and maximum. The squared error of a trial is (y - s)^2, where y is
the filtered value and s the source sample at the same place.

For every unit inside the frame and every preset, the block reports the luma
error, summed over the 64 luma samples of the unit, and the chroma error,
summed over its 16 U and 16 V samples. For every plane and preset it reports
the sum over the plane's samples inside the frame. Units outside the frame
report zero.

3.3 Wiener correlator
---------------------

For every sample inside the frame, with x the sample, s its source sample
and w(dr, dc) the restoration window of section 2.3 (w(0, 0) = x), the pair
sums of the symmetric 7-tap filter are formed in each direction.

::

   horizontal  u[k] = w(0, -k) + w(0, k) - 2 x      k = 1, 2, 3
   vertical    u[k] = w(-k, 0) + w(k, 0) - 2 x      k = 1, 2, 3
   target      t    = s - x

For each plane and direction the block sums the six products u[i] u[j]
(1 <= i <= j <= 3) and the three products u[i] t over the superblock. The
centre tap follows from the pair taps, because the taps of a Wiener filter
sum to 128. AV1 uses five taps for chroma, and firmware then ignores the
sums with k = 3.

3.4 Self-guided projector
-------------------------

The projector runs both guided filters of the self-guided filter and box
filter processes of section 7.17 of the AV1 specification on deblocked
samples, with the scales s2 (radius 2, n = 25) and s1 (radius 1, n = 9) of
one parameter set. Coefficients exist at every
position q of the rectangle Q = [0, rhi] x [0, chi] of the plane. For each
position and radius:

::

   sa  = sum of w over the (2r+1)^2 box around q     (restoration window)
   sb  = sum of w^2 over the same box
   a   = (sb + 8) >> 4
   d   = (sa + 2) >> 2
   p   = max(0, a n - d d)
   z   = (p s + 2^19) >> 20
   A   = 256 if z >= 255, 1 if z = 0, else ((z << 8) + (z >> 1)) / (z + 1)
   B   = ((256 - A) sa m + 2048) >> 12          m = 455 for n = 9, 164 for n = 25

The filter at a sample x at position q of Q uses the coefficients of the
3 x 3 positions around q, each taken at its nearest position in Q. Weights
are 4 for the centre and the four edge neighbours and 3 for the diagonals.

::

   alpha = sum of weight x A          beta = sum of weight x B
   F     = (alpha x + beta + 256) >> 9

Two departures from AV1 keep the hardware regular. The radius-2 filter uses
the radius-1 weights on every row, where AV1 filters alternate rows with
other weights. Coefficients outside Q are those of the nearest position in
Q, where AV1 computes them from the padded frame.

With X = x << 4, f2 = F(radius 2) - X, f1 = F(radius 1) - X and
t = (s << 4) - X, the block sums five products over the samples inside the
frame, for each plane.

=====  ===========
sum    product
=====  ===========
H22    f2 f2
H21    f2 f1
H11    f1 f1
C2     f2 t
C1     f1 t
=====  ===========

3.5 Value ranges
----------------

The ranges below bound every accumulator. Record fields are wider.

======================================  ==================  ======
value                                   range               bits
======================================  ==================  ======
trial squared error                     0 to 1,046,529      20
unit luma error                         < 2^26              26
unit chroma error                       < 2^25              25
plane error                             < 2^32              32
Wiener sum                              \|v\| < 2^35         36, signed
self-guided B                           0 to 261,120        18
self-guided projection sum              \|v\| < 2^44         45, signed
======================================  ==================  ======

4 Superblock schedule
=====================

4.1 Memories
------------

Every superblock memory word holds 12 samples of 10 bits in bits 119:0.
Word k (0 to 7) of a unit holds luma row k (sample i of the row in bits
10 i + 9 : 10 i) and one chroma row of four samples in bits 119:80, U row k
for k < 4 and V row k - 4 for k >= 4. Unit column parity selects the macro
of a pair and the address is {ur[2:0], uc[2:1], k[2:0]}.

The memories are listed below.

==========================  ========================  ========================================
bank                        macros                    contents
==========================  ========================  ========================================
copy bank                   6 x fakeram_256x128       three superblock copies, two macros each
source bank                 4 x fakeram_256x128       two source superblocks, two macros each
line bank                   8 x fakeram_256x128       three rows above the superblock row
coefficient rows            2 x fakeregfile_128x64    two rows of self-guided coefficients
==========================  ========================  ========================================

A line-bank word holds 4 columns by 3 rows of one plane (sample of row m
and column i in bits 40 m + 10 i + 9 : 40 m + 10 i, with m = 0 the top row).
Column group g of luma (columns 4 g to 4 g + 3) is in macro g mod 8 at
address g / 8, of U at 128 + g / 8 and of V at 192 + g / 8. A frame of 4096
columns fills the bank.

A coefficient word holds, for one position, the radius-1 pair (B in bits
17:0, A in bits 26:18), the radius-2 pair (B in 44:27, A in 53:45) and the
source sample of that position in bits 63:54. Luma positions use addresses
0 to 63, U 64 to 95 and V 96 to 127. The two regfiles hold alternate rows.

4.2 Copy rotation
-----------------

Three copies rotate. While superblock n + 1 is written into one copy,
superblock n is processed from the second, and the third holds n - 1, so
that the left edge of n is readable. The source bank is double-buffered.
When n has been processed, the bottom three luma and chroma rows of n - 1
are moved into the line bank, and the copy of n - 1 is then free for n + 2.
Moving them earlier would destroy the above-left context of n. For n in
column 0 of a superblock row other than the first, n - 1 is moved before n
starts instead, because n has no left context, and in a frame one
superblock wide n - 1 is the superblock directly above.

4.3 Cycle budget
----------------

Trials and restoration share one window step. A step takes
max(2, 8 / LANES) cycles on average, because the restoration units take two
cycles a sample. Trial k = 8 x step + preset runs on lane k mod LANES in
cycle floor(k / LANES) of the superblock, so a cycle's trials can straddle
two steps and trials take ceil(49,152 / LANES) cycles. Copy rotation, the
line-bank move, the self-guided flush and the record drain must stay under
700 cycles. At four lanes a superblock takes at most 13,000 cycles, which
loads the block to 75% at 4K30 (2,040 superblocks a frame, 30 frames a
second, 1.0625 GHz). Three lanes take 16,384 cycles for the trials and the
release uses at least four.

5 Units
=======

The RTL units and their functions are listed below.

=================  ===================================================================
unit               function
=================  ===================================================================
``dbk_ingress``    deblocked stream, framing check, word packing into the write copy
``src_ingress``    source stream, the same framing check, packing into the source bank
``dir_search``     direction and variance class of every unit on arrival, two tables
``copy_bank``      three copies (six macros), rotation, copy select and alignment
``line_bank``      above context (eight macros) and its update
``src_bank``       double-buffered source (four macros)
``pixel_window``   the 7 x 7 restoration window of the current and the next step
``cdef_engine``    trial dispatch to the lanes, the lanes and their sums
``cdef_lane``      one trial a cycle: 12-tap constrained filter and squared error
``cdef_accum``     per-preset sums of the lanes' errors, per unit and per plane
``wiener_corr``    pair sums and the 54 Wiener sums
``sgr_proj``       box sums, coefficients (two regfiles), filters and 15 projection sums
``stat_egress``    record assembly, output FIFO, AXI4-Stream master
``sb_sched``       superblock sequencing, copy rotation, framing agreement, slots
``ahb_regs``       registers on ``hclk``
``cfg_cdc``        configuration and status transfer between the clocks
``core_reset``     ``rst_n`` synchronizer, two further flip-flops, report to ``hclk``
=================  ===================================================================

The wrappers ``sram_256x128``, ``rf_128x64``, ``clock_gate``, ``sync_2ff`` and
``reset_sync`` hold the macros, the ICG cell and the synchronizers.

5.1 Step interface
------------------

``pixel_window`` presents the current step and the next one. Each carries
the fields below, with the prefix ``cur_`` or ``nxt_``.

===================  ======  ===========================================================
field                bits    meaning
===================  ======  ===========================================================
``valid``            1       the step is present
``index``            13      step number within the superblock, 0 to 6,143
``plane``            2       0 luma, 1 U, 2 V
``row``, ``col``     6 + 6   position in the plane, from the superblock's corner
``win``              490     w(dr, dc) of section 2.3, entry 7 (dr + 3) + (dc + 3), 10 bits each
``avail``            49      availability of each entry, same order
``src``              10      source sample at (row, col)
``in_frame``         1       row <= rhi and col <= chi
``rhi``, ``chi``     6 + 6   bounds of section 2.3 for this plane
``slot``             1       configuration slot of the superblock
``sb_parity``        1       parity of the superblock's sequence number (direction table)
===================  ======  ===========================================================

The window moves on ``step_advance``, a pulse that ``pixel_window`` forms
from the consumers' ready signals: ``cdef_step_done`` (every trial of the current
step has been issued), ``wiener_ready`` and ``sgr_ready`` (each has held the
current step for at least one cycle), and the absence of a stall from the
record FIFO. ``step_first`` marks the first cycle in which a step is
current.

5.2 Results
-----------

``cdef_accum`` pushes one word per unit and preset into the record FIFO as
soon as the unit's last chroma sample has been accumulated: bits 31:0 luma
error and 63:32 chroma error. Units finish in order within a strip, eight
cycles apart at two cycles a step. The plane errors, the Wiener sums and the
projection sums stay in their accumulators after the last step until
``stat_egress`` has read them, and the next superblock starts only then.

6 Clocks, resets and modes
==========================

6.1 Clocks and modes
--------------------

The core runs on ``clk`` and the register port on ``hclk``, the 400 MHz
fabric clock. The two clocks are asynchronous and have no phase relation.
The block has a functional mode and a scan shift mode, which differ in the
clock periods and in the pins held constant, as listed below.

=========  ===================  ==================  ================================
mode       ``clk`` period       ``hclk`` period     held pins
=========  ===================  ==================  ================================
``func``   941 ps (1.0625 GHz)  2.5 ns (400 MHz)    ``scan_en`` = 0, ``test_mode`` = 0
``shift``  5 ns (200 MHz)       5 ns (200 MHz)      ``scan_en`` = 1, ``test_mode`` = 1
=========  ===================  ==================  ================================

In functional use ``clk`` may run at any period of 941 ps or longer and
``hclk`` at any period of 2.5 ns or longer, with no ratio or phase relation
between them, because every crossing is a handshake or a synchronizer
(section 6.3). The counter copies are refreshed at most 4 ``clk`` cycles
plus 4 ``hclk`` cycles apart, and a read returns counters at most 4 ``clk``
cycles plus 8 ``hclk`` cycles old. The figures of the Amasya-CDEF
interface, section 3.2, hold at the ``func`` periods above, and with
``clk`` slower than that the copies are older.

6.2 Resets
----------

The core reset ``rst_n`` is asserted asynchronously. It clears the two
stages of a ``reset_sync`` at once, and the synchronizer releases on
``clk``. Two plain flip-flops follow, so that the assertion and the release
both reach the logic in step with ``clk``. Every register of the core domain
resets synchronously from this signal, because ASAP7 has no scan flip-flop
with an asynchronous reset. What the ports show during and after a core
reset is specified in the Amasya-CDEF interface, section 5.1.

The fabric reset ``hresetn`` is used directly as a synchronous reset of the
``hclk`` registers. AHB-Lite already releases it in step with ``hclk``, and
a synchronizer would hold the register port in reset for two cycles in which
a master may start a transfer. ``hresetn`` is therefore timed as data on
``hclk`` (section 7.2). The request flop, the shadow and the resend logic of
the configuration transfer are reset only by the core reset as seen on
``hclk``, so a fabric reset neither starts nor cuts a transfer (Amasya-CDEF
interface, section 5.2). A core reset can be shorter than an ``hclk``
period, so it is reported to ``hclk`` by a four-phase handshake that holds
the report until ``hclk`` has seen it. A reset that begins while the
previous report is being withdrawn is reported once that has ended
(Amasya-CDEF interface, section 5.1).

6.3 Clock-domain crossings
--------------------------

Every signal that crosses between the clocks uses one of the schemes below.

===========================  =====================  ======================================================
crossing                     direction              scheme
===========================  =====================  ======================================================
configuration transfer       ``hclk`` to ``clk``    toggle handshake, the shadow held until acknowledged
status counter copy          ``clk`` to ``hclk``    toggle handshake, the snapshot held until acknowledged
request and acknowledge      both                   ``sync_2ff`` on the receiving clock
core reset report            ``clk`` to ``hclk``    four-phase handshake, the report held until echoed
``rst_n``                    pin to ``clk``         ``reset_sync`` followed by two flip-flops
===========================  =====================  ======================================================

Data that crosses under a handshake is held stable from the request until
the acknowledge has returned, and it is never sampled before the
synchronized request. Every crossing path, and the path from ``rst_n`` into
the ``reset_sync``, carries ``set_max_delay`` of one core period (0.941 ns)
and ``set_false_path -hold``. No crossing has any other exception.

6.4 Scan
--------

Scan uses 16 chains. Chains 0 to 14 are on ``clk`` and chain 15 is on
``hclk``, so no chain changes clock and no lock-up latch is needed. The
``rst_n`` reset synchronizer is the only logic left out of the chains,
because its stages have an asynchronous clear. With ``test_mode`` at 1 the
core reset is taken straight from ``rst_n``, so that it stays controllable
without the synchronizer. No chain ends on the first stage of a
synchronizer. The clock gates take ``scan_en`` on their test
enable, so every gated branch is clocked during shift.

The chains are stitched twice. After global placement each ``clk`` chain
takes a strip of the core and runs north through the strip's west half and
back south through its east half, so that both of its ports sit at the
south edge.

Once the clock tree is built, and before hold is repaired, the chains are
stitched again along the tree's leaves. The ``clk`` flip-flops are grouped
by leaf net, and the leaves, taken west to east by centroid, are dealt to
the 15 ``clk`` chains in the order of their ``scan_in`` pins, each chain
taking whole leaves up to an equal share. A chain then walks north through
the leaves of its west half and south through those of its east half, with
the flip-flops of one leaf together in 10 um row bands. The ``hclk`` chain
is ordered in the same way. A hop inside one leaf sees no skew, only its
own wire, while a hop between leaves can fail hold by the skew between
them. Run 19 leaves 2,659 of its 29,335 hops between leaves, where the
order of placement left 13,671 on run 18's tree.

7 Timing budgets
================

7.1 Corners and margins
-----------------------

Setup and hold are checked in both modes at both corners, with the margins
listed below.

==================================  ===============================================
item                                value
==================================  ===============================================
slow corner                         SS, 0.63 V, 100 C, maximum RC
fast corner                         FF, 0.77 V, 0 C, minimum RC
setup uncertainty                   28 ps on ``clk``, 75 ps on ``hclk``
hold uncertainty                    8 ps on both clocks
on-chip variation                   5% on cells and wires
SRAM macro derate                   10% on the fakeram and fakeregfile arcs
port driver                         BUFx4_ASAP7_75t_R
port load                           10 fF
==================================  ===============================================

The macro views exist only at the typical corner, and both corners use them
with the 10% derate. It slows the clock-to-output arcs for setup, speeds them
for hold, and widens the setup and hold windows, so the 50 ps windows of
``fakeram_256x128`` are timed as 55 ps in both modes. Every figure that rests
on a macro arc is therefore an estimate, and it is marked as such wherever it
is reported.

7.2 Port budgets
----------------

Each interface gives the neighbouring block the share of the cycle listed
below, as an input delay on the block's inputs and as an output delay on its
outputs. The minimum input and output delay is 0 in every case.

========================  ===================  ===========  ============  ==============
ports                     clock                input delay  output delay  internal share
========================  ===================  ===========  ============  ==============
``dbk_*``                 ``clk``              375 ps       375 ps        538 ps
``src_*``                 ``clk``              470 ps       470 ps        443 ps
``stat_*``                ``clk``              425 ps       425 ps        488 ps
``ahb_*``                 ``hclk``             1.1 ns       1.1 ns        1,325 ps
``hresetn``               ``hclk``             1.1 ns                     1,325 ps
every port in ``shift``   its chain's clock    2.0 ns       2.0 ns
========================  ===================  ===========  ============  ==============

The budgets are counted from the mean arrival of the clock at the block's
flip-flops, not from the clock pin, in both directions, so the insertion
delay gives no credit. The internal share is the period less the budget and
the setup uncertainty. It must cover the logic and wires, the setup time or
clock-to-output delay of the port flip-flop, and that flip-flop's offset
from the mean arrival.

``hresetn`` is timed as data in ``func`` with the input delay of the AHB
inputs. The locked sign-off limits give it the same 1.1 ns budget, so the
sign-off port check covers it. ``rst_n`` is covered by the crossing rule of
section 6.3. In ``func`` the test pins are held and get only a drive and a
load.

7.3 Copy read
-------------

The one path that must close in a single cycle is a read of a superblock
copy into the window registers, through copy select and alignment. The
budget of the logic on it is derived below for the slow corner.

========================================================================  ==========
item                                                                      ps
========================================================================  ==========
clock period                                                              941
setup uncertainty                                                         -28
macro clock to output, 218 ps typical with the 10% derate                 -240
setup of the window register                                              about -30
variation on the unshared clock paths, 5% of about 100 ps on each side    about -10
remaining for wires, copy select and alignment                            about 633
the same before the 5% late derate                                        about 603
========================================================================  ==========

The figure is an estimate, because it rests on the typical-only macro view.
It assumes that the copy macros and the window registers are balanced on one
branch of the tree. A lead of the macro clock adds to the budget, and a lag
must be taken from it. ``pixel_window`` is placed against the copy bank for
this path. Line-bank and source-bank reads are addressed one cycle ahead and
are registered beside their banks, so each has a full cycle into that
register and another to the window. No path has a multicycle exception.

8 Floorplan
===========

8.1 Core size
-------------

The core size follows from the macro area and the estimated cell area, as
derived below. The standard cells are taken as about 50,000 at an average of
0.18 um2, figures that the first synthesis will replace.

=====================  =========  ================  ===========
item                   count      size (um)         area (um2)
=====================  =========  ================  ===========
fakeram_256x128        18         16.72 x 84.00     25,280.6
fakeregfile_128x64     2          8.36 x 33.60      561.8
macros                 20                           25,842.4
standard cells         50,000     0.18 um2 each     about 9,000
total                                               about 34,840
=====================  =========  ================  ===========

At 52% utilization, counting standard cells and macros, the core needs about
67,000 um2. At 1.6:1 this is 327 um wide and 205 um high (67,035 um2),
snapped to the row and site grid. The macros take about three times the
area of the logic. The outline is set again at RTL freeze from the measured
cell area and is fixed from then on.

The first synthesis of the whole RTL measured about 150,000 cells and
20,300 um2 of standard cells, so the logic is about as large as the macros
(run records 01 and 04). The first routed design (run 05) holds 27,710 um2
of standard cells, fill aside. With the macros this is 53,552 um2, which at
52% and 1.6:1 gives the outline that was fixed at RTL freeze:

===========  =====================  ===========================
item         size                   grid
===========  =====================  ===========================
core         406.134 x 253.800 um   7,521 sites by 940 rows
die          408.294 x 255.960 um   1.08 um margin on each side
===========  =====================  ===========================

8.2 Macro banks
---------------

The macros are placed in four banks, close to the logic that reads them, as
listed below with the core's lower-left corner as origin. A fakeram has
all its pins on its west edge in R0, with the clock, enable and address
pins in the top 6 um.

==================  =================  ======================================  ==========================================
bank                macros             place                                   orientation and pins
==================  =================  ======================================  ==========================================
copy bank           6 x fakeram        west, 3 columns by 2 rows, x 0 to 72    lower row MY, upper row R180, pins east
line bank           8 x fakeram        north, four facing pairs with 12 um     left of each pair MY, right R0,
                                       channels, x 117 to 311                  read data pins down
source bank         4 x fakeram        east, 2 columns by 2 rows, 50 um wide   lower row R0, upper row MX, pins west
coefficient rows    2 x fakeregfile    south centre, beside ``sgr_proj``       facing each other
==================  =================  ======================================  ==========================================

Each two-row bank keeps a channel of about 21 um between its rows, and the
clock and address pins of both rows face that channel. Every macro has a
2 um halo. Narrow channels carry a soft placement blockage, so that the
placer leaves room for hold buffers at the macro inputs. The source bank is
50 um wide, not the 39 um of two macros and a narrow gap, because the pins
of its east column face the back of the west column, and a 5.6 um gap left
too little room for their wires and hold buffers. The pairs of the line
bank stand back to back with only their halos between them, which leaves
end channels of about 45 um towards the copy and source banks. The pin
edges of the copy bank's upper row and of the source bank's west column
face these channels, and the source pins enter through the eastern one.
With 8 um channels there (run 05), global routing overflowed at both ends
of the line bank.

A fakeram's read data pins lie at the end of its pin edge opposite the
control pins. In the line bank they face down, so that the read registers
and the gather of all four pairs sit at the bank's south edge, next to the
window logic that takes the gathered word. The pair channels carry a soft
blockage that admits cells at the full placement density, which lets the
240 read registers of a pair stand beside their pins (88 um2 of the
277 um2 in the lower 35 um of an 8 um wide channel). With the read data at the
top (run 06), the read registers were pushed into the end channels, all 960
read bits crossed the neighbouring macros on M6, the only horizontal layer
above them, and global routing overflowed there. The write data, address,
enable and clock pins of the line macros now sit 39 to 84 um up each pin
edge, so the 130 write nets of a macro cross the macros beside it on M6,
as the read data did before, but with a sixth of the read data's count.
Their setup has more than 500 ps of margin. The clock pin is at the closed
north end of each channel, and its leaf buffer stays within 20 um of it.

Logic is guided, not fenced. ``dbk_ingress``, ``dir_search`` and ``pixel_window`` sit east of
the copy bank, the lanes in the centre, and restoration and record assembly
east of the lanes. ``src_ingress`` sits below the source pins, and the
registers and the crossings are at the south edge.

8.3 Pins
--------

The ports are placed on the edges below, facing the logic that serves them.

======  ==================================================  =====  =============================================
edge    ports                                               pins   place
======  ==================================================  =====  =============================================
west    ``dbk_*``                                           71     in the copy bank's channel
north   ``src_*``                                           71     between the line bank and the source bank
east    ``stat_*``                                          68     in the source bank's channel
south   ``ahb_*``, ``scan_*``, ``test_mode``, ``hclk``,     124    ``clk`` and ``rst_n`` at the centre
        ``hresetn``, ``clk``, ``rst_n``
======  ==================================================  =====  =============================================

8.4 Routing layers
------------------

Signals use M1 to M7, and M8 and M9 carry only power. M7 runs vertically on
a 0.064 um pitch, and every third M7 track is left to chip buses that cross
the core. Each reserved track is covered by a 0.032 um obstruction, which
gives the reserved tracks a 0.192 um period and leaves 0.160 um of clear
space between them. That space holds exactly two single-width wires
(0.032 um) with their 0.032 um spacing, and the block's M7 wires use only
those tracks.

No non-default rule is used on M7. The next legal M7 width is 0.160 um, and
any wire wider than 0.032 um needs 0.072 um spacing, so a wide or spaced M7
wire would reach a reserved track. The clock tree uses no non-default rule
on any layer, and its nets are routed on M4 to M7 like the others.

8.5 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps over the cells and the
macros, and an M8 and M9 mesh whose M9 straps are the block's supply pins.
The via stacks from M6 to M8 land on single-track M7 pads on free tracks, so
the strap positions follow the 0.192 um period of the reserved tracks.

Static IR drop must stay within 3% on each rail (18.9 mV at 0.63 V), with
the macro power taken as below. The standard-cell power comes from the
activity of the sustained workload run.

=====================  =====  ========  ========
macro                  count  each      total
=====================  =====  ========  ========
fakeram_256x128        18     5 mW      90 mW
fakeregfile_128x64     2      2 mW      4 mW
all macros             20               94 mW
=====================  =====  ========  ========

The macros alone draw about 149 mA at 0.63 V.

9 Clock tree
============

One tree from ``clk`` reaches every core flip-flop and all 22 macro clock
pins (``clk`` of the 18 fakerams, ``rclk`` and ``wclk`` of each
fakeregfile). ``hclk`` has its own small tree for the 405 registers at the
south edge. Both trees must meet the limits below at the slow corner.

=========================================================  ===================================
item                                                       limit
=========================================================  ===================================
skew, macro clock pins included                            80 ps
insertion delay from the clock pin                         350 ps
lead of a macro clock pin over its launching flip-flops    0 to 20 ps
clock slew at a register or macro clock pin, typical       60 ps
hold buffers                                               under 10% of standard-cell area
SLVT cells                                                 at most 32% of cells
=========================================================  ===================================

9.1 Structure
-------------

The tree is designed from its leaves up. Every sink hangs on a leaf
driver. The leaf drivers of the registers, clock gates and leaf buffers,
all stand at the same depth, so the tree needs no delay chains to balance
gated against ungated branches. Macro leaf buffers hang one level higher,
on their taps, and those with delay buffers in front of them stand one
or two levels deeper than that (macro leaves, below).

* Gated leaves. The RTL has 384 clock gates on ``clk``, and many of them
  enable registers spread over a bank or a row of windows. Before the tree
  is built, the sinks of each gate are split by placement into clusters of
  at most 14 sinks, and clusters wider than 30 um (half perimeter) are
  halved again down to six sinks. The gate is cloned once for each cluster
  beyond the first. Each copy keeps the enable and test enable of the
  original and is placed at its cluster's centroid, so a gate drives its
  registers directly. Gates are ICGx3 SLVT cells.
* Ungated leaves. The ungated registers are clustered the same way, and
  each cluster gets a BUFx3 SLVT leaf buffer, whose delay matches the gate's
  within 1 ps from 8 to 24 fF of load.
* Macro leaves. Each macro clock pin gets a leaf buffer of its own, placed
  halfway between the pin and the registers that drive the macro inputs,
  but no more than 8 um from the pin. The leaf wire alone drives the
  25 fF pin, and 20 um of it left 77 to 83 ps of clock slew at the line
  macros. After the build the buffer is sized so that the pin leads the mean
  arrival of those registers by about 10 ps, the middle of the 0 to 20 ps
  window; a buffer that cannot reach 5 ps at its largest size hangs one
  level higher if that brings it nearer the window. On the routed
  database, the ECO stage gives each macro buffer the threshold-voltage
  flavour of its cell (the same layout) whose lead lies nearest 10 ps.
  Where no flavour brings the lead inside 3 to 17 ps, the buffer steps
  through the next sizes of BUFx12, BUFx16f and BUFx24 in the direction
  needed. A buffer that still leads by more than 17 ps gets one or two
  delay buffers in front of its input (BUFx2 or BUFx3 in RVT, BUFx2 in
  LVT, BUFx2 or BUFx4f in SLVT, about 6 to 23 ps each at SS), chosen for
  the lead nearest 10 ps. The macro buffer still drives the pin, so its
  clock slew does not change. A choice must keep the pin's clock slew at
  SS within 60 ps. A resized buffer and a delay buffer are legalized, and
  their clock nets are routed again with the ECO stage's other nets.
* Insertion delay on the routed database. Before the leads, the ECO stage
  sizes up the clock cells above the latest registers one step a round,
  from the H-tree node above their tap down to the gate or leaf buffer,
  until no register arrives later than 342 ps at SS, 8 ps under the
  limit. Each round keeps the change that most lowers the sum of the
  registers' latencies over 342 ps, because many gates end within a
  picosecond of each other.
* Root and upper tree. A BUFx12 SLVT root buffer stands at the ``clk`` pin
  at the centre of the south edge. Above the leaf drivers the flow draws
  an H-tree of its own (below). With ``CLOCK_HTREE=0`` the tree builder
  instead makes an H-tree from the root to the leaf drivers only, with
  BUFx4, BUFx8 and BUFx12 SLVT buffers, a buffer at least every 100 um and
  no non-default rule; the leaf nets are excluded from its build.

The flow draws the levels above the leaf drivers itself
(``flow/clock_htree.tcl``, ``CLOCK_HTREE=1``, the default since run 17): a
binary H-tree from the centre of the leaf region (without its outer 1% on
each side) down to 64 taps on an 8 x 8 grid. A tap stands at the centroid
of its loads and each node above at the midpoint of its two children, so
that the two wires of a node are equal (BUFx24 where the children are
over 60 um from it, BUFx16f over 30 um, else BUFx12). Under each BUFx12
tap, BUFx8 cluster buffers drive at most six leaf drivers within 25 um.
Macro buffers hang on their taps, one level above the register leaves,
and are sized from BUFx12 in RVT, LVT and SLVT to BUFx16f and BUFx24 in
SLVT. The builder then makes only the tree of ``hclk``. Run 17's routed
trial of this tree met skew (71.3 ps), insertion (347.8 ps) and every
macro lead (1.4 to 18.2 ps) at SS, and run 18 (release 1.0) met them on
its final database after one clean ``make signoff`` (71.3 ps, 347.8 ps,
1.4 to 18.1 ps), with sign-off's clock slew at TT at 46.4 ps. Run 20
(release 1.1), with the scan chains along the leaves and two macro buffers
resized on the routed database, met them with 70.1 ps, 344.8 ps and leads
of 3.3 to 16.2 ps. Run 21, with macro buffers within 8 um of their pins,
read leads of up to 40.7 ps and an insertion delay of 357.8 ps at SS on
its routed database. Run 22 (release 1.2) took that database through the
ECO stage with the insertion step and the delay buffers (15 clock cells
sized up, eight delay buffers at seven macros) and met every figure on its
final database: skew 66.2 ps, insertion 344.1 ps, leads of 0.7 to
18.8 ps, and clock slew at TT of 46.2 ps at the registers and at most
31.5 ps at the macro clock pins. With ``CLOCK_HTREE=0`` the builder makes
the upper tree as described above (runs 07 to 16).

Cloning spreads each gate's enable net over its clusters (the gate of the
next window's registers has about 50 copies over 290 um of half
perimeter). Design repair after the build buffers these nets, and the
enable check of every copy is a setup path that sign-off times like any
other.

The levels and their delays at SS are given below for the builder's
tree, as planned. Insertion delay is counted from the ``clk`` port and
includes the delay of the port's driving cell into the root buffer. The
drawn H-tree has ten cells from the port to a register (root, six H-tree
levels, tap, cluster buffer and leaf driver); routed in run 17, its latest
sink read 347.8 ps at SS.

=====  ===================================  ===========================  ============
level  cell                                 load                         delay, SS
=====  ===================================  ===========================  ============
0      port driver into the root buffer     short wire at the pin        about 25 ps
1      root buffer, BUFx12, at the pin      trunk to the core centre     about 60 ps
2      H-tree buffer, BUFx12                2 to 4 branches, 60 um       50 to 70 ps
3      H-tree buffer, BUFx12                8 branches, 35 um            45 to 70 ps
4      branch buffer, BUFx12                5 to 29 clusters, 20 um      35 to 90 ps
5      cluster buffer, BUFx8                2 or 3 leaf drivers          25 to 40 ps
6      leaf driver, ICGx3 or BUFx3          up to 14 sinks, 30 um        15 to 40 ps
=====  ===================================  ===========================  ============

The design target is 300 ps from the port, which leaves 50 ps for routing
and on-chip variation. The levels above add to about 250 to 395 ps, so the
target holds only where the upper levels stay near the low end. Most of
each upper level's delay is wire, because the long clock nets run partly on
M2 to M4.

9.2 Skew budget
---------------

The 80 ps budget is divided by source as below. The macro lead counts in
full, because the macro clock pins are sinks of the skew figure.

=============================================  ============
source of skew                                 budget
=============================================  ============
H-tree, unequal branch loads and wires         25 ps
cluster and leaf buffers, load spread          15 ps
leaf nets, sink wire spread                    10 ps
macro lead, 0 to 20 ps                         20 ps
routing and on-chip variation                  10 ps
=============================================  ============

The fast corner keeps most of the skew of the slow corner (about 0.9 of
it), so hold is planned with the skew at FF, not a scaled-down figure.

9.3 Macro clock pins and hold
-----------------------------

A lead of the macro clock over the flip-flops that drive the macro inputs
eases hold at those inputs, but more than 20 ps would eat into the skew
budget of the flip-flops. The lead is measured at both corners. The macro
views ask for 50 ps of input hold, so hold is closed with buffers. Up to
three small hold buffers per macro input are budgeted, as derived below.

=====================================================================  ============
item                                                                   value
=====================================================================  ============
driven inputs of one fakeram (enable, write, 8 address, 120 data)      130
inputs of one fakeregfile (2 enables, 14 address, 64 data, 64 mask)    144
macro inputs, 18 fakerams and 2 fakeregfiles                           2,628
hold buffers at three per input                                        7,884
area at 0.27 x 0.27 um each                                            575 um2
share of about 23,000 um2 of standard cells                            about 3%
=====================================================================  ============

Register-to-register hold paths need buffers too. A scan hop between
leaves sees the skew between them, and inputs from the ports see the port
budgets. The remaining 7% of cell area (about 1,600 um2, some 22,000 small
buffers) covers them. Scan chains stitched in placement order needed most of
it (run 18: 23,189 hold buffers, 6.7% of cell area). Ordered along the
leaves (section 6.4), they leave few hops between leaves, and run 19 needed
1,546 hold buffers (0.5%), run 20 1,512 (0.5%) and run 22 1,602 (0.5%), counted with those of
the ECO stage.

9.4 Reports
-----------

Every full run reports the figures below, and the clock report is handed
over with the block.

* arrival at each of the 22 macro clock pins and at the flip-flops that
  launch into and capture from that macro, at both corners
* the lead of each macro clock pin over its launching flip-flops
* skew and insertion delay, macro clock pins included
* clock slew at the sinks at SS, FF and TT, judged at TT, with each macro
  clock pin listed and judged by itself
* the number and area of hold buffers, and their share of cell area
* the share of SLVT cells

10 Throughput
=============

A superblock is 6,144 steps (4,096 luma and 2 x 1,024 chroma samples), and
the restoration units take two cycles a step, 12,288 cycles. The 49,152
trials of a superblock (eight presets per step) take ceil(49,152 / LANES)
cycles. The larger of the two sets the superblock time, and copy rotation,
the line-bank move, the self-guided flush and the record drain add at most
700 cycles.

A 4K frame (3840 x 2160) is 60 x 34 = 2,040 superblocks, because the last
superblock row holds 48 of its 64 rows and is stepped whole. At 30 frames a
second this is 61,200 superblocks a second. The load on the 1.0625 GHz clock
follows for each number of lanes, as listed below.

=====  ============  ========================  ==========================  ============
LANES  trial cycles  cycles a step (average)   superblock cycles with 700  load at 4K30
=====  ============  ========================  ==========================  ============
3      16,384        2.67                      17,084                      98.4%
4      12,288        2                         12,988                      74.8%
5      9,831         2                         12,988                      74.8%
6      8,192         2                         12,988                      74.8%
7      7,022         2                         12,988                      74.8%
8      6,144         2                         12,988                      74.8%
=====  ============  ========================  ==========================  ============

Above three lanes the restoration units set the step time, so lanes beyond
four raise only the area. Three lanes carry 4K30 only at 98% load and miss
the 13,000-cycle figure, which is why the release uses four. The sustained
workload run of the testbench measures the mean number of cycles per
superblock over its steady-state superblocks, with both inputs at full rate
and ``stat_tready`` held at 1. It must show at most 13,000.
