route-1: global routing, and detailed routing out of memory
============================================================

The tree of run cts-1 (commit ``42c7033``) went through the hook before global routing of commit ``ca324b9``, global routing with its repairs, and detailed routing at eight threads. Global routing is clean. Detailed routing was killed by the kernel for lack of memory in its second iteration, so no routed database, GDS or sign-off run came of it.

.. image:: route-1.png

Before global routing
---------------------

The hook renamed 4,209 nets that had the name of an instance (our clock buffers' outputs), so that a written netlist is legal Verilog. Five hold passes on placement estimates then took the hold slack from -49.9 ps (total -14.7 ns over 3,921 endpoints) to +8.4 ps with 115 buffers, and the SLVT share was already under its target::

    [INFO RSZ-0032] Inserted 115 hold buffers.
    vt_recover: SLVT 47716 of 170833 cells (27.93%), target 29%, WNS 0.5 ps, 174 slew violations

Global routing
--------------

There is no overflow on any layer, and M2 and M3, the busiest, are a third full::

    M2             1567518        534826           34.12%             0 /  0 /  0
    M3             2078844        692549           33.31%             0 /  0 /  0
    M7             1415034         85898            6.07%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1484338 um

The congestion picture (``scripts/congestion_picture.py``, tracks taken by the router's guides on M2 to M7 over the tracks of each gcell, white below 50%, red at 100%) shows the only busy places in the channels that the SRAM pins face, between window columns A and B and between C and D. Its count ignores blockages and is an estimate beside the router's own report of no overflow.

.. image:: route-1-congestion.png

Setup repair on global-routing parasitics found 66 endpoints below the 10 ps margin and ended at +10.0 ps (the flow's own figure, both corners loaded), with the worst endpoint in the column accumulators of cost engine 0::

    final |       2 |      50 |        6 |      0 |     2 |    +0.0% |   10.010 | ... | cost_l0/hadamard/gen_output_row\[6\].gen_accumulator\[1\].accumulator\[13\]$_DFF_P_/D
    [INFO RSZ-0033] No hold violations found.

The hold check there uses a margin that no endpoint reaches, since hold was repaired before global routing.

Detailed routing
----------------

The first iteration took 29 minutes at eight threads and left 52,147 violations. The second was at 70% with 19,456 when the process was killed::

    [INFO DRT-0199]   Number of violations = 52147.
    [INFO DRT-0267] cpu time = 03:41:35, elapsed time = 00:29:22, memory = 43455.67 (MB), peak = 46086.50 (MB)
        Completing 70% with 19456 violations.
        elapsed time = 00:25:19, memory = 47479.97 (MB).
    Command terminated by signal 9

The machine has 47 GB. Other ASAP7 blocks needed 19 GB for a flat 59,000 cells, and this one has 170,833 cells after the tree and repairs, so memory follows the cell count, which is 2.7 times the plan (the open size item). The router's memory also grows with its thread count. A detailed route at four threads was started after this record to measure that.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
   * - after the tree (cts-1)
     - +10.1
     - -50.0
     -
     -
     - 166,783
   * - before global routing
     - +0.5
     - +8.4
     -
     -
     - 170,833
   * - after global routing
     - +10.0
     - no violation
     - 0
     -
     - 170,833
   * - detailed routing
     - not reached
     - not reached
     -
     - 19,456 at 70% of iteration 2, killed
     -

All slacks here are the flow's, on placement or global-routing estimates. Nothing here has been extracted or judged by the sign-off command.
