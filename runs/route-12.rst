route-12: make signoff from a clean checkout
============================================

Run route-12 is ``make signoff NUM_CORES=14`` in a clean clone with an empty build folder. It is the first run of the grid of commit ``145ad34`` and of the tree stage of commit ``b331df5`` (run cts-2). The clone was at commit ``cfd7fc7`` up to placement and then moved to ``b331df5``, whose changes lie in the tree stage and the documents only, and the same command went on from the stages that its stamps had kept. This record covers the stages up to detailed routing, the repair stage's failure after it, and a renamed copy of the routed database that went on through the repair stage, the setup stage, fill and the whole sign-off.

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

Repair stage on the renamed copy
--------------------------------

The copy went on with ``make route-repair route-timing finish NUM_CORES=12`` in the checkout of ``4b3cf4f``. A first attempt was ended with the session during slew repair, and the second ran the stage from the start. The SPEF now read back. On the extracted route, before repair, setup read -14.1 ps, hold -12.3 ps, and 42 pins exceeded 150 ps, all of them signal pins in ``cost_l1/hadamard``, ``interp_l1`` and ``win`` (``5_3_route_repair_slew.rpt``, worst 187.1 ps at ``cost_l1/hadamard/place32185/A``)::

    route_repair: before repair
    worst slack max -14.1
    worst slack min -12.3
    [INFO RSZ-0038] Inserted 29 buffers in 30 nets.
    [INFO RSZ-0046] Found 51 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 71 hold buffers.
    route_repair: after repair, with changed nets timed without wires
    worst slack min 5.4
    route_repair: 39 slew violations, 0 capacitance violations
    route_repair: 281 nets touched, 105 wires destroyed, 105 kept their global route, 100 given a box over their pins

The count of 39 after repair times the changed nets with the wire-load model (EST-0027), so it does not say which slews remain. The router left 1,705 markers after the changed nets and 372, 5, 5 and 0 after the four marker steps. The stage took 1 h 56 min with a peak of 45.8 GB (route-9: 1 h 47 min, 48.3 GB, 1,434, 197 and 0 markers). The route then held 1,312,112 um of wire and 1,670,553 vias.

Setup stage
-----------

The setup stage first stopped after its extraction::

    route_timing: before the Vt swaps
    worst slack max -14.1
    worst slack min 6.7
    Error: route_timing.tcl, 93 invalid command name "NULL"

It took each path's cells by name. The database keeps brackets escaped in names such as ``interp_l1/g_horizontal\[2\].filter/taps/_1789_``, ``get_full_name`` gives them bare, and ``findInst`` then returned NULL (seen in a probe session on the same database). Route-10's five cells had no brackets in their names. Commit ``133ee2f`` takes the instance from the timing object. With that change applied to the checkout, one round of 17 swaps on 16 cells, in ``cost_l1/hadamard`` and ``interp_l1``, met setup::

    route_timing: after round 1, 17 cells swapped
    worst slack max 13.6
    worst slack min 6.7
    tns max 0.0
    route_timing: 16 cells swapped to another Vt in 1 rounds

``make finish`` then wrote the GDS.

Sign-off
--------

