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

The picture is run 21 at global route (`make picture`), the placement of
release 1.2, with the macros of runs 09 to 22: the copy bank on
the west, the line bank as four facing pairs on the north with their read
data pins turned down, the source bank on the east and the two coefficient
regfiles at the south centre. Red edges are the macros' signal pins, orange
areas are the soft blockages of the channels, and black squares are the
block's pins.

## Targets and results

Release 1.2 is run 22, commit fd8eb0c. Its stages up to the routed
database are run 21's, a `make signoff NUM_CORES=12` of commit c5157aa
from a clean clone that was stopped at the start of its ECO route. The
flow up to that database is the same at both commits, and `make signoff
NUM_CORES=12` was run again in that folder at fd8eb0c, so it began at the
ECO stage. Against release 1.1 (run 20), the constraints derate the
macros' setup and hold windows by 10% (55 ps for 50 ps), each macro clock
buffer stands within 8 um of its pin, and the ECO stage sizes up the clock
cells above the latest registers and puts delay buffers in front of macro
clock buffers that lead too far. Sign-off passed (SIGNOFF PASS, 27 checks
passed), the clock report passed all 13 figures, and every other own
check passed but one: the floorplan check reads 48.43% utilization of the
fixed core against the project's routed band of 50% to 54% (the
requirement's 52%), so `make signoff` ended with exit status 2 after every
stage and check had run (run 22 record). That miss stands in
`signoff/pending`, and `signoff run --release` was not run. The block is
therefore not signed off: SIGNOFF PASS stands, the project's own
utilization target is missed, and the release was not made by one
`make signoff` from a clean checkout. The figures below come from run
22's final database unless another run is named.

