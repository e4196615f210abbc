# goral-bpr

goral-bpr is the bi-predictive refinement unit of an interlaced HEVC broadcast encoder, hardened as one block, `goral_bpr`, on ASAP7 at 889 ps (1.125 GHz at SS, 0.63 V, 100 C) with 18 SRAMs. For each job it refines the upstream L0 and L1 vectors of a block of up to 32 x 32 to quarter-sample accuracy over four reference fields, costs the merge candidates, both lists and the bi pair by 8 x 8 Hadamard SATD plus lambda-weighted vector bits, and returns the cheapest mode with its vectors and cost. The chip carries two units for eight 1080i60 channels. A second revision, `goral_bpr_b`, will take the B-stepping hold and transition ECO on the same database.

![Routed layout, cells coloured by unit](runs/route-14.png)

The picture is the final database of run route-14 (window SRAM columns in grey, L0 interpolator blue, L1 interpolator cyan, cost engines red and orange, sequencer green, scaler purple, job intake brown, decision pink, fill intake olive, register slave black).

## Status

**The design is not signed off.** The RTL was frozen at commit `d7b6946` and changed once since, by a repair: commit `cb07da3` moves the job intake's hand-over to the other window buffer only when that buffer holds the job's `window_tag`. Before it, a descriptor with a tag that no window set carried released the current set, and the unit hung on the next job that needed it. The same change set, laid out together in run route-16, also

- keeps the flip-flop names through synthesis and maps register arrays to flip-flops word by word (`cb07da3`, `4868959`), so that sign-off's `rtl` check fails on 2,143 registers and 66 SRAM inputs instead of 4,782 and 66 (route-16's final database), and `signoff/pending` holds its two failing items instead of the whole check
- times `scan_en` at sign-off in `shift`, the mode in which it switches, and has `make views` write the shift-mode SDC (`c5b7b94`)
- has the repair stage after routing read the project's SDC after the extracted parasitics, as the setup stage does (`cb07da3`).

Run route-16 lays out commit `4868959` from an empty build folder (`runs/route-16.rst`). It reached the GDS with no router marker left, and `make views` wrote every view of it. Sign-off's checks ran on it in part, with `--only`: `slack` (setup and hold in `func` and `shift`, `scan_en` now timed, at SS, TT and FF), `electrical`, `sdc` and `constrained` passed, and `rtl` stayed open on its two rows. A second part passed `equiv`, `crossings`, `size`, `structure`, `gatesim`, `parasitics`, `corners` and `ir`, and failed `clocks` on two clock pins at 60.089 ps at TT against 60 ps, which stand in `signoff/pending`. The whole `make signoff` has not run on it, so `routing`, `drc`, `lvs`, `antenna`, `grid`, `power`, and the rest are not yet judged, and the table below gives route-14's figures for them.

The latest whole sign-off is that of run route-14 (`runs/route-14.rst`): `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` in a clean clone, resumed from its stamps at the repair stage with commit `641302b` (setup stage `6089e5b`), and the whole `signoff run` in `func` and `shift` at SS, TT and FF. Every timing, transition, clock, IR-drop, routing, DRC and LVS item passed, and the project's own checks passed. With the stale pending rows of route-13 removed, it gave SIGNOFF OPEN with 26 checks passed, open only on `rtl`. In that run `scan_en` was held constant in both modes.

The history of the runs is in `runs/runs.rst`.

## Targets and results

