route-2: scan chains stitched again by clock leaf
=================================================

The build folder of runs cts-1 and route-1 was lost with its machine, so this run rebuilt every stage from a clean build folder: ``make place``, ``make cts`` and ``make route`` at eight threads, with the RTL and floorplan of commit ``c6a7bfb`` and the flow of commit ``682be45``, which adds one change to that of route-1. After the leaf balance, the clock-tree hook now sources ``flow/scan_restitch.tcl``, which stitches the scan chains again by clock leaf. Everything before it came out as in runs place-3 and cts-1: the same leaf range, SRAM arrivals and ctl insertion. Global routing and its repairs finished. Detailed routing was started at eight threads and stopped to land at 20% of its first iteration, so the run has no detailed route.

.. image:: route-2.png

The picture is the globally routed database (``5_1_grt.odb``), coloured as in the README.

Cause
-----

In run cts-1 the chains were still stitched by location, as after global placement. A chain then hops between flops on different leaf nets of the tree, whose clocks were up to 100 ps apart at the slow corner after the leaf balance (633.6 to 730.8 ps). Where the capturing flop is clocked later, the shift path has almost no data delay to cover it, and the repair after the tree found 10,408 hold endpoints. Runs cts-1 and route-1 placed 6,874 hold buffers for them.

Fix
---

``flow/scan_restitch.tcl`` groups the scan flops of each clock by the driver of their clock net. Core's leaves are taken south to north, by their mean height, and each of chains 0 to 14 takes whole leaves until it holds its fifteenth of the flops. Within a chain the leaves go from the latest mean arrival to the earliest, so that a hop between leaves launches no earlier than it captures, and the flops of one leaf go west to east. Chain 15 takes the ctl leaves the same way. Buffers that the placer had put on the old scan nets and that now drive nothing are removed::

    Clock balance core: 1195 leaves from 633.6 to 730.8 ps, target 696.2 ps
    Scan chain 0 restitched: 966 flops
    Scan chain 14 restitched: 972 flops
    Scan chain 15 restitched: 859 flops
    Scan restitch: 100 unloaded buffers removed

The shift check's chain trace (``make scan-shift``) passed on a netlist written from the tree's database: scan enable of 15,346 scan flops and 121 clock gates, and all 16 chains from their input to their output (958 to 972 flops on core, 859 on ctl). Its simulation did not build on that netlist, because nets there still share an instance's name until the hook before global routing renames them. The shift simulation was not run on this run's netlists.

Results
-------

All figures are the flow's own, with both corners loaded, propagated clocks and placement or global-routing estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1 (chains by location)
     - route-2 (chains by leaf)
   * - hold endpoints after the tree
     - 10,408
     - 2,515
   * - hold buffers after the tree
     - 6,759
     - 600
   * - hold left after the tree (ps)
     - -50.0
     - -9.7 (two endpoints, -11.6 ps in all)
   * - hold buffers before global routing
     - 115
     - 8
   * - hold slack before global routing (ps)
     - +8.4
     - +15.0
   * - setup slack before global routing (ps)
     - +0.5
     - +5.4
   * - cells before global routing
     - 170,833
     - 160,552
   * - SLVT share before global routing
     - 27.93%
     - 29.70%, then 29.00% after 1,118 swaps
   * - slew violations at placement estimates
     - 174
     - 2,222
   * - global routing overflow
     - 0
     - 0
   * - global routing wire length (um)
     - 1,484,338
     - 1,548,048

Global routing has no overflow, and M2 and M3 stay a third full::

    M2             1567518        544698           34.75%             0 /  0 /  0
    M3             2078844        696523           33.51%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1548048 um

What got worse
--------------

Ordering a chain's leaves by arrival makes it hop across its band, which is about 16 um tall and the die's width. That added 4.3% of wire and left long scan nets without buffers, which is where the slew violations at placement estimates went from 174 to 2,222. The repair after global routing buffered them, at a cost of 34 minutes, since each buffer there is routed again::

    [INFO RSZ-0034] Found 579 slew violations.
    [INFO RSZ-0036] Found 12 capacitance violations.
    [INFO RSZ-0038] Inserted 2342 buffers in 579 nets.
    Took 2019 seconds: repair_design -verbose

The whole global-routing stage took 55 minutes, against 16 in route-1. Setup repair then found 66 endpoints below the 10 ps margin and ended at +10.4 ps with no hold violation, and the design has 162,902 cells, 4.6% fewer than in route-1::

    final |       2 |      43 |       10 |      0 |     2 |    +0.0% |   10.362 | ... | interp_l1/g_horizontal\[3\].filter/rows\[18\]$_DFF_P_/D
    [INFO RSZ-0033] No hold violations found.

Buffering those nets after the restitch, on placement estimates, or ordering leaves of equal arrival by location, is the next change. Neither has been tried.

The congestion picture (``scripts/congestion_picture.py``, as in route-1) shows the same busy channels between the window columns and nothing new from the longer scan nets. Its 99th percentile is 67% of the tracks.

.. image:: route-2-congestion.png

Not done
--------

Detailed routing was stopped at 20% of its first iteration, where it already held 32 GB, about twice what route-1 held at 10%::

    Completing 20% with 8893 violations.
    elapsed time = 00:08:46, memory = 32223.28 (MB).

So the memory question of run route-1 stays open, and this run gives no reason to expect that 4.6% fewer cells will settle it. A 56 GB swap file was set up on this machine for the detailed route, outside the project. Nothing here is extracted or judged by the sign-off command.
