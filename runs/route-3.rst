route-3: slew repair after the restitch, and the first detailed route
======================================================================

The build folder was lost with its machine again, so this run rebuilt every stage from a clean build folder with the RTL of commit ``c6a7bfb`` (its netlist is the same byte for byte at the RTL freeze, commit ``d7b6946``) and the flow of commit ``77815c9``. Synthesis, floorplan and placement came out as in run place-3, and the clock trees as in runs cts-1 and route-2. The flow changed in three ways since run route-2:

- the tree hook runs ``repair_design`` after the scan chains are stitched again by leaf, on placement estimates, before timing repair
- global and detailed routing are separate make stages
- detailed routing is limited for this first full pass (first to four iterations on jemalloc, then, as described below, to two with the C library's allocator)
- no antenna repair after detailed routing

.. image:: route-3.png

The picture is the globally routed database (``5_1_grt.odb``), coloured as in the README.

Slew repair after the restitch
------------------------------

In run route-2 the restitched chains left long scan nets without buffers, and the repair after global routing spent 34 minutes on them. Run here on placement estimates, the same repair took one minute::

    [INFO RSZ-0034] Found 582 slew violations.
    [INFO RSZ-0036] Found 13 capacitance violations.
    [INFO RSZ-0038] Inserted 2463 buffers in 582 nets.
    Took 60 seconds: repair_design -verbose

Hold repair after the tree then found 2,586 endpoints, placed 603 buffers and left -9.7 ps on two endpoints, as in route-2. Before global routing the hook placed 5 more hold buffers (hold +11.9 ps against the 15 ps margin) and moved 1,302 SLVT cells to LVT (29.80% to 29.00%). The repair after global routing found only 55 slew violations and took 172 seconds, and the whole global-routing stage took 32 minutes against 55 in route-2, of which 14.5 minutes are the router's pin access.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - slew violations found after the restitch, placement estimates
     - not repaired
     - 582, repaired with 2,463 buffers in 60 s
   * - slew violations found after global routing
     - 579 (2,342 buffers, 34 min)
     - 55 (94 buffers, 3 min)
   * - cells after the tree and repair
     - 160,552 (before global routing)
     - 162,716
   * - cells after global routing
     - 162,902
     - 163,131
   * - global routing overflow
     - 0
     - 0
   * - global routing wire length (um)
     - 1,548,048
     - 1,554,455
   * - setup slack after global routing (ps)
     - +10.4
     - +10.2
   * - hold after global routing
     - no violation
     - no violation
   * - global-routing stage (min)
     - 55
     - 32

Global routing has no overflow, and M2 is the busiest layer::

    M2             1567518        565616           36.08%             0 /  0 /  0
    Total          9870475       2244219           22.74%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1554455 um

Setup repair on global-routing parasitics found 81 endpoints below the 10 ps margin and ended at +10.2 ps (the flow's own figure, both corners loaded)::

    final |      10 |      43 |       12 |      0 |     1 |    +0.0% |   10.172 | ... | cost_l0/hadamard/gen_output_row\[3\].gen_accumulator\[0\].accumulator\[14\]$_DFF_P_/D
    [INFO RSZ-0033] No hold violations found.

The congestion picture (``scripts/congestion_picture.py``) shows the busy channels between the window columns, as before, with a 99th percentile of 68% of the tracks.

.. image:: route-3-congestion.png

Detailed routing
----------------

Run route-2 stopped its detailed route at 32 GB, a fifth into the first iteration, with memory still growing as the iteration went on. That looked like the C library's allocator keeping what the router's threads had freed, so this run first preloaded jemalloc and used twelve threads. Memory rose and fell with the router's batches, from 7.5 GB at 20% to 35.5 GB at 90%, and peaked at 42.9 GB. Iteration 0 left 54,451 violations, mostly on M2 and M3::

    [INFO DRT-0199]   Number of violations = 54451.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   4979    166   1046     20    624     30    202     26    157      1     13
    eolKeepOut           0  17811      0   1844      0   1205      0    174      0     30      0     12
    Recheck             52   9309      0   5495      0   1069      0    236      0     67      0      4
    [INFO DRT-0267] cpu time = 11:06:53, elapsed time = 01:01:51, memory = 4958.01 (MB), peak = 42900.83 (MB)

At about an hour an iteration, the four iterations asked for would not have reached sign-off on the same day, so that route was stopped in iteration 1. We took the three times longer processor time than in run route-1 (3.7 hours at eight threads) for a cost of jemalloc, dropped it, and started detailed routing again at eight threads with the C library's allocator and a lower iteration limit. That run gave the same 54,451 violations after iteration 0, but took longer and peaked higher::

    [INFO DRT-0267] cpu time = 09:13:52, elapsed time = 01:12:27, memory = 44028.91 (MB), peak = 46874.45 (MB)

.. list-table::
   :header-rows: 1

   * - Iteration 0
     - jemalloc, 12 threads
     - C library, 8 threads
   * - elapsed (min)
     - 62
     - 72
   * - processor time (h)
     - 11.1
     - 9.2
   * - peak memory (GB)
     - 42.9
     - 46.9
   * - violations
     - 54,451
     - 54,451

So jemalloc was not the cause of the long processor time. This netlist, whose scan chains hop across their bands, costs the router about 9 hours of processor time an iteration, against 3.7 for the netlist of run route-1 with chains by location, and jemalloc held less memory at more threads, so the route stage goes back to it (Makefile, after this run).

The limit of one (``DETAILED_ROUTE_END_ITERATION``) still lets the router run iterations 0 and 1, so the second iteration started, with memory at 45 GB of the machine's 47 and swap in reserve. It was stopped unfinished to land this record, so the run has no routed database, GDS or sign-off run. The kit has no antenna diode cell, so the antenna repair after detailed routing, which could only route again, is skipped, and the antenna check is left to the sign-off run.

Not done
--------

No detailed route has finished, so nothing here is extracted or judged by the sign-off command on a routed database. The shift simulation through the chains of the final netlist and the hand-off views were not run. ``check-plan`` (utilization 54.9%), ``reset-x`` and ``latency`` (maxima 8 and 10 cycles) passed, and ``check-cells`` passed on the globally routed database::

    PASS SLVT share 29.01% (47320 of 163131 cells)
    REPORT hold buffers 2.00% of cell area (5863 cells, 436.8 of 21831.5 um2), judged on the ECO
