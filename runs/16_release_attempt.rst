=================================================================
Run 16: a clean make signoff of commit f317c9b, stopped by its ECO
=================================================================

Run 16 was to be release 1.0: one uninterrupted ``make signoff
NUM_CORES=12`` of a single commit from a clean clone, with the ECO
stage's hold margin of 8 ps that run 14 had not run. It stopped in the
ECO stage, so release 1.0 was not made, and no sign-off verdict came from
this command.

How it was run
==============

* A clean clone of commit f317c9b in its own folder, with ``build/``
  linked to an empty folder, started ``make signoff NUM_CORES=12`` at
  05:30. Other runs shared the machine (15 cores): clock-tree trials on
  three threads each, probes on two, and run 17's global route on three
  threads beside this run's routing.
* ``make`` ended at 08:27 with exit status 2, in the ECO stage (below).

Stages
======

Every stage to the routed database gave the same database as run 14, to
the checksums that the flow's log prints (``3_5_place_dp`` c45f6526,
``4_1_cts`` a0909784, ``5_2_route`` 96ce4134): the flow repeats exactly at
12 threads. The flow's own lines are therefore run 14's: placement
``slow setup WNS 1.9 ps``, after the tree ``slow setup WNS 30.0 ps``,
global route overflow 0 and ``14.924`` ps of setup, detailed route clean.
Stage times: synthesis 5 min 54 s, placement 26 min, clock tree 16 min
18 s, global route 35 min 39 s, detailed route 38 min 26 s (22.2 GB).

The ECO stage
=============

With the 8 ps hold margin the ECO stage listed 17 threshold-voltage swaps
(as in run 14) and 89 hold buffers (run 14, at 4 ps: 10). Its route of the
174 nets of those buffers then went as follows:

=======  ==========================================================  ============================
session  ended                                                       log
=======  ==========================================================  ============================
1        ``DRT-1231``: ``u_dir_search.held[160]$_DFF_P_/SE`` has no   ``5_5_eco_apply.log``
         access point (the pin of run 14's first session)
2        after 25 optimization passes (135 violations at the first),  ``5_5_eco_apply_2.log``
         ``DRT-1231`` on ``u_cdef_engine.u_accum.g_preset[4].
         chroma_head_low[2]$_DFF_P_/SE``
3        ``FLW-0971``: ``The ECO route left 10 violations``, 9       ``5_5_eco_apply_3.log``
         ``Lef58EolKeepOut`` and 1 ``Lef58SpacingEndOfLine`` on M2
         and M4, between rerouted and kept nets near (272, 84) um
=======  ==========================================================  ============================

The stage allowed three sessions, so ``make signoff`` stopped there,
before the finishing stages, the own checks and the sign-off run.

Cause and fix
=============

Each new session learns of one more pin only after the router's pin
access step has failed, and the router cannot mend a violation against a
net whose guides the stage cleared. Commit e1e4c43 routes again, from the
first session, the signal nets of every cell within 0.25 um of a new
cell, and writes the nets of any violation left to the same list, so that
the next session routes them as well (up to five sessions, while the list
of distinct entries grows).

The ECO stage again, with the fix
=================================

Run 16's routed database is run 14's, and the ECO stage had never passed
on it with the 8 ps margin. To see the fix work and to get sign-off's
figures with that margin, run 16's clone was moved to commit e1e4c43 and
its sources dated back, so that make took every stage up to the routed
database as made, and ``make signoff NUM_CORES=12`` was started again in
the same folder at 08:50. This part is therefore not a clean run either:
its database up to routing is commit f317c9b's, and its ECO, finishing
stages, own checks and sign-off are commit e1e4c43's (whose clock-tree
and macro-trim changes act before routing and so were not used). From
08:56 to 09:04 its ECO session was held (``SIGSTOP``) while run 17's
detailed route ran, so that the two would not share the memory.

