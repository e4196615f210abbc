# goral-bpr

goral-bpr is the bi-predictive refinement unit of an interlaced HEVC broadcast encoder, hardened as one block, `goral_bpr`, on ASAP7 at 889 ps (1.125 GHz at SS, 0.63 V, 100 C) with 18 SRAMs. For each job it refines the upstream L0 and L1 vectors of a block of up to 32 x 32 to quarter-sample accuracy over four reference fields, costs the merge candidates, both lists and the bi pair by 8 x 8 Hadamard SATD plus lambda-weighted vector bits, and returns the cheapest mode with its vectors and cost. The chip carries two units for eight 1080i60 channels. A second revision, `goral_bpr_b`, will take the B-stepping hold and transition ECO on the same database.

![Globally routed layout, cells coloured by unit](runs/route-3.png)

The picture is the globally routed design of run route-3 (window SRAM columns in grey, L0 interpolator blue, L1 interpolator cyan, cost engines red and orange, sequencer green, scaler purple, job intake brown, decision pink, fill intake olive, register slave black).

**The design is not signed off.** The RTL is frozen at commit `d7b6946`. Run route-3 took the design through the clock tree and global routing without overflow. Its detailed routing finished iteration 0 (54,451 violations) and was stopped in iteration 1, so there is no routed database, GDS or full sign-off run yet.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup WNS and TNS at SS, routed with OCV | 0 and 0 | not routed yet; the flow's own slack after global routing is +10.2 ps at both corners | route-3, `2a83b20` |
| Hold, uncertainty 5 ps, at SS and FF | 0 or better | not routed yet; the flow's own hold slack before global routing is +11.9 ps, after 608 hold buffers, and no violation after it | route-3, `2a83b20` |
| Max transition | 150 ps | not judged yet | |
| SLVT share of cells | 32% at most | 29.00% before global routing, after `flow/vt_recover.tcl` moved 1,302 cells to LVT | route-3, `2a83b20` |
| Cells (about 50,000 planned; the sign-off ceiling is 1.5 x 100,000 in synthesis) | 150,000 | 141,910 after synthesis (sign-off's count), 163,131 cells after global routing and its repairs | route-3 |
| Utilization at RTL freeze | 54% | 54.9% after global placement (`make check-plan`); core 341.7 x 244.1 um, die 346.0 x 248.4 um | route-3, `d7b6946` |
| Global routing overflow | 0 | 0 (M2 36% used, the busiest) | route-3, `2a83b20` |
| Cycles per 32 x 32 job, normalized to a row width of 8 | 3,150 | 2,855 (workload), 2,848 (every vector at a fractional vertical phase) | bench, `c6a7bfb` |
| Job's last beat to first window read | 9 cycles | maximum 8 (mean 7.08 in the workload), `make latency`; also asserted in every bench run | bench, `d7b6946` |
| Last predicted row to next centre | 11 cycles | maximum 10 in every run, `make latency` | bench, `d7b6946` |
| Static IR drop per rail | 2% | not run yet | |
| ECO: hold buffers, added and moved cells | 10%, 5%, 10% | ECO not started | |

The bench, mutants (30 of 30 and 20 of 20 caught) and coverage (98.9% of lines, 98.2% of branches) pass at `d7b6946`, the RTL freeze, whose synthesized netlist is the same byte for byte as that of `c6a7bfb`. The bench also passes on the synthesized netlist (sign-off's `gatesim`, 12 of 12 runs from three random starts and from all ones). The run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Using it

The tools the project needs are the machine's sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys with `read_slang`, Verilator 5, the ASAP7 platform it ships, and jemalloc (Debian's `libjemalloc2`), on which detailed routing runs.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/goral_bpr.toml --only lock,design,bench,mutants,coverage`, the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan plan check together with its deliberately broken input.

`make route-global`, `make route`, `make finish` and the earlier stage names run the flow into `build/`. A stage reruns when the content of its inputs or of the flow variables that it reads changes (`scripts/stage_stamp.py`), never on a date. `make adopt` takes existing results as built from the current inputs. `make signoff` runs every stage to GDS, the whole `signoff run` in both modes into `build/signoff/full`, and then the project's own checks: `check-plan`, `check-cells` (SLVT share and hold-buffer share), `scan-shift` (a shift through all 16 chains of the final netlist), `reset-x` (a four-state Icarus run in which no control output may be unknown after reset) and `latency` (the two latency bounds as maxima over every bench run). Each own check has a `-fault` target that builds a bad input and expects the check to fail. `make views` writes the GDS, LEF, both netlists, SPEF, the functional SDC and one Liberty view per corner, each corner in its own session. Neither `make signoff` nor `make views` has been run to the end yet. In run route-3, `check-plan`, `reset-x` and `latency` passed, and `check-cells` passed on the globally routed database (SLVT 29.01%, hold buffers 2.00% of cell area).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; `goral_bpr.sv` is the top |
| `tb/` | The testbench, its reference model and the SRAM models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan, macro, clock-tree, SLVT and routing hooks |
| `scripts/` | The plan and cell checks, scan shift, reset and latency checks, views, stage stamps, pictures |
| `signoff/` | Sign-off configuration, with the locked limits |
| `doc/` | Specification, interface, microarchitecture, design review, integration notes |
| `runs/` | The table of runs and a record of each run that decided something |

## Open items

- Not signed off. No detailed route has finished. For this first full pass detailed routing is limited to its iterations 0 and 1 (`DETAILED_ROUTE_END_ITERATION = 1`), so the routed database will carry thousands of spacing and short violations (run route-3). The full `signoff run` in `func` and `shift`, `runs/signoff.csv`, `signoff/pending`, the scan shift on the final netlist, `check-cells` on the final database and the hand-off views follow from that database.
- Detailed routing time. Iteration 0 takes 62 to 72 minutes on 163,000 cells, 9 to 11 hours of processor time, and leaves 54,451 violations (run route-3). With jemalloc at twelve threads it peaked at 42.9 GB, with the C library's allocator at eight threads at 46.9 GB of the machine's 47. The netlist of run route-1, with chains by location, took 3.7 hours of processor time. The route stage runs on jemalloc again after this run. A clean route needs several more iterations, each about as long, which is the size item again.
- Size. Synthesis gives 141,910 cells (sign-off's count at the RTL freeze) against about 50,000 planned, and the tree and repairs bring it to 163,131 cells (run route-3). The interpolators (about 32,000 cells each) and cost engines (about 23,500 each) carry 81% of it. By the row-width rule of the design review (R7) a width of 4 would come nearer 50,000, but the cost engine takes a whole 8-sample tile row a cycle and has no width-4 form.
- Clock trees (runs cts-1, route-2 and route-3). The leaf balance leaves core's leaves 633.6 to 730.8 ps apart at SS on placement estimates, and it took 4,098 delay buffers. The SRAM spines reach 628 to 776 ps against a target of 615 ps, so six SRAMs are late. The scan chains are stitched again by clock leaf after the tree, which took the hold buffers from 6,874 to 608, and since run route-3 the long scan hops this makes are buffered right after the restitch (2,463 buffers in one minute, against 34 minutes after global routing in run route-2).
- Sign-off's `rtl` check, tried on the globally routed netlist, pairs registers by name and fails on 4,780 of 14,762 registers and 66 SRAM inputs, while it proves all 172 outputs equal to the RTL, and `equiv` proves the netlist equal to the synthesized one. Yosys widens unpacked arrays into wider words (the netlist's `cost_l0.hadamard.butterfly[1][0..9]` holds the RTL's `butterfly[4]`) and keeps one of several equal registers under its own name (`interp_l0.span_select[0][0]` for eight copies), and the check pairs the wrong bits and leaves the true partners without one. Reading the RTL with `--no-implicit-memories` in synthesis would probably avoid the first kind. It changes the netlist, so it waits for the next netlist change.
- The first window read is asserted in `goral_bpr` from the port transfer of beat 7, with the bound of 9, and a copy of the RTL with two extra stages in job intake fails on it in 9 of the 12 bench runs (specification, section Latency bounds). The older check in `bpr_seq`, from the job start, lets 10 cycles pass. It stays because removing its unused flops changed how Yosys mapped five modules, while with it the synthesized netlist is the same byte for byte. It can go with the next change to the netlist.
- A weakness of the bench: in the mutant draw of commit `65c014e`, bit 15 of a level-3 operand in the SATD compressor tree of cost engine 1, stuck at 1, survived. No legal residual was found that sets that bit (a search over single-row spectra, 30,000 structured tiles and a hill-climb over +/-255 tiles reached 32,640 at most), so it is probably unreachable, but no proof was made. The draws of commits `c6a7bfb` and `d7b6946` do not contain it and catch 30 of 30 and 20 of 20.
- The bench's model marks a window buffer full at its last payload beat, three cycles before the interface specification does, so its check on an early beat 7 is that much looser.
- The four-state reset check runs on the RTL in Icarus, which drops the RTL's concurrent assertions, and an RTL `if` can hide an unknown. The scan shift is two-state and without delays.
- CI took 14 to 32 min at eight threads on a clean clone (aim 20 min); global placement is about 10 min of it.
