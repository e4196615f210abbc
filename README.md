# goral-bpr

goral-bpr is the bi-predictive refinement unit of an interlaced HEVC broadcast encoder, hardened as one block, `goral_bpr`, on ASAP7 at 889 ps (1.125 GHz at SS, 0.63 V, 100 C) with 18 SRAMs. For each job it refines the upstream L0 and L1 vectors of a block of up to 32 x 32 to quarter-sample accuracy over four reference fields, costs the merge candidates, both lists and the bi pair by 8 x 8 Hadamard SATD plus lambda-weighted vector bits, and returns the cheapest mode with its vectors and cost. The chip carries two units for eight 1080i60 channels. A second revision, `goral_bpr_b`, will take the B-stepping hold and transition ECO on the same database.

![Routed layout, cells coloured by unit](runs/route-4.png)

The picture is the routed design of run route-4 (window SRAM columns in grey, L0 interpolator blue, L1 interpolator cyan, cost engines red and orange, sequencer green, scaler purple, job intake brown, decision pink, fill intake olive, register slave black).

**The design is not signed off.** The RTL is frozen at commit `d7b6946`. Since then only a simulation assertion was added, at commit `8e3c6f9`, for a failing sign-off check, and the synthesized netlist stayed the same byte for byte. Run route-4 is the first full pass: a routed database and a GDS, with the whole `signoff run` in `func` and `shift` at SS, TT and FF. Its verdict is SIGNOFF FAIL, and its figures below are still the latest sign-off figures. Setup is met everywhere. Hold, transition, clock slew, static IR drop, routing, DRC and LVS miss, and `rtl` fails on a fault of the check itself. Each miss stands in `signoff/pending` with its figure, and the run record is `runs/route-4.rst`.

Three runs followed, none of which has reached sign-off yet. Run route-5 tried the new repair stage on the routed database of route-4: on its extraction the repairs took hold from -18.4 ps to +5.5 ps and slew violations from 404 to 3, but global routing of the 13,524 changed nets did not end, so the stage now writes their guides itself, and it now steps the router itself through one iteration for those nets and then the marker iterations alone (`runs/route-5.rst`). Run route-6 started again from synthesis with a power grid that closes the VDD drop's cause, less of M2 and M3 for global routes, clock nets on M5 to M7, and wider hold and slew margins. Its global route showed the clock nets detouring over the SRAM columns, and on its estimates hold missed by up to 265 ps at FF. Its detailed route converged to 12 router markers, and its repair stage's router pass went wrong, with over a million markers at a third of its first step (`runs/route-6.rst`). Run route-7 starts again from the floorplan with clock nets on M4 to M7 and a strap pair over each source SRAM's centre, where the VSS drop of route-4 sat. Its detailed route also converged to 12 router markers, at the corners where two stacked SRAMs meet, and on its extraction hold missed by 53.0 ps before the repair stage (route-6: 233.9 ps). The cause of route-6's failed router pass was found and fixed, but in route-7's repair stage the router's step for the 7,722 changed nets counted 59,468 markers at 60% and then stopped on a pin without an access point on a net that no repair had touched (DRT-1231), so that stage has not ended (`runs/route-7.rst`). Run route-8 started again from the RTL on a new machine, with two rows (0.54 um) between the stacked window SRAMs. Its detailed route ended with no router marker at iteration 9 in 2 h 39 min, and on its extraction setup read +17.1 ps and hold -9.4 ps on 7 endpoints at FF before the repair stage, whose hold repair then placed 659 delay cells (`runs/route-8.rst`).

## Targets and results

