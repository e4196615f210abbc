route-9: the repair stage on route-8's detailed route
=====================================================

Run route-9 runs the repair stage again on the detailed route of run route-8 (no router marker), in a checkout of commit ``35f052c``, and takes the result through fill and the GDS to the whole sign-off run. Everything before the repair stage is route-8's, unchanged.

Changes against route-8's repair stage
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (run)
   * - no clock-buffer copies
     - a copy's nets are timed without wires. In route-8, hold went from -9.4 ps on the extraction to -79.4 ps at the L0 interpolator's SRAM read captures before hold repair, likely from the copy of the west SRAM spine, and hold repair placed 1,236 delay cells over two passes (its log counts each pass from zero, 577 and then 659). Route-5 showed the same jump, from -18.4 to -77.1 ps
   * - a net of the first pass keeps its global route, with a box on every routing layer from each new or moved pin out to the nearest guide. Only nets that the repairs make get a box over all their pins
     - a box over a long net's pins on every layer leaves the router no direction. Route-8's step counted 110,109 markers at 30%
   * - a cell that stayed in place loses only the wires of the pins whose net changed
     - every net of a reconnected flop lost its wire before, its clock and scan enable too. On route-8's database the first version of this stage touched 2,578 nets for 55 new cells, and it was stopped there
   * - a cell that only changed its Vt keeps its wires and its place
     - the Vt flavours of a cell have the same outline and pin shapes, which the stage compares
   * - setup repair only resizes and swaps Vt
     - on the small routed block a pin swap and a new buffer in setup repair each crashed in the global router, which holds no routes in this session

On the small routed block of the platform's examples, with a hold margin of 150 ps to force insertions, the stage touched 208 nets (314 before the third change) and its router step left 79 markers, which one marker step cleared.

The repair stage
----------------

On the stage's extraction, before repair, setup read +17.1 ps and hold -9.4 ps at FF, as in route-8. Slew repair placed 25 buffers in 24 nets, setup repair found nothing to do, and hold repair at its margin of 10 ps found 33 endpoints and placed 30 delay cells (route-8: 818 endpoints and 1,236 cells). One existing cell moved, and 125 nets lost their wires or were new (route-8: 6,932)::

    route_repair: before repair
    worst slack max 17.1
    worst slack min -9.4
    [INFO RSZ-0034] Found 25 slew violations.
    [INFO RSZ-0038] Inserted 25 buffers in 24 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 33 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 30 hold buffers.
    route_repair: after repair, with changed nets timed without wires
    worst slack max 17.1
    worst slack min 10.0
    route_repair: cells added 55 resized 2 vt_swapped 0 moved 1 reconnected 183 removed 0
    route_repair: 125 nets touched, 62 wires destroyed, 62 kept their global route, 55 given a box over their pins

The stage's count of slew violations fell from 107 to 53. Most of those left are clock pins, which this stage leaves to the tree (see below).

