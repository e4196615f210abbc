route-6: a new floorplan and margins ahead of routing
=====================================================

Run route-6 starts the layout again from the synthesized netlist of the RTL freeze, with what runs route-4 and route-5 showed, in the flow of commit ``60bd655`` and the hold margin of the commit that follows it. It runs in a build folder of its own, so that the databases of run route-4 stay as they are. The synthesis results were copied from run route-4 and taken over with ``make adopt``, since the RTL and synthesis settings are unchanged.

Changes against run route-4
---------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (run)
   * - SRAM grid halo 1 um north and south, 2 um east and west
     - the VDD rail of the first row above each window SRAM had no via stack to the M5 straps over the SRAM (route-4, 3.20% drop)
   * - global-routing layer adjustments M2 0.50, M3 0.40, M4 to M7 0.25
     - two thirds of the router's markers were on M2; the trial left 44,962 violations after iteration 0 instead of 54,451 (route-4)
   * - trunk and branch clock nets on M5 to M7
     - clock loads up to 255 ps of slew behind nets routed on M4 and below (route-4)
   * - slew margin 20%
     - 400 pins over 150 ps after extraction, none on the flow's estimates (route-4)
   * - hold margin 20 ps, from 15
     - hold short by up to 18.4 ps at FF on 26 endpoints after extraction (route-4)
   * - detailed routing to iteration 24, then the repair stage
     - iterations 0 and 1 left 9,372 violations (route-4)

The power grid
--------------

On the new floorplan database the core's M5 straps at x = 89.0, 94.4 and 99.8 um above window SRAM 11 now have their V4 cut on the first rail past the SRAM, at y = 191.43 um, as on every rail above it (read from ``2_floorplan.odb`` with a short odb script)::

    M5 88.992 191.407 89.112 246.201
    via:VIA45_1_2_58_58 88.992 191.407 89.112 191.453
    via:VIA45_1_2_58_58 88.992 191.947 89.112 191.993

In run route-4 the same straps began at y = 191.412 um and their first cut was at 191.95 um. The drop itself is judged only on a routed database.

A hold margin of 30 ps was too much
-----------------------------------

The first try took the hold margin to 30 ps. After the tree the repair then found 18,357 endpoints to mend, against 2,586 at 15 ps in run route-4, and after 15 minutes it had passed 6,200 of them with 1,547 buffers, still at -46.2 ps on a port path (``job/beat_data[52]``)::

    [INFO RSZ-0046] Found 18357 endpoints with hold violations.
         6210 |      63 |    1547 |            0 |    +1.4% | -46.247 | -7447.224 | job/beat_data[52]$_DFF_P_/D

That would have cost tens of thousands of buffers on this design, so the try was stopped and the margin set to 20 ps, with the repair stage after routing for what extraction still finds. The floorplan runs again too, since its setup repair reads the same margin. With that try, synthesis, floorplan and global placement passed ``make check-plan`` (utilization 54.9%, every item passed).

The run with a hold margin of 20 ps
-----------------------------------

Floorplan and global placement passed ``make check-plan`` again (utilization 54.9%, every item passed), ``make flow-checks`` found no unconstrained endpoint or unmatched constraint in the logs, and ``signoff run --early`` on the placed database passed lock, sdc, constrained and exceptions (SIGNOFF PARTIAL, as always for an early run).

After the tree, hold repair at the 20 ps margin found 7,621 endpoints and placed 921 hold buffers (2,586 and 603 at 15 ps in run route-3), with setup at +11.5 ps on placement estimates. Core's mean insertion is 661.2 ps at SS on those estimates. The stage took 24 minutes. Ahead of global routing the flow's own pass found 490 endpoints and placed 453 more buffers, and SLVT recovery left 28.88% of the cells in SLVT with 8.0 ps of setup slack::

    [INFO RSZ-0046] Found 7621 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 921 hold buffers.
    [INFO RSZ-0046] Found 490 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 453 hold buffers.
    vt_recover: SLVT 48959 of 169530 cells (28.88%), target 29%, WNS 8.0 ps, 25 slew violations

Global routing with the new layer adjustments and clock layers ended without overflow after 14 extra rounds (10.3 minutes). M2 carries 471,421 of demand against 565,616 in run route-3, and the trial's 432,736::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1039542        471421           45.35%             0 /  0 /  0
    M3             1592831        683080           42.88%             0 /  0 /  0
    M4             1601401        514909           32.15%             0 /  0 /  0
    M5             1811390        412308           22.76%             0 /  0 /  0
    M6             1394882        227118           16.28%             0 /  0 /  0
    M7             1415034        100813            7.12%             0 /  0 /  0
    Total          8855080       2409649           27.21%             0 /  0 /  0

