# goral-bpr

goral-bpr is the bi-predictive refinement unit of an interlaced HEVC broadcast encoder, hardened as one block, `goral_bpr`, on ASAP7 at 889 ps (1.125 GHz at SS, 0.63 V, 100 C) with 18 SRAMs. For each job it refines the upstream L0 and L1 vectors of a block of up to 32 x 32 to quarter-sample accuracy over four reference fields, costs the merge candidates, both lists and the bi pair by 8 x 8 Hadamard SATD plus lambda-weighted vector bits, and returns the cheapest mode with its vectors and cost. The chip carries two units for eight 1080i60 channels. A second revision, `goral_bpr_b`, will take the B-stepping hold and transition ECO on the same database.

![Routed layout, cells coloured by unit](runs/route-18.png)

The picture is the final database of run route-18 (window SRAM columns in grey, L0 interpolator blue, L1 interpolator cyan, cost engines red and orange, sequencer green, scaler purple, job intake brown, decision pink, fill intake olive, register slave black).

## Status

**The base revision is not signed off.** `make signoff NUM_CORES=13 SIGNOFF_ARGS=--record` at commit `8e5c474`, on the final database of run route-18, gave SIGNOFF FAIL with 25 checks passed and three failed. Two of them stand open in `signoff/pending`:

- `slack`: hold at FF misses by 6.4 ps at worst on 8 of 35,036 endpoints, from the L0 interpolator's horizontal filter rows to its history registers, whose clock arrives 105.8 ps later. The repair stage stopped at -7.3 ps on the same endpoint.
- `clocks`: port skew at SS is 51.3 ps against 44.45 ps (46.7 ps at TT) at `interp_l0/capture_data[86]`, the head of scan chain 3, which the stitch after the tree chose on placement estimates.

The third, `gatesim`, failed one of 24 runs (the mixed run of seed 3) on the final netlist alone. The bench drove the port inputs with nonblocking writes at the clock edge, which a zero-delay simulation of a netlist with a clock tree lets the registers take at that same edge. Since `0c1ddb2` the bench drives them 50 ps after the edge, and a `signoff run --only gatesim` with it on route-18's database passed all 24 runs. Of the project's own checks, `check-plan`, `check-cells`, `scan-shift` and `latency` passed, and `reset-x` failed to build, because Icarus does not accept a signal used before its declaration, as `bpr_job` then did. Commit `cc7aa0e` moves that assignment below the declaration, `make reset-x` passes, and a scratch `signoff run --only rtl` proved route-18's final netlist equal to the reordered RTL (7 of 7 items, 15,488 of 15,648 registers and all SRAM inputs proved, no difference in its random runs). A scratch synthesis of the reordered RTL does not give the same netlist file, so the next `make` builds every stage again. The whole sign-off has not run since these two commits.

Commits `1e6898d` to `a5d8269` form the next change set, whose layout has not reached sign-off. The job intake releases both window buffers only for a set that waits at the fill port ahead of the next job's source block, so that two descriptors in a row with wrong window tags cost only their two results, and a buffer that is not full holds no tag (interface specification, sections Buffers and Job flow control and hand-over). A window set's tag must now differ from those of the two sets before it. The bench adds those sequences and stray tags on consecutive descriptors, and `signoff run --only bench,mutants,coverage` passed at `d79895a` (bench 16 of 16, mutants 30 of 30 and 20 of 20, coverage 98.96% of lines and 98.22% of branches). The flow judges the scan chain ends again on the extracted route, buffers the hold endpoints that the repair stage's `repair_timing` leaves, and keeps the Vt of cells on short hold paths in the setup stage.

Run route-19 laid out this change set from synthesis on. Global and detailed routing came out clean, and the repair stage moved six scan chain ends and ended its repairs at +12.0 ps of setup and +10.0 ps of hold on the flow's estimates, but its router pass stopped in the third marker step with `vector<bool>::_M_fill_insert`, and stopped at the same point again when taken up from the stage's own database at another thread count (`runs/route-19.rst`). The setup stage, the GDS and the whole sign-off of this change set have not run, so every figure below is still route-18's, and so are the two rows of `signoff/pending`.

Run route-18 laid out the change set after route-17 from synthesis on: the job intake's hand-over (`2aa8a37`), the sequencer's last-row register (`48f3eff`) and the clock-tree step for late port clock gates (`8e5c474`). Route-17's layout, which gave SIGNOFF PASS at `b2c7724`, is of the RTL before them. The B-stepping revision has not started, so the job as a whole is not done.

The change set mends

