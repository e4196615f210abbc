# goral-bpr

goral-bpr is the bi-predictive refinement unit of an interlaced HEVC broadcast encoder, hardened as one block, `goral_bpr`, on ASAP7 at 889 ps (1.125 GHz at SS, 0.63 V, 100 C) with 18 SRAMs. For each job it refines the upstream L0 and L1 vectors of a block of up to 32 x 32 to quarter-sample accuracy over four reference fields, costs the merge candidates, both lists and the bi pair by 8 x 8 Hadamard SATD plus lambda-weighted vector bits, and returns the cheapest mode with its vectors and cost. The chip carries two units for eight 1080i60 channels. A second revision, `goral_bpr_b`, will take the B-stepping hold and transition ECO on the same database.

![Routed layout, cells coloured by unit](runs/route-20.png)

The picture is the final database of run route-20 (window SRAM columns in grey, L0 interpolator blue, L1 interpolator cyan, cost engines red and orange, sequencer green, scaler purple, job intake brown, decision pink, fill intake olive, register slave black).

## Status

**The base revision is not signed off.** The layout of the RTL on main is run route-20: the change set of commits `1e6898d` to `a5d8269` (the job intake's release of both window buffers and the tag rule of two sets) with the flow of `73a5543`, laid out from synthesis on in an empty build folder. `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` at commit `73a5543`, on its final database, gave SIGNOFF FAIL, with 26 checks passed and two failed, which stand in `signoff/pending`:

- `electrical`: 29 pins over the 150 ps transition limit at SS (8 at FF), worst 459.2 ps at `scan_out_12_buffer/A`. Every one lies on the six scan chain ends that the repair stage's scan end step moved (chains 11 to 13), whose flops now drive up to 179 um to their port buffers, or on the hold buffers of those nets. The repair stage times the nets that it changed without wires, so its slew repair saw no load on them. This is new in route-20.
- `clocks`: port skew at 7 of 437 port registers, worst 61.8 ps at SS against 44.45 ps (55.1 ps at TT, 50.7 ps at FF) at the fill port register `fill/in_data[115]`, clocked at 795.6 ps against the core mean of 733.8 ps. The repair stage's scan end step, the second attempt at route-18's 51.3 ps at the head of scan chain 3, judges only chain ends. Clock-pin slew at TT is 60.4 ps against 60 ps on 5 of 15,341 pins under one leaf buffer of the L1 interpolator's prediction gate, which the setup stage had already given its strongest drive.

Hold at FF, route-18's miss of -6.4 ps, is met: `slack` passed all 36 items, hold included, at SS, TT and FF in both modes. The repair stage's buffers for the hold endpoints that `repair_timing` leaves (`5100bcf`) were the second attempt at it. The project's own checks, which `make signoff` runs after the sign-off command, ran in turn after it: `check-plan` and `check-cells` passed, and `scan-shift`, `reset-x` and `latency` were stopped before they reported, so those three are not counted as run on route-20.

The repair stage's router pass, which stopped in route-19 and in route-20's second attempt, went through with L-shaped guides for long rerouted nets (`73a5543`, `runs/route-20.rst`). Route-17's layout, which gave SIGNOFF PASS at `b2c7724`, is of the RTL before `2aa8a37`, and route-18's (last whole sign-off at `8e5c474`) of the RTL before `1e6898d`. The B-stepping revision has not started, so the job as a whole is not done.

## Targets and results

Rows marked route-20 are sign-off's figures on the final database of run route-20 (the layout of `a5d8269` with the flow of `73a5543`), from the whole `make signoff` at commit `73a5543`. Rows marked route-18 are from the whole `make signoff` at commit `8e5c474` on route-18's final database, the layout of the RTL before `1e6898d`, and have not been measured again.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup WNS and TNS at SS, routed with OCV | 0 and 0 | +12.0 ps in `func` at SS (at the result port's clock gate enable, `result/port_gate/u_icg/ENA`), TNS 0; +143.8 ps at TT, +211.8 ps at FF; `shift` +961 ps, worst from `scan_en` to a clock gate | route-20 |
| Hold, uncertainty 5 ps, at SS and FF | 0 or better | +15.3 ps at SS, +17.5 ps at TT, +8.8 ps at FF (`seq/half_done[1]`), in both modes | route-20 |
| Max transition | 150 ps | **29 pins over at SS**, 13 at TT, 8 at FF, worst 459.2 ps at `scan_out_12_buffer/A`, all on the six scan chain ends that the repair stage moved; open | route-20 |
| Clock slew and port skew | clock pins 60 ps at TT, port registers 44.45 ps from the mean core arrival | **worst clock pin 60.4 ps at TT** (5 pins over); **port skew 61.8 ps at SS** at `fill/in_data[115]` (7 of 437 port registers over), 55.1 ps at TT, 50.7 ps at FF; open; mean core arrival 733.8 ps at SS (562.7 TT, 465.7 FF) | route-20 |
| SLVT share of cells | 32% at most | 28.28% (49,524 of 175,137), `make check-cells` | route-20 |
| Cells (about 50,000 planned; the sign-off ceiling is 1.5 x 100,000 in synthesis) | 150,000 | 137,512 logic cells after synthesis (sign-off's `size` check, buffers and ties aside; 146,070 in all), 175,137 placed with the tree, repairs, taps and fill | route-20 |
| Utilization at RTL freeze | 54% | 54.8% after global placement (`make check-plan`, all items passed); core 343.3 x 245.4 um, die 347.65 x 249.75 um | route-20 |
| Global routing overflow | 0 | 0 (M2 42.06% used, the busiest), then no router marker after detailed routing and after the repair stage's router pass | route-20 |
| Routing, DRC and LVS | clean | sign-off's `routing` (6 of 6 items: no opens, shorts or rule violations), `drc` (clean in the judged rules) and `lvs` pass (the kit has no LVS deck, so sign-off traces metal and vias to the cells' pins) | route-20 |
| Cycles per 32 x 32 job, normalized to a row width of 8 | 3,150 | 2,855 (workload), 2,848 (every vector at a fractional vertical phase) | bench, sign-off's `goals` |
| Job's last beat to first window read | 9 cycles | maximum 8 (mean 7.08 in the workload), `make latency`; also asserted in every bench run | bench |
| Last predicted row to next centre | 11 cycles | maximum 10 in every run, `make latency` | bench |
| Static IR drop per rail | 2% | sign-off's `ir` check passed on route-20 (both rails); the figures last read are route-18's, VDD 1.30% and VSS 1.79% (11.3 mV); SRAM power is an estimate | route-20, route-18 |
| Power at SS on the workload | | 185.3 mW, 117.5 mW of it the SRAMs', each counted at its view's power plus the sheet's 3.5 or 2 mW; an estimate, since the SRAM views are not characterized | route-20 |
| Hold-buffer share of cell area (judged on the ECO) | 10% | 3.58% (11,133 cells, 824.5 of 23,003.5 um2), `make check-cells` | route-20 |
| ECO: added and moved cells | 5%, 10% | ECO not started | |

In route-20's whole sign-off `bench` passed 16 of 16 runs on the RTL (the hand-over sequences of `d79895a` among them), `mutants` 2 of 2 items, `coverage` 3 of 3, `equiv` 6 of 6 (the final netlist equal to the synthesized one), `rtl` 7 of 7 (the final netlist equal to the RTL), `gatesim` 24 of 24 runs, and `lvs`, `drc`, `crossings`, `power`, `macros`, `placement`, `grid`, `parasitics`, `corners`, `routing` (no opens, shorts or rule violations), `ir` and `goals` passed. Earlier whole runs, with their findings, are in `runs/`, with the table of runs in `runs/runs.rst`.

## Using it

The tools the project needs are the machine's sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, the ASAP7 platform that the flow ships, and jemalloc (Debian's `libjemalloc2`), on which detailed routing runs. Detailed routing peaks at about 44 GB at fourteen threads and the repair stage's router pass at about 48 GB, so a machine of 48 GB needs swap for them.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/goral_bpr.toml --only lock,design,bench,mutants,coverage`, the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan plan check together with its deliberately broken input.

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route-global`, `route` | the flow's stages into `build/` |
| `make route-repair` | the scan chain ends judged again, then slew and hold repair on the extracted route, a split of slow signal nets, router steps until no marker is left, and fill |
| `make route-timing` | clock-pin slew at the typical corner and setup on the extracted route, by Vt swaps alone, which keep every wire |
| `make finish` | the final database and the GDS |
| `make signoff` | every stage to GDS, the whole `signoff run` in both modes into `build/signoff/full`, then the project's own checks |
| `make views` | GDS, LEF, both netlists, SPEF, the SDC of each mode (`func` and `shift`) and one Liberty view per corner, each mode and corner in its own session |
| `make adopt` | takes existing results as built from the current inputs |

A stage reruns when the content of its inputs or of the flow variables that it reads changes (`scripts/stage_stamp.py`), never on a date. The project's own checks are `check-plan` (utilization, the outline, keep-outs, pin sides and the north pin order, macro columns and orientation, scan chains, routing layers and feed points, on the placed database), `check-cells` (SLVT share and hold-buffer share), `scan-shift` (a shift through all 16 chains of the final netlist), `reset-x` (a four-state Icarus run in which no control output may be unknown after reset) and `latency` (the two latency bounds as maxima over every bench run). Each has a `-fault` target that builds a bad input and expects the check to fail.

Run route-20 built every stage in an empty build folder on a new machine, with `make route`, `make finish` and `make signoff` at twelve and fourteen threads, and its figures up to the repair stage equal route-19's, which was built in route-18's folder (`runs/route-20.rst`). Runs route-12 and route-16 also started from empty folders. `make signoff SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`.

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

- The three rows of `signoff/pending` (Status), from route-20. Port skew has now missed twice (route-18, route-20), and the transition and clock-pin slew misses are new. Hold at FF, which route-18 missed, is met. A mend of the transition miss has to time the nets of moved scan chain ends on estimates, or buffer them by length, before the repair stage's slew repair.
- The repair stage's router pass stopped in every marker step of its guide-tiles mode on the layouts of route-19 and route-20 with `vector<bool>::_M_fill_insert`, while long rerouted nets had one box over their pins on every layer (up to 114 x 72 um). With L-shaped guides for them (`73a5543`) it went through, but the cause inside the router was read from the log and the database, not proven. The repair stage's first attempt in route-20 stopped with signal 11 inside `repair_timing -hold` and the second passed that point with the same figures, and the second attempt in route-18 stopped with a Tcl error (Invalid method), so the stage can stop without a cause that its inputs show (`runs/route-20.rst`, `runs/route-18.rst`).
- No layout of the current RTL (`1e6898d`) has been signed off. Of the project's own checks only `check-plan` and `check-cells` reported on route-20 (both passed), and the rows of the targets table marked route-18 were not measured again.
- The `rtl` check rests on its 64 random runs of 20,000 cycles, not on a proof, for 169 compare points (filter row bits, Hadamard row coefficients, high cost bits of the decision unit).
- The clock-tree step for late port clock gates (`8e5c474`) changed nothing in route-18, where no port gate was late. It was seen to work only on the tree of route-18's first attempt, in a scratch session. The tree's latest leaves, under the fill unit's window-data gate, reached 923.5 ps at SS on placement estimates against a balance target of 788.8 ps.
- Size. Synthesis gives 144,783 cells (136,322 logic cells by sign-off's `size` check) against about 50,000 planned (route-18; 141,909 at the freeze, route-3). The interpolators (about 32,000 cells each) and cost engines (about 23,500 each) carry 81% of it. A row width of 4 would come nearer 50,000 by the design review's row-width rule (R7), but the cost engine takes a whole 8-sample tile row a cycle and has no width-4 form.
- SRAM power and IR drop rest on the SRAM views, which are not characterized, plus the sheet's 3.5 and 2 mW, and on the 25 um feed pitch that the integration notes assume, so IR drop and power are estimates.
- The older latency check in `bpr_seq` counts from the job start and lets 10 cycles pass, while the assertion in `goral_bpr` holds the bound of 9 from the port transfer. It stays, because removing its flops changes how Yosys maps five modules, and the change set of `cb07da3` carries the hand-over repair alone.
- Bench weaknesses. In the mutant draw of commit `65c014e`, bit 15 of a level-3 operand in cost engine 1's SATD compressor tree, stuck at 1, survived. No legal residual was found that sets that bit, but no proof was made. The bench's model marks a window buffer full three cycles before the interface specification does, and only its hand-over and release checks use the specified time. It cannot see when the previous job stops needing the interpolators, so the edge at which both window buffers are released is checked only against its earliest bound, and every release that the bench makes follows an error job, which needs no interpolator. It requires `job_ready` to rise within 16 cycles only when nothing else is in flight. After a core reset it would allow a hand-over on the source-block rule with no window buffer full, which the specification does not, and no run reaches that case. The mixed run puts a stray `window_tag` on 8% of descriptors and on half of those after a stray one, and on the run's last descriptor only if it opens a set and follows no stray one, since otherwise its beat 7 would wait for items that never come. The bench does not check the sender's item order. It checks the release of both window buffers only within a window of edges, from the earliest edge that the specification allows to 16 cycles after the previous result is offered. The test of the tag rule checks the bench's own sender check, not the unit. A mutant of `bpr_job` without the `!win_full[new_current]` term of `tag_missed` passes every bench run: with a sender that keeps the Buffers section's duties, no hand-over lands on a buffer that is not full, so no test reaches that term. The four-state reset check runs in Icarus, which drops the RTL's concurrent assertions, and the scan shift is two-state and without delays.
- CI took 14 to 43 min on clean clones against the 20-minute aim (1,264 s for the landing of `7779cae`, 1,422 s for `cb9f0ac`, about 30 minutes for `.ci/run` on a clean clone of `c5010ee` on this machine). Synthesis and global placement, about 25 minutes, are most of it.
- The ECO has not started, and its sign-off configuration waits for the B-step limits.