The router step for the changed nets took 42 minutes at fourteen threads, with a peak of 47.2 GB, and left 1,434 markers (route-8's step: 110,109 at 30%)::

    [INFO DRT-0199]   Number of violations = 1434.
    [INFO DRT-0267] cpu time = 09:00:45, elapsed time = 00:42:15, memory = 8708.17 (MB), peak = 47204.17 (MB)
    route_repair: 1434 markers after routing the changed nets

The first marker step took 41 minutes and left 197 markers, and the second took 6 minutes and left none. The whole stage took 1 h 47 min, with a peak of 48.3 GB::

    [INFO DRT-0199]   Number of violations = 197.
    [INFO DRT-0267] cpu time = 08:50:29, elapsed time = 00:40:57, memory = 11054.92 (MB), peak = 47204.17 (MB)
    route_repair: 197 markers after marker step 1
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:23:07, elapsed time = 00:05:43, memory = 7784.13 (MB), peak = 47204.17 (MB)
    route_repair: 0 markers after marker step 2
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    [INFO DPL-0001] Placed 238899 filler instances.
    Elapsed time: 1:46:43[h:]min:sec. CPU time: user 69694.56 sys 2805.27 (1132%). Peak memory: 48337068KB.

Fill and the GDS
----------------

Fill placed 238,899 filler cells inside the stage. ``make finish`` then took 7 minutes for the final report, with extraction, and the GDS.

.. image:: route-9.png

Sign-off
--------

The whole ``signoff run`` in both modes took 81 minutes at twelve jobs (``build/signoff/full``, run in the same checkout with ``--record``). Its verdict is SIGNOFF FAIL, with 19 checks passed::

    FAIL  routing      6 of 7 items passed, 4867 s
            fail pending/*: nothing fails under the pending row goral_bpr:routing:*: remove the row
    FAIL  drc          3 of 4 items passed, 2232 s
            fail pending/*: nothing fails under the pending row goral_bpr:drc:*: remove the row
    FAIL  lvs          7 of 8 items passed, 989 s
            fail pending/shorts: nothing fails under the pending row goral_bpr:lvs:shorts: remove the row
    FAIL  slack        35 of 37 items passed, 1705 s
            fail setup/func/SS: -0.043662 ns (at least 0), rst_core_n to result/res_valid$_SDFFE_PP0P_/D; 1 of 35046 endpoints miss, by 0.04366 ns in all
            fail pending/hold/*: nothing fails under the pending row goral_bpr:slack:hold/*: remove the row
    FAIL  clocks       13 of 16 items passed, 3100 s
            fail port_skew/func/SS/core: 0.04497 ns (at most 0.04445), interp_l1/history[1][506]$_DFF_P_/CLK at 0.5981, mean 0.643; 1 of 442 port registers over
            fail slew/func/TT: 175.89 ps (at most 60), interp_l1/span_data[66]$_DFF_P_/CLK; 157 of 15346 pins over
    OPEN  electrical   7 of 13 items passed, 1694 s
            fail slew/func/SS: 66 pins over; worst sram_spine_west_6/A 0.2986 ns (at most 0.15), sram_spine_west_3/A 0.2943 ns (at most 0.15)
    OPEN  ir           1 of 2 items passed, 2133 s
            fail drop/VSS: 2.806 % (at most 2), 17.7 mV at src/g_ram[0].u_sram/u_ram (172.952, 12.576)
    OPEN  rtl          4 of 6 items passed, 1694 s
    SIGNOFF FAIL goral_bpr (not signed off): 19 passed; failed: routing, drc, lvs, slack, clocks; open: rtl, ir, electrical

Routing, DRC and LVS fail only because their pending rows no longer match a miss: the router, the deck and the connectivity trace found nothing. The deck ran on 175 of the 875 windows, as in route-4, and its 80,516 markers in the 16 rules that stock blocks also break are not judged. Hold is met at every corner in both modes. The pending rows of these four are removed.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-4
     - route-9
   * - setup at SS, TT, FF (``func``)
     - +7.2, +118.9, +164.6 ps
     - -43.7 (1 endpoint), +132.8, +200.2 ps
   * - hold at SS, TT, FF
     - -6.9, -9.3, -18.4 ps
     - +19.6, +13.7, +7.8 ps
   * - router markers, deck markers, LVS shorts
     - 8,375, 243, 496
     - 0, 0, 0
   * - pins over 150 ps at SS
     - 400, worst 329 ps
     - 66, worst 298.6 ps
   * - clock pins over 60 ps at TT
     - 108, worst 141 ps
     - 157, worst 175.9 ps
   * - core port skew at SS
     - 36.5 ps
     - 45.0 ps (limit 44.45)
   * - static drop VDD, VSS
     - 3.20%, 2.76%
     - 1.48%, 2.81%
   * - power
     - 181.4 mW
     - 182.1 mW

The clock latency at SS is 643 ps for core (498 ps at TT, 416 ps at FF) and 639 ps for ctl (487 and 401 ps), with a skew of 87.1 ps. After the run, ``make check-cells`` passed (SLVT 28.71%, 48,990 of 170,662 cells; hold buffers 3.89% of the cell area, 873.2 of 22,429.4 um2) and ``make scan-shift`` passed on the final netlist, all 16 chains.

The setup miss
--------------

The one setup miss is new, and the repair stage made it. Its slew repair put ``wire59459``, an HB1xp67, on the reset's path to the result port's valid register, and it drives 13.9 fF at a 264 ps slew::

     2   13.9064    0.2638    0.1369    1.2906 ^ wire59459/Y (HB1xp67_ASAP7_75t_L)

The stage times the nets that its own repairs change without wires, so it read setup +17.1 ps after repair. The next repair stage must time the changed nets with wires (a second extraction after the router pass and a setup repair on it), or keep its slew repair away from weak cells.

The west SRAM spine
-------------------

The worst slew pins, and the worst clock slew at TT behind them, sit on the west SRAM spine. Its trunk runs from the tap 114 um east to the east channel and then 227 um back west behind one BUFx12f, because the trunk path in the tree script always stepped east. Route-8's database shows the trunk stages at x = 210.9, 264.7 and 286.6 um and the next stage at 59.4 um. A checkout with the step's sign corrected ran the tree stage again on route-8's placement (not committed). The west spine then runs west, but on placement estimates the west SRAMs' clocks moved from 632.8 to 652.0 ps to 708.3 to 756.5 ps, like the east SRAMs', all of them 85 to 133 ps behind their target of 623.2 ps. So the estimates had priced the long wire too low, and the spines themselves are slow. The fix goes in with a spine that meets its target, which has not been built yet.

Not run
-------

``make views`` then wrote the hand-off views of this database. ``reset-x`` and ``latency`` were not run again (the RTL and bench are unchanged since they passed), and ``make signoff`` has not yet run from a clean checkout.