- two ways in which one descriptor with a wrong `window_tag` hung the unit. As the only descriptor meant for its set, it stranded both full window buffers, and on a job of the current set it waited for the other buffer while the next set sat behind later jobs' source blocks. The descriptor after a wrong tag now releases both buffers when its own set can only come after both, and a wrong tag waits only until the next job's source block is in (interface specification, section Job flow control and hand-over).
- sign-off's `rtl` check, which paired no bit of `seq.select_state`, `merge_left` and `merge_wait`. Two bits of the last-row register `rows_last` always load 1, and Yosys replaced them by the constant, while in the RTL they are registers undefined before the first load, so `merge_wait`'s next state differed. The register now holds only its varying bits, and `rtl` passes on route-18 with no `[[retimed]]` setting: 15,479 of 15,648 registers and all 4,388 SRAM inputs proved, 169 points on its random runs.

## Targets and results

The figures are sign-off's and the project's own checks' on the final database of run route-18 (the layout of commit `8e5c474`), from the whole `make signoff` at commit `8e5c474`, unless a row names another run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup WNS and TNS at SS, routed with OCV | 0 and 0 | +6.8 ps in `func` at SS (into `interp_l1`'s horizontal filter rows), TNS 0; +151.5 ps at TT, +219.0 ps at FF; `shift` +1.29 ns, worst from `scan_en` to a clock gate | route-18 |
| Hold, uncertainty 5 ps, at SS and FF | 0 or better | +9.3 ps at SS, +12.8 ps at TT, **-6.4 ps at FF** on 8 endpoints (17.2 ps in all), in both modes; open | route-18 |
| Max transition | 150 ps | no pin over at any corner, worst 135.3 ps at SS | route-18 |
| Clock slew and port skew | clock pins 60 ps at TT, port registers 44.45 ps from the mean core arrival | worst clock pin 58.26 ps at TT; **port skew 51.3 ps at SS** and 46.7 ps at TT at the head of scan chain 3 (`interp_l0/capture_data[86]`), 44.3 ps at FF; open; mean core arrival 741.4 ps at SS (568.0 TT, 469.8 FF), ctl 729.9 ps | route-18 |
| SLVT share of cells | 32% at most | 27.66% (48,285 of 174,577), `make check-cells` | route-18 |
| Cells (about 50,000 planned; the sign-off ceiling is 1.5 x 100,000 in synthesis) | 150,000 | 136,322 logic cells after synthesis (sign-off's `size` check, buffers and ties aside; 144,783 in all), 174,577 placed with the tree, repairs, taps and fill | route-18 |
| Utilization at RTL freeze | 54% | 54.9% after global placement (`make check-plan`); core 342.6 x 244.9 um, die 346.95 x 249.21 um | route-18 |
| Global routing overflow | 0 | 0 (M2 41.53% used, the busiest), then no router marker after detailed routing and the repair stage | route-18 |
| Routing, DRC and LVS | clean | sign-off's `routing` (0 opens, shorts or rule violations), `drc` (clean in the judged rules, on the 175 windows that it draws) and `lvs` pass (the kit has no LVS deck, so sign-off traces metal and vias to the cells' pins) | route-18 |
| Cycles per 32 x 32 job, normalized to a row width of 8 | 3,150 | 2,855 (workload), 2,848 (every vector at a fractional vertical phase) | bench, sign-off's `goals` |
| Job's last beat to first window read | 9 cycles | maximum 8 (mean 7.08 in the workload), `make latency`; also asserted in every bench run | bench |
| Last predicted row to next centre | 11 cycles | maximum 10 in every run, `make latency` | bench |
| Static IR drop per rail | 2% | VDD 1.30%, VSS 1.79% (11.3 mV), sign-off's `ir` check; SRAM power is an estimate | route-18 |
| Power at SS on the workload | | 184.7 mW, 117.5 mW of it the SRAMs', each counted at its view's power plus the sheet's 3.5 or 2 mW; an estimate, since the SRAM views are not characterized | route-18 |
| Hold-buffer share of cell area (judged on the ECO) | 10% | 3.94% (12,203 cells, 903.0 of 22,896.7 um2) | route-18 |
| ECO: added and moved cells | 5%, 10% | ECO not started | |

In the same whole sign-off run the bench passed 16 of 16 runs on the RTL, `mutants` caught 30 of 30 and 20 of 20, `coverage` reached 98.96% of lines and 98.22% of branches, `equiv` proved the final netlist equal to the synthesized one, `rtl` proved it equal to the RTL (169 compare points on its random runs), and `gatesim` passed 23 of 24 runs (all 12 on the synthesized netlist). `make check-plan`, `make check-cells`, `make scan-shift` (all 16 chains of the final netlist) and `make latency` passed, and `make reset-x` failed to build (see Status) and passes since `cc7aa0e`. Earlier whole runs, with their findings, are in `runs/`, with the table of runs in `runs/runs.rst`.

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

