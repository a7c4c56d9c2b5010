# Amasya-CDEF

Amasya-CDEF collects, for every AV1 superblock, the statistics that an
encoder's rate controller needs to choose CDEF strengths and a
loop-restoration filter. Deblocked and source pixels arrive on two 64-bit
AXI4-Stream inputs. The block runs eight CDEF strength presets on every
sample in four trial lanes, accumulates the Wiener correlations and the
self-guided projection sums, and sends one 614-beat record per superblock on
a 64-bit AXI4-Stream output. Configuration is written over AHB-Lite on a
400 MHz fabric clock. The block is one flat level in ASAP7 with 18
fakeram_256x128 and 2 fakeregfile_128x64 macros, clocked at 1.0625 GHz
(941 ps).

![Layout at global route](doc/img/placed.png)

The picture is run 20 at global route (`make picture`), whose placement
and macros are those of runs 09 to 19: the copy bank on
the west, the line bank as four facing pairs on the north with their read
data pins turned down, the source bank on the east and the two coefficient
regfiles at the south centre. Red edges are the macros' signal pins, orange
areas are the soft blockages of the channels, and black squares are the
block's pins.

## Targets and results

Release 1.1 is run 20: one uninterrupted `make signoff NUM_CORES=12` of
commit 68a9efa from a clean clone. Its flow stitches the scan chains along
the clock tree's leaves (since run 19), and its ECO stage gives a macro
clock buffer the next size where no flavour of its cell leads the
launching flip-flops by 3 to 17 ps. Sign-off passed (SIGNOFF PASS, 27
checks passed), the clock report passed all 10 figures, and every other
own check passed but one: the floorplan check reads 48.42% utilization of
the fixed core against the project's routed band of 50% to 54% (the
requirement's 52%), so `make signoff` ended with exit status 2 after every
stage and check had run (run 20 record). That miss stands in
`signoff/pending`, and `signoff run --release` was not run. The block is
therefore not signed off: SIGNOFF PASS stands, and the project's own
utilization target is missed. The figures below come from run 20's final
database unless another run is named.

Release 1.0 (run 18, commit 0747d00) had the same single miss, at 49.96%.
Run 19, the scan order without the size step, lagged at line macro 3 by
0.8 ps (run 19 record).

