route-12: make signoff from a clean checkout
============================================

Run route-12 is ``make signoff NUM_CORES=14`` in a clean clone with an empty build folder. It is the first run of the grid of commit ``145ad34`` and of the tree stage of commit ``b331df5`` (run cts-2). The clone was at commit ``cfd7fc7`` up to placement and then moved to ``b331df5``, whose changes lie in the tree stage and the documents only, and the same command went on from the stages that its stamps had kept. This record covers the stages up to detailed routing and the repair stage's failure after it.

Synthesis and placement
-----------------------

Synthesis took 9 min 27 s and its netlist is the same byte for byte as route-8's. Global placement took 15 min 9 s, and the whole way to a placed database 35 minutes. The placed database holds the same 156,569 instances as route-8's, each with the same cell, location and orientation (compared by a scratch script over the two databases), so the grid change moved no cell. Global placement does not see the M5 and M6 straps.

Tree stage
----------

The tree stage gave the same split, balance and SRAM figures as run cts-2 on route-8's placement, and the ctl delay chain of BUFx12f cells matched ctl to core::

    Clock split: 86 nets over 50 ps, 400 buffers
    Clock balance core, pass 2: 198 delay buffers at 18.8 ps each, leaves now from 691.5 to 776.4 ps
    ctl insertion: core 661.4 ps, ctl 656.9 ps after 12 delay buffers
        final |      37 |      45 |        9 |      0 |     0 |    -0.0% |   10.413 |   -25461.2 |        0.0 |      0 | scan_out[5]
    [INFO RSZ-0032] Inserted 7346 hold buffers.

The scratch scripts of run cts-2 read no clock pin over 60 ps at TT on placement estimates (21,353 pins, worst 45.4 ps on ``clknet_2_2_0_job/header_clock``), and the 411 port registers of fill, job and result between -13.3 and +12.7 ps of core's mean arrival at SS.

The tree stage's recipe failed once after its database was written, on ``mv: cannot stat 'build/logs/asap7/goral_bpr/base/4_1_cts.tmp.log'``. A run of the earlier tree stage in the same build folder had been stopped by ending its top make process only, so its OpenROAD session ran on, wrote into the same log, and renamed it when it ended. That is why the stage's log holds a few lines of the earlier run (its 7,814 hold buffers and its elapsed time of 22:09). The new run's database was written last and is complete, so it was copied to ``4_cts.odb`` as the flow's copy step does and taken over by ``make adopt``. The command then went on from global routing. A stopped run must be ended by its whole process group.

Global routing
--------------

Global routing and its repairs took 25 minutes and ended without overflow::

    M2             1039819        434269           41.76%             0 /  0 /  0
    Total          8841512       2279900           25.79%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1585199 um
    [INFO RSZ-0038] Inserted 330 buffers in 176 nets.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -47.671 |   -25913.0 |    -1215.7 |    156 | cost_l1/hadamard/gen_ou
    final |       6 |      73 |       12 |      1 |     2 |    +0.0% |   10.020 |   -25744.2 |        0.0 |      0 | interp_l1/g_horizontal\[3\].filter/rows\[25
    [INFO RSZ-0033] No hold violations found.

.. list-table::
   :header-rows: 1

   * - Global routing
     - route-11 (tree of ``faaa92f``, old grid)
     - route-12
   * - overflow
     - 0
     - 0
   * - M2 usage
     - 41.72%
     - 41.76%
   * - wirelength
     - 1,581,830 um
     - 1,585,199 um
   * - setup after repair
     - +10.1 ps
     - +10.0 ps

.. image:: route-12-congestion.png

Detailed routing
----------------

Detailed routing ran alone on the machine at fourteen threads and ended with no marker at iteration 7, in 2 h 21 min of routing (2 h 28 min for the stage) with a peak of 44.4 GB. The markers after iterations 0 to 7 were 43,617, 6,290, 4,306, 201, 24, 1, 1 and 0 (route-8: 44,314, 6,409, 4,160, 241, 40, 8, 4, 3, 3 and 0). It used 1,312,171 um of wire (route-8: 1,314,997) and 1,667,814 vias (1,692,768)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1312171 um.
    Total number of vias = 1667814.

.. image:: route-12.png

Repair stage: SPEF with spaces in names
---------------------------------------

The repair stage extracted the route in a session of its own and then could not read the SPEF back::

    [ERROR STA-1670] build/results/asap7/goral_bpr/base/5_3_route_repair.spef line 150329, syntax error

The line names ``sram_spine_east_delay_sram_spine_centre\ 12\ sram_spine_west\ 8\ sram_spine_east\ 1_net``. The tree stage of commit ``faaa92f`` numbered the SRAM delay buffers with ``dict incr``, which returns the whole counter dict rather than the count, so 61 cells and 61 nets were named after it, spaces included. Route-11 carries the same names, but it never reached this stage. Commit ``f3ef828`` names each buffer by its own count.

The corrected tree stage changes the inputs of the tree stage, so ``make`` builds it, global routing and detailed routing again (run route-13). To judge the new grid and tree before then, a copy of route-12's build folder goes on from detailed routing in a checkout of commit ``4b3cf4f``, whose stamps it matches, with the 122 names changed by a scratch script (not part of the flow) to those that commit ``f3ef828`` gives, such as ``sram_clock_10_delay_2``. Nothing else in the database changes. Since a rebuild from the committed files repeats the tree and the routing, the figures of that copy stand for route-12's layout, not for what ``make signoff`` rebuilds.

Not yet run
-----------

On the renamed copy, the repair stage was running when this record was written, and the setup stage, fill, the GDS, the whole sign-off and the project's own checks follow. Routed slew, port skew and the static drop of the new grid are not yet judged. Route-13, ``make signoff`` at commit ``f3ef828`` in the same clean clone, repeats the tree stage and the stages after it.
