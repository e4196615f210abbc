route-4: the first routed database, GDS and full sign-off run
=============================================================

Run route-4 took the globally routed database of run route-3 (flow of commit ``77815c9``, RTL of the freeze, ``d7b6946``) through detailed routing, fill, the final report and the GDS, and then ran the whole ``signoff run signoff/goral_bpr.toml --record`` on it in both modes. The project's tree stood at commit ``ed03a92``, whose flow inputs are those of ``77815c9``, so only the detailed-routing and finishing stages ran. This is the first pass of the layout, so detailed routing was limited to iterations 0 and 1 on purpose, and the database carries what the router left.

.. image:: route-4.png

The picture is the routed database (``5_route.odb``), coloured as in the README. Placement is that of run route-3.

Detailed routing
----------------

The route stage ran on jemalloc at fourteen threads and took 1 h 55 min, 24.2 h of processor time, with a peak of 44.4 GB. Iteration 0 came out exactly as in run route-3, so the router is repeatable at a fixed thread count::

    [INFO DRT-0199]   Number of violations = 54451.
    [INFO DRT-0267] cpu time = 10:03:16, elapsed time = 00:46:28, memory = 4748.75 (MB), peak = 43393.29 (MB)
    [INFO DRT-0199]   Number of violations = 9372.
    [INFO DRT-0267] cpu time = 13:17:31, elapsed time = 01:00:52, memory = 4964.45 (MB), peak = 43393.29 (MB)

What iteration 1 left, by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    128      0     64      0     15      0      3
    EOL                  0    820      0    136      0    101      0     13      0      0      0
    Metal Spacing       44    183      0   1142      0    140      0     18      0      0      0
    Recheck             26    460      0    329      0     35      0      0      0      0      0
    Short                0    558     22    305      6    101      1     12      0      2      0
    eolKeepOut           0   3714      0    490      0    434      0     69      0      0      0

Two thirds of the markers are on M2 and most of the rest on M3. Binned in squares of 35 um, four squares hold 745, 616, 747 and 818 of them: the interpolator columns between window columns A and B and between C and D, at 70 to 105 um from the south edge, where the interpolator logic is packed against the SRAM pin edges. The register slave in the north-west corner holds 464 more. 1,322 markers involve a supply rail.

Finishing took 10 minutes: fill (0.5 min), the final report with extraction of 166,670 nets (4.6 min) and the GDS (about 4 min). The database holds 412,062 instances, of which 240,678 are fill cells, 8,235 taps and 18 SRAMs.

The project's own checks on the final database: ``make check-cells`` PASS (SLVT 29.01%, 47,320 of 163,131 cells; hold buffers 2.00% of cell area, 5,863 cells, 436.8 of 21,831.5 um2), and ``make scan-shift`` PASS (all 16 chains of ``6_final.v`` traced and shifted, 859 to 972 flops each). ``make views`` wrote every hand-off view. Its Liberty models were written one corner a session, and the clock-to-output time of ``res_valid`` reads 800 ps in the slow model and 526 ps in the fast one.

Sign-off
--------

The whole run took 93 minutes at twelve jobs (``build/signoff/full``, run from a worktree at commit ``ed03a92`` with ``--record``). Its verdict is SIGNOFF FAIL, with 17 checks passed::

    FAIL  gatesim      12 of 24 items passed, 657 s
    FAIL  lvs          6 of 7 items passed, 936 s
    FAIL  electrical   7 of 13 items passed, 1393 s
    FAIL  slack        30 of 36 items passed, 1408 s
    FAIL  rtl          4 of 6 items passed, 1582 s
    FAIL  drc          3 of 12 items passed, 2111 s
    FAIL  clocks       14 of 16 items passed, 2826 s
    FAIL  routing      4 of 31 items passed, 5568 s
    SIGNOFF FAIL goral_bpr (not signed off): 17 passed; failed: gatesim, rtl, routing, power, ir, drc, lvs, slack, clocks, electrical

