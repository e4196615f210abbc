# goral-bpr

goral-bpr is the bi-predictive refinement unit of an interlaced HEVC broadcast encoder, hardened as one block, `goral_bpr`, on ASAP7 at 889 ps (1.125 GHz at SS, 0.63 V, 100 C) with 18 SRAMs. For each job it refines the upstream L0 and L1 vectors of a block of up to 32 x 32 to quarter-sample accuracy over four reference fields, costs the merge candidates, both lists and the bi pair by 8 x 8 Hadamard SATD plus lambda-weighted vector bits, and returns the cheapest mode with its vectors and cost. The chip carries two units for eight 1080i60 channels. A second revision, `goral_bpr_b`, will take the B-stepping hold and transition ECO on the same database.

![Routed layout, cells coloured by unit](runs/route-12.png)

The picture is the detailed route of run route-12 (window SRAM columns in grey, L0 interpolator blue, L1 interpolator cyan, cost engines red and orange, sequencer green, scaler purple, job intake brown, decision pink, fill intake olive, register slave black).

**The design is not signed off.** The RTL is frozen at commit `d7b6946`. Since then only a simulation assertion was added, at commit `8e3c6f9`, for a failing sign-off check, and the synthesized netlist stayed the same byte for byte. The latest sign-off is that of run route-12: `make signoff` in a clean clone with the power grid of commit `145ad34` and the tree stage of commit `b331df5`, routed without a marker, then, as a renamed copy, taken through the repair stage, the setup stage of commit `133ee2f`, fill and the GDS, and judged by the whole `signoff run` in `func` and `shift` at SS, TT and FF. Its verdict is SIGNOFF FAIL with 23 checks passed. Setup and hold are met at every corner in both modes, the static drop now passes on both rails (VDD 1.10%, VSS 1.81%), and routing, DRC and LVS are clean. Still missed are core port skew (80.9 ps at SS against 44.45 ps, on five scan chain heads), six clock pins over the 60 ps clock slew at TT (70.9 ps at worst), transition on 32 signal pins (183.6 ps at worst), and `rtl`, which fails on a fault of the check itself. Each miss stands in `signoff/pending` with its figure, and the verdict was FAIL rather than OPEN only because the `ir` row matched nothing once the drop passed; that row is removed. Commits `8986345`, `571c2a5` and `8cd13bb` address the three layout misses, and run route-13 rebuilds the design with them. The run record is `runs/route-12.rst`.

Run route-4 was the first full pass, with 8,375 router markers left. Runs route-5 to route-7 worked on the repair stage, the clock nets' layers and the power grid (`runs/route-5.rst` to `runs/route-7.rst`). Run route-8 rebuilt the design from the RTL on a new machine with two rows between stacked window SRAMs, and its detailed route ended with no router marker (`runs/route-8.rst`). Run route-9 reran the repair stage on it: without clock-buffer copies, with the global routes of the first pass kept, and with only the changed pins' nets rerouted, it placed 55 cells and rerouted 125 nets, and the router ended with no marker after two marker steps. Run route-10 added the setup stage on that route. Run route-11, with the clock-tree changes of commit `faaa92f` (trunk direction, delay chains sized by measured stage delay, slow clock nets split) on route-8's placement, reached global routing with no overflow, and its detailed routing was stopped before it ended (`runs/route-11.rst`). Run cts-2 found that route-11's tree still had 78 clock pins over 60 ps at TT on placement estimates, since these slews come from the wire and read nearly the same at SS, and commit `b331df5` splits clock nets at 50 ps with a repeater every 50 um, which left none (`runs/cts-2.rst`). Run route-12 is `make signoff` in a clean clone with an empty build folder, with that tree stage and the grid change of commit `145ad34` for the VSS drop. Its placement is route-8's cell for cell. It reached global routing with no overflow and setup at +10.0 ps, and detailed routing ended with no marker, but the repair stage could not read its own SPEF back, because the tree stage had put spaces into the names of the SRAM delay buffers. Commit `f3ef828` corrects those names. A copy of route-12's routed database with the 122 names changed by a scratch script to the corrected ones then went on through the repair stage, the setup stage (whose lookup of bracketed names commit `133ee2f` mended), fill and the whole sign-off, whose figures head the table below. The clone's tree and global routing, rebuilt at `f3ef828`, matched route-12's cell for cell and guide for guide (`runs/route-12.rst`). Run route-13 rebuilds the design from the tree stage at commit `571c2a5`, with chain heads near the clock's mean, clock nets split from 35 ps and a split of slow signal nets in the repair stage; its tree stage and global routing are done (no overflow, setup +10.3 ps, no clock pin over 60 ps at TT on placement estimates), and its detailed routing was running when this was written (`runs/route-13.rst`).

