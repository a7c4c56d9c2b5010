==============================
Amasya-CDEF interface
==============================

1 Ports
=======

All stream ports run on ``clk`` and the register port on ``hclk``. The two
clocks are asynchronous. The ports are listed below.

=========================  =====  ======  ==================================================
port                       dir    width   function
=========================  =====  ======  ==================================================
``clk``                    in     1       core clock, 941 ps
``rst_n``                  in     1       core reset, active low, asynchronous assertion
``hclk``                   in     1       fabric clock, 2.5 ns
``hresetn``                in     1       fabric reset, active low, synchronous release
``dbk_tdata``              in     64      deblocked samples, four a beat
``dbk_tvalid``             in     1
``dbk_tready``             out    1
``dbk_tlast``              in     1       last beat of a superblock
``dbk_tuser``              in     4       bit 0 first beat of a frame, bits 3:1 frame tag
``src_tdata``              in     64      source samples, four a beat
``src_tvalid``             in     1
``src_tready``             out    1
``src_tlast``              in     1
``src_tuser``              in     4       as ``dbk_tuser``
``stat_tdata``             out    64      record beats
``stat_tvalid``            out    1
``stat_tready``            in     1
``stat_tlast``             out    1       last beat of a record
``stat_tuser``             out    1       first beat of a record
``ahb_hsel``               in     1       AHB-Lite subordinate
``ahb_haddr``              in     12
``ahb_htrans``             in     2
``ahb_hwrite``             in     1
``ahb_hsize``              in     3
``ahb_hwdata``             in     32
``ahb_hready``             in     1
``ahb_hreadyout``          out    1       always 1, no wait states
``ahb_hresp``              out    1       always 0 (OKAY)
``ahb_hrdata``             out    32
``scan_en``                in     1       scan shift enable, 0 in functional mode
``test_mode``              in     1       1 in every test mode
``scan_in``                in     16      chain inputs, 0 to 14 on ``clk``, 15 on ``hclk``
``scan_out``               out    16      chain outputs
=========================  =====  ======  ==================================================

2 Input streams
===============

2.1 Beats
---------

Both inputs carry each superblock in 1,536 beats. The 64 units come in
raster order, and each unit in 24 beats. Beats 0 to 15 are luma, row b / 2,
columns 4 (b mod 2) to 4 (b mod 2) + 3. Beats 16 to 19 are U rows 0 to 3 and
beats 20 to 23 are V rows 0 to 3, each a whole row of four samples. Sample i
of a beat (i = 0 to 3) is in bits 16 i + 9 : 16 i. It lies in column
4 (b mod 2) + i of a luma row and in column i of a chroma row. The other
bits should be zero and are ignored.

``tlast`` is 1 on the last beat of every superblock and 0 elsewhere.
``tuser[0]`` is 1 on the first beat of the first superblock of a frame and
0 elsewhere. ``tuser[3:1]`` on that beat is the frame tag, which the sender
increments by one (modulo 8) from frame to frame, and is ignored on other
beats.

2.2 Framing check
-----------------

Each input checks its own framing. A superblock is exactly 1,536 beats,
``tlast`` is set on its last beat only, and ``tuser[0]`` is set on the
first beat of the first superblock of a frame only. The number of
superblocks of a frame follows from the frame size of its configuration.

The two inputs start a frame together. Each input holds up to two beats
behind its port, so the first beat of a frame is accepted at the port and
then waits at the head of the input. The frame starts in the cycle in which
both inputs hold a frame start with equal tags, a frame slot is free and
there is room for its first superblock. A frame slot is free once the frame
two before has been processed, so a frame can wait at the heads of the
inputs for up to one superblock's processing time. FRAME_COUNT counts frames
in the cycle in which they start. When the tags differ, one input discards that frame
and the comparison is made again at its next frame start. The deblocked
input discards when the source tag minus the deblocked tag, modulo 8, is 1
to 4, and the source input discards otherwise. Each such discard increments
the frame tag mismatch counter.

A framing mismatch ends the frame on both inputs. Let e be the first
superblock of the frame in which either input found a mismatch. Superblocks
before e are received whole on both inputs and processed as usual,
superblock e is replaced by an error record (section 4.3), and each input
then discards beats up to its next frame start. An input that is still
receiving a superblock before e completes it first. A beat with
``tuser[0]`` = 1 that caused a mismatch is kept as the next frame start.
The framing mismatch counter counts error records.

Where a frame start is expected and a beat comes without ``tuser[0]``, the
input discards beats up to its next frame start and the framing mismatch
counter is incremented once for each input on which this happens. No record
is produced, because no frame has started. The count is made once the frame
has ended on both inputs without a framing mismatch. If the other input
finds a framing mismatch in that frame, only the error record is counted,
whichever of the two was met first.

Beats discarded after a core reset, a tag mismatch or a framing mismatch are
not counted.

3 Registers
===========

3.1 Access
----------