Rows marked route-16 are of the changed design (commit `4868959`), from sign-off's `slack` and `electrical` checks and the project's own checks on its final database. Rows marked route-14 are sign-off's on the design before the change set of `cb07da3` (commit `641302b`, with the setup stage of `6089e5b`) and have not been measured on route-16 yet. Older figures name their run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup WNS and TNS at SS, routed with OCV | 0 and 0 | +17.9 ps in `func` at SS (at `scan_out[9]`), TNS 0; +139.9 ps at TT, +197.6 ps at FF; `shift` +1.27 ns, now with `scan_en` timed (route-14: +5.7 ps, `shift` +1.99 ns with `scan_en` held) | route-16, `4868959` |
| Hold, uncertainty 5 ps, at SS and FF | 0 or better | +28.9 ps at SS, +19.5 ps at TT, +6.7 ps at FF, in both modes (route-14: +18.0, +14.4, +7.7 ps) | route-16 |
| Max transition | 150 ps | no pin over at any corner, worst 134.5 ps at SS (route-14: 134.7 ps) | route-16 |
| Clock insertion and skew | port skew 44.45 ps, clock slew 60 ps at TT | **missed**: 2 clock pins at 60.089 ps at TT (`win/select_l0[0]`), in `signoff/pending`; mean insertion of core 675.4 ps at SS (519.9 TT, 432.1 FF), ctl 660.9 ps; the other clock items passed (route-14: slowest clock pin 51.5 ps) | route-16 |
| SLVT share of cells | 32% at most | 28.23% (48,658 of 172,344), `make check-cells` on the final database (route-14: 28.97%) | route-16 |
| Cells (about 50,000 planned; the sign-off ceiling is 1.5 x 100,000 in synthesis) | 150,000 | 145,760 after synthesis (sign-off's `size` check, route-16, `4868959`); route-14: 141,909 after synthesis, 168,657 after the tree and repairs, without fill and taps | route-16; route-14 |
| Utilization at RTL freeze | 54% | 54.9% after global placement (`make check-plan`'s script on the placed database); core 343.1 x 245.2 um, die 347.4 x 249.5 um (route-14: 341.7 x 244.1 and 346.0 x 248.4 um) | route-16, `4868959` |
| Global routing overflow | 0 | 0 (M2 41.64% used, the busiest), then no router marker after detailed routing and the repair stage | route-16 |
| Routing, DRC and LVS | clean | sign-off's `routing`, `drc` (in the judged rules) and `lvs` checks pass (the kit has no LVS deck, so sign-off traces metal and vias to the cells' pins) | route-14 |
| Cycles per 32 x 32 job, normalized to a row width of 8 | 3,150 | 2,855 (workload), 2,848 (every vector at a fractional vertical phase) | route-9 (bench) |
| Job's last beat to first window read | 9 cycles | maximum 8 (mean 7.08 in the workload), `make latency`; also asserted in every bench run | bench, `4868959` |
| Last predicted row to next centre | 11 cycles | maximum 10 in every run, `make latency` | bench, `4868959` |
| Static IR drop per rail | 2% | worst rail 1.80% (11.34 mV), sign-off's `ir` check (route-14: VDD 1.09%, VSS 1.81%); SRAM power is an estimate | route-16 |
| Power at SS on the workload | | 183.6 mW, 117.4 mW of it the SRAMs', each counted at its view's power plus the sheet's 3.5 or 2 mW; an estimate, since the SRAM views are not characterized | route-14 |
| Hold-buffer share of cell area (judged on the ECO) | 10% | 3.41% (10,497 cells, 776.1 of 22,737.9 um2) (route-14: 3.42%) | route-16 |
| ECO: added and moved cells | 5%, 10% | ECO not started | |

With the hand-over repair and its bench sequences, `signoff run --only lock,design,bench,mutants,coverage` passes at commit `07d9e39` (16 of 16 bench items, mutants 30 of 30 and 20 of 20 caught, 98.9% of lines and 98.2% of branches covered), and route-16's final netlist passed `make scan-shift` through all 16 chains. Before it, the bench, mutants and coverage passed at `d7b6946`, the RTL freeze, whose synthesized netlist is the same byte for byte as that of `c6a7bfb`. In the whole sign-off run of route-4 the bench, coverage and mutants passed again. Its `gatesim` passed every run on the synthesized netlist and failed every run on the final netlist on the testbench's check that `scan_out` reads 0, which the interface specification states for the RTL only. Commit `8e3c6f9` moved that check into an assertion in the RTL top, with the synthesized netlist unchanged byte for byte, and `signoff run --only gatesim` then passed all 24 runs on both netlists. In the whole sign-off run of route-9 the bench, coverage, mutants, `equiv` and `gatesim` (24 of 24) passed again, and `make scan-shift` passed on its final netlist. The run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Using it

The tools the project needs are the machine's sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, the ASAP7 platform that the flow ships, and jemalloc (Debian's `libjemalloc2`), on which detailed routing runs. Detailed routing peaks at about 44 GB at fourteen threads and the repair stage's router pass at about 48 GB, so a machine of 48 GB needs swap for them.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/goral_bpr.toml --only lock,design,bench,mutants,coverage`, the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan plan check together with its deliberately broken input.

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route-global`, `route` | the flow's stages into `build/` |
| `make route-repair` | slew and hold repair on the extracted route, a split of slow signal nets, router steps until no marker is left, and fill |
| `make route-timing` | setup on the extracted route by Vt swaps alone, which keep every wire |
| `make finish` | the final database and the GDS |
| `make signoff` | every stage to GDS, the whole `signoff run` in both modes into `build/signoff/full`, then the project's own checks |
| `make views` | GDS, LEF, both netlists, SPEF, the SDC of each mode (`func` and `shift`) and one Liberty view per corner, each mode and corner in its own session |
| `make adopt` | takes existing results as built from the current inputs |

A stage reruns when the content of its inputs or of the flow variables that it reads changes (`scripts/stage_stamp.py`), never on a date. The project's own checks are `check-plan` (utilization, the outline, keep-outs, pin sides and the north pin order, macro columns and orientation, scan chains, routing layers and feed points, on the placed database), `check-cells` (SLVT share and hold-buffer share), `scan-shift` (a shift through all 16 chains of the final netlist), `reset-x` (a four-state Icarus run in which no control output may be unknown after reset) and `latency` (the two latency bounds as maxima over every bench run). Each has a `-fault` target that builds a bad input and expects the check to fail.

Run route-12 was the first `make signoff` from a clean checkout, and runs route-13 and route-14 went on in the same clone from the stamps, the latter through sign-off and every project check. `make signoff SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; `goral_bpr.sv` is the top |
| `tb/` | The testbench, its reference model and the SRAM models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan, macro, clock-tree, SLVT and routing hooks |
| `scripts/` | The plan and cell checks, scan shift, reset and latency checks, views, stage stamps, pictures |
| `signoff/` | Sign-off configuration, with the locked limits, and `pending`, the list of open misses |
| `doc/` | Specification, interface, microarchitecture, design review, integration notes |
| `runs/` | The table of runs, a record of each run that decided something, and `signoff.csv`, the figures that sign-off records |