The checks that passed are size, structure, placement, bench, design, grid, coverage, equiv, crossings, mutants, macros, parasitics, corners, exceptions, constrained, sdc and goals. lock was not applicable in the worktree, which has no locked copy beside it, and was compared from the project's own checkout. Power and IR drop did not run, because the workload that gives their activity failed on the final netlist on the same ``scan_out`` check as gatesim (below).

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Figure
   * - timing
     - slack
     - setup met in both modes at SS, TT and FF (worst +7.2 ps, ``func`` at SS); hold missed by 6.9 ps at SS (6 endpoints), 9.3 ps at TT (8) and 18.4 ps at FF (26, 186.5 ps in all), the same in both modes
   * - timing
     - clocks
     - core's mean insertion 616 ps at SS (475 TT, 395 FF), ctl's 609 ps (465, 384); skew 107.7 ps; port skew at most 36.5 ps (FF) against 44.45 ps (passed); 108 clock pins over the 60 ps clock slew at TT
   * - timing
     - electrical
     - 400 pins over the 150 ps transition limit at SS, 256 at FF, worst 329 ps
   * - layout
     - routing
     - 8,375 router markers, 889 shorts
   * - decks
     - drc
     - 243 markers in 9 rules on 175 of the die's 875 windows
   * - decks
     - lvs
     - 496 shorts
   * - logic
     - rtl
     - 4,780 of 14,762 registers and 66 SRAM inputs not paired, all 172 outputs proved (a fault of the check, listed as a tool item)
   * - function
     - gatesim
     - every run on the final netlist stopped on the testbench's ``scan_out`` check; all runs on the synthesized netlist passed

Worst setup paths at SS in ``func`` (``timing/func/SS/setup.rpt``)::

    0.0072 cost_l0/hadamard/subtract[3]$_DFF_P_ -> cost_l0/hadamard/gen_output_row[3].gen_accumulator[0].accumulator[14]$_DFF_P_
    0.0105 cost_l0/hadamard/subtract[3]$_DFF_P_ -> cost_l0/hadamard/gen_output_row[3].gen_accumulator[0].accumulator[13]$_DFF_P_
    0.0133 interp_l1/span_select[1][10]$_SDFF_PN0_ -> interp_l1/g_horizontal[3].filter/rows[18]$_DFF_P_

Worst hold paths at FF (``timing/func/FF/hold.rpt``)::

    -0.0184 cost_l1/level_s0[70]$_DFF_P_ -> interp_l1/g_horizontal[2].filter/rows[4]$_DFF_P_/SI
    -0.0182 interp_l1/capture_xfrac[1]$_DFF_P_ -> interp_l1/span_select[1][11]$_SDFF_PN0_
    -0.0176 fill/data_low[69]$_DFF_P_ -> interp_l0/g_vertical[6].filter/upper_carry[1]$_DFF_P_/SI

The worst hold path is a scan hop from cost engine 1 into interpolator 1. It already has a BUFx2 hold buffer, and its capture clock arrives 95 ps after its launch clock. The second is a functional path inside interpolator 1. The flow repaired hold with a 15 ps margin on placement estimates before global routing, and on the extracted routing 26 endpoints at FF and 6 at SS miss by up to 18.4 ps.

Slew. 230 of the 400 pins over 150 ps at SS are loads of four nets in the window store with fanouts of 57 to 110 (``win/net41153``, driven by a BUFx10, has 76 of them). The router took them mostly on M2 and M3, which the flow's estimate does not foresee, and the flow's slew repair ran without margin. Most of the rest are clock pins: the leaf buffers of the register slave's trunk (``clkbuf_leaf_*_clk_core_trunk_4_regs/A``, up to 255 ps) and two SRAM spine buffers.

Power and IR drop, run again
----------------------------

