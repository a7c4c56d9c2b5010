==============================
Amasya-CDEF design review
==============================

The plan was reviewed before any design work by readers who had no part in
writing it and who were given only the requirements and the plan. They
worked concrete cases through it step by step, recomputed its budgets and
reported only faults that they could show with a failing case. The plan was
fixed for each fault. A second reading of the corrected plan found faults
10 to 15. Fault 16 came up in the RTL and fault 17 in the first global
route. The clock tree of section 9 of the specification was read in the
same way, with a tree built on run 06's placement to measure against, and
gave faults 18 to 26. The turned line bank of run 07 (fault 17) was read
once more and gave faults 27 to 30. Any later change to the architecture is reviewed in the same way
and added here. The faults, their fixes and the tests or runs that cover
them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 14 6

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
     - status
   * - 1
     - With separate CDEF and restoration windows, the copies are read twice.
       In raster order a step needs 12 words of one macro in two cycles, and
       in column order a unit needs 208 reads in 128 cycles. A unit then
       takes about 352 cycles, 22,528 per superblock, which is a 130% load
       at 4K30.
     - serious
     - One ``pixel_window`` fetch keeps a rolling strip of 7 by 14 samples
       per plane and feeds CDEF (its centre 5x5) and restoration on the same
       pixel. A unit then needs about 102 reads, at most 68 of them on one
       macro in its 192 cycles.
     - bench run ``workload``, at most 13,000 cycles per superblock
     - passes, 12,430 cycles

   * - 2
     - In a frame 64 samples wide, superblock n-1 lies directly above n but
       is moved into the line bank only after n has been processed, so n
       reads rows from two superblocks up or stale data.
     - serious
     - For n in column 0, n-1 is moved into the line bank before n starts.
     - bench run ``narrow`` (64 x 128), checked against the model
     - passes

   * - 3
     - At three lanes, whole pixels per cycle give ceil(8/3) = 3 cycles a
       pixel, 18,432 cycles a superblock instead of 16,384, and a 110% load
       at 4K30. At five to seven lanes some lanes sit idle.
     - serious
     - Trial k = 8 x pixel + preset runs on lane k mod LANES in cycle
       floor(k / LANES). The window holds two pixels, and the per-preset
       sums are formed after the lanes.
     - ``workload`` case at LANES = 3 and LANES = 8, checked against the
       model, cycles per superblock printed
     - passes, 16,507 and 12,429 cycles

   * - 4
     - A two-stage synchronizer on ``hresetn`` keeps the register port in
       reset for two cycles after the release, while AHB-Lite lets a master
       start at once, so a write in the first cycle is lost. A commit in
       flight when ``hresetn`` falls is corrupted, and resetting the toggle
       request flop is itself a new request.
     - serious
     - The ``hclk`` domain uses ``hresetn`` directly as a synchronous reset,
       because AHB-Lite releases it in step with ``hclk``. The transfer
       logic is not reset by it (no. 12).
     - bench runs ``fabric_reset`` and ``reset_commit``
     - passes

   * - 5
     - A core reset in mid-frame restarts the positions at (0, 0) while the
       streams go on in mid-superblock. About 1,339 records of a 4K frame
       get wrong positions, the source stream stays 601 beats out of step,
       and a half-sent record runs into the next one.
     - serious
     - After a core reset each input discards beats up to a frame start on
       its own stream. ``stat_tuser`` marks the first beat of every record,
       so a receiver can drop a record cut by the reset.
     - bench run ``core_reset``
     - passes

   * - 6
     - The configuration is applied at a frame's first input beat while the
       last superblock of the previous frame is still filtered, so units 4
       to 63 of that superblock use the next frame's presets. A commit in
       the cycle of the frame start has no defined outcome.
     - serious
     - Two frame configuration slots. Every superblock carries its slot, a
       commit that reaches the core in or before the frame-start cycle
       applies to that frame, and COMMIT_FRAME reports the frame.
     - bench runs ``presets`` and ``commit_race``
     - passes

   * - 7
     - Only the deblocked input checks its framing. An early ``tlast`` on the
       source shifts every later source superblock by one beat, and a late
       source frame start pairs deblocked superblock k with source k-1, both
       without a flag.
     - serious
     - Both inputs make the same check (1,536 beats, ``tlast`` on the last
       beat only, ``tuser[0]`` on a frame's first beat only) and must start
       a frame on the same superblock. A mismatch gives an error record, and
       both inputs discard up to their next frame start.
     - bench runs ``framing_dbk`` and ``framing_src``
     - passes

   * - 8
     - A double-width M7 clock trunk needs 0.208 um of clear space, but only
       0.160 um lies between reserved tracks, and 0.064 um is not a legal M7
       width. A via pad of M5 strap width in an M5 to M8 stack also reaches
       a reserved track.
     - serious
     - No non-default rule on M7. The trunk runs on M5 or on single-width
       M7, the M7 via pads are single-track pads on free tracks, and the
       straps follow the 0.192 um period of the reserved tracks.
     - routed run with the M7 track check and the sign-off routing check
     - passes in run 06 (``make check-m7`` 7 of 7, sign-off routing 6 of 6);
       the M5 to M8 stacks still leave tall M6 pads, a DRC miss of run 06

   * - 9
     - A 40 ps lead of the macro clock over its flip-flops leaves 40 ps for
       the flip-flops' own spread, against about 84 ps seen for a gated
       trunk in ASAP7. At FF the lead falls to about 22 ps and does not
       close the macros' 50 ps input hold. The macros have 22 clock pins,
       not 20.
     - moderate
     - The lead is capped at 20 ps at SS. Up to three hold buffers per macro
       input are budgeted (about 7% of cell area), the stock tree builds the
       gated branches, and all 22 pins are reported.
     - clock report of every full run (skew, insertion delay, 22 macro pins,
       hold-buffer area)
     - run 05 after the tree: all 22 pins reported, lead at most 14.4 ps,
       hold buffers 7.6%; skew (169.5 ps) and insertion delay open

   * - 10
     - After a core reset or a framing error the two inputs can pair frames
       that are one apart, without a flag.
     - serious
     - A frame starts on both inputs in the same cycle, and the 3-bit
       frame tags on ``tuser[3:1]`` must match. The input that is behind
       discards its frame (interface, section 2.2).
     - bench runs ``frame_tags`` and ``core_reset``
     - passes

   * - 11
     - Padding samples outside the frame (rows 2160 to 2175 of the last
       superblock row at 3840 x 2160) were not stated as excluded from the
       statistics.
     - serious
     - The specification excludes samples outside the frame from every
       statistic, and units outside the frame report zero.
     - bench run ``odd_size`` (80 x 112 with random padding, 48 valid rows in
       the last superblock row)
     - passes

   * - 12
     - A fabric reset during a commit can start a transfer of its own and
       apply an abandoned commit.
     - serious
     - The request flop, the shadow and the resend logic are reset only by
       the core reset as seen on ``hclk``. A transfer in flight completes and
       applies, and new commits are refused while BUSY.
     - bench run ``reset_commit``
     - passes

   * - 13
     - The first frame after a core reset can run with the reset
       configuration.
     - serious
     - The inputs stay not ready until the configuration that is resent
       after the release has arrived.
     - bench run ``core_reset``
     - passes

   * - 14
     - ``hresetn`` is not timed in functional mode.
     - moderate
     - The constraints give ``hresetn`` a 1.1 ns input delay on ``hclk`` in
       ``func`` and time it as data. The locked limits give it the AHB-Lite
       budget of 1.1 ns, so the sign-off port check covers it.
     - sign-off timing and port budget checks
     - passes in run 22

   * - 15
     - The asynchronous assertion of ``rst_n`` reaches synchronously reset
       logic and the ports.
     - serious
     - ``reset_sync`` is followed by two plain flip-flops, so the assertion
       and the release both reach the logic in step with ``clk``.
     - crossing check of sign-off, bench run ``core_reset``
     - passes (crossings on run 05's tree database)

   * - 16
     - A frame's first beat was to be accepted on both input ports in the
       same cycle. Each input holds two beats behind a registered
       ``tready``, and a combinational ``tready`` from ``tuser`` would be
       an input-to-output path with 1 ps left on the source interface
       (941 ps less 470 ps in and 470 ps out), so the ports can't give
       that guarantee.
     - moderate
     - A frame starts when both inputs hold a frame start with equal tags.
       FRAME_COUNT and the commit rule refer to that start, and firmware
       commits frame n + 1 only after FRAME_COUNT shows frame n
       (interface, sections 2.2 and 3.3).
     - bench runs ``commit_race``, ``framing_dbk``, ``frame_tags``
     - passes

   * - 17
     - The upper row of the copy bank (y 130 to 214 um) and the line bank
       (y 154 to 238 um) overlap in height, and copy macro 5's pin edge faces
       the back of line macro 0 across 8 um. In the east, the source bank's
       west pin edge faces the back of line macro 7 across 8 um, and the 71
       source pins sit over that gap and over line macro 7. Over a macro only
       M6 runs horizontally. Global routing of run 05 left an overflow of
       20,531, nearly all at these two places.
     - serious
     - The line-bank pairs stand back to back with only their halos between
       them, so both end channels widen to about 45 um, and the source pins
       lie over the eastern one. The outline fixed at RTL freeze (406.134 x
       253.800 um) adds room. The floorplan check holds the end channels to
       at least 40 um.
     - ``make check-floorplan``, global route of run 07 with no overflow
     - partly: overflow fell from 20,531 to 498 in run 06 (M6 over the
       western line-bank pairs, where the read data left the top of the
       bank). The line macros are turned so that their read data pins face
       down (specification 8.2), which gave no overflow on a trial placement.

   * - 18
     - The level table left out the port's driving cell, which the clock
       report counts. It drove 26 fF and 130 um of wire to a root at the core
       centre, 82 ps, and the latest sink arrived at 386 ps against 350 ps.
     - serious
     - A root buffer stands at the pin and drives the trunk, and the table
       counts from the port (specification 9.1).
     - clock report of run 07
     - open
   * - 19
     - Skew of the trial tree was 126 ps with the fitted wire model (87 ps
       with M5 wires), both extremes in line-bank hold registers spread from
       x 151 to 384 um, and the upper tree reached its cluster buffers over
       98 ps against a 30 ps budget.
     - serious
     - Small clusters are no longer split below six sinks, and the read
       registers are drawn into the line-bank pair channels (floorplan).
       The upper tree's balance is left to the builder, which is the
       remaining risk.
     - clock report of run 07
     - open
   * - 20
     - 16 of 22 macro pins lagged their launching registers, by up to 45 ps
       at SS and 39 ps at FF, because each macro buffer stood at its pin in
       the bank and the builder reached it by a branch of its own. The sizes
       spanned only 26 ps.
     - serious
     - Each macro buffer stands halfway between its pin and its launching
       registers, so that the tree reaches it among their leaves, and is
       then sized (specification 9.1). Lead is reported at both corners.
     - clock report of run 07
     - open
   * - 21
     - The scan-shift claim was wrong. At FF, 358 shift hops failed hold
       between leaves of different level-3 branches, 6 um apart and 51 ps
       apart in clock arrival.
     - moderate
     - The claim is removed, and such hops are repaired with hold buffers
       within the 10% budget (specification 9.3).
     - hold and hold-buffer share of run 07
     - open
   * - 22
     - Cloned gates spread an enable net to 54 pins over 290 um, with
       -726 ps of enable setup before repair, and 125 of 1,870 enables
       negative.
     - moderate
     - Design repair runs after the build and before timing repair
       (specification 9.1).
     - setup after the clock-tree stage of run 07
     - open
   * - 23
     - The skew budget added to exactly 80 ps with no margin for routing
       and on-chip variation, and assumed an FF/SS skew ratio of 0.7
       where 0.88 was measured.
     - moderate
     - The budget has a 10 ps margin line, and hold is planned with the
       skew at FF (specification 9.2).
     - clock report of run 07
     - fixed in the plan
   * - 24
     - The clock report estimated unrouted clock wires as M5 (19.3 ohm/um)
       where the fitted model gives 31.6 ohm/um, and the floorplan section
       still named a wide M5 rule for trunks that no script applies.
     - moderate
     - The report uses the flow's wire model, and the routing section says
       that clock nets use no non-default rule (specification 8.4).
     - clock report of run 07
     - fixed in the plan
   * - 25
     - 207 leaves drove 1 to 3 sinks, below the load range in which the
       gate and buffer delays match.
     - minor
     - Clusters are halved only down to six sinks.
     - clock report of run 07
     - fixed in the plan
   * - 26
     - The hold-buffer budget counted macro inputs only, while at FF 1,631
       register endpoints also failed hold, some at the deblocked input
       ports.
     - minor
     - The budget names register paths and ports and gives them the rest of
       the 10% (specification 9.3).
     - hold-buffer share of run 07
     - fixed in the plan
   * - 27
     - After the turn, every line macro's clock buffer was placed halfway to
       the registers that launch into it, whose centroid lies in the west
       end channel. All eight points fell inside macros, and the leaf wires
       to the clock pins at the closed ends of the channels came to 50 to
       112 um, 74 to 196 ps of slew against 60 ps and a lag of 20 to 60 ps.
     - serious
     - A macro clock buffer stays within 20 um of its pin
       (specification 9.1).
     - clock report of run 07
     - open
   * - 28
     - The pair channels admitted cells at 50%, which the placer scaled by
       its own 51% target to about 26%. The 240 read registers of a pair
       need 88 um2 of the 277 um2 beside the read pins, and 374 of 960 read
       registers ended outside their own channel, 120 of macro 1's up to
       105 um away beside macros 2 and 3.
     - serious
     - The pair channels admit cells at the full placement density
       (specification 8.2).
     - global route of run 07 with no overflow
     - open
   * - 29
     - With fault 27 the far line macros needed 70 to 100 ps more input hold
       at FF than three buffers give, and the hold table counted 138 inputs
       per fakeram where 130 are driven.
     - moderate
     - Fault 27's fix, and the table counts driven inputs
       (specification 9.3).
     - hold at FF of run 07
     - open
   * - 30
     - The plan said the line macros' control wires run up the channels.
       The write data, address and enables lie 39 to 84 um up the pin edge,
       and 130 write nets of the far macro cross its neighbours on M6.
     - minor
     - The text is corrected, and the write nets' setup margin (over 500 ps)
       and overflow are checked in the run.
     - global route of run 07
     - fixed in the plan

The status column gives the result of the bench runs in
``signoff run signoff/amasya_cdef.toml --only lock,design,bench`` and of
``make sim-lanes`` on the RTL of this revision, and of runs 05 to 07 and
run 22 where they are named.