Repairs after global routing
----------------------------

The first try of this stage was stopped with its slew repair still running. The stage ran again from the saved tree, as ``make signoff`` in a checkout of commit ``f7f5381`` with this build folder. It took 82 minutes, 37 of them in the slew repair, which at a 20% margin found 977 nets to mend against 55 in run route-4 and placed 1,745 buffers::

    [INFO RSZ-0034] Found 977 slew violations.
    [INFO RSZ-0038] Inserted 1745 buffers in 918 nets.
    Took 2200 seconds: repair_design -verbose -slew_margin 20

Setup on global-routing estimates then read -260.4 ps on 472 endpoints, against -41.1 ps on 81 in run route-4, at the vertical filter of list 1 (``interp_l1/g_vertical[5].filter/rows[2][10]``). Setup repair, 15 minutes, brought it to +4.6 ps with one endpoint still inside its 10 ps margin, by 441 resizes (287 of them to a faster Vt), 84 buffers in and 70 out, and 5 copied gates::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -260.378 |   -29503.9 |   -13229.0 |    472 | interp_l1/g_vertical\[5\].filter/rows\[2\]\[10\]$_DFF_P_/D
    final |      70 |     441 |       84 |      5 |    24 |    +0.0% |    4.611 |   -25284.2 |        0.0 |      1 | scan_out[6]

Why setup read so much worse here than after the tree (+8.0 ps) was not traced. The new clock layers, whose via stacks from M5 down to each clock pin the estimates count, and the slew buffers are the candidates. The incremental reroutes after these repairs left two gcells of the north strip, beside the job pins at x = 170.4 to 171.6 um, one track over capacity each. Global routing itself had ended without overflow.

The congestion picture of the saved global route (``scripts/congestion_picture.py``) shows the two interpolator channels between the window columns and the job and fill pins of the north strip as the busy places, with a 99th percentile of 70% of the tracks (68% in run route-3) and a worst gcell at 115% by this count of guides.

.. image:: route-6-congestion.png

The clock layers
----------------

On the saved global route, hold at FF missed by up to 265 ps on 2,670 endpoints, and at SS by up to 266 ps on 921 (``find_timing_paths`` on global-routing estimates, 1 thread, outside the flow). On run route-4's global route the same count gave 36 endpoints at FF, worst -24.2 ps, and none at SS. The worst path launches from ``interp_l1/command_col[4]`` and captures at ``interp_l1/capture_col[4]``, whose clock reaches it 344 ps later at FF. Of that, 194 ps lie on the wire into one balance buffer of the tree, on a leaf net of the capture clock whose load capacitance is 68.9 fF::

     8   68.9   11.1   26.8  481.0 ^ clkbuf_2_0__f_interp_l1/capture_clk/Y (BUFx24_ASAP7_75t_L)
     1    0.8   16.7  194.3  675.3 ^ clock_balance_core_1173/Y (BUFx2_ASAP7_75t_L)

That net's driver stands west of window column C, at x = 225.5 um, and its loads sit in the list-1 channel east of it, so the net crosses the column, where M4 and below are the SRAMs'. With clock nets held to M5 to M7, M6 is their only horizontal layer, and over the columns M6 carries the grid's straps and the buses that cross them. Its guides ran 434 um along their layers for a half perimeter of 94 um. In run route-4 the same net, from the same driver to loads with a half perimeter of 73 um, ran mostly on M4 (26 of its 60 guides above M1), and its guides ran 117 um. Summed over all clock nets, guide length rose from 106,520 um to 116,509 um, and the eight worst nets were 200 to 340 um longer than their half perimeter, against 110 to 170 um in run route-4.

A trial on the tree of this run, with the flow's preparation before global routing and clock nets on M4 to M7 (commit that follows this record), routed without overflow, with 1,603,215 um of wire against 1,690,785 um. Before any repair after global routing, hold at FF then missed on 287 endpoints by up to 51.0 ps, and at SS on 97 by up to 15.2 ps, and setup read -110.5 ps::

    HOLD slow: 97 endpoints below 0, worst -15.178470, sum -507.5355140000001
    HOLD fast: 287 endpoints below 0, worst -50.998981, sum -3464.398065000001
    worst slack max -110.5

Clock nets go on M4 to M7 from the next run on. This run's detailed route goes ahead on the M5-to-M7 global route, for what it shows of the router and of the power grid.

Detailed routing
----------------