The whole ``signoff run`` in both modes (``build/signoff/full``, ``--record``, twelve jobs) took 65 minutes, in the same checkout, with the pending rows of commit ``fd1968c``. Its verdict is SIGNOFF FAIL, with 23 checks passed::

    OPEN  electrical   7 of 13 items passed, 1244 s
            fail slew/func/SS: 32 pins over; worst cost_l1/hadamard/place32185/A 0.1836 ns (at most 0.15)
    OPEN  rtl          4 of 6 items passed, 1351 s
    FAIL  ir           2 of 3 items passed, 1934 s
            fail pending/*: nothing fails under the pending row goral_bpr:ir:*: remove the row
    FAIL  clocks       11 of 16 items passed, 2281 s
            fail port_skew/func/SS/core: 0.080941 ns (at most 0.04445), interp_l1/span_data[24]$_DFF_P_/CLK at 0.7275, mean 0.6465; 5 of 443 port registers over
            fail slew/func/TT: 70.873 ps (at most 60), decide/g_record[0].entry[19]$_DFF_P_/CLK; 6 of 15346 pins over
    SIGNOFF FAIL goral_bpr (not signed off): 23 passed; failed: ir, clocks; open: rtl, electrical

The new grid meets the static drop on both rails, so ``ir`` fails only on its pending row, which is removed::

    pass drop/VDD 1.101 % (at most 2), 6.94 mV at interp_l1/delaybuf_30_core (265.464, 103.95)
    pass drop/VSS 1.8133 % (at most 2), 11.4 mV at src/g_ram[0].u_sram/u_ram (172.952, 12.576)

The new tree removed the west SRAM spine's slews and all but six clock pins over 60 ps at TT, but port skew now fails at every corner in ``func``. The five registers over the limit at SS are the heads of scan chains 2, 3, 4, 5 and 10, which the restitch takes from the latest leaf, so their ``scan_in`` paths make them port registers. A scratch script read the arrivals of all 443 core port registers from sign-off's timing table at SS: the heads of chains 2 to 5 lie 73 to 81 ps after the mean of 646.3 ps and that of chain 10 54 ps after it, and the 414 registers that are not on a scan port lie within 18 ps of it. Commit ``8986345`` starts each chain at a flop within 10 ps of its clock's mean.

The six clock pins over 60 ps at TT lie on two nets, ``clknet_3_4_0_decide/g_record[0].record_clock`` (a BUFx24 with 10 loads over 56 um, up to 70.9 ps) and ``clknet_2_2_0_job/header_clock`` (9 loads over 80 um, up to 65.3 ps), the second of which read 45.4 ps, the worst of all clock pins, at TT on placement estimates in the scratch check of this run's tree. Commit ``571c2a5`` splits clock nets from 35 ps on estimates.

The 32 slew misses at SS are signal pins in ``cost_l1/hadamard``, ``interp_l1`` and ``win``, the same pins that the repair stage reported before its repair. A probe session on the final database with sign-off's SPEF found ``cost_l1/hadamard/_10325_``, an INVx13 driving 42 loads over 19 x 35 um, at 52 ps on its output and 187 ps at its far loads, and ``interp_l1/_2137_``, an INVx11 with 55 loads over 12 x 15 um, at 64 and 155 ps. A second ``repair_design`` in that session found 4 other nets and left both unchanged. The slew comes from the wire, so a stronger driver does not help. Commit ``8cd13bb`` splits such nets by place in the repair stage, and on this database that split 5 nets with 16 buffers (probe, not routed).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-10 (old grid and tree)
     - route-12, renamed copy
   * - setup at SS, TT, FF (``func``)
     - +16.4, +140.5, +200.2 ps
     - +13.6, +145.6, +207.8 ps
   * - setup in ``shift`` at SS
     - +2.0 ns
     - +2.0 ns
   * - hold at SS, TT, FF (both modes)
     - +19.6, +13.7, +7.8 ps
     - +23.4, +17.3, +6.7 ps
   * - core insertion at SS, TT, FF
     - 643, 498, 416 ps
     - 646.5, 498.3, 414.4 ps
   * - ctl insertion at SS, TT, FF
     - 639, 487, 401 ps
     - 633.3, 485.5, 403.5 ps
   * - clock skew (sign-off's figure)
     - 87.1 ps
     - 100.7 ps
   * - core port skew at SS, TT, FF
     - 45.0 (1 over), 24.9, 22.6 ps
     - 80.9 (5 over), 67.3 (5), 60.0 ps (4)
   * - clock pins over 60 ps at TT
     - 157, worst 175.9 ps
     - 6, worst 70.9 ps
   * - pins over 150 ps at SS, TT, FF
     - 66, 57, 50, worst 298.6 ps
     - 32, 11, 39, worst 183.6 ps
   * - static drop VDD, VSS
     - 1.48%, 2.81%
     - 1.10%, 1.81%
   * - power at SS on the workload
     - 182.1 mW
     - 183.0 mW
   * - router and deck markers
     - 0, 0
     - 0, 0 (78,700 stock markers in 17 rules not judged, 175 of 875 windows)
   * - cells placed, cell area
     - 170,662, 22,429.4 um2
     - 167,745, 22,285.2 um2

``make scan-shift`` passed on the final netlist (16 chains, 859 to 975 flops each). ``make check-cells`` on the final database passed: SLVT 28.98% (48,609 of 167,745 cells), hold buffers 3.23% of cell area (9,820 cells, 718.7 of 22,285.2 um2). ``rtl`` failed as before on the pairing of registers (4,782 of 14,761 registers and 66 SRAM inputs), and ``equiv``, ``gatesim`` (24 of 24), ``bench``, ``coverage`` and ``mutants`` passed.

Route-13's tree and global routing
----------------------------------

The clean clone, at commit ``f3ef828``, built the tree stage and global routing again (``make route-global NUM_CORES=3``). A scratch script compared instances (name, cell, location, orientation) and every net's pins of the two runs' databases, with route-12's 122 names mapped as the rename script maps them. The tree stage's database and that of global routing are the same in both, 175,471 and 175,901 instances and 170,789 and 171,219 nets, and the route guides of all 171,201 nets are the same. So the names were the only difference up to detailed routing. That detailed routing was not run, since the sign-off above called for changes to the tree stage and the repair stage. Run route-13 takes the same clone from the tree stage at commit ``571c2a5``, with the scan heads, the clock split from 35 ps and the signal split.
