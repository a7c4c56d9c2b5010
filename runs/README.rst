============
Run records
============

Every run that decided something has a record here. The table lists them
with the stage reached and the main figures at the slow corner (SS, 0.63 V,
100 C, 941 ps; ideal clocks before the tree, propagated after it). An empty cell was not
measured in that run.

=====  ==============================  =================  =========  =========  =========  ========  ======  =========================
run    what                            stage reached      WNS        TNS        hold       overflow  DRC     area (um2)
=====  ==============================  =================  =========  =========  =========  ========  ======  =========================
01     first synthesis                 synthesis                                                             45,571 (cells and macros)
02     front-end selects split         global place       -217.6 ps                                          (front-end paths only)
03     first placement                 detailed place     -207.9 ps  -13.4 ns                                48,971
04     placement after the RTL fixes   detailed place     +5.1 ps    0                                       49,221
05     first full pass, frozen RTL     clock tree         -58.1 ps   -0.79 ns   (1)                          53,155 (cells and macros)
05     same, global-route parasitics   global route       -801.9 ps  -80.1 ns              20,531            53,155
05     same, final database, sign-off  GDS, 2 DRT passes  -914.5 ps  -113.3 ns  -317.9 ps  20,531    55,101  53,552
06     end channels, frozen outline    clock tree         +0.4 ps    0          (2)                          52,517 (cells and macros)
06     same, global-route parasitics   global route       -207.5 ps  -6.0 ns               498               52,517
06     same, final database, sign-off  GDS, clean route   -260.8 ps  -4.5 ns    -194.8 ps  498       0       52,517
07     leaf-level tree, turned bank    clock tree         +0.6 ps    0          (3)                          49,630 (cells and macros)
07     same, global-route parasitics   global route       -190.1 ps  -13.5 ns   -62.3 ps   0                 51,423
08     repair margins, fanout bound    clock tree         +29.3 ps   0          (4)                          51,469
08     same, global-route parasitics   global route       -142.3 ps  -2.3 ns    -21.4 ps   0                 51,469
08     same, final database            GDS, clean route   -131.0 ps  -1.2 ns    -14.2 ps   0         0       51,469
09     repair at global route          clock tree         +29.8 ps   0          (5)                          49,808
09     same, global-route parasitics   global route       +15.0 ps   0          +10.0 ps   0                 51,827
09     same, final database            GDS, clean route   +7.3 ps    0          -7.3 ps    0         0       51,827
10     ECO on run 09 by Vt swaps       GDS, clean route   +7.3 ps    0          +0.7 ps    0         (6)     51,827
11     slew margin 25% at global rte   GDS, clean route   +14.7 ps   0          -0.3 ps    0         0       51,875
12     ECO buffers routed alone        GDS, clean route   +15.3 ps   0          +4.1 ps    0         0       51,876
14     release, changed RTL            GDS, clean route   +24.9 ps   0          -1.1 ps    0         0       51,741
15     drawn H-tree (trial)            clock tree         +30.1 ps   0          (7)                          51,497
15     same, routed                    detailed route     +17.6 ps   0          -3.3 ps    0         0       51,497
16     clean make signoff, f317c9b     ECO route stopped  (8)
17     H-tree, mended macro trim       clock tree         +28.5 ps   0          (9)                          51,491
17     same, routed (trial D)          detailed route     +14.5 ps   0                     0         0       51,491
18     release 1.0, clean signoff      GDS, clean route   +23.6 ps   0          +8.0 ps    0         0       51,091 (10)
19     scan chains along the leaves    GDS, clean route   +20.8 ps   0          +2.5 ps    0         0       49,507 (11)
20     release 1.1, macro buffers      GDS, clean route   +20.8 ps   0          +0.2 ps    0         0       49,505 (12)
       resized in the ECO stage
21     derated macro windows, macro    ECO stage stopped  +12.2 ps   0          -1.1 ps    0         0       49,917 (13)
       leaf wires of at most 8 um
22     run 21 with the ECO stage for   GDS, clean route   +12.7 ps   0          +1.5 ps    0         0       49,516 (14)
       insertion and macro leads
=====  ==============================  =================  =========  =========  =========  ========  ======  =========================