Release 1.1 falls short of the specification at two macro margins that it
did not judge. Its constraints derated the macros' delay arcs but not
their 50 ps setup and hold windows, which the 10% derate widens to 55 ps,
so its hold at FF of +0.2 ps at a line macro write data input would read
about -4.8 ps under the current constraints (an estimate from the wider
window, not a timing run). Its macro clock pins were never timed at TT,
and read up to 83.3 ps at SS and 77.0 ps at FF (line macro 6) against
60 ps at TT. Both are mended in the flow since commit c5157aa, and the
clock report judges every macro clock pin at TT (commit 21ac528). Run 21,
the first run with both, was stopped at the start of its ECO route and
has no final database (run 21 record).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 941 ps, WNS >= 0 | met in func and shift at SS, TT and FF; +20.8 ps at SS in func (run 18: +23.6 ps) | run 20, `signoff` slack |
| hold at SS and FF | >= 0 | met in func and shift under constraints without the macro window derate: +0.2 ps at FF (a write data input of line macro 3, an estimate that rests on the macro view), +29.5 ps at SS, +17.4 ps at TT (run 18: +8.0, +31.2, +17.0 ps); **miss** by about 4.8 ps at FF with the derated 55 ps window (estimate, not run); run 21, with the derate, read -1.1 ps at FF on its routed database before the ECO stage and +2.2 ps after its swaps | run 20, `signoff` slack; run 21, ECO stage |
| throughput at four lanes | at most 13,000 cycles a superblock | 12,430 | bench run `workload`, run 20's `signoff` run |
| three and eight lanes | reported | 16,507 and 12,429 cycles | `make sim-lanes` on commit b7790c5 |
| cells | about 150,000 (limit 300,000 without buffers) | 147,913 synthesized, 138,776 without buffers and ties (sign-off's figures) | run 20, `signoff` size |
| utilization and outline | 52% at 1.6:1, outline fixed at RTL freeze | **miss**: 48.42% of 406.134 x 253.800 um at 1.600 on the final database, below the check's routed band of 50% to 54% (run 14: 50.2%; run 18: 49.96%) | run 20, `make check-floorplan` and `signoff` figures |
| SLVT share | at most 32% of cells | 9.2% | run 20, clock report |
| pin edges, macro orientation, halos, layers, chains | as planned | all pass | run 20, `make check-floorplan` |
| skew, macro pins included | 80 ps at SS | 70.1 ps with the drawn H-tree (run 16, builder's tree: 98.4 ps) | run 20, clock report on the final SPEF |
| insertion delay | 350 ps at SS | 344.8 ps (run 18: 347.8 ps) | run 20, clock report on the final SPEF |
| macro clock lead over its flops | 0 to 20 ps at SS | 3.3 to 16.2 ps lead at SS, no lag (run 18: 1.4 to 18.1 ps; run 19: 0.8 ps lag at line macro 3); at FF, not judged, -7.5 to 15.2 ps, a lag of 7.5 ps at line macro 3 | run 20, clock report on the final SPEF |
| hold-buffer area | under 10% of cell area | 0.5%, 1,512 buffers (run 18, scan chains by location: 6.7%) | run 20, clock report |
| port budgets, uncertainty, derates, exceptions | the specification's | pass | run 20, `signoff` sdc, constrained, exceptions |
| design, bench, coverage, mutants | clean | pass (lines 99.8%, branches 99.2%; mutants 30 of 30 over all modules, 16 of 20 in control logic) | run 20, `signoff` run |
| gatesim | clean | pass (24 of 24 on the synthesized and final netlist) | run 20, `signoff` run |
| size, structure, equivalence | clean | pass | run 20, `signoff` run |
| clock-domain crossings | every crossing listed and of its scheme | pass (7 of 7) | run 20, `signoff` run |
| placement, macros, grid, power, parasitics, corners | clean | pass | run 20, `signoff` run |
| slew and capacitance | Liberty's and the SDC's limits | pass: no pin over at SS, TT or FF in either mode, worst 300.4 ps against 320 ps at SS; worst load 11.4 fF against 23.04 fF | run 20, `signoff` electrical |
| clock slew | 60 ps at TT | flip-flop clock pins pass in both modes (46.3 ps at TT, 0 of 29,353 pins over); **miss** at the macro clock pins, not timed at TT, up to 83.3 ps at SS and 77.0 ps at FF (line macro 6); run 21, with the macro buffer within 8 um of its pin, 18.0 to 31.5 ps at TT on its routed database before the ECO stage | run 20, `signoff` clocks and clock report; run 21, clock report on its routed database |
| netlist against the RTL | proved | pass (6 of 6 items) | run 20, `signoff` run |
| global route overflow | none | 0 | run 20 |
| routing and LVS | clean | pass (routing 6 of 6, lvs 7 of 7) | run 20, `signoff` run |
| DRC | clean | pass with the default seed and `--seed 8` (214 of 1,066 windows each); run 18 also with `--seed 5` and `--seed 6`, run 19 with `--seed 7`, run 16 with `--seed 4`, run 14 with seed 3, run 12 with seed 2 | run 20, `signoff` run and `--only drc` with seed 8 |
| static IR drop | 3% per rail | pass: 12.8 mV (1.83%) on VDD and 12.3 mV (1.76%) on VSS | run 20, `signoff` run |
| M7 reservation | every third track free, no wide rule | pass, 2,126 M7 signal shapes, none on a reserved track, no non-default rule | run 20, `make check-m7` |
| scan shift | all 16 chains | pass on the final netlist (15 chains of 1,922 to 1,939 flip-flops on `clk` and one of 405 on `hclk`) | run 20, `make scan-shift` |

## Status

The RTL was frozen at commit cd67f34. Four changes followed, each with a
report or a failing check as its reason: `dir_search` arrays are packed and
`dbk_ingress` keeps one register per value, so that sign-off's `rtl` check
can pair the netlist's registers with the RTL by name, and the `dir_search`
register updates went back to an element-wise form (commit f9536ef),
because Icarus could not compile the whole-array form in the four-state
reset check. The last change keeps the register names, and a Yosys
equivalence run (`equiv_make`, `equiv_simple`, `equiv_induct`) proved the
module equal to the one before it on all 7,218 points; that run is not
kept as a target. Run 08 was built from the RTL before the change. The
fourth change (commits 7f57b69, 27c935c and 175e625, after run 12) holds
as constants the bits that stay constant once loaded and have no reset:
the low bits of each lane's preset index at four and eight lanes, of the
window's row and column bounds with their copies, reach values and pass
information, and of the carry rows in `sgr_proj`. Synthesis had turned
them into constants while the RTL's copies started free, so sign-off's
`rtl` check found 74 registers whose next states differ (run 11 record).
On the changed RTL's placed database the check proves all 30,240
registers, none undecided and none without a partner. Run 05 was the first full pass, run 06
the first with a clean detailed route, run 07 the first with the designed
clock tree, run 08 the first with repair margins before routing, and run
09 the first with repair at global route and every RTL register kept in
synthesis. Run 10 is run 09 after the ECO stage, and the first run whose
setup and hold pass sign-off in both modes at every corner. Run 12 is the
first whose slack and electrical checks pass in full: setup, hold, slew
and capacitance in both modes at SS, TT and FF. Run 14 was
the first full run of the changed RTL, on which every sign-off check
passed but one hold endpoint at FF (1.1 ps). Run 18, release 1.0, is the
first run in which one uninterrupted `make signoff` gave SIGNOFF PASS, and
run 20, release 1.1, the first in which the clock report also passed with
the scan chains along the leaves.

Closed:
- The specification, interface, review table and reference model.
- The RTL of every unit at full size, the twelve-run bench against the
  model, line and branch coverage of 99.8% and 99.2%, and the mutation run
  (30 of 30 mutants caught over all modules, 16 of 20 in control logic on
  the changed RTL), all in CI.
- Constraints for both modes, and the flow to GDS on the designed
  floorplan with scan, clock gates, a clean detailed route and an ECO
  stage that swaps threshold-voltage flavours and then routes the nets of
  its buffers and their neighbours. On run 20, made by one `make signoff`
  in a clean clone, every sign-off check passes (SIGNOFF PASS, 27 passed).
- The clock tree is designed from its leaves (specification section 9):
  clock gates cloned per placement cluster, ungated and macro leaf buffers
  at the same depth, a root buffer at the pin and a drawn H-tree with taps
  at the centroid of their loads above the leaves, with no delay chains,
  and macro buffers sized on the placement model and trimmed again on the
  routed parasitics, by flavour and where needed by size. On run 20's final
  database it met every figure the clock report then judged: skew 70.1 ps,
  insertion 344.8 ps, macro leads 3.3 to 16.2 ps with no lag, hold buffers
  0.5%, and sign-off's clock slew at TT (46.3 ps). Insertion passes by
  5.2 ps only. Three attempts came before
  it: macro buffers at their launching registers (run 09) or one level
  higher (run 10), the builder with branch-point buffers, split drivers and
  sizing (run 15), and a first drawn H-tree (run 15); run 17 found that the
  macro trim dropped its buffers' estimated parasitics. Global routing has
  had no overflow since run 07.
- The project's own checks, each seen to fail on its bad case: the
  floorplan and scan check, the clock report, the free M7 tracks, the scan
  shift simulation of the gate-level netlist (16 chains) and the
  four-state reset check in Icarus.

Open:
- The two macro margins of release 1.1 (above). Run 21 (commit c5157aa)
  widened the macro windows and kept each macro clock buffer within 8 um
  of its pin. Its routed database, before the ECO stage, read at most
  31.5 ps of clock slew at the macro clock pins at TT and -1.1 ps of hold
  at FF, which the stage's swaps took to +2.2 ps. But the short leaf
  wire made six macro pins lead their launching flip-flops by 24 to 41 ps
  at SS once routed, beyond the 20 ps limit and beyond what the stage's
  flavours of BUFx12 can delay, and the tree stage hung two source macro
  buffers on an H-tree node, which raised skew and insertion on the
  placement wire model from 59.2 and 388.1 ps to 73.7 and 405.2 ps. On
  the routed database skew read 79.9 ps (80) and insertion 357.8 ps (350).
  The run was stopped at the start of the ECO route, so it has no
  sign-off. The next run needs the tree's trim to read leads with the short leaf wire's own
  delay, a slower ECO step than BUFx12 in RVT, and no macro buffer on an
  H-tree node (run 21 record).
- In run 21 the ECO stage read setup at SS of +12.2 ps before its swaps
  and -1122.5 ps after them. The cause was not found, and the reading may
  have cut the stage's list of hold buffers, which needs 100 ps of setup
  room per endpoint.
- The ECO stage (`make eco`) first gives each macro clock buffer the
  threshold-voltage flavour of its cell whose lead, read on the routed
  parasitics, lies nearest 10 ps, and the next size (BUFx12, BUFx16f,
  BUFx24) where no flavour gives 3 to 17 ps (`flow/eco_clock.tcl`). It
  then swaps cells between flavours for slew and hold (`flow/eco.tcl`),
  which share one layout, and lists each miss that a swap cannot mend: a
  slew pin whose driver is already SLVT, and a hold endpoint under 8 ps at
  FF with 100 ps of setup room. It inserts a buffer for each, legalizes
  only the new and resized cells, and routes their nets and those of the
  cells within 0.25 um of them (`flow/eco_apply.tcl`); a session that
  stops on a pin without access points, or leaves violations, lists their
  nets for the next, up to five sessions. Runs 18 and 19 routed clean in
  their fourth session and run 20 in its third, each time after sessions
  stopped on `DRT-1231` at pins 4 to 67 um from any new cell, so little
  room is left: run 16, with three sessions then allowed, stopped.
- Hold at FF closes with 0.2 ps on run 20, at a write data input of line
  macro 3, whose clock buffer the ECO stage had resized. That stage
  extracted the routed wires after its clock swaps, so the two resized
  buffers' output pins no longer met their wires and the extraction left
  them out of their nets: it read those two clock nets without their wire
  delay (about 10 ps at FF) and found 8.7 ps of hold at that input, above
  its 8 ps buffer margin, where sign-off found 0.2 ps (run 20 record).
  Commit e1af6c6, after release 1.1, extracts before the clock swaps.
  Tried on run 20's routed database up to its lists (its route, the
  finishing stages and sign-off were not run), the stage then read 0.2 ps
  of hold at FF before its swaps, as sign-off did, and listed 102 buffers
  (run 20: 79), 28 of them on data inputs of line macros 2 and 3. More
  buffers may need more of the route's five sessions.
- Until the change after run 19, the clock report counted only
  repair_timing's `holdN` buffers and left out the ECO stage's
  `eco_hold_N` (60 in run 18, about 5 um2, so release 1.0's 6.7% stands).
- The deck samples 214 of the 1,066 windows a run. Sign-off DRC passes
  every rule item on run 20's database with the default seed and
  `--seed 8`, on run 19's with the default seed and `--seed 7`, on run 18's with the default seed, `--seed 5`
  and `--seed 6`, on run 16's
  with the default seed and `--seed 4`, on run 14's with the default seed
  and `--seed 3`, and on run 12's with the default seed and `--seed 2`; not
  every window of any one database has been checked.
- Sign-off's `rtl` check passes on runs 14 to 20; run 14 was the first full run of the
  changed RTL (it failed on runs 10 and 12 with 74 registers whose next
  states differed, before the fourth change). The 16,602 hold buffers that
  the clock tree stage reported for this RTL (run 13) are a count of the
  repair's own, not of cells: the databases after the tree hold 24,641
  hold buffers in run 14 and 25,434 in run 12, and the hold-buffer share
  on run 14's final database is 7.3% (run 14 record).
- Four control mutants survive the bench: `gen_ready` stuck at 1 in the
  `pixel_window` step advance, the generator's chroma reach
  (`gd_reach_c_high` in `pixel_window`) loaded in every cycle, `next_rows`
  in `sb_sched` loaded in every cycle, and the slot-1 frame descriptor
  taking a slot-0 error. The first three change no output in any bench
  run, and the fourth moves one error record by a cycle (below).
  `make mutant-proofs` proves that the first three change no output (the
  step advance mutant below). For the
  `next_rows` mutant, `sb_sched` and `pixel_window` run as on the top
  level with every other net that reaches them free, beside a copy of the
  scheduler with the mutant, and induction over four cycles closes in
  17 s. Its lemmas are proved in the same run. The window fetch cannot end
  before its superblock is presented, because the two-word source queue
  holds back the new fetch until its own generator pops, and the pointer
  and its frame slot stay in place while a record is pending.
  `make mutant-proofs-bad` never loads `next_rows`, and its proof fails at
  the record rows, as it must.
- The reach mutant holds the chroma reach of the superblock being fetched
  from the cycle after `win_go`, where the original keeps that of the
  presented superblock until `win_present`. The reach is read only when the
  pass information of a chroma pass is formed. A `win_go` needs an ended
  fetch, whose two-word source queue leaves at most two words of the
  presented superblock to pop, so its generator is idle or in the last
  pass, and the next pass is luma. Task `check95` of the same proof file
  states this on `sb_sched` and `pixel_window`, with the lemmas of the
  `next_rows` proof and without the scheduler copy, and induction over
  four cycles closes in about 3 s. A bench stimulus cannot reach a
  difference, because none exists: a bench copy with the mutation and a
  probe of `next_info` (not kept) ran the thirteen runs of `make sim` and
  two extra cases built to stress the reach (frames of 72 x 72 then
  72 x 136, and 136 x 72 then 8 x 136, so a full-height superblock 8
  samples wide is followed by a shorter one, within and across frames).
  Every run passed. In the two extra cases the reaches differed in 110
  and 163 cycles, but `next_info` never did, and the earliest `win_go`
  during generation came at column 28 of pass 127. `make mutant-proofs-bad`
  compares the reach for luma next passes too, and that check fails at
  step 11 of the formal clock, once the first superblock is fetched and
  not yet presented, as it must.
- The slot mutant changes an output only in the cycle of one error record.
  The specification sets no cycle for an error record, so no check that
  rests on it can catch this mutant, and it stays a survivor. Once a
  slot-1 frame has ended with an error at (1, 0) and the next slot-0 frame
  with an error on its frame start, the mutant holds (0, 0) as the error
  position of slot 1, where the original keeps (1, 0). When the next
  slot-1 frame is one superblock that the source sends in full and the
  deblocked stream ends with a late `tlast`, the pointer waits at (0, 0)
  with the old position already matched in its registered compare, and the
  mutant sends that frame's error record a cycle before the original. The
  bench run `slot_errors` drives this sequence through the ports in 17,825
  cycles. It runs in `make sim` but not in sign-off's bench, whose design
  check takes at most twelve runs. `make mutant-top105` runs it on the whole design with the
  mutant, where it passes. All five records equal the original's beat for
  beat and in order, and only the last error record leaves one cycle
  earlier (cycle 17,099 against 17,100). The Amasya-CDEF interface
  (sections 2.2 and 4.3) gives an error record's header, its superblock e
  and its place among the records, and the run checks all three against
  the model, but it gives no cycle or latency for the record, so both
  designs meet it. `make mutant-top105-bad` puts the original build in
  place of the mutant and finds no early record. By reasoning, not by
  proof, no other stimulus does more than start an error record a cycle
  early. A slot-1 frame still in process has handed its last superblock to
  the window before the next frame can start and fail, a new slot-1 frame
  clears the wrong error flag at its start, and no slot-0 error can arrive
  in that cycle. The pointer can wait in front of an error record only at
  the superblock in which the error was found, so the old position can
  start the record one cycle earlier and never changes the superblock that
  it names. A bench copy with input rates and output stalls as options
  (not kept) ran `slot_errors`, `framing_dbk`, `framing_src` and
  `frame_tags` at eight rate pairs, with and without stalls, on both
  designs. All 64 runs passed on both with equal records, and only the
  last error record of `slot_errors` moved, in 7 of its 16 runs (by one
  cycle, or by three behind a stall). `make mutant-probe105` shows the
  same cycle at `rec_start` of `sb_sched` with the ingress units and
  `pixel_window` alone (cycle 32,071 against 32,072). The proof of this
  mutant stays in `make mutant-proofs`, where it ended undecided (PDR,
  600 s), and it cannot pass.
- The step advance mutant lets the current step advance while a next step
  waits and the generator is not ready. `wiener_ready` is low in the first
  cycle of every step, so the mutant could act only if the generator were
  not ready later in a step, which needs a fetch that falls behind the
  steps or a superblock presented while steps of the one before remain.
  `make mutant-proofs` proves that neither happens, in
  `sim/proof/window_advance.sby`, on `sb_sched`, `pixel_window`,
  `wiener_corr` and `stat_egress` as on the top level with every other net
  free and no assumption, from the first core reset on. Both tasks are
  inductions over one cycle with yices, and their lemmas are proved in the
  same run. Task `present93` (about 5 s) proves that a superblock is
  presented only after the last step of the one before has left the
  generator: `stat_egress` takes the record sums only after
  `wiener_valid`, which `wiener_corr` raises five cycles after the first
  cycle of the last step. Task `check93` (2,115 s, and 1,645 s in an
  earlier run) adds the lemmas that the word slots, the read jobs, the
  left slot and the source queue hold every word ready when the generator
  first needs it, and proves that the mutated expression equals the
  original in every state that the design reaches, so the design with the
  mutant steps through the same states. Each lemma sets the step at which
  a word is needed against the cycles that its read or its dispatch can
  still take. The tightest case, worked by hand, leaves one cycle: in a
  chroma pass after a pass whose last word is even, word 2 takes the slot
  of that last word, which is freed at the pass's last step and needed at
  step 5 of the next pass, ten cycles later, and a read of seven rows is
  ready after nine. The lemmas also held in every cycle of the thirteen
  runs of `make sim` in a bench copy that checks them (not kept).
  `make mutant-proofs-bad` applies the same mutation to the move of an
  idle current step, which the design reaches after the first step of
  every superblock, and that check fails at step 27 of the formal clock in
  about 13 s, as it must. The mutant is proved to change no output, so it
  stays a survivor of sign-off's mutation run, where no test can kill it.
  The `core_reset` run catches the `cfg_cdc` status-capture mutant with a
  second core reset three cycles after the first, and `make mutant-proof`
  proves that the lost reset of a `dir_search` valid flop changes no
  output.
- Utilization: the outline was fixed at RTL freeze for 52% with run 05's
  cells, and run 20's routed design fills 48.42% of it (run 18: 49.96%),
  below the floorplan check's routed band of 50% to 54% (run 20 record).
  The chains along the leaves took most hold buffers away, and the outline
  is fixed, so the band is left as it was and the miss stands in
  `signoff/pending`.
- `.ci/run` took 18 min 34 s on a clean clone with an empty HOME (commit
  2e829df), beside run 14's own checks, 19 min 24 s at commit 9782b00
  beside a flow run, and 37 min at commit 21ac528 beside run 21 and another
  flow run, against the aim of about 20 min.
- The design is about three times the planned cell count (run 01), so the
  outline fixed at RTL freeze (406.134 x 253.800 um) is larger than the
  plan's 327 x 205 um.

## Release

Release 1.1 is run 20: commit 68a9efa, `make signoff NUM_CORES=12` once in
a clean clone with `build/` linked to an empty folder, 01:03 to 05:04
(4 h 1 min; sign-off ended at 04:19). Every stage ran in that one command, the ECO
stage's route in three sessions. The whole `signoff` run (`-j 12
--record`) ended::

    SIGNOFF PASS amasya_cdef: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(`record` is not applicable in a run that writes `runs/signoff.csv`,
which holds this run's figures.) The own checks beside it passed but one
(`Own checks failed: check-floorplan`): the utilization of the fixed core
is 48.42%, below the check's routed band of 50% to 54%. So `make signoff`
ended with exit status 2, and `signoff run --release` was not run, because
that miss is open (`signoff/pending`). The block passes sign-off; the
project's own floorplan target is missed as stated.

Release 1.0 was run 18 (commit 0747d00, 4 h 15 min), with scan chains
stitched by location, 6.7% hold buffers and 49.96% utilization. Earlier
attempts: run 14 (commit 85059b5, resumed at 95213fc) ended SIGNOFF FAIL
with hold missed at FF by 1.1 ps; run 16 (commit f317c9b) stopped in its
ECO route, and its folder, moved to commit e1e4c43, gave the block's first
SIGNOFF PASS on a database not made by one command (run 16 record); run 19
(commit 27e70bb) passed sign-off and lagged at line macro 3 by 0.8 ps.

Commits after 68a9efa change records and documents, except e1af6c6, which
moves the ECO stage's extraction ahead of its clock swaps (see Open); no
whole run has been made with it.

The hand-off views (`make views`) were built from run 20's final database
by its own checks, and `make views-check` passed (the abstract LEF, the
five timing models in a small top, and the netlist with its SPEF at four
mode and corner pairs, each against flat timing of the same database, with
0.000 ps of difference in the netlist's slack), while `make views-check-bad`
rejected each damaged view. The Liberty models are written with ideal
inputs, one mode and corner per session, with no driving cell or input
transition at any pin, clocks included, so that the top's own drivers and
clock tree give the delay into the block. The SDC views keep the
constraints' BUFx4 driving cells for the top. Written with those driving
cells, the func SS model of run 10 carried 6.2 ps (clk) and 22.1 ps (hclk)
of BUFx4 delay in every clock-to-output arc and moved the input checks by
up to 24.7 ps. `make views-check` holds each model to flat timing with
ideal inputs and rejects one written with the driving cells. The models
assume an ideal edge at the clock pins, and a 20 ps transition at clk adds
4.7 ps of latency that they leave out.

## Use

The tools the project needs are the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog and Python 3 with NumPy. The test command, which CI runs through
`.ci/run`, is:

    make ci

It runs the bench, coverage and the mutation run under `signoff` and the
four-state reset check with its bad case, beside the flow through
global placement (which stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the
floorplan and scan check with its bad case, and `signoff --early` on the
placed database. Other targets:

| target | what it does |
|---|---|
| `make sim` | the twelve bench runs of sign-off and the `slot_errors` run, with Verilator |
| `make sim-lanes` | the workload run at three and eight lanes |
| `make mutant-proof`, `make mutant-proof-bad` | the equivalence proof of the lost `dir_search` valid reset, and its bad case that must fail |
| `make mutant-proofs`, `make mutant-proofs-bad` | the proofs of the four control mutants (the step advance, reach and scheduler mutants pass, the slot-error mutant stays open), and the bad cases that must fail at the record rows, at the move of an idle step and at a reach compare for a luma next pass |
| `make mutant-probe105`, `make mutant-probe105-bad` | the frame sequence in which the slot-error mutant starts an error record a cycle early, and its run with an unchanged copy |
| `make mutant-top105`, `make mutant-top105-bad` | the bench run `slot_errors` on the whole design with the slot-error mutant, which must give the original's records with the last error record a cycle early, and the same compare with the original in place of the mutant, which must find no early record |
| `make xcheck`, `make xcheck-bad` | the four-state reset check, and its bad case that must fail |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan check, and its bad case |
| `make clock-report`, `make clock-report-bad` | the clock report of a database (default the final one), and its bad case |
| `make clock-report-doc`, `make clock-report-doc-bad` | `doc/clock_report.rst` generated from a clock report log (`CLOCK_DOC_RUN` names the run), and its bad case |
| `make views`, `make views-check`, `make views-check-bad` | the hand-off views in `build/views` (GDS, netlist, SPEF, abstract LEF, Liberty and SDC by mode and corner), their read-back against the flat timing, and its bad case |
| `make check-m7`, `make check-m7-bad` | the free M7 tracks of the routed database, and its bad case |
| `make scan-shift`, `make scan-shift-bad` | the scan shift simulation of the final netlist through all 16 chains, and its bad case |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, each saving its database |
| `make eco` | the ECO stage on the routed database: slew drivers to SLVT and cells on short paths one flavour slower, then a buffer for each miss that swaps cannot mend, listed in one session and made on a fresh copy of the database in a second, where the new cells' nets alone are routed again; if the router finds pins without access points, the second session runs again with their nets routed too |
| `CLOCK_HTREE=0 make cts` | the clock tree with the builder's tree above the leaves in place of the drawn H-tree (`flow/clock_htree.tcl`, the default since run 17) |
| `make signoff` | the whole flow to GDS from this checkout with the ECO stage, then the own checks beside the whole `signoff` run (4 h 1 min on 12 threads in run 20, outside CI) |
| `make picture` | the layout picture above from a placed database |
| `PIN_ODB=<database> openroad -no_init -exit scripts/pin_centres.tcl` | the centre of every signal pin of a database, as the integration notes list them (`PIN_PATTERN` selects by name) |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases` |
| `python3 model/check_model.py` | the reference model's own checks |

## Documents

- `doc/specification.rst`: the design, its statistics, schedule, clocks,
  budgets, floorplan and clock tree.
- `doc/interface.rst`: ports, streams, registers, records, resets and the
  outcomes of meeting requests.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `doc/integration.rst`: notes for chip integration.
- `doc/clock_report.rst`: the clock report handed over with the block,
  generated from a run by `scripts/clock_report_doc.py`.
- `runs/`: the table of runs and a record of each run that decided something.