## Targets and results

Figures are sign-off's on the routed and extracted database of run route-12's renamed copy (flow of commit `b331df5` to detailed routing, then the repair stage of `4b3cf4f` and the setup stage of `133ee2f`), unless the row says otherwise. Older figures name their run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup WNS and TNS at SS, routed with OCV | 0 and 0 | +13.6 ps and 0 in `func` at SS; +145.6 ps at TT, +207.8 ps at FF; `shift` +2.0 ns | route-12 |
| Hold, uncertainty 5 ps, at SS and FF | 0 or better | +23.4 ps at SS, +17.3 ps at TT, +6.7 ps at FF, in both modes | route-12 |
| Max transition | 150 ps | **missed**: 32 pins over at SS (11 at TT, 39 at FF), worst 183.6 ps, on signal nets with slow far loads that repair_design leaves (route-10: 66, worst 298.6 ps, on the west SRAM spine) | route-12 |
| Clock insertion and skew | port skew 44.45 ps | core 646.5 ps at SS (498.3 TT, 414.4 FF), ctl 633.3 ps (485.5, 403.5); skew 100.7 ps; core port skew **missed**, 80.9 ps at SS on 5 of 443 port registers (67.3 ps at TT, 60.0 ps at FF), all scan chain heads; 6 clock pins over the 60 ps clock slew at TT, worst 70.9 ps (route-10: 157) | route-12 |
| SLVT share of cells | 32% at most | 28.98% (48,609 of 167,745), `make check-cells` on the final database | route-12 |
| Cells (about 50,000 planned; the sign-off ceiling is 1.5 x 100,000 in synthesis) | 150,000 | 141,909 after synthesis, 167,745 after the tree and repairs, without fill and taps | route-12 |
| Utilization at RTL freeze | 54% | 54.9% after global placement (`make check-plan`); core 341.7 x 244.1 um, die 346.0 x 248.4 um | route-3, `d7b6946`; route-8 |
| Global routing overflow | 0 | 0 (M2 41.76% used, the busiest) | route-12 |
| Routing, DRC and LVS | clean | 0 router markers, 0 deck markers in the judged rules on 175 of 875 windows, and nothing found by LVS (the kit has no LVS deck, so sign-off traces metal and vias to the cells' pins) | route-12 |
| Cycles per 32 x 32 job, normalized to a row width of 8 | 3,150 | 2,855 (workload), 2,848 (every vector at a fractional vertical phase) | route-9 (bench) |
| Job's last beat to first window read | 9 cycles | maximum 8 (mean 7.08 in the workload), `make latency`; also asserted in every bench run | bench, `8e3c6f9` |
| Last predicted row to next centre | 11 cycles | maximum 10 in every run, `make latency` | bench, `8e3c6f9` |
| Static IR drop per rail | 2% | VDD 1.10% (6.9 mV), VSS 1.81% (11.4 mV, at the first source SRAM), with the grid of commit `145ad34` (route-10: VSS 2.81%); SRAM power is an estimate | route-12 |
| Power at SS on the workload | | 183.0 mW, with each SRAM counted at its view's power plus the sheet's 3.5 or 2 mW; an estimate, since the SRAM views are not characterized | route-12 |
| Hold-buffer share of cell area (judged on the ECO) | 10% | 3.23% (9,820 cells, 718.7 of 22,285.2 um2) | route-12 |
| ECO: added and moved cells | 5%, 10% | ECO not started | |

The bench, mutants (30 of 30 and 20 of 20 caught) and coverage (98.9% of lines, 98.2% of branches) pass at `d7b6946`, the RTL freeze, whose synthesized netlist is the same byte for byte as that of `c6a7bfb`. In the whole sign-off run of route-4 the bench, coverage and mutants passed again. Its `gatesim` passed every run on the synthesized netlist and failed every run on the final netlist on the testbench's check that `scan_out` reads 0, which the interface specification states for the RTL only. Commit `8e3c6f9` moved that check into an assertion in the RTL top, with the synthesized netlist unchanged byte for byte, and `signoff run --only gatesim` then passed all 24 runs on both netlists. In the whole sign-off run of route-9 the bench, coverage, mutants, `equiv` and `gatesim` (24 of 24) passed again, and `make scan-shift` passed on its final netlist. The run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Using it

Detailed routing peaks at about 44 GB at fourteen threads (runs route-7 and route-8), and the repair stage's router pass at about 48 GB, so a machine of 48 GB needs swap for them. The tools the project needs are the machine's sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys with `read_slang`, Verilator 5, the ASAP7 platform it ships, and jemalloc (Debian's `libjemalloc2`), on which detailed routing runs.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/goral_bpr.toml --only lock,design,bench,mutants,coverage`, the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan plan check together with its deliberately broken input.

`make route-global`, `make route`, `make route-repair` (repairs on the extracted route, a second router pass and fill, run again at most three times with the reported pin's net rerouted when the router pass stops on a pin without an access point), `make route-timing` (setup on the extracted route by Vt swaps alone, which keep every wire), `make finish` and the earlier stage names run the flow into `build/`. A stage reruns when the content of its inputs or of the flow variables that it reads changes (`scripts/stage_stamp.py`), never on a date. `make adopt` takes existing results as built from the current inputs. `make signoff` runs every stage to GDS, the whole `signoff run` in both modes into `build/signoff/full`, and then the project's own checks: `check-plan`, `check-cells` (SLVT share and hold-buffer share), `scan-shift` (a shift through all 16 chains of the final netlist), `reset-x` (a four-state Icarus run in which no control output may be unknown after reset) and `latency` (the two latency bounds as maxima over every bench run). Each own check has a `-fault` target that builds a bad input and expects the check to fail. `make views` writes the GDS, LEF, both netlists, SPEF, the functional SDC and one Liberty view per corner, each corner in its own session. In run route-4 the stages, the whole sign-off run and the own checks were run one after another rather than as the single `make signoff` command, which run route-12 is the first to run from a clean checkout. It routed without a marker and then stopped in the repair stage on the SPEF names, and run route-13 repeats it from the tree stage at commit `571c2a5`. `make views` ran to the end in run route-4. On route-12's renamed copy `make route-repair route-timing finish`, the whole sign-off run, `make check-cells` and `make scan-shift` were run one by one in a checkout of `4b3cf4f` with the setup-stage change of `133ee2f`. In run route-9 `make route-repair`, `make finish`, the whole sign-off run, `make check-cells`, `make scan-shift` and `make views` were again run one by one, in a checkout of commit `35f052c` on route-8's build folder. `check-cells` and `scan-shift` passed on the final database and netlist (and `scan-shift-fault` saw the check fail on its faulty copy of that netlist), `reset-x` and `latency` passed at commit `8e3c6f9`, and `check-plan` passed in run route-3 on the same placement. In run route-10 `make route-timing`, `make finish`, the whole sign-off run and `make check-cells` (passed) were run one by one in a checkout of commit `948b850` on route-9's build folder; `scan-shift` and `views` were not run on route-10's database.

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

- Not signed off (run route-12, SIGNOFF FAIL, 23 checks passed). Every miss is in `signoff/pending` with its figure. The route is clean, setup and hold are met, and the static drop passes on both rails.
- Setup after routing (run route-10). Route-9's one miss ran through an HB1xp67 that the repair stage's slew repair placed and timed without its wire. The stage runs in the flow's fill step, which sets no don't-use list, and its own setup repair never moved a cell there: on route-9's database the resizer's Vt swap crashed in the global router's callback. The setup stage of commit `948b850` runs after fill on the extracted route and swaps cells on each failing endpoint's worst path to a faster Vt by `replace_cell`, reading the parasitics again each round. It took route-9's path from -49.7 to +16.4 ps with five swaps, and sign-off read +16.4 ps. Commit `a85a30f` sets the don't-use list in the repair stage and drops its setup repair; that version of the stage has not yet run. On route-12's renamed copy the stage read -14.1 ps and met setup with one round of 17 swaps on 16 cells (+13.6 ps, and sign-off read the same), once commit `133ee2f` had mended its lookup of instance names with brackets.
- The repair stage after routing. It repairs slew and hold on the extracted route, then steps the router: one incremental step for the changed nets, then marker steps until no marker is left. On route-9 it placed 25 slew buffers and 30 delay cells (hold margin 10 ps) and rerouted 125 nets. Nets of the first pass keep their global route with a box out to each new pin, and a cell that stayed in place loses only the wires of its changed pins. The router went from 1,434 markers after the incremental step to 197 and then 0, and the stage took 1 h 47 min at fourteen threads with a peak of 48.3 GB. Earlier versions copied clock buffers, whose nets the stage times without wires, which sent hold repair after 818 endpoints that were not real, and gave every long changed net a box over its pins, which left the router over 100,000 markers (runs route-5 to route-8). A router pass that stops on DRT-1231 runs the stage again with that pin's net rerouted (commit `1d190ee`). Route-9 did not need it, so it has been tried only on the small routed block. On route-12's renamed copy it placed 29 slew buffers and 71 delay cells, rerouted 281 nets and ended with no marker after four marker steps, in 1 h 56 min with a peak of 45.8 GB. Its `repair_design` leaves signal nets whose driver is fast and whose far loads are slow on the routed wire, which made route-12's 32 transition misses, and commit `8cd13bb` splits those nets by place before the router pass (not yet run).
- Transition and clock slew (run route-12). The tree of commit `b331df5` removed route-10's west SRAM spine misses (66 pins over 150 ps, worst 298.6 ps) and all but six of its 157 clock pins over 60 ps at TT. Those six lie on two gated-tree nets that read at most 45.4 ps on placement estimates and up to 70.9 ps routed, so commit `571c2a5` splits clock nets from 35 ps on estimates rather than 50 ps. The 32 signal pins over 150 ps at SS (worst 183.6 ps) are those of the repair stage item above.
- Clock insertion (tree stage of commit `faaa92f` on route-8's placement, placement estimates at SS). The leaf balance and the SRAM spines took 11 ps for a BUFx2 delay stage, which is 18 to 21 ps, so the late leaves passed their target by a stage and the second pass's target rose from 676 to 705 ps, and every SRAM came out 85 to 167 ps late. With chains sized by the stage delay that the first pass measures, the leaves end at 654.8 to 708.6 ps with 1,448 delay buffers (4,118 before), the SRAMs at 568 to 597 ps against a target of 588 ps, and core's mean at 628.6 ps (664.1 ps before).
- Core port skew (run route-12) is 80.9 ps at SS against 44.45 ps, and fails at TT and FF too, on five scan chain heads. The restitch took each head from the latest leaf, and the scan input makes it a port register. The other 414 core port registers lie within 18 ps of the mean. Commit `8986345` starts each chain at a flop within 10 ps of its clock's mean arrival (route-10: 45.0 ps on one register).
- Static IR drop passes with the grid of commit `145ad34` (run route-12): VDD 1.10%, VSS 1.81% at the first source SRAM (route-10: 2.81%). It moves the core M6 pattern so that a VSS strap runs near the feed row that the source SRAMs' M5 reaches and puts an M5 pair every 1.08 um over each 128x64. It rests on the feed pitch of 25 um that the integration notes assume, and the configuration adds the sheet's SRAM powers (3.5 and 2 mW) to what their views state.
- The hand-off views of route-9's database were written by `make views` (GDS, LEF, both netlists, SPEF, the functional SDC, and Liberty at the slow and fast corners, each in its own session), but route-9 is not signed off, and they were not written again for route-10 or route-12. The ECO has not started.
- Size. Synthesis gives 141,910 cells (sign-off's count at the RTL freeze) against about 50,000 planned, and the tree and repairs bring it to 163,131 cells (runs route-3 and route-4). The interpolators (about 32,000 cells each) and cost engines (about 23,500 each) carry 81% of it. By the row-width rule of the design review (R7) a width of 4 would come nearer 50,000, but the cost engine takes a whole 8-sample tile row a cycle and has no width-4 form.
- Scan chains after the tree (runs route-2 and route-3). The scan chains are stitched again by clock leaf after the tree, which took the hold buffers from 6,874 to 608, and since run route-3 the long scan hops this makes are buffered right after the restitch (2,463 buffers in one minute, against 34 minutes after global routing in run route-2).
- Sign-off's `rtl` check pairs registers by name and fails on 4,780 to 4,782 of about 14,760 registers and 66 SRAM inputs, depending on the final netlist (runs route-4, route-10 and route-12), while it proves all 172 outputs equal to the RTL, and `equiv` proves the final netlist equal to the synthesized one. Run alone again with signoff 1.6d on route-10's netlists on 2026-12-25, it gave the same result. Yosys widens unpacked arrays into wider words (the netlist's `cost_l0.hadamard.butterfly[1][0..9]` holds the RTL's `butterfly[4]`) and keeps one of several equal registers under its own name (`interp_l0.span_select[0][0]` for eight copies), so the check pairs the wrong bits. Its help says that renamed and merged registers are handled, so the item stands in `signoff/pending` as a fault of the tool, with `equiv` and `gatesim` in its place. A scratch synthesis that read the RTL with `--no-implicit-memories` (not committed) left 502 registers unpaired, arrays whose bits that netlist numbers flat, and it changes the netlist.
- The first window read is asserted in `goral_bpr` from the port transfer of beat 7, with the bound of 9, and a copy of the RTL with two extra stages in job intake fails on it in 9 of the 12 bench runs (specification, section Latency bounds). The older check in `bpr_seq`, from the job start, lets 10 cycles pass. It stays because removing its unused flops changed how Yosys mapped five modules, while with it the synthesized netlist is the same byte for byte. It can go with the next change to the netlist.
- A weakness of the bench: in the mutant draw of commit `65c014e`, bit 15 of a level-3 operand in the SATD compressor tree of cost engine 1, stuck at 1, survived. No legal residual was found that sets that bit (a search over single-row spectra, 30,000 structured tiles and a hill-climb over +/-255 tiles reached 32,640 at most), so it is probably unreachable, but no proof was made. The draws of commits `c6a7bfb` and `d7b6946` do not contain it and catch 30 of 30 and 20 of 20.
- The bench's model marks a window buffer full at its last payload beat, three cycles before the interface specification does, so its check on an early beat 7 is that much looser.
- The four-state reset check runs on the RTL in Icarus, which drops the RTL's concurrent assertions, and an RTL `if` can hide an unknown. The scan shift is two-state and without delays.
- CI took 14 to 43 min on clean clones (aim 20 min). Its RTL checks and its flow now run side by side, which took 32 min on a clean clone of commit `ae772ba` and 42.6 min on one of `faaa92f`, both while other runs shared the machine. Synthesis and global placement, about 25 minutes, are most of it.