Detailed routing ran from 12:58 to iteration 24 at fourteen threads in 3 h 22 min, with a peak of 44.1 GB. With half of M2 and 40% of M3 kept from global routes it converged far better than run route-4's: 45,604 violations after iteration 0 (54,451 in route-4), 6,337 after iteration 1 (9,372), 4,870 after iteration 2, 268 after iteration 3, and 12 from iteration 8 to 24, all of them metal spacing::

    [INFO DRT-0199]   Number of violations = 45604.
    [INFO DRT-0267] cpu time = 09:29:09, elapsed time = 00:47:26, memory = 3755.55 (MB), peak = 43074.07 (MB)
    [INFO DRT-0199]   Number of violations = 268.
    [INFO DRT-0199]   Number of violations = 12.
    Total wire length = 1373721 um.
    Total number of vias = 1738216.

.. image:: route-6.png

The repair stage
----------------

``make signoff`` went on into the repair stage. On its own extraction of this route, before repair, setup read +1.0 ps, hold -233.9 ps and 149 pins were over the slew limit, which is what the clock detours of the global route let one expect. The stage copied 20 clock buffers (one more, on a clock gate's output, it does not copy), placed 32 slew buffers, and hold repair found 1,917 endpoints. After its five passes hold still read -31.4 ps, with setup +3.2 ps and 52 slew violations on nets that are timed without wires. The stage added 2,233 cells, resized 21 and moved 5,094, and destroyed the wires of 15,232 nets::

    route_repair: before repair
    worst slack max 1.0
    worst slack min -233.9
    route_repair: 149 slew violations, 0 capacitance violations
    [INFO RSZ-0046] Found 1917 endpoints with hold violations.
    route_repair: after repair, with changed nets timed without wires
    worst slack max 3.2
    worst slack min -31.4
    route_repair: cells added 2233 resized 21 moved 5094 reconnected 2144 removed 0

The stepped router pass then began its step for the nets without wires from 12 markers, and went wrong. At 20% of that step it counted 1,365,291 violations and at 30% 1,755,560, most of them markers of a few nanometres on M3 inside a single net, which the router could not even weigh::

    Completing 20% with 1365291 violations.
    Completing 30% with 1755560 violations.
    Warning: marker bloat 4x width but could not find two grids to add marker cost
      marker -- src: net43531
        bbox = ( 171.252, 178.681 ) - ( 171.27, 178.704 ) on Layer M3

The stock schedule on route-4's unrepaired database (run route-5, nothing changed) ended its first iteration at 9,575 violations from 8,375, and the stepped pass on the small example stayed at 12, so the stepping, the guides written for the changed nets, or what this repair changed (20 clock-buffer copies, 5,094 moved cells) was at fault. The cause is traced in the next section. The pass was left running, and its end, fill, the GDS and a sign-off run of this route have not run. Since its clock tree is the one with the detours, the run serves to show the router, the repair stage and the power grid, and run route-7 carries the design on.

Cause of the failed router pass
-------------------------------

The failure was reproduced on the small routed block of the platform's examples (``gcd``, 441 nets) by running this stage on it with a 60 ps hold margin and a 700 ps clock, so that its repairs add 39 cells and move 93. The router's first step again went wrong (2,693 violations, and "pin not visited" breaks on 16 nets), and the stock ``detailed_route`` in place of the stepping failed in the same way, so the stepping is not at fault. The broken nets were not among the 234 whose wires the stage destroys, and their cells had not moved.

Comparing each net's wire before the stage (``5_2_route.odb``) and after its repairs showed that 236 of the 246 untouched nets had different wires. Extraction (``extract_parasitics``) puts every routed wire into its own order and drops the router's patch rectangles, for example on net ``_002_``::

    before: M3 path, M1 VIA12, M2 VIA23, M1 VIA12, M2 VIA23, M2 RECT, M2 RECT   (21 codes)
    after:  M1 path, ITERM, VIA12, VIA23, point, VIA23, VIA12, ITERM             (9 codes)

The router then reads the reordered wires, meets the missing patches as nanometre markers inside a single net, and breaks nets as it works round them. The sign-off and finishing stages extract after the last router pass, so only this stage was hurt.

The fix (``flow/route_repair.tcl``, ``flow/route_extract.tcl``) runs the extraction in an OpenROAD session of its own on the routed database and reads its SPEF in the repair session, whose wires are then the router's own. On the same small block the stage's first step ended at 48 markers and its first marker step at 0, with the same timing as before (hold +28.6 ps before and +65.5 ps after repair). It has not yet run on this design.

The small block also showed that setup repair in this stage can crash once it has to act. With the example's own 310 ps clock (setup -242.1 ps) it stopped with a segmentation fault in the global router's callback (``GlobalRouter::addDirtyNet`` under a pin swap, and under ``dbInst::swapMaster`` when only sizing was allowed). On route-6 the same command ran without a crash, so it was left as it is, and the weakness is listed.
