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

![Layout after the clock tree](doc/img/placed.png)

The picture is run 05 after the clock tree and global routing
(`make picture`): the copy bank on the west, the line bank as four facing
pairs on the north, the source bank on the east and the two coefficient
regfiles at the south centre. Red edges are the macros' signal pins,
orange areas are the soft blockages of the channels, and black squares are
the block's pins.

## Targets and results

The design is not signed off. Run 05 took the frozen RTL through every
stage to GDS as a dirty first pass: global routing left overflow in two
places of the floorplan, and the detailed router was stopped after two
passes with 55,101 violations.
The table compares each target of the specification with the latest
measurement and names the run behind it.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 941 ps, WNS >= 0 | -914.5 ps, 1,088 endpoints (-58.1 ps after the clock tree, placement parasitics) | run 05, `signoff` slack |
| hold at SS and FF | >= 0 | -317.9 ps at SS, -294.5 ps at FF (scan hops across the routed tree's skew) | run 05, `signoff` slack |
| throughput at four lanes | at most 13,000 cycles a superblock | 12,430 | bench run `workload` in `signoff --only bench` |
| three and eight lanes | reported | 16,507 and 12,429 cycles | `make sim-lanes` on commit b7790c5 |
| cells | about 50,000 (limit 150,000 without buffers) | 149,316 synthesized, 139,670 without buffers | run 05, `signoff --only size` |
| utilization and outline | 52% at 1.6:1 | 59.8% at 1.600 on the final database (core 89,520 um2); 52% needs 406.134 x 253.800 um | run 05 |
| SLVT share | at most 32% of cells | 12.0% | run 05, final database |
| pin edges, macro orientation, halos, layers, chains | as planned | all pass, 15 chains of 1,903 to 1,904 flops on `clk`, 405 on `hclk` | run 05 |
| skew, macro pins included | 80 ps at SS | 354.4 ps (169.5 ps after the tree, before routing) | run 05, clock report on the final SPEF |
| insertion delay | 350 ps at SS | 910.4 ps (754.1 ps after the tree) | run 05, clock report on the final SPEF |
| macro clock lead over its flops | 0 to 20 ps | 55.9 ps lead at most (line bank), 11.9 ps lag at most | run 05, clock report on the final SPEF |
| hold-buffer area | under 10% of cell area | 7.6% (28,662 buffers) | run 05, clock report |
| port budgets, uncertainty, derates, exceptions | the specification's | pass, except the open `hresetn` item | `signoff --early` in CI |
| design, bench, coverage, mutants, gatesim, size, structure, equivalence, crossings | clean | pass on the final database (gatesim 24 of 24) | run 05, whole `signoff` run |
| placement, grid, power, parasitics, corners | clean | pass | run 05, whole `signoff` run |
| slew and capacitance | Liberty's and the SDC's limits | 3,634 slew and 5 capacitance misses at SS | run 05, `signoff` electrical |
| netlist against the RTL | proved | fails: 4,998 of 29,841 registers not matched or proved | run 05, `signoff --only rtl` on the clock-tree database |
| global route overflow | none | 20,531 in 9,537 gcells, at both ends of the line bank | run 05 |
| detailed routing | no violation | 55,101 violations after two passes | run 05 |
| static IR drop | 3% per rail | 12.9% in the flow's own estimate (default activity, 0.466 W) | run 05, final report |
| M7 reservation | every third track free, no wide rule | pass, 28,447 M7 signal shapes, none on a reserved track | run 05, `make check-m7` |
| scan shift | all 16 chains | pass on the final netlist | run 05, `make scan-shift` |
| DRC | clean | 19 of 22 items fail, router leftovers in the two congested top corners | run 05, `signoff` drc |
| routing and LVS | clean | 47,171 router rule violations and 13,348 shorts; LVS 556 shorts (the unfinished route) | run 05, whole `signoff` run |
| sign-off IR drop | 3% per rail | pass | run 05, whole `signoff` run |
| clock slew and port skew | Liberty's limits, 5% of the period | 857 ps clock slew at TT on 525 pins; port skew 82.4 ps against 47.05 ps | run 05, whole `signoff` run |
| constraint checks (sdc, constrained, exceptions) | clean | pass, except the open `hresetn` item | run 05, whole `signoff` run |

## Status

The RTL is frozen at commit cd67f34 (the last change to `rtl/`), and run 05
is the first full pass on it.

Closed:
- The specification, interface, review table and reference model.
- The RTL of every unit at full size, the twelve-run bench against the
  model, line and branch coverage of 99.8% and 99.2%, and the mutation run
  (30 of 30 mutants caught over all modules, 15 of 20 in control logic),
  all in CI.
- Constraints for both modes, and the flow through global routing on the
  designed floorplan with scan, clock gates, the clock tree with the macro
  clock pins on the register tree, and delay chains that balance its
  branches.
- The project's own checks, each seen to fail on its bad case: the
  floorplan and scan check, the clock report, the free M7 tracks, the scan
  shift simulation of the gate-level netlist (16 chains) and the
  four-state reset check in Icarus.

Open:
- Global routing leaves overflow at both ends of the line bank, where the
  copy bank's upper row and the source bank's west column face the backs
  of line-bank macros across 8 um gaps (run 05). The floorplan must change
  before the detailed router is given more than its two passes.
- The clock tree misses skew (354.4 ps) and insertion delay (910.4 ps) at
  SS on the final database, and setup missed by 58.1 ps already after the
  tree and by 802 ps with global-route parasitics (run 05).
- Sign-off's `rtl` check cannot match 4,998 registers of the netlist to the
  RTL. Synthesis renames and merges registers, and the check then compares
  cones with free inputs. Flip-flops that keep their names in synthesis are
  the planned fix. The `equiv` check between the final and the synthesized
  netlist passes.
- The whole sign-off run of run 05 (`runs/signoff.csv`) ended SIGNOFF
  FAIL with 20 checks passed. Every miss that it reported now stands in
  `signoff/pending`.
- The locked limits give `hresetn` no input budget, while the constraints
  time it as data on `hclk` with the 1.1 ns AHB budget. The item stands in
  `signoff/pending`.
- Five control mutants survive. Three change no output under any legal
  input (`pixel_window` step advance, `sb_sched` record pointer, the frame
  descriptor's slot-0 error), one (a lost reset of a `dir_search` valid
  flop) takes the reset value of the flop before it one cycle into the
  reset, and every core reset lasts longer than that, and one
  (`cfg_cdc` status capture during the core-reset hold) shows only with two
  core resets a few cycles apart, where the unmutated design gives the same
  result a few cycles later. The first three were probed, not proved.
- The twelve bench runs take up to 54 s together on a loaded machine,
  against the 40 s that sign-off asks for.
- The design is about three times the planned cell count (run 01), so the
  outline is larger than the plan's 327 x 205 um.

## Use

The tools the project needs are the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog and Python 3 with NumPy. The test command, which CI runs through
`.ci/run`, is:

    make ci

It runs the bench, coverage and the mutation run under `signoff`, the four-state
reset check with its bad case, the flow through
global placement (which stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the
floorplan and scan check with its bad case, and `signoff --early` on the
placed database. Other targets:

| target | what it does |
|---|---|
| `make sim` | the twelve bench runs with Verilator |
| `make sim-lanes` | the workload run at three and eight lanes |
| `make xcheck`, `make xcheck-bad` | the four-state reset check, and its bad case that must fail |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan check, and its bad case |
| `make clock-report`, `make clock-report-bad` | the clock report of a database (default the final one), and its bad case |
| `make check-m7`, `make check-m7-bad` | the free M7 tracks of the routed database, and its bad case |
| `make scan-shift`, `make scan-shift-bad` | the scan shift simulation of the final netlist through all 16 chains, and its bad case |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, each saving its database |
| `make signoff` | the whole flow to GDS from this checkout, then the own checks beside the whole `signoff` run (hours, outside CI) |
| `make picture` | the layout picture above from a placed database |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases` |
| `python3 model/check_model.py` | the reference model's own checks |

## Documents

- `doc/specification.rst`: the design, its statistics, schedule, clocks,
  budgets, floorplan and clock tree.
- `doc/interface.rst`: ports, streams, registers, records, resets and the
  outcomes of meeting requests.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
