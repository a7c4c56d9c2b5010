==============================================================
Run 07: designed clock tree, turned line bank and grid stacks
==============================================================

Run 06 ended with a clock tree 736.9 ps deep and 249.5 ps of skew, hold
misses across the line-bank scan hops, 498 of global-route overflow over the
western line-bank pairs, and DRC markers from the power grid's via stacks.
This run takes commit 36051e8 through the flow stages on 8 threads, in a
clean clone whose synthesis came from commit c728c7a (the later commits
change no synthesis input). It carries these changes:

- Clock tree designed from its leaves (specification section 9): clock
  gates cloned per placement cluster, ungated and macro leaf buffers at the
  same depth, a root buffer at the pin, the builder's H-tree above the
  leaves with a buffer at least every 100 um, no delay chains, and macro
  buffers sized after the build for a small lead.
- Line macros turned so that their read data pins face down, and their pair
  channels open to the read registers (review faults 17, 27 and 28).
- Power-grid stacks from M5 to M8 with eight cut rows at the 0.078 um pitch.
- A wire model fitted to run 06's extraction for every stage.
- Register names kept through synthesis (``-nordff``, packed arrays in
  ``dir_search``, one register per value in ``dbk_ingress``).

The run was started from commit c728c7a, stopped twice in placement to take
the turned line bank and then its review (commits 5f3d6d3 and 36051e8), and
restarted each time from the floorplan. The later commits change records,
the bench, the views and the checks, not the flow.

Placement
=========

Synthesis gave 148,577 cells and 45,972 um2 with the macros (run 06:
148,526 and 45,948 um2). The fitted wire model makes placement a little more
pessimistic than in run 06::

   Slack after global placement     slow setup WNS    -22.4 ps, TNS    -62.6 ps   (run 06: -4.2 ps)
   Slack after detailed placement   slow setup WNS    -19.2 ps, TNS    -44.4 ps   (run 06: -6.3 ps)
   Slack after setup repair         slow setup WNS      3.8 ps, TNS      0.0 ps   (run 06: 2.9 ps)

Clock tree
==========

The leaf step and the builder reported::

   [INFO FLW-0930] clk drives 384 clock gates, 9842 registers and 22 macro clock pins.
   [INFO FLW-0931] Leaf level: 1777 gates (1393 clones), 748 register buffers, 22 macro buffers.
   [INFO CTS-0010]  Clock net "clock_root" has 2547 sinks.
   [INFO CTS-0019]  Total number of sinks after clustering: 870.
   [INFO CTS-0037] Total number of delay buffers: 2
   [INFO RSZ-0038] Inserted 165 buffers in 59 nets.
   [INFO RSZ-0046] Found 23923 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 14781 hold buffers.
   slow setup WNS      0.6 ps, TNS        0.0 ps

The stage took 10 min 44 s (run 06: 17.6 min). The clock report on the
clock-tree database, with the flow's wire model, compares with run 06 as
below. Run 06's figures are from its final SPEF, so the comparison favours
run 06 slightly.

======================================  ==================  ==================  ========
figure                                  run 06, final       run 07, clock tree  limit
======================================  ==================  ==================  ========
skew at SS, macro pins included         249.5 ps            111.1 ps            80 ps
insertion delay at SS                   736.9 ps            422.3 ps            350 ps
macro lead at SS (largest)              40.2 ps             7.4 ps              20 ps
macro lag at SS (largest)               25.5 ps             69.2 ps             0 ps
skew at FF                              not reported        101.4 ps
clock tree cells                        9,666               3,499
deepest sink                            22 levels           7 levels
worst clock slew at SS                  435.1 ps            96.5 ps
hold-buffer share                       7.8%                7.0%                10%
SLVT share                              10.3%               8.3%                32%
======================================  ==================  ==================  ========

The tree is shallower and needs no delay chains, but it misses skew,
insertion and the macro lag. The macro buffers of line macros 4 to 7 ended
at BUFx16f and still lag by 46 to 75 ps, because the 143 registers that
launch into every line macro (write data, address and enables shared by all
eight) sit near the western end of the bank, so the far macros are clocked
through branches that arrive later. The builder's H-tree also reaches its
cluster buffers unevenly. Both are the next work on the tree.

Global route
============

Global routing ended with no overflow, and the wire length fell by a fifth::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2011605        617254           30.68%             0 /  0 /  0
   M3             2713230        744467           27.44%             0 /  0 /  0
   M4             2086654        346496           16.61%             0 /  0 /  0
   M5             2277561        203163            8.92%             0 /  0 /  0
   M6             1677388        208070           12.40%             0 /  0 /  0
   M7             1221034         24085            1.97%             0 /  0 /  0
   Total         11987472       2143535           17.88%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1540525 um            (run 06: 1,913,522 um, overflow 498)

With global-route parasitics the stage reported at SS::

   wns max -190.09
   tns max -13503.03
   setup violation count 446
   hold violation count 121
   max slew violation count 534

The worst setup path runs from ``u_sgr_proj.column_shift`` through a
fanout of 85 on one BUFx10 into ``u_sgr_proj.f0_beta_1``, a select net that
placement buffered lightly, not the line-bank gather of run 06. The worst
hold is a line-bank scan hop (``u_line_bank.hold_q[119]`` scan input,
-62.3 ps). No timing repair runs at global route, so these are left to the
ECO stage after detailed routing.