Release 1.1 (run 20, commit 68a9efa) and release 1.0 (run 18, commit
0747d00) had the same single miss, at 48.42% and 49.96%. Release 1.1 did
not derate the macro windows, so its +0.2 ps of hold at FF would read
about -4.8 ps under the current constraints (an estimate from the wider
window, not a timing run), and its macro clock pins were never timed at
TT (83.3 ps at SS and 77.0 ps at FF at line macro 6).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 941 ps, WNS >= 0 | met in func and shift at SS, TT and FF; +12.7 ps at SS in func (run 20: +20.8 ps) | run 22, `signoff` slack |
| hold at SS and FF | >= 0 | met in func and shift with the derated 55 ps macro windows: +1.5 ps at FF (a write data input of copy macro 4, an estimate that rests on the macro view), +30.0 ps at SS, +16.9 ps at TT (run 20, without the window derate: +0.2, +29.5, +17.4 ps) | run 22, `signoff` slack |
| throughput at four lanes | at most 13,000 cycles a superblock | 12,430 | bench run `workload`, run 22's `signoff` run |
| three and eight lanes | reported | 16,507 and 12,429 cycles | `make sim-lanes` on commit b7790c5 |
| cells | about 150,000 (limit 300,000 without buffers) | 147,913 synthesized, 138,776 without buffers and ties (sign-off's figures) | run 22, `signoff` size |
| utilization and outline | 52% at 1.6:1, outline fixed at RTL freeze | **miss**: 48.43% of 406.134 x 253.800 um at 1.600 on the final database, below the check's routed band of 50% to 54% (run 14: 50.2%; run 18: 49.96%; run 20: 48.42%) | run 22, `make check-floorplan` and `signoff` figures |
| SLVT share | at most 32% of cells | 9.0% | run 22, clock report |
| pin edges, macro orientation, halos, layers, chains | as planned | all pass | run 22, `make check-floorplan` |
| skew, macro pins included | 80 ps at SS | 66.2 ps with the drawn H-tree (run 20: 70.1 ps; run 16, builder's tree: 98.4 ps) | run 22, clock report on the final SPEF |
| insertion delay | 350 ps at SS | 344.1 ps, after 15 clock cells were sized up in 17 steps on the routed database (run 21 before that: 357.8 ps; run 20: 344.8 ps) | run 22, clock report on the final SPEF |
| macro clock lead over its flops | 0 to 20 ps at SS | 0.7 to 18.8 ps lead at SS, no lag, with delay buffers at seven macros (run 21 before them: up to 40.7 ps; run 20: 3.3 to 16.2 ps); at FF, not judged, 0.1 to 16.1 ps | run 22, clock report on the final SPEF |
| hold-buffer area | under 10% of cell area | 0.5%, 1,602 buffers (run 18, scan chains by location: 6.7%) | run 22, clock report |
| port budgets, uncertainty, derates, exceptions | the specification's | pass | run 22, `signoff` sdc, constrained, exceptions |
| design, bench, coverage, mutants | clean | pass (lines 99.8%, branches 99.2%; mutants 30 of 30 over all modules, 16 of 20 in control logic) | run 22, `signoff` run |
| gatesim | clean | pass (24 of 24 on the synthesized and final netlist) | run 22, `signoff` run |
| size, structure, equivalence | clean | pass | run 22, `signoff` run |
| clock-domain crossings | every crossing listed and of its scheme | pass (7 of 7) | run 22, `signoff` run |
| placement, macros, grid, power, parasitics, corners | clean | pass | run 22, `signoff` run |
| slew and capacitance | Liberty's and the SDC's limits | pass: no pin over at SS, TT or FF in either mode, worst 291.2 ps against 320 ps at SS; worst load 17.2 fF at FF against 23.04 fF | run 22, `signoff` electrical |
| clock slew | 60 ps at TT | pass in both modes at the flip-flop clock pins (46.2 ps at TT, 0 of 29,353 pins over) and at the 22 macro clock pins (18.0 to 31.5 ps at TT, none over; release 1.1 did not time them at TT and read up to 83.3 ps at SS) | run 22, `signoff` clocks and clock report |
| netlist against the RTL | proved | pass (6 of 6 items) | run 22, `signoff` run |
| global route overflow | none | 0 | run 21, the global route of run 22 |
| routing and LVS | clean | pass (routing 6 of 6, lvs 7 of 7) | run 22, `signoff` run |
| DRC | clean | pass with the default seed and `--seed 9` (214 of 1,066 windows each); run 20 with the default seed and `--seed 8`, run 18 also with `--seed 5` and `--seed 6`, run 19 with `--seed 7`, run 16 with `--seed 4`, run 14 with seed 3, run 12 with seed 2 | run 22, `signoff` run and `--only drc` with seed 9 |
| static IR drop | 3% per rail | pass: 12.8 mV (1.83%) on VDD and 12.3 mV (1.76%) on VSS | run 22, `signoff` run |
| M7 reservation | every third track free, no wide rule | pass, 2,173 M7 signal shapes, none on a reserved track, no non-default rule | run 22, `make check-m7` |
| scan shift | all 16 chains | pass on the final netlist (15 chains of 1,918 to 1,941 flip-flops on `clk` and one of 405 on `hclk`) | run 22, `make scan-shift` |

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
the scan chains along the leaves. Run 22, release 1.2, is the first to
pass sign-off with the derated macro windows and the clock report with
the macro clock pins judged at TT.

Closed:
- The specification, interface, review table and reference model.
- The RTL of every unit at full size, the twelve-run bench against the
  model, line and branch coverage of 99.8% and 99.2%, and the mutation run
  (30 of 30 mutants caught over all modules, 16 of 20 in control logic on
  the changed RTL), all in CI.
- Constraints for both modes, and the flow to GDS on the designed
  floorplan with scan, clock gates, a clean detailed route and an ECO
  stage that swaps threshold-voltage flavours and then routes the nets of
  its buffers and their neighbours. On run 22 every sign-off check passes
  (SIGNOFF PASS, 27 passed), as it did on run 20, made by one `make
  signoff` in a clean clone.
- The clock tree is designed from its leaves (specification section 9):
  clock gates cloned per placement cluster and ungated leaf buffers at the
  same depth, macro leaf buffers one level higher on the taps, a root
  buffer at the pin and a drawn H-tree with taps at the centroid of their
  loads above the leaves. The only delay buffers in the tree are those in
  front of some macro buffers (below). Macro buffers stand within 8 um of
  their pins, are sized on the placement model, and are trimmed again on
  the routed parasitics by flavour, by size and, where they still lead by
  more than 17 ps, with one or two delay buffers in front of them. On the routed database the
  ECO stage also sizes up the clock cells above the latest registers. On
  run 22's final database the tree met every figure of the clock report:
  skew 66.2 ps, insertion 344.1 ps, macro leads 0.7 to 18.8 ps with no
  lag, hold buffers 0.5%, clock slew at TT 46.2 ps at the registers and
  at most 31.5 ps at the macro clock pins. The leads of line macros 3 and
  7 pass by 1.2 and 0.7 ps, and insertion by 5.9 ps. Three attempts came
  before the drawn tree: macro buffers at their launching registers (run
  09) or one level higher (run 10), the builder with branch-point
  buffers, split drivers and sizing (run 15), and a first drawn H-tree
  (run 15); run 17 found that the macro trim dropped its buffers'
  estimated parasitics. Global routing has had no overflow since run 07.
- The project's own checks, each seen to fail on its bad case: the
  floorplan and scan check, the clock report, the free M7 tracks, the scan
  shift simulation of the gate-level netlist (16 chains) and the
  four-state reset check in Icarus.

Open:
- Release 1.2 was not made by one `make signoff` from a clean checkout.
  Its stages up to the routed database are run 21's, from commit c5157aa,
  whose flow up to that database is the same as fd8eb0c's, and the ECO
  stage, the finishing stages, sign-off and the own checks ran at fd8eb0c
  in that folder (run 22 record). A clean `make signoff NUM_CORES=12` of
  the last commit should repeat it, since run 16 and run 20 repeated the
  databases of earlier runs to the routed one exactly at the same thread
  count, but that run has not been made.
- Hold at FF closes with 1.5 ps on run 22, at `wd_in[87]` of copy macro 4,
  whose clock now passes an ECO delay buffer. The ECO stage's own timing
  had left that input above its 8 ps buffer margin, because it times the
  delay buffers' new nets without wires and the nets that it routes again
  on their old extraction. The figure rests on the typical-only macro
  view and is an estimate.
- The ECO stage (`make eco`) first sizes up, one step a round, the clock
  cell on the path of the latest register (from the H-tree node above its
  tap down to its gate or leaf buffer) that most lowers the registers'
  excess over 342 ps at SS. It then gives each macro clock buffer the
  threshold-voltage flavour of its cell whose lead, read on the routed
  parasitics, lies nearest 10 ps, the next size (BUFx12, BUFx16f, BUFx24)
  where no flavour gives 3 to 17 ps, and up to two delay buffers in front
  of it where it still leads by more than 17 ps (`flow/eco_clock.tcl`).
  On run 22 it sized up 15 clock cells in 17 steps and put eight delay buffers in
  front of seven macro buffers, and stopped 1.8 ps above its 342 ps target
  (`FLW-0981`). It then swaps cells between flavours for slew and hold
  (`flow/eco.tcl`), which share one layout, and lists each miss that a
  swap cannot mend: a slew pin whose driver is already SLVT, and a hold
  endpoint under 8 ps at FF with 100 ps of setup room. It inserts a buffer
  for each, legalizes only the new and resized cells, and routes their
  nets and those of the cells within 0.25 um of them
  (`flow/eco_apply.tcl`); a session that stops on a pin without access
  points, or leaves violations, lists their nets for the next, up to five
  sessions. Run 22 routed clean in its first session (491 nets, 32 min);
  runs 18 and 19 needed four and run 20 three, after sessions stopped on
  `DRT-1231` at pins 4 to 67 um from any new cell, and run 16, with three
  sessions then allowed, stopped.
- `flow/eco.tcl` prints its timing after its swaps for information only.
  In that session the timer's worst slack can be wrong: run 21's stage
  read -1,122.5 ps of setup at SS after four swaps with no failing
  endpoint listed, as run 09's read -1,004.7 ps where a fresh session on
  the written database gave +7.3 ps. Run 22's stage, after one swap, read
  +12.2 ps, and sign-off +12.7 ps. The buffer list reads setup room per
  endpoint, and no hold endpoint was left for lack of it in run 22
  (no `FLW-0968`).
- Until the change after run 19, the clock report counted only
  repair_timing's `holdN` buffers and left out the ECO stage's
  `eco_hold_N` (60 in run 18, about 5 um2, so release 1.0's 6.7% stands).
- The deck samples 214 of the 1,066 windows a run. Sign-off DRC passes
  every rule item on run 22's database with the default seed and
  `--seed 9`, on run 20's with the default seed and `--seed 8`, on run 19's with the default seed and `--seed 7`, on run 18's with the default seed, `--seed 5`
  and `--seed 6`, on run 16's
  with the default seed and `--seed 4`, on run 14's with the default seed
  and `--seed 3`, and on run 12's with the default seed and `--seed 2`; not
  every window of any one database has been checked.
- Sign-off's `rtl` check passes on runs 14 to 22; run 14 was the first full run of the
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
  cells, and run 22's routed design fills 48.43% of it (run 20: 48.42%;
  run 18: 49.96%), below the floorplan check's routed band of 50% to 54%
  (run 20 record).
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

Release 1.2 is run 22: commit fd8eb0c, `make signoff NUM_CORES=12` in the
folder of run 21, a clean clone of commit c5157aa with `build/` linked to
an empty folder, whose stages up to the routed database had been made
there from 19:29 to 23:41 the day before. At fd8eb0c make found those
stages current and ran the ECO stage (02:05 to 02:57, its route in one
session), the finishing stages (to 03:13), and the whole `signoff` run
(`-j 12 --record`) beside the own checks, which ended::

    SIGNOFF PASS amasya_cdef: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(`record` is not applicable in a run that writes `runs/signoff.csv`,
which holds this run's figures.) The own checks beside it passed but one
(`Own checks failed: check-floorplan`): the utilization of the fixed core
is 48.43%, below the check's routed band of 50% to 54%. So `make signoff`
ended with exit status 2, and `signoff run --release` was not run, because
that miss is open (`signoff/pending`). The block passes sign-off; the
project's own floorplan target is missed as stated, and the release was
not made by one command from a clean checkout.

Release 1.1 was run 20 (commit 68a9efa, one `make signoff` of 4 h 1 min),
whose constraints did not derate the macro windows and whose clock report
did not time the macro clock pins at TT. Release 1.0 was run 18 (commit
0747d00, 4 h 15 min), with scan chains stitched by location, 6.7% hold
buffers and 49.96% utilization. Earlier attempts: run 14 (commit 85059b5,
resumed at 95213fc) ended SIGNOFF FAIL with hold missed at FF by 1.1 ps;
run 16 (commit f317c9b) stopped in its ECO route, and its folder, moved to
commit e1e4c43, gave the block's first SIGNOFF PASS on a database not made
by one command (run 16 record); run 19 (commit 27e70bb) passed sign-off
and lagged at line macro 3 by 0.8 ps; run 21 (commit c5157aa) was stopped
at the start of its ECO route, and its folder became run 22.

The hand-off views (`make views`) were built from run 22's final database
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
| `make eco` | the ECO stage on the routed database: larger clock cells above the latest registers, macro clock buffers' flavour, size and delay buffers for their lead, slew drivers to SLVT and cells on short paths one flavour slower, then a buffer for each miss that swaps cannot mend, listed in one session and made on a fresh copy of the database in a second, where the new and resized cells' nets alone are routed again; if the router finds pins without access points, the second session runs again with their nets routed too |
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