Run route-12 was the first `make signoff` from a clean checkout, and later runs went on from the stamps of a build folder. Run route-19 built every stage from synthesis to the repair stage in route-18's folder, and its repair stage was taken up once outside the Makefile from its own database (`runs/route-19.rst`). Run route-16 rebuilt every stage from an empty one. Run route-18 rebuilt every stage from synthesis on in route-16's folder, because the RTL changed, and its stages up to the repair stage were taken over by `make adopt` as built from the current inputs, once after a comment in `flow/synth.tcl` changed and once after the repair stage ran outside the Makefile's loop (`runs/route-18.rst`). `make signoff SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`.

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

- Hold at FF and port skew, the two rows of `signoff/pending` (Status), from route-18. The repair stage's new steps (`5100bcf`) are the second attempt at both, and route-19 stopped before sign-off could judge them.
- Route-19's repair stage stops in the router's third marker step with `vector<bool>::_M_fill_insert`, from the same database at twelve and eleven threads, with 65 markers left. The cause is not known. The stage's database before its router pass is kept in the build folder, not in the repository.
- No layout of the current RTL (`1e6898d`) has been signed off, and the whole sign-off has not run since route-18 (`8e5c474`).
- The `rtl` check rests on its 64 random runs of 20,000 cycles, not on a proof, for 169 compare points (filter row bits, Hadamard row coefficients, high cost bits of the decision unit).
- The clock-tree step for late port clock gates (`8e5c474`) changed nothing in route-18, where no port gate was late. It was seen to work only on the tree of route-18's first attempt, in a scratch session. The tree's latest leaves, under the fill unit's window-data gate, reached 923.5 ps at SS on placement estimates against a balance target of 788.8 ps.
- The repair stage's second attempt in route-18 stopped with a Tcl error (Invalid method) after its repairs, and the third went through, so the cause is not known (`runs/route-18.rst`).
- Size. Synthesis gives 144,783 cells (136,322 logic cells by sign-off's `size` check) against about 50,000 planned (route-18; 141,909 at the freeze, route-3). The interpolators (about 32,000 cells each) and cost engines (about 23,500 each) carry 81% of it. A row width of 4 would come nearer 50,000 by the design review's row-width rule (R7), but the cost engine takes a whole 8-sample tile row a cycle and has no width-4 form.
- SRAM power and IR drop rest on the SRAM views, which are not characterized, plus the sheet's 3.5 and 2 mW, and on the 25 um feed pitch that the integration notes assume, so IR drop and power are estimates.
- The older latency check in `bpr_seq` counts from the job start and lets 10 cycles pass, while the assertion in `goral_bpr` holds the bound of 9 from the port transfer. It stays, because removing its flops changes how Yosys maps five modules, and the change set of `cb07da3` carries the hand-over repair alone.
- Bench weaknesses. In the mutant draw of commit `65c014e`, bit 15 of a level-3 operand in cost engine 1's SATD compressor tree, stuck at 1, survived. No legal residual was found that sets that bit, but no proof was made. The bench's model marks a window buffer full three cycles before the interface specification does, and only its hand-over and release checks use the specified time. It cannot see when the previous job stops needing the interpolators, so the edge at which both window buffers are released is checked only against its earliest bound, and every release that the bench makes follows an error job, which needs no interpolator. It requires `job_ready` to rise within 16 cycles only when nothing else is in flight. After a core reset it would allow a hand-over on the source-block rule with no window buffer full, which the specification does not, and no run reaches that case. The mixed run puts a stray `window_tag` on 8% of descriptors and on half of those after a stray one, and on the run's last descriptor only if it opens a set and follows no stray one, since otherwise its beat 7 would wait for items that never come. The bench does not check the sender's item order. It checks the release of both window buffers only within a window of edges, from the earliest edge that the specification allows to 16 cycles after the previous result is offered. The test of the tag rule checks the bench's own sender check, not the unit. A mutant of `bpr_job` without the `!win_full[new_current]` term of `tag_missed` passes every bench run: with a sender that keeps the Buffers section's duties, no hand-over lands on a buffer that is not full, so no test reaches that term. The four-state reset check runs in Icarus, which drops the RTL's concurrent assertions, and the scan shift is two-state and without delays.
- CI took 14 to 43 min on clean clones against the 20-minute aim (1,264 s for the landing of `7779cae`, 1,422 s for `cb9f0ac`, about 30 minutes for `.ci/run` on a clean clone of `c5010ee` on this machine). Synthesis and global placement, about 25 minutes, are most of it.
- The ECO has not started, and its sign-off configuration waits for the B-step limits.
