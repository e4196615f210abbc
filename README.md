# goral-bpr

goral-bpr is the bi-predictive refinement unit of an interlaced HEVC broadcast encoder, hardened as one block, `goral_bpr`, on ASAP7 at 889 ps (1.125 GHz at SS, 0.63 V, 100 C) with 18 SRAMs. For each job it refines the upstream L0 and L1 vectors of a block of up to 32 x 32 to quarter-sample accuracy over four reference fields, costs the merge candidates, both lists and the bi pair by 8 x 8 Hadamard SATD plus lambda-weighted vector bits, and returns the cheapest mode with its vectors and cost. The chip carries two units for eight 1080i60 channels. A second revision, `goral_bpr_b`, will take the B-stepping hold and transition ECO on the same database.

![Placed layout, cells coloured by unit](runs/place-2.png)

The picture is the placed design of run place-2 (window SRAM columns in grey, L0 interpolator blue, L1 interpolator cyan, cost engines red and orange, sequencer green, scaler purple, job intake brown, decision pink, fill intake olive, register slave black).

**The design is not signed off.** It has been taken through global and detailed placement only. The clock tree, routing, GDS and the full sign-off run are the next work.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup WNS at SS, placed (trial limit: within about 5% of the period) | -44 ps or better | PLACE_WNS | place-1, COMMIT |
| Setup WNS and TNS at SS, routed with OCV | 0 and 0 | not run yet | |
| Hold, hold uncertainty 5 ps at SS and FF | 0 or better | not run yet | |
| Max transition | 150 ps | not run yet | |
| SLVT share of cells | 32% at most | 33.5% after synthesis | place-1, COMMIT |
| Cells (planned about 50,000; sign-off ceiling 1.5 x 100,000 in synthesis) | 150,000 | 137,067 logic cells after synthesis | place-1, COMMIT |
| Utilization at RTL freeze | 54% | PLACE_UTIL after global placement | place-1, COMMIT |
| Cycles per 32 x 32 job, normalized to a row width of 8 | 3,150 | 2,855 (row width 8) | bench workload, COMMIT |
| Job's last beat to first window read | 9 cycles | held by an RTL assertion in every bench run (worst seen 7) | bench, COMMIT |
| Last predicted row to next centre | 11 cycles | held by an RTL assertion in every bench run (worst seen 10) | bench, COMMIT |
| Static IR drop per rail | 2% | not run yet | |
| Hold buffers on the ECO | under 10% of cell area | ECO not started | |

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
- Size. Synthesis gives 137,067 logic cells (run place-1) against about 50,000 planned. The interpolators (about 32,000 cells each) and cost engines (about 23,500 each) carry 81% of it. By the row-width rule of the design review (R7) a width of 4 would come nearer 50,000, but the cost engine takes a whole 8-sample tile row a cycle and has no width-4 form, so the design stays at 8 until the units shrink or that form exists.
- SLVT share after synthesis is 33.5% of logic cells (run place-1), over the 32% limit.
- One mutant survives the bench: bit 15 of a level-3 operand in the SATD compressor tree of cost engine 1, stuck at 1. No legal residual was found that sets that bit (a search over single-row spectra, 30,000 structured tiles and a hill-climb over +/-255 tiles reached 32,640 at most), so it is probably unreachable, but no proof was made. The sign-off bar (26 of 30) is met with 29 of 30.
- The bench's model marks a window buffer full at its last payload beat, three cycles before the interface specification does, so its check on an early beat 7 is that much looser.
- `make` decides what to rebuild by file dates, not by content.
- CI took 25 min 49 s at eight threads on a clean clone (aim 20 min); global placement is 10 min of it.
