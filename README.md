# goral-bpr

goral-bpr is the bi-predictive refinement unit of an interlaced HEVC broadcast encoder, hardened as one block, `goral_bpr`, on ASAP7 at 889 ps (1.125 GHz at SS, 0.63 V, 100 C) with 18 SRAMs. For each job it refines the upstream L0 and L1 vectors of a block of up to 32 x 32 to quarter-sample accuracy over four reference fields, costs the merge candidates, both lists and the bi pair by 8 x 8 Hadamard SATD plus lambda-weighted vector bits, and returns the cheapest mode with its vectors and cost. The chip carries two units for eight 1080i60 channels. A second revision, `goral_bpr_b`, will take the B-stepping hold and transition ECO on the same database.

![Placed layout, cells coloured by unit](runs/place-1.png)

The picture is the placed design of run place-1 (window SRAM columns in grey, L0 interpolator blue, L1 interpolator cyan, cost engines red and orange, sequencer green, scaler purple, job intake brown, decision pink, fill intake olive, register slave black).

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

OPEN_ITEMS