The register port is an AHB-Lite subordinate with no wait states and an
OKAY response to every transfer. Byte, halfword and word writes update the
addressed byte lanes. A read returns the register as it stands after every
earlier write, including a write in the directly preceding transfer.
Addresses not listed read as zero and ignore writes. Fields not listed read
as zero.

3.2 Map
-------

The registers are listed below. The configuration registers (0x010 to 0x03C)
take effect only through a commit.

=======  ================  ======  ========  =================================================
offset   name              access  reset     fields
=======  ================  ======  ========  =================================================
0x000    ``ID``            RO      constant  [31:16] 0xCDEF, [15:0] LANES (4)
0x004    ``CONTROL``       WO      0         [0] COMMIT: writing 1 starts a commit,
                                             reads as 0
0x008    ``STATUS``        RO      0         [0] BUSY: a configuration transfer is in flight
0x00C    ``ERRORS``        W1C     0         [0] REFUSED: a commit was written while BUSY
0x010    ``FRAME_SIZE``    RW      0x400040  [12:3] W / 8, [28:19] H / 8
0x014    ``DAMPING``       RW      0         [1:0] D - 3
0x018    ``SGR``           RW      0         [11:0] s2 (radius 2), [27:16] s1 (radius 1)
0x020    ``PRESET0``       RW      0         [3:0] luma primary, [5:4] luma secondary code,
                                             [11:8] chroma primary, [13:12] chroma secondary code
0x024    ``PRESET1`` ...   RW      0         as ``PRESET0``, up to ``PRESET7`` at 0x03C
0x040    ``COMMIT_FRAME``  RO      0         [15:0] frame that first used the last commit,
                                             [31] a commit has taken effect since core reset,
                                             [15:0] reads 0 while [31] is 0
0x044    ``FRAME_COUNT``   RO      0         [15:0] frames started since core reset
0x048    ``RECORD_COUNT``  RO      0         [31:0] records sent since core reset
0x04C    ``MISMATCHES``    RO      0         [15:0] framing mismatches, [31:16] tag mismatches
=======  ================  ======  ========  =================================================

A FRAME_SIZE field of 0 or above 512 units is processed as 512 (4096
samples). FRAME_COUNT and the MISMATCHES fields count modulo 65,536 and
RECORD_COUNT modulo 2^32. RECORD_COUNT counts a record, an error record
included, once its last beat has been taken.

Registers 0x040 to 0x04C are copies of core counters, refreshed every 3 to
5 ``hclk`` cycles at the rated clocks (941 ps and 2.5 ns). A read returns counters sampled at
most 9 ``hclk`` cycles before the end of its data phase, at the rated
clocks. Each read returns one consistent copy, and the counters of one copy
were sampled in the same core cycle. A fabric reset clears the copies, and
they show the core counters again after the next refresh. While the core is
in reset the copies are not refreshed and hold the values of the last
refresh before it.

3.3 Commit
----------

Writing COMMIT = 1 while BUSY is 0 copies registers 0x010 to 0x03C into a
shadow and sends the shadow to the core. BUSY stays 1 until the core has
taken it. While ``clk`` runs, BUSY returns to 0 at most 4 ``clk`` cycles
plus 3 ``hclk`` cycles after the ``hclk`` edge that ends the commit's data
phase, which is 2 to 4 ``hclk`` cycles at the rated clocks. A commit
written while BUSY is 1 is refused and sets ERRORS.REFUSED. The shadow
changes only at the start of a transfer, so register writes after a commit
never reach that commit.

The core keeps the last configuration that it received as pending. When a
frame starts the pending configuration is copied into frame
slot (frame number modulo 2), and every stage uses the slot of the
superblock it works on.
A configuration that the core receives in or before the cycle in which a
frame starts (section 2.2) applies to that frame. COMMIT_FRAME then gives
the frame number. Firmware that commits the configuration of frame n + 1
only after FRAME_COUNT shows that frame n has started can rely on it.

4 Records
=========

4.1 Framing
-----------

Every superblock gives one record of 614 beats. ``stat_tuser`` is 1 on the
first beat and ``stat_tlast`` on the last. A receiver that sees ``stat_tuser``
before ``stat_tlast`` drops the record it was collecting, which happens
only after a core reset.

4.2 Beats
---------

The beats of a record are listed below. Signed sums are 64-bit two's
complement. Unsigned sums are zero-extended.

==========  =====================================================================
beat        contents
==========  =====================================================================
0           header: [15:0] sx, [31:16] sy, [47:32] frame number, [50:48] frame tag,
            [56] error, [57] configuration slot, other bits 0
1 to 8      beat 1 + ur: unit (ur, uc) in bits 8 uc + 7 : 8 uc, as [7] inside the
            frame, [6:3] variance class, [2:0] direction; zero outside the frame
9 to 520    beat 9 + 64 ur + 8 uc + p: unit (ur, uc), preset p, [31:0] luma error,
            [63:32] chroma error