## Open items

- Clock slew. Two clock pins of one leaf read 60.089 ps at TT against 60 ps in route-16 (`signoff/pending`). The tree stage has to mend it, since the repair stage leaves clock nets alone.
- Not signed off. The change set of `cb07da3` (the hand-over repair, flop names, `scan_en` in `shift`, the repair stage's SDC) is committed, and its layout, run route-16, has not had the whole sign-off run. Route-16 has passed sign-off's timing and electrical checks in part runs, not the whole run. Its fill port's input flops are clocked 60 ps after the port reference register at FF, so their hold now rests on the repair stage's buffers (`runs/route-16.rst`). Before it, run route-14 gave SIGNOFF OPEN with 26 checks passed, open only on `rtl`.
- Sign-off's `rtl` check pairs registers by name. It failed on 4,780 to 4,782 of about 14,760 registers and 66 SRAM inputs up to run route-14, mostly because the flow's memory pass merged the write ports of register arrays into wide words. Synthesis now maps those arrays word by word (commit `4868959`), and the check failed on 2,143 of 15,454 registers and the same 66 SRAM inputs on route-16's placed and final databases. What still fails are registers that Yosys merged with an equal one (such as 7 of the 8 elements of each interpolator's `span_select`, and the fill unit's write row address), which have no partner, and the registers and SRAM inputs that they feed. The check's help says that merged registers are handled, so its `registers` and `macros` items stand in `signoff/pending` as faults of the tool, with their figures and causes. `equiv` and `gatesim` stand in for them. With route-16's placed database read as the final one, `equiv` proved it equal to the synthesized netlist and `gatesim` passed 24 of 24 runs on both; on its routed netlist they have not run yet.
- Size. Synthesis gives 145,760 cells against about 50,000 planned (route-16; 141,909 at the freeze, route-3). The interpolators (about 32,000 cells each) and cost engines (about 23,500 each) carry 81% of it. A row width of 4 would come nearer 50,000 by the design review's row-width rule (R7), but the cost engine takes a whole 8-sample tile row a cycle and has no width-4 form.
- SRAM power and IR drop rest on the SRAM views, which are not characterized, plus the sheet's 3.5 and 2 mW, and on the 25 um feed pitch that the integration notes assume, so IR drop and power are estimates.
- The older latency check in `bpr_seq` counts from the job start and lets 10 cycles pass, while the assertion in `goral_bpr` holds the bound of 9 from the port transfer. It stays, because removing its flops changes how Yosys maps five modules, and the change set of `cb07da3` carries the hand-over repair alone.
- Bench weaknesses. In the mutant draw of commit `65c014e`, bit 15 of a level-3 operand in cost engine 1's SATD compressor tree, stuck at 1, survived. No legal residual was found that sets that bit, but no proof was made. The bench's model marks a window buffer full three cycles before the interface specification does, so its check on an early beat 7 is that much looser. The mixed run puts a stray `window_tag` only on the first of several jobs that share a window set, because a set that no descriptor names is never released (interface specification, Buffers). The four-state reset check runs in Icarus, which drops the RTL's concurrent assertions, and the scan shift is two-state and without delays.
- CI took 14 to 43 min on clean clones against the 20-minute aim (1,645 s for the landing of `f80e08a`). Synthesis and global placement, about 25 minutes, are most of it.
- `make views NUM_CORES=4` wrote the hand-off views of route-14's database (GDS, LEF, both netlists, SPEF, the functional SDC, and the slow and fast Liberty models, each corner in its own session, with a clock-to-output time of `res_valid` of 845.7 ps in the slow model and 521.4 ps in the fast one). `make views NUM_CORES=4` then wrote every view of route-16's database, the shift-mode SDC included. The ECO has not started, and its sign-off configuration waits for the B-step limits.
