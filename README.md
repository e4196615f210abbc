# goral-bpr

goral-bpr is the bi-predictive refinement unit of an interlaced HEVC broadcast encoder, hardened as one block, `goral_bpr`, on ASAP7 at 889 ps (1.125 GHz at SS, 0.63 V, 100 C) with 18 SRAMs. For each job it refines the upstream L0 and L1 vectors of a block of up to 32 x 32 to quarter-sample accuracy over four reference fields, costs the merge candidates, both lists and the bi pair by 8 x 8 Hadamard SATD plus lambda-weighted vector bits, and returns the cheapest mode with its vectors and cost. The chip carries two units for eight 1080i60 channels. A second revision, `goral_bpr_b`, will take the B-stepping hold and transition ECO on the same database.

![Placed layout, cells coloured by unit](runs/place-3.png)

The picture is the placed design of run place-3 (window SRAM columns in grey, L0 interpolator blue, L1 interpolator cyan, cost engines red and orange, sequencer green, scaler purple, job intake brown, decision pink, fill intake olive, register slave black).

**The design is not signed off.** It has been taken through global and detailed placement only. The clock tree, routing, GDS and the full sign-off run are the next work.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup WNS and TNS at SS after detailed placement, ideal clocks (trial limit: within about 5% of the period) | -44 ps or better | +49.6 ps, TNS 0 (+27.7 ps at global placement) | place-3, `c6a7bfb` |
| Setup WNS and TNS at SS, routed with OCV | 0 and 0 | not run yet | |
| Hold, uncertainty 5 ps, at SS and FF | 0 or better | +15.2 ps at SS with ideal clocks only; FF not run | place-3, `c6a7bfb` |
| Max transition | 150 ps | not run yet | |
| SLVT share of cells | 32% at most | 35.4% after synthesis (over) | place-3, `c6a7bfb` |
| Cells (about 50,000 planned; the sign-off ceiling is 1.5 x 100,000 in synthesis) | 150,000 | 133,875 logic cells after synthesis | place-3, `c6a7bfb` |
| Utilization at RTL freeze | 54% | 54.9% after global placement | place-3, `c6a7bfb` |
| Cycles per 32 x 32 job, normalized to a row width of 8 | 3,150 | 2,855 (workload), 2,848 (every vector at a fractional vertical phase) | bench, `c6a7bfb` |
| Job's last beat to first window read | 9 cycles | held by an RTL assertion in every bench run; the maximum is not measured by a script yet | bench, `c6a7bfb` |
| Last predicted row to next centre | 11 cycles | held by an RTL assertion in every bench run; the maximum is not measured by a script yet | bench, `c6a7bfb` |
| Static IR drop per rail | 2% | not run yet | |
| ECO: hold buffers, added and moved cells | 10%, 5%, 10% | ECO not started | |

The bench, mutants (30 of 30 and 20 of 20 caught) and coverage (98.9% of lines, 98.2% of branches) pass at `c6a7bfb`. The run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Using it

The tools the project needs are the machine's sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys with `read_slang`, Verilator 5 and the ASAP7 platform it ships.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/goral_bpr.toml --only lock,design,bench,mutants,coverage`, the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan plan check together with its deliberately broken input.

`make place` runs the flow through detailed placement into `build/`. `make signoff` will run every stage to GDS and the whole sign-off once the later stages are written.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; `goral_bpr.sv` is the top |
| `tb/` | The testbench, its reference model and the SRAM models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan and macro hooks |
| `scripts/` | The plan check, cell counts, placed timing by unit, the layout picture |
| `signoff/` | Sign-off configuration, with the locked limits |
| `doc/` | Specification, interface, microarchitecture, design review, integration notes |
| `runs/` | The table of runs and a record of each run that decided something |

## Open items

- Not signed off. No run has gone past detailed placement: the clock trees, routing, GDS, hand-off views, the whole `signoff run` in both modes and the project's own scripts for the scan shift, the four-state reset simulation, hold-buffer share and latency maxima are still to come, and so is `make signoff`.
- Size. Synthesis gives 133,875 logic cells (run place-3) against about 50,000 planned. The interpolators (about 32,000 cells each) and cost engines (about 23,500 each) carry 81% of it. By the row-width rule of the design review (R7) a width of 4 would come nearer 50,000, but the cost engine takes a whole 8-sample tile row a cycle and has no width-4 form, so the design stays at 8 until the units shrink or that form exists.
- SLVT share after synthesis is 35.4% of logic cells (run place-3), over the 32% limit.
- A weakness of the bench: in the mutant draw of commit `65c014e`, bit 15 of a level-3 operand in the SATD compressor tree of cost engine 1, stuck at 1, survived. No legal residual was found that sets that bit (a search over single-row spectra, 30,000 structured tiles and a hill-climb over +/-255 tiles reached 32,640 at most), so it is probably unreachable, but no proof was made. The draw of commit `c6a7bfb` does not contain it and catches 30 of 30 and 20 of 20.
- The bench's model marks a window buffer full at its last payload beat, three cycles before the interface specification does, so its check on an early beat 7 is that much looser.
- `make` decides what to rebuild by file dates, not by content.
- CI took 20 to 26 min at eight threads on a clean clone (aim 20 min); global placement is about 10 min of it.