521 to 544  beat 521 + 8 P + p: plane P (0 luma, 1 U, 2 V), preset p, plane error
545 to 598  beat 545 + 18 P + 9 D + m: plane P, direction D (0 horizontal,
            1 vertical), m = 0 to 5 for u1u1, u1u2, u1u3, u2u2, u2u3, u3u3 and
            m = 6 to 8 for u1t, u2t, u3t
599 to 613  beat 599 + 5 P + m: plane P, m = 0 to 4 for H22, H21, H11, C2, C1
==========  =====================================================================

The frame number counts frames started since the core reset, from 0, modulo
65,536.

4.3 Error record
----------------

An error record is one beat with ``stat_tuser`` and ``stat_tlast`` both 1.
It is the header of the superblock in which a framing mismatch was found,
with the error bit set.

5 Resets
========

5.1 Core reset alone
--------------------

``rst_n`` is taken through a ``reset_sync`` and two further flip-flops, so
that both its assertion and its release reach the logic in step with
``clk``, within four cycles. While the core is in reset, ``dbk_tready``,
``src_tready`` and ``stat_tvalid`` are 0. A record cut by the reset is not
completed.

The registers keep their values. After the release the register side sends
them to the core, as for a commit. It takes the registers at the first
``hclk`` edge after the core reset report has cleared on ``hclk``. This
edge comes at most 6 ``clk`` cycles plus 4 ``hclk`` cycles after
``rst_n`` rises, which is 4 to 7 ``hclk`` cycles at the rated clocks,
after a core reset of at least 8 ``hclk`` cycles that begins at least 14
``clk`` cycles plus 15 ``hclk`` cycles (51 ns at the rated clocks) after
the previous one ended, and after one of at least 12 ``hclk`` cycles
however soon it begins. A write that completes before that edge is in the
resend, and a later one is not.

The report of a core reset to ``hclk`` rises only once the previous
report has been withdrawn. For a core reset that begins at least 14
``clk`` cycles plus 15 ``hclk`` cycles after the previous one ended, BUSY
reads 1 from the time the reset is seen on ``hclk``, at most 5 ``clk``
cycles plus 3 ``hclk`` cycles after ``rst_n`` falls (3 to 5 ``hclk``
cycles at the rated clocks), until that resend has been taken, so a
commit written in that time is refused. A core reset that begins sooner
is seen on ``hclk`` up to 7 ``clk`` cycles plus 8 ``hclk`` cycles after
``rst_n`` falls (26.6 ns, under 11 ``hclk`` cycles at the rated clocks).
BUSY can read 0 from the fall of ``rst_n``, or from the end of the
previous resend if that is later, until that time, for up to 5 ``clk``
cycles plus 3 ``hclk`` cycles (12.2 ns, under 5 ``hclk`` cycles at the
rated clocks). A commit written then is accepted and superseded by the
resend, which takes the registers as they then stand.

The inputs stay not ready until that configuration has arrived. Each input
then discards beats up to a frame start on its own stream, and sequencing
starts again at the first frame that starts on both. Counters and frame
numbers start again from zero. The discard after a core reset is not a
framing mismatch, and the resend counts as a commit for COMMIT_FRAME.

5.2 Fabric reset alone
----------------------

``hresetn`` is a synchronous reset of the ``hclk`` registers. It returns
them to their reset values, and the port accepts a transfer in the first
cycle after the release. The core and its streams carry on.

A configuration transfer in flight is not cut. The request, the shadow and
the resend logic are reset only by the core reset, so a transfer that had
started before ``hresetn`` completes and applies as a normal commit, and
BUSY reads 1 until it has. A fabric reset starts no transfer of its own.

5.3 Both resets
---------------

A core reset released while ``hresetn`` is asserted is resent once the
fabric reset has ended, and BUSY reads 1 until the resend has been taken.
The resend takes the registers 4 to 6 ``hclk`` cycles after the release of
``hresetn`` at the rated clocks, so it carries their reset values unless
they are written in those cycles.

6 Outcomes of meeting requests
==============================

The outcomes below are fixed wherever two requests can meet on one register
or resource.

========================================================  ==============================================
case                                                      outcome
========================================================  ==============================================
configuration arrives in the cycle in which a frame       applies to that frame
starts
configuration arrives after that cycle                    applies to the next frame
commit written while BUSY                                 refused, ERRORS.REFUSED set
register write in the transfer after a commit             changes the register, not the commit
read in the transfer after a write to the same register   returns the written value
status read while the core updates a counter              returns the earlier or the later copy, whole
both inputs hold a frame start, tags equal                the frame starts on both in the same cycle
both hold a frame start, tags differ                      the input that is behind discards its frame
framing mismatch inside a frame on both inputs in one     one error record, counted once
cycle
frame start missing on both inputs in one cycle           no record, counted once for each input (2)
frame start missing on one input, framing mismatch on     one error record, counted once
the other in that frame
core reset while a commit is in flight                    superseded by the resend after the release
fabric reset while a commit is in flight                  the commit completes and applies
core reset released while ``hresetn`` is asserted         resent after the fabric reset, BUSY 1 until then
========================================================  ==============================================