Figures are sign-off's on the routed and extracted database of run route-4 (layout of flow commit `77815c9`, sign-off at `ed03a92`), unless the row says otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup WNS and TNS at SS, routed with OCV | 0 and 0 | +7.2 ps and 0 in `func` (worst at SS; +118.9 ps at TT, +164.6 ps at FF); `shift` +2.0 ns | route-4 |
| Hold, uncertainty 5 ps, at SS and FF | 0 or better | **missed**: -6.9 ps at SS (6 endpoints), -9.3 ps at TT (8), -18.4 ps at FF (26), in both modes (the repair stage read +5.5 ps on its own extraction of the same route after repair, run route-5, not judged by sign-off) | route-4 |
| Max transition | 150 ps | **missed**: 400 pins over at SS, worst 329 ps | route-4 |
| Clock insertion and skew | port skew 44.45 ps | core 616 ps at SS (475 TT, 395 FF), ctl 609 ps; skew 107.7 ps; port skew 36.5 ps at most (met); 108 clock pins over the 60 ps clock slew at TT | route-4 |
| SLVT share of cells | 32% at most | 29.01% (47,320 of 163,131), `make check-cells` on the final database | route-4 |
| Cells (about 50,000 planned; the sign-off ceiling is 1.5 x 100,000 in synthesis) | 150,000 | 141,910 after synthesis (sign-off's count), 163,131 after the tree and repairs, without fill and taps | route-4 |
| Utilization at RTL freeze | 54% | 54.9% after global placement (`make check-plan`); core 341.7 x 244.1 um, die 346.0 x 248.4 um | route-3, `d7b6946` |
| Global routing overflow | 0 | 0 (M2 36% used, the busiest) | route-3, `2a83b20` |
| Routing, DRC and LVS | clean | **missed**: 8,375 router markers and 889 shorts; 243 deck markers on 175 of 875 windows; 496 LVS shorts (route-4). The detailed route of route-8 ended with no router marker, before its repair stage, and has not been judged by sign-off | route-4, route-8 |
| Cycles per 32 x 32 job, normalized to a row width of 8 | 3,150 | 2,855 (workload), 2,848 (every vector at a fractional vertical phase) | route-4 (bench) |
| Job's last beat to first window read | 9 cycles | maximum 8 (mean 7.08 in the workload), `make latency`; also asserted in every bench run | bench, `8e3c6f9` |
| Last predicted row to next centre | 11 cycles | maximum 10 in every run, `make latency` | bench, `8e3c6f9` |
| Static IR drop per rail | 2% | **missed**: VDD 3.20% (20.2 mV, at a clock buffer in the first row above window column B, whose rail lacked a via stack; the floorplan of route-6 has it), VSS 2.76% (17.4 mV, at the first source SRAM); SRAM power is an estimate | route-4, sign-off at `8e3c6f9` |
| Power at SS on the workload | | 181.4 mW, of which 117.4 mW in the SRAMs (their views plus the sheet's 3.5 and 2 mW each); an estimate, since the SRAM views are not characterized | route-4, sign-off at `8e3c6f9` |
| Hold-buffer share of cell area (judged on the ECO) | 10% | 2.00% (5,863 cells, 436.8 of 21,831.5 um2) | route-4 |
| ECO: added and moved cells | 5%, 10% | ECO not started | |

The bench, mutants (30 of 30 and 20 of 20 caught) and coverage (98.9% of lines, 98.2% of branches) pass at `d7b6946`, the RTL freeze, whose synthesized netlist is the same byte for byte as that of `c6a7bfb`. In the whole sign-off run of route-4 the bench, coverage and mutants passed again. Its `gatesim` passed every run on the synthesized netlist and failed every run on the final netlist on the testbench's check that `scan_out` reads 0, which the interface specification states for the RTL only. Commit `8e3c6f9` moved that check into an assertion in the RTL top, with the synthesized netlist unchanged byte for byte, and `signoff run --only gatesim` then passed all 24 runs on both netlists. The run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Using it

Detailed routing peaks at about 44 GB at fourteen threads (runs route-7 and route-8), and the repair stage's router pass at about 48 GB, so a machine of 48 GB needs swap for them. The tools the project needs are the machine's sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys with `read_slang`, Verilator 5, the ASAP7 platform it ships, and jemalloc (Debian's `libjemalloc2`), on which detailed routing runs.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/goral_bpr.toml --only lock,design,bench,mutants,coverage`, the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan plan check together with its deliberately broken input.

`make route-global`, `make route`, `make route-repair` (repairs on the extracted route, a second router pass and fill, run again at most three times with the reported pin's net rerouted when the router pass stops on a pin without an access point), `make finish` and the earlier stage names run the flow into `build/`. A stage reruns when the content of its inputs or of the flow variables that it reads changes (`scripts/stage_stamp.py`), never on a date. `make adopt` takes existing results as built from the current inputs. `make signoff` runs every stage to GDS, the whole `signoff run` in both modes into `build/signoff/full`, and then the project's own checks: `check-plan`, `check-cells` (SLVT share and hold-buffer share), `scan-shift` (a shift through all 16 chains of the final netlist), `reset-x` (a four-state Icarus run in which no control output may be unknown after reset) and `latency` (the two latency bounds as maxima over every bench run). Each own check has a `-fault` target that builds a bad input and expects the check to fail. `make views` writes the GDS, LEF, both netlists, SPEF, the functional SDC and one Liberty view per corner, each corner in its own session. In run route-4 the stages, the whole sign-off run and the own checks were run one after another rather than as the single `make signoff` command, which has not yet run end to end from a clean checkout. `make views` ran to the end. `check-cells` and `scan-shift` passed on the final database and netlist (and `scan-shift-fault` saw the check fail on its faulty copy of that netlist), `reset-x` and `latency` passed at commit `8e3c6f9`, and `check-plan` passed in run route-3 on the same placement.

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

- Not signed off (run route-4, SIGNOFF FAIL). Every miss is in `signoff/pending` with its figure. Detailed routing of route-4 was limited to its iterations 0 and 1, and the 9,372 violations it left give the routing, DRC and LVS misses. With half of M2 and 40% of M3 kept out of global routing, run route-6's detailed route converged to 12 router markers (metal spacing) in 3 h 22 min at fourteen threads and 44.1 GB, after 45,604, 6,337, 4,870 and 268 in iterations 0 to 3. Its clock tree is the one with the detours, so it serves to show the router, the repair stage and the grid. Run route-7, with clock nets on M4 to M7, was globally routed without overflow (setup +10.3 ps on its estimates after 617 slew buffers, against 1,745 in route-6) and detailed routed in 3 h 22 min to the same 12 markers. Each of them is an M4 spacing marker at the corner where two SRAMs of a column meet, next to the upper SRAM's lowest read pin, on every SRAM with another directly above it. The columns were stacked without a gap. With two rows between the SRAMs of a column, run route-8's detailed route ended with no marker at iteration 9 in 2 h 39 min.
- Hold and transition. On the extracted route of route-4, hold missed by up to 18.4 ps at FF and 400 pins missed the 150 ps transition limit, 230 of them on four window-store nets with fanouts of 57 to 110. The flow now repairs hold with a 20 ps margin and slew with a 20% margin ahead of routing (runs route-6 and route-7), and `make route-repair` repairs slew, setup and hold again on the extracted route, with clock-buffer copies for clock nets over the limit. On route-4's routing that stage brought hold to +5.5 ps and the slew violations to 3 on its own extraction, with 213 slew buffers, 1,604 hold delay cells and 6 clock-buffer copies (run route-5), but these figures time the changed nets without wires and the second router pass has not run to its end. With clock nets held to M5 to M7 (run route-6), hold on the global route's estimates missed by up to 265 ps on 2,670 endpoints at FF; on M4 to M7 a trial on the same tree gave 51 ps on 287.
- Repair on the routed database. Once any net is routed, the router's own schedule keeps every routed net in its first three iterations and routes only the nets without wires, and its first iteration visited the whole die in about 42 minutes at fourteen threads even with nothing to route (run route-5). Global routing of the changed nets in the same session did not end (67 minutes and more), because the global router counts every detailed wire as a blockage, so the stage writes a guide over each changed net's pins itself. The stage now steps the router: one iteration for the nets without wires, then up to 20 marker iterations from the router's own schedule until no marker is left. The stepping was tried on a small routed block of the platform's examples (a tenth of its nets unrouted, 12 markers after the first step, none after the second). On route-6's repaired database its first step counted 1,755,560 violations at 30%, nanometre-sized markers on M3 inside single nets, from 12 markers before it. The cause was the extraction in the same session, which rewrites every routed wire in its own order and drops the router's patch rectangles. Extraction now runs in a session of its own, and on a small routed block the stage then ended at 0 markers after one marker step (run route-6). Legalization now holds every unchanged cell, so on route-7 the stage moved no cell (route-6: 5,094) and destroyed 6,121 wires (15,232). On route-7 the router's step for the changed nets showed none of route-6's nanometre markers but counted 59,468 markers at 60%, against 48 on the small block, and then stopped after 51 minutes on a scan-enable pin without an access point (DRT-1231), on a net that no repair had touched and beside no new cell. It keeps every routed net fixed and routes the changed nets inside the guides that the stage draws over each net's pins on every layer, and long nets that only gained a delay cell at one sink then lose their global route, which is the likely reason but has not been shown. Hold repair in that stage left -27.5 ps on wire-load estimates, and the miss it could not move has not been read (run route-7). On the small block setup repair in the stage also crashed in the global router's callback once it had to act (setup -242 ps), which neither route-6 nor route-7 met. On route-8 (no router marker after the first pass, hold -9.4 ps before repair) the stage placed 659 delay cells and destroyed 5,643 wires, and its step for the changed nets, now with 8 maze rounds, the marker cost and fixed shapes at four route shapes, counted 110,109 markers at 30% and was stopped. The reasoned cause is that routed nets of the first pass hold the M2 tracks over the new cells' pins, which the step keeps fixed; rerouting those nets too is the next change, not yet made. A router pass that stops on DRT-1231 now runs the stage again with that pin's net rerouted (commit `1d190ee`), which has not yet been exercised on this design.
- Clock slew. 108 of 15,346 clock pins exceed 60 ps at TT (141 ps at worst), behind the long trunk to the register slave in the north-west corner and at the interpolator filter clocks (run route-4). Clock nets are now kept off M2 and M3 in global routing (M4 to M7, run route-7), and the repair stage copies clock buffers whose loads see over 135 ps.
- Static IR drop. On route-4 the drop reached 3.20% on VDD and 2.76% on VSS against 2% (power 181.4 mW at commit `8e3c6f9`). The VDD drop sits on the rail of the first row above each window SRAM, which had no via stack to the M5 straps over the SRAM's width: the grid's 2 um halo left the straps 9 nm short of the rail. With a halo of 1 um north and south the stack is there (floorplan of route-6). The VSS drop sits at the first source SRAM's centre, where the drop analysis feeds each SRAM's current in, 2.7 um along 96 nm M4 supply pins from the nearest M5 strap; the window SRAMs have a strap pair over their centre and dropped 6.3 mV at most. The source SRAMs now have a grid of their own with a pair there (run route-7). Neither fix has been judged on a routed database yet. The configuration adds the sheet's SRAM powers (3.5 and 2 mW) to what their views state, which gives 117.4 mW for the 18 SRAMs against the 60 mW that the sheet's figures give alone.
- The hold-buffer share and the hand-off views are from the base's database, which is not yet signed off. The ECO has not started.
- Size. Synthesis gives 141,910 cells (sign-off's count at the RTL freeze) against about 50,000 planned, and the tree and repairs bring it to 163,131 cells (runs route-3 and route-4). The interpolators (about 32,000 cells each) and cost engines (about 23,500 each) carry 81% of it. By the row-width rule of the design review (R7) a width of 4 would come nearer 50,000, but the cost engine takes a whole 8-sample tile row a cycle and has no width-4 form.
- Clock trees (runs cts-1, route-2 and route-3). The leaf balance leaves core's leaves 633.6 to 730.8 ps apart at SS on placement estimates, and it took 4,098 delay buffers. The SRAM spines reach 628 to 776 ps against a target of 615 ps, so six SRAMs are late. The scan chains are stitched again by clock leaf after the tree, which took the hold buffers from 6,874 to 608, and since run route-3 the long scan hops this makes are buffered right after the restitch (2,463 buffers in one minute, against 34 minutes after global routing in run route-2).
- Sign-off's `rtl` check pairs registers by name and fails on 4,780 of 14,762 registers and 66 SRAM inputs, while it proves all 172 outputs equal to the RTL, and `equiv` proves the final netlist equal to the synthesized one (run route-4). Yosys widens unpacked arrays into wider words (the netlist's `cost_l0.hadamard.butterfly[1][0..9]` holds the RTL's `butterfly[4]`) and keeps one of several equal registers under its own name (`interp_l0.span_select[0][0]` for eight copies), so the check pairs the wrong bits. Its help says that renamed and merged registers are handled, so the item stands in `signoff/pending` as a fault of the tool, with `equiv` and `gatesim` in its place. A scratch synthesis that read the RTL with `--no-implicit-memories` (not committed) left 502 registers unpaired, arrays whose bits that netlist numbers flat, and it changes the netlist.
- The first window read is asserted in `goral_bpr` from the port transfer of beat 7, with the bound of 9, and a copy of the RTL with two extra stages in job intake fails on it in 9 of the 12 bench runs (specification, section Latency bounds). The older check in `bpr_seq`, from the job start, lets 10 cycles pass. It stays because removing its unused flops changed how Yosys mapped five modules, while with it the synthesized netlist is the same byte for byte. It can go with the next change to the netlist.
- A weakness of the bench: in the mutant draw of commit `65c014e`, bit 15 of a level-3 operand in the SATD compressor tree of cost engine 1, stuck at 1, survived. No legal residual was found that sets that bit (a search over single-row spectra, 30,000 structured tiles and a hill-climb over +/-255 tiles reached 32,640 at most), so it is probably unreachable, but no proof was made. The draws of commits `c6a7bfb` and `d7b6946` do not contain it and catch 30 of 30 and 20 of 20.
- The bench's model marks a window buffer full at its last payload beat, three cycles before the interface specification does, so its check on an early beat 7 is that much looser.
- The four-state reset check runs on the RTL in Icarus, which drops the RTL's concurrent assertions, and an RTL `if` can hide an unknown. The scan shift is two-state and without delays.
- CI took 14 to 40 min on clean clones (aim 20 min). Its RTL checks and its flow now run side by side, which took 32 min on a clean clone of commit `ae772ba` while other runs shared the machine. Synthesis and global placement, about 25 minutes, are most of it.
