route-13: the tree stage and repair stage after route-12's sign-off
===================================================================

Run route-13 is ``make signoff`` in the clean clone of run route-12, moved to commit ``571c2a5``, so that the stamps keep synthesis, floorplan and placement and the flow starts again at the tree stage. It carries three changes that route-12's sign-off called for (``runs/route-12.rst``):

* each scan chain starts at the flop nearest its scan input within 10 ps of its clock's mean arrival, since heads from the latest leaf broke core port skew (commit ``8986345``)
* clock nets are split from 35 ps at SS on placement estimates, since six routed clock pins read up to 70.9 ps at TT on nets estimated at 45.4 ps or less (commit ``571c2a5``)
* the repair stage splits signal nets whose far loads are over 135 ps on the extracted route, which ``repair_design`` leaves (commit ``8cd13bb``)

The tree stage and global routing ran with ``make route-global NUM_CORES=4``, and detailed routing with ``make route NUM_CORES=14``.

Tree stage
----------

The lower threshold split more nets, and the tree came out later, while the leaves' spread stayed about the same::

    Clock split: 140 nets over 35 ps, 507 buffers
    Clock split: 67 nets over 35 ps, 35 buffers
    Clock balance core, pass 2: 195 delay buffers at 18.9 ps each, leaves now from 733.4 to 813.9 ps
    Scan chain 2 head: interp_l0/g_horizontal\[0\].filter/rows\[4\]$_DFF_P_ at 758.2 ps, mean 752.6 ps
    ctl insertion: core 705.6 ps, ctl 703.1 ps after 11 delay buffers
    [INFO RSZ-0032] Inserted 7936 hold buffers.

Every chain head lies within 10 ps of its clock's mean (core 745.5 to 762.5 ps against 752.6 ps, ctl 563.8 ps against 564.0 ps, on estimates at this point of the stage). Hold repair placed 7,985 buffers in two passes, against 7,346 in route-12. The hop from each new head into the latest leaf now needs hold repair, which accounts for part of the difference; the rest was not traced.

The scratch script of run cts-2 read no clock pin over 60 ps at TT on placement estimates (21,416 pins, worst 44.9 ps on ``delaynet_65_core``). The two nets that failed in route-12's sign-off are now split and no longer among the slowest. A net estimated at 36.9 ps in route-12 (``clknet_3_4_0_decide/g_record[0].record_clock``) read 70.9 ps routed, so the ratio between routed and estimated slew is not bounded by this check, and only sign-off will tell.

.. list-table::
   :header-rows: 1

   * - Tree stage, placement estimates at SS
     - route-12 (split from 50 ps)
     - route-13 (split from 35 ps)
   * - split nets and buffers
     - 86 and 20 nets, 406 buffers
     - 140 and 67 nets, 542 buffers
   * - core leaves after the balance
     - 691.5 to 776.4 ps
     - 733.4 to 813.9 ps
   * - core and ctl mean
     - 661.4, 656.9 ps
     - 705.6, 703.1 ps
   * - hold buffers
     - 7,346
     - 7,936 and 49
   * - setup after the tree
     - +10.4 ps
     - +10.2 ps
   * - worst clock pin at TT
     - 45.4 ps
     - 44.9 ps

Global routing
--------------

Global routing and its repairs took 46 minutes at four threads and ended without overflow, with setup at +10.3 ps after repair (-36.9 ps before the last repair) and no hold violation::

    M2             1039821        436895           42.02%             0 /  0 /  0
    Total          8841514       2293005           25.93%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1597381 um
    [INFO RSZ-0038] Inserted 427 buffers in 231 nets.
    final |      12 |     124 |        7 |      0 |     5 |    -0.0% |   10.265 |   -26619.3 |        0.0 |      0 | interp_l1/g_horizontal\[6\].filter/rows\[8\]$_DFF_P_/D
    [INFO RSZ-0033] No hold violations found.

.. image:: route-13-congestion.png

Detailed routing
----------------

Detailed routing ran alone on the machine at fourteen threads (``make signoff NUM_CORES=14``, which resumed from the stamps) and ended with no marker after iteration 6, in 2 h 31 min with a peak of 44.6 GB. The markers after iterations 0 to 6 were 44,226, 6,495, 4,484, 201, 27, 9 and 0 (route-12: 43,617, 6,290, 4,306, 201, 24, 1, 1 and 0). The route used 1,319,848 um of wire and 1,681,361 vias (route-12: 1,312,171 um and 1,667,814). The tree stage had placed 136 more clock buffers and 639 more hold buffers than route-12's, which likely accounts for the extra wire, though it was not traced net by net::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1319848 um.
    Elapsed time: 2:31:12[h:]min:sec. CPU time: user 106089.82 sys 2866.87 (1200%). Peak memory: 44578936KB.

Repair stage
------------

On the extracted route, before repair, setup read +5.3 ps and hold -22.0 ps, and the resizer counted 18 slew violations. ``repair_design`` then placed 31 buffers on 29 nets and resized 2 cells, and the new split of slow signal nets found 16 nets over 135 ps and split them with 23 buffers. Hold repair placed 103 buffers on 80 endpoints and ended at +6.0 ps, short of its 10 ps margin::

    [INFO RSZ-0038] Inserted 31 buffers in 29 nets.
    route_repair: 16 signal nets over 135 ps split, 23 buffers
    [INFO RSZ-0046] Found 80 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 103 hold buffers.
    route_repair: cells added 157 resized 2 vt_swapped 0 moved 1 reconnected 300 removed 0
    route_repair: 340 nets touched, 143 wires destroyed, 143 kept their global route, 157 given a box over their pins

The router left 2,014 markers after routing the changed nets (route-12: 1,705).

Not yet run
-----------

The marker steps of the repair stage were running when this was written. The setup stage, fill, the GDS, the whole sign-off and the project's own checks follow, and none of the three changes has been judged by sign-off yet.