Run 02 gives the worst front-end path group after design repair, without
timing repair. (1) After the tree, hold repair inserted 28,662 buffers and
left some endpoints inside its 20 ps margin. The DRC column of run 05 gives
the detailed router's violation count at the point where it was stopped.
(2) Hold repair after the tree of run 06 inserted 1,751 buffers and stopped
at -57.1 ps against its 20 ps margin. Run 06's DRC column is the detailed
router's count; sign-off's DRC found 787 markers from the power grid's via
stacks (see its record). (3) Hold repair after the tree of run 07 inserted
14,781 buffers (7.0% of cell area) and left some endpoints inside its 20 ps
margin. (4) Hold repair after the tree of run 08 inserted 8,526 buffers and
stopped at -33.9 ps, under a setup margin of 30 ps. (5) Hold repair after
the tree of run 09 inserted 9,593 buffers and stopped at -53.6 ps; its
global-route row gives the figures after repair at global route, which
started from -38.3 ps of setup and -33.7 ps of hold. Run 09's hold column
is at FF, from the flow's final report. (6) Run 10 is run 09's routed
database after the ECO stage's 17 threshold-voltage swaps, which move no
cell and no wire; its hold column is at FF in a fresh timing session on
the written database, and its DRC column is in its record. Run 11's
figures are sign-off's slack on its final database (hold at FF) and its
DRC column is the detailed router's count; sign-off's drc was not run.
Run 12's figures are the whole sign-off run's on its final database (hold
at FF), and its DRC column is sign-off's drc; so are run 14's. Run 13 (the
changed RTL to the clock tree, run 12 record) has no row. (7) Hold repair
after run 15's tree stopped at -14.6 ps against its 20 ps margin (run 14:
-42.7 ps). Run 15's routed row is the flow's own reading before the ECO
stage (hold at FF), its DRC column the detailed router's count, and its
area the one at global route; run 15 has no final database.

(8) Run 16 repeated run 14's databases to the routed one exactly (the
same checksums); its ECO stage, with the 8 ps hold margin, stopped after
three route sessions (run 16 record). (9) Hold repair after run 17's tree
(trial D) inserted 22,835 buffers and stopped at -11.9 ps against its
20 ps margin. Its routed row gives the setup slack at the end of repair
at global route, the detailed router's count, and the area at global
route; the rest of the ECO stage was not run on it. (10) Run 18 is one
uninterrupted ``make signoff`` of commit 0747d00 from a clean clone. Its
tree and routed databases equal run 17's trial D (the same checksums), and
its row gives the whole sign-off run's figures on its final database (hold
at FF), with sign-off's drc in the DRC column and cells plus macros as the
area.
(11) Run 19 is one uninterrupted ``make signoff`` of commit 27e70bb, with
the scan chains stitched again along the clock tree's leaves. Hold repair
after its tree inserted 1,361 buffers and met its 10 ps margin. Its row
is read as run 18's. Sign-off passed, and the own checks missed
utilization and the lead of line macro 3 (run 19 record).
(12) Run 20 is one uninterrupted ``make signoff`` of commit 68a9efa, whose
ECO stage gave the clock buffers of line macros 2 and 3 the next size. Its
databases up to the routed one equal run 19's, and its row is read as run
18's. Sign-off passed, and the own checks missed only utilization (run 20
record).
(13) Run 21 is ``make signoff`` of commit c5157aa, stopped at the start of
its ECO route. Its row gives the ECO stage's readings on the routed
database before its swaps (setup at SS, hold at FF with the derated macro
windows), the detailed router's count and the area at global route (run
21 record).
(14) Run 22 is run 21's folder moved to commit fd8eb0c, whose flow up to
the routed database equals c5157aa's, and ``make signoff`` run there
again, so it began at the ECO stage. Its row is read as run 18's.
Sign-off passed, and the own checks missed only utilization (run 22
record).

``signoff.csv`` is written by ``signoff run signoff/amasya_cdef.toml
--record`` (by ``make signoff``, or by that command alone) and is not
edited by hand. It holds the figures of the whole sign-off run of run 22
(release 1.2), against which later runs are compared.