* ``flow/eco_clock.tcl`` read the builder tree's leads as the clock
  report does (-39.0 ps at line macro 2 to 20.7 ps at line macro 3) and
  gave line macro 3's buffer LVT (``BUFx6f_ASAP7_75t_SL`` to ``_L``, lead
  14.1 ps); the other buffers lag at SLVT, which no flavour mends.
* ``flow/eco.tcl``: before, ``fast hold WNS -6.8 ps`` on 10 endpoints;
  17 hold swaps; after, ``fast hold WNS 2.2 ps``; 18 cells swapped with the
  clock swap, and 89 hold buffers listed under the 8 ps margin.
* ``flow/eco_apply.tcl``: 333 cells beside the new ones, 746 nets to route
  again. The first session stopped with DRT-1231 on
  ``u_dir_search.held[160]$_DFF_P_/SE`` once more (the pin of every ECO
  route on this database; it stands further than 0.25 um from every new
  cell, since its net was not among the 746); the second
  session routed that pin's net too and ended clean
  (``Number of violations = 0`` after five passes, 10 min 22 s, 22.9 GB).

Sign-off on the continued run
=============================

``make signoff`` then ran the finishing stages, the own checks and
``signoff run signoff/amasya_cdef.toml -j 12 --record`` (39 min)::

   SIGNOFF FAIL amasya_cdef (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        42 of 43 items passed, 962 s
           fail pending/hold/*: nothing fails under the pending row amasya_cdef:slack:hold/*: remove the row

Every timing item passed; the one failure is the pending row of run 14's
hold miss, which the 8 ps margin mended. Figures from its report:

====================================  ==========================  ==========================
figure                                run 16 (continued)          run 14
====================================  ==========================  ==========================
setup at SS, func                     +24.7 ps                    +24.9 ps
hold at FF (func and shift)           +3.6 ps, at copy macro 3's  -1.1 ps, 1 endpoint
                                      ``wd_in[20]``
hold at SS and TT                     +22.9 and +15.6 ps          +22.2 and +11.8 ps
worst slew at SS                      312.7 ps (limit 320)        312.7 ps
clock slew at TT                      46.9 ps (limit 60)          46.9 ps
IR drop, VDD and VSS                  1.83% and 1.76%             1.83% and 1.76%
cells without buffers and ties        138,780                     138,776
DRC (default seed)                    pass                        pass
mutants, all and control              100% and 80% (16 of 20)     100% and 80%
``rtl``                               pass, 6 of 6                pass, 6 of 6
====================================  ==========================  ==========================

``record`` wrote these figures to ``runs/signoff.csv``. The row was then
removed from ``signoff/pending`` (commit 01d09c4), and in the same folder,
with only that file taken from the later commit, a second whole
``signoff run signoff/amasya_cdef.toml -j 12`` (its own output folder,
without ``--record``) ran on the same database:

10:21 to 10:58::

   PASS  slack        42 of 42 items passed, 826 s
   SIGNOFF PASS amasya_cdef: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run --only drc --seed 4 -j 3`` on the same database (its own
output folder): ``PASS  drc  3 of 3 items passed, 2264 s``.

The clock report of ``make own-checks`` on the final database (the
builder's tree of run 14, with line macro 3's buffer at LVT):

=================================  =========  ==================  ==================
figure                             limit      run 16 (continued)  run 14
=================================  =========  ==================  ==================
skew at SS, macro pins included    80 ps      98.4 ps (fail)      98.5 ps
insertion delay at SS              350 ps     349.2 ps            349.3 ps
largest macro lead                 20 ps      14.0 ps             20.7 ps (fail)
largest macro lag                  0 ps       39.0 ps (fail)      39.0 ps
hold buffers                       under 10%  7.3%                7.3%
SLVT cells                         32%        8.1%                8.1%
=================================  =========  ==================  ==================

``doc/clock_report.rst`` is generated from this report.

The own checks' last line: ``Own checks failed: clock-report`` (its two
misses above); every other own check, views and scan shift included,
passed, and ``make signoff`` exited 2 for that reason.