With the testbench change of commit ``8e3c6f9``, ``signoff run --only gatesim,power,ir --record`` on the same database (``build/signoff/power-ir``) gave::

    PASS  power        4 of 4 items passed, 1231 s
    PASS  gatesim      24 of 24 items passed, 1249 s
    FAIL  ir           0 of 2 items passed, 2162 s
            fail drop/VDD: 3.1989 % (at most 2), 20.2 mV at clkbuf_3_4__f_interp_l0/history_clk (103.464, 191.43)
            fail drop/VSS: 2.7608 % (at most 2), 17.4 mV at src/g_ram[0].u_sram/u_ram (172.952, 12.576)

Power on the workload at SS is 181.4 mW: 117.4 mW in the SRAMs, 30.9 mW combinational, 19.2 mW in the clock network, 13.9 mW sequential, with 6.3 mW of leakage. The SRAM figure is each view's own power with the sheet's 3.5 mW (64x256) or 2 mW (128x64) added, as the configuration asks, so it is an estimate, and the sheet's figures alone would give 60 mW. Only 50 of the 412,062 VDD nodes lie below 98% of the supply, all in the first row above window column B, whose top edge is at 189.36 um, between x = 103 and 107 um. The grid there has not been traced yet. The worst VSS node is at the first source SRAM.

A trial of global-routing layer adjustments
-------------------------------------------

Since the markers sit on M2 and M3, one trial ran global and detailed routing again from the tree of run route-3 in a scratch copy of the flow, with three lines added ahead of global routing and detailed routing stopped after iteration 0. They leave half of M2 and 40% of M3 to pin access, against the platform's 25% on every layer::

    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.40
    set_global_routing_layer_adjustment M4-M7 0.25

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 and route-4
     - trial
   * - global routing overflow
     - 0
     - 0
   * - global-route demand on M2 and M3 (gcell tracks)
     - 565,616 and 704,302
     - 432,736 and 610,237
   * - global routing wire length (um)
     - 1,554,455
     - 1,586,567
   * - slew violations found after global routing
     - 55
     - 144
   * - setup slack after the repair after global routing (flow's own)
     - +10.2 ps
     - +10.1 ps
   * - global-routing stage
     - 32 min
     - 35 min
   * - detailed routing, iteration 0, at 14 threads
     - 54,451 violations, 46.5 min, 10.1 h of processor time
     - 44,962 violations, 44.4 min, 9.4 h of processor time
   * - M2 shorts and eolKeepOut after iteration 0
     - 4,979 and 17,811
     - 2,719 and 14,487

The trial cuts the markers after iteration 0 by 17% and the M2 shorts by 45%, for 2% more wire. Later iterations of the trial were not run, and the setting is not in the committed flow yet.

Fixes that follow
-----------------

- A routing-aware fanout and slew margin in the repair after the tree, for the window store's select nets.
- More buffers on the register slave's trunk, whose leaves are the farthest from the centre tap.
- A hold margin that holds after extraction, or a hold repair after detailed routing, as a scripted stage on the routed database.
- The grid above window column B, and the drop at the source SRAMs.
- Detailed routing to convergence, with the global router leaving more of M2 and M3 to pin access, which is where the markers are (trial above).
- Sign-off's ``gatesim`` on the final netlist failed every run on the testbench's check that ``scan_out`` reads 0, which the interface specification states for the RTL alone. Commit ``8e3c6f9`` moves that check into an assertion in the RTL top, which a copy with ``scan_out`` at 1 fails in all 12 bench runs, and the synthesized netlist stays the same byte for byte. ``signoff run --only gatesim`` on the same final netlist then passed all 24 runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 (global routing, flow's own)
     - route-4 (routed, sign-off)
   * - setup WNS at SS, ``func``
     - +10.2 ps
     - +7.2 ps
   * - hold WNS at FF
     - no violation
     - -18.4 ps (26 endpoints)
   * - hold WNS at SS
     - no violation
     - -6.9 ps (6 endpoints)
   * - router violations
     - 54,451 after iteration 0
     - 9,372 after iteration 1
   * - pins over 150 ps at SS
     - 55 slew violations found and repaired after global routing
     - 400
   * - cells (without fill and taps)
     - 163,131
     - 163,131

Nothing here was waived. Iterations 2 and later of detailed routing were not run.
