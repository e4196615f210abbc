# goral-bpr

goral-bpr is the bi-predictive refinement unit of an interlaced HEVC broadcast encoder, hardened as one block, `goral_bpr`, on ASAP7 at 889 ps (1.125 GHz at SS, 0.63 V, 100 C) with 18 SRAMs. For each job it refines the upstream L0 and L1 vectors of a block of up to 32 x 32 to quarter-sample accuracy over four reference fields, costs the merge candidates, both lists and the bi pair by 8 x 8 Hadamard SATD plus lambda-weighted vector bits, and returns the cheapest mode with its vectors and cost. The chip carries two units for eight 1080i60 channels. A second revision, `goral_bpr_b`, will take the B-stepping hold and transition ECO on the same database.

![Globally routed layout, cells coloured by unit](runs/route-2.png)

The picture is the globally routed design of run route-2 (window SRAM columns in grey, L0 interpolator blue, L1 interpolator cyan, cost engines red and orange, sequencer green, scaler purple, job intake brown, decision pink, fill intake olive, register slave black).

**The design is not signed off.** It has been taken through the clock tree and global routing. Detailed routing, the GDS and the full sign-off run are the next work.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup WNS and TNS at SS, routed with OCV | 0 and 0 | not routed yet; the flow's own slack after global routing is +10.4 ps at both corners | route-2, `682be45` |
| Hold, uncertainty 5 ps, at SS and FF | 0 or better | not routed yet; the flow's own hold slack before global routing is +15.0 ps, after 608 hold buffers | route-2, `682be45` |
| Max transition | 150 ps | not judged yet | |
| SLVT share of cells | 32% at most | 29.00% before global routing, after `flow/vt_recover.tcl` moved 1,118 cells to LVT | route-2, `682be45` |
| Cells (about 50,000 planned; the sign-off ceiling is 1.5 x 100,000 in synthesis) | 150,000 | 133,875 logic cells after synthesis, 162,902 cells after global routing and its repairs | place-3, route-2 |
| Utilization at RTL freeze | 54% | 54.9% after global placement; RTL not frozen yet | place-3, `c6a7bfb` |
| Global routing overflow | 0 | 0 (M2 35% used, the busiest) | route-2, `682be45` |
| Cycles per 32 x 32 job, normalized to a row width of 8 | 3,150 | 2,855 (workload), 2,848 (every vector at a fractional vertical phase) | bench, `c6a7bfb` |
| Job's last beat to first window read | 9 cycles | maximum 8 (mean 7.08 in the workload), `make latency` | bench, `22e5a1b` |
| Last predicted row to next centre | 11 cycles | maximum 10 in every run, `make latency` | bench, `22e5a1b` |
| Static IR drop per rail | 2% | not run yet | |
| ECO: hold buffers, added and moved cells | 10%, 5%, 10% | ECO not started | |

The bench, mutants (30 of 30 and 20 of 20 caught) and coverage (98.9% of lines, 98.2% of branches) pass at `c6a7bfb`, and again on a clean clone of `42c7033` with the rest of `make ci`. The run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Using it

The tools the project needs are the machine's sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys with `read_slang`, Verilator 5 and the ASAP7 platform it ships.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/goral_bpr.toml --only lock,design,bench,mutants,coverage`, the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan plan check together with its deliberately broken input.

`make route`, `make finish` and the earlier stage names run the flow into `build/`. A stage reruns when the content of its inputs or of the flow variables that it reads changes (`scripts/stage_stamp.py`), never on a date. `make adopt` takes existing results as built from the current inputs. `make signoff` runs every stage to GDS, the whole `signoff run` in both modes into `build/signoff/full`, and then the project's own checks: `check-plan`, `check-cells` (SLVT share and hold-buffer share), `scan-shift` (a shift through all 16 chains of the final netlist), `reset-x` (a four-state Icarus run in which no control output may be unknown after reset) and `latency` (the two latency bounds as maxima over every bench run). Each own check has a `-fault` target that builds a bad input and expects the check to fail. `make views` writes the GDS, LEF, both netlists, SPEF, the functional SDC and one Liberty view per corner, each corner in its own session. Neither `make signoff` nor `make views` has been run to the end, since no routed database exists yet.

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

- Not signed off. Detailed routing of run route-1 was killed at 47 GB of memory in its second iteration (19,456 violations left at 70%), and that of run route-2, on 4.6% fewer cells, already held 32 GB at 20% of its first iteration when it was stopped, so the routed database, GDS, hand-off views, the whole `signoff run` in `func` and `shift`, `runs/signoff.csv`, `signoff/pending` and the scan shift on the final netlist are still to come. The RTL is not frozen yet.
- Size. Synthesis gives 133,875 logic cells (run place-3) against about 50,000 planned, and the tree and repairs bring it to 162,902 cells (run route-2). The interpolators (about 32,000 cells each) and cost engines (about 23,500 each) carry 81% of it. By the row-width rule of the design review (R7) a width of 4 would come nearer 50,000, but the cost engine takes a whole 8-sample tile row a cycle and has no width-4 form. The router's memory follows this size.
- Clock trees (runs cts-1 and route-2). The leaf balance leaves core's leaves 633.6 to 730.8 ps apart at SS on placement estimates, and it took 4,098 delay buffers. The SRAM spines reach 628 to 776 ps against a target of 615 ps, so six SRAMs are late. Since run route-2 the scan chains are stitched again by clock leaf after the tree, which took the hold buffers from 6,874 to 608. The chains now hop across their bands, which added 4.3% of wire and 2,342 buffers in global routing's slew repair (34 minutes); buffering them on placement estimates is the next change.
- The first window read is now asserted in `goral_bpr` from the port transfer of beat 7, with the bound of 9, and a copy of the RTL with two extra stages in job intake fails on it in 9 of the 12 bench runs (specification, section Latency bounds). The older check in `bpr_seq`, from the job start, lets 10 cycles pass. It stays because removing its unused flops changed how Yosys mapped five modules (`bpr_seq`, `bpr_scale`, the L1 interpolator and one of its vertical filters, and the support check of the L1 temporal vector), while with it the synthesized netlist is the same byte for byte. It can go with the next change to the netlist. With the new assertion on top of commit `2a83b20`, the bench, coverage (98.9% of lines, 98.2% of branches) and mutants (30 of 30 and 20 of 20 caught) pass.
- A weakness of the bench: in the mutant draw of commit `65c014e`, bit 15 of a level-3 operand in the SATD compressor tree of cost engine 1, stuck at 1, survived. No legal residual was found that sets that bit (a search over single-row spectra, 30,000 structured tiles and a hill-climb over +/-255 tiles reached 32,640 at most), so it is probably unreachable, but no proof was made. The draw of commit `c6a7bfb` does not contain it and catches 30 of 30 and 20 of 20.
- The bench's model marks a window buffer full at its last payload beat, three cycles before the interface specification does, so its check on an early beat 7 is that much looser.
- The four-state reset check runs on the RTL in Icarus, which drops the RTL's concurrent assertions, and an RTL `if` can hide an unknown. The scan shift is two-state and without delays.
- CI took 20 to 26 min at eight threads on a clean clone (aim 20 min); global placement is about 10 min of it.
