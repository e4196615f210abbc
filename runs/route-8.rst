route-8: two rows between stacked window SRAMs
================================================

Run route-8 builds the design again from the RTL, on a new machine whose build folders held nothing, in the flow of commit ``da7995d``. Its one change against run route-7 is a gap of two rows (0.54 um) between the SRAMs of each window column. The repair stage runs with the changes of commit ``1d190ee``.

Changes against run route-7
---------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (run)
   * - the window SRAMs of a column stand 0.54 um apart, so each column is 189 um tall in place of 187 um, and the west pin band starts 1.6 um higher
     - the lowest read pin of each SRAM (``rd_out[0]``) lies 48 nm above its south edge, and the wire to it broke M4 spacing to the obstruction of the SRAM below it at all 12 stacked corners, through 20 router iterations (route-6 and route-7)
   * - the repair stage's router step for the changed nets runs 8 maze rounds with the marker cost, and prices a fixed shape at four route shapes
     - with the costs of the router's first iteration (3 rounds, no marker cost, fixed shapes priced as route shapes) that step counted 59,468 markers at 60% (route-7); in this step only the changed nets can move
   * - a router pass that stops on DRT-1231 runs the stage again with the reported pin's net rerouted, at most three times
     - route-7's pass stopped after 51 minutes on the scan-enable pin of an untouched flop; the sign-off tool's notes on closing give rerouting such nets as the remedy

The synthesized netlist
-----------------------

Synthesis ran from the RTL of the freeze with the same settings and took about 13 minutes. Its netlist holds 141,909 cell instances by a count of its lines, and Yosys gives 43,244.6 um2 for the top before scan replacement. At the freeze sign-off's size check counted 141,910 cells. The two counts were not made the same way, and the old netlist was lost with the old machine, so the new one has not been compared with it byte for byte.

Floorplan, placement and the tree
---------------------------------

On the globally placed database ``make check-plan`` passed every item (utilization 54.9%, as in run route-7), ``make flow-checks`` found nothing, and ``signoff run --early`` passed placement, exceptions, constrained and sdc (SIGNOFF PARTIAL, 70,460 timed endpoints).

The stage of the tree took 30 minutes. The leaf balance of ``core`` placed 2,568 and then 1,550 delay buffers and left its 1,187 leaves between 649.5 and 735.2 ps at SS on placement estimates, and ``ctl``'s insertion was matched to core's (673.7 against 664.1 ps) with 9 delay buffers. The SRAM clocks are still late against their target of 623.2 ps: the window SRAMs reach 632.8 to 755.2 ps and the source SRAMs 759.0 and 776.9 ps. Hold repair after the tree found 7,832 endpoints and placed 646 hold buffers, and the pass ahead of global routing found 619 more endpoints and placed 496.

Global routing
--------------

Global routing ended without overflow in 4 minutes, with 1,591,700 um of wire (route-7: 1,604,405) and M2 at 41.9% (42.4%)::

    M2             1039815        435780           41.91%             0 /  0 /  0
    M3             1588884        610866           38.45%             0 /  0 /  0
    Total          8842730       2283559           25.82%             0 /  0 /  0

The slew repair after it placed 460 buffers in 249 nets in 8 minutes (route-7: 617 in 339). Setup on global-routing estimates read -90.9 ps on 239 endpoints before repair, at the SATD accumulators of cost engine 1, and +10.4 ps after it::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -90.872 |   -26153.0 |    -3799.5 |    239 | cost_l1/hadamard/...
    final |      10 |      95 |       22 |      2 |     9 |    +0.0% |   10.379 |   -25978.9 |        0.0 |      0 | scan_out[5]

A separate timing session on the saved global route (one thread, ``find_timing_paths`` on the router's estimates) gave hold at FF of -9.2 ps at worst, on 7 endpoints, the worst three scan inputs of window write registers and of the L0 horizontal filter, and none below zero at SS.

The congestion picture of the saved global route shows the interpolator channels and the north strip as the busy places, as in run route-6, with a 99th percentile of 70% of the tracks and a worst gcell at 123%.

.. image:: route-8-congestion.png

Detailed routing
----------------

Detailed routing ran alone on the machine at fourteen threads and ended with no marker at iteration 9, in 2 h 39 min with a peak of 43.8 GB (route-7: 12 markers at iteration 24 after 3 h 22 min). The violations after iterations 0 to 9 were 44,314, 6,409, 4,160, 241, 40, 8, 4, 3, 3 and 0 (route-7: 45,455, 6,170, 4,376, 248 and 38 after iterations 0 to 4, then 12 to the end). Iterations 0 to 3 took 37, 48, 34 and 21 minutes. It used 1,314,997 um of wire (route-7: 1,326,326) and 1,692,768 vias::

    [INFO DRT-0195] Start 9th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 30:51:05, elapsed time = 02:39:21, memory = 7562.05 (MB), peak = 43763.36 (MB)

So the gap between stacked SRAMs removed the cause of the 12 markers of runs route-6 and route-7. The layout below shows the gaps as white lines across each column.

.. image:: route-8.png

Hold on the global route and on the extraction
----------------------------------------------

The same timing session read hold again on the routed database with the repair stage's extraction (one thread, the flow's constraints with ``scan_en`` free). At FF 7 endpoints are below zero, worst -9.4 ps, as on the global route's estimates (7, -9.2 ps), and none at SS. Over the 19,769 endpoints within 40 ps at FF in both sessions, the extracted slack differs from the estimate by -0.6 ps at the median and by -3.1 to +4.0 ps between the 5th and 95th percentiles. So on this floorplan the router's estimates predict hold well, and route-7's miss of 53.0 ps before repair did not come from the estimates of this clock tree. Route-7's global route was not timed for hold, so the two runs cannot be compared there. The worst endpoints::

    fast interp_l0/g_horizontal[5].filter/rows[16]$_DFF_P_/SI -9.4
    fast interp_l0/g_horizontal[3].filter/rows[15]$_DFF_P_/D -5.8
    fast job/run_status[2]$_SDFF_PN0_/SI -4.2
    fast win/g_ram[12].write_data[9]$_DFF_P_/SI -1.7

The repair stage
----------------

The stage ran as ``make route-repair`` in a checkout of commit ``d0d39b0``. On its extraction, before repair, setup read +17.1 ps and hold -9.4 ps (route-7: +11.7 and -53.0 ps). It copied 6 clock buffers and placed 25 slew buffers. Setup repair resized 20 cells to a faster Vt. Hold repair, with its margin of 10 ps, found 818 endpoints and placed 659 delay cells (route-7: 1,158 and 1,562). No existing cell moved, and 5,643 wires were destroyed (route-7: 6,121)::

    route_repair: before repair
    worst slack max 17.1
    worst slack min -9.4
    [INFO RSZ-0046] Found 818 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 659 hold buffers.
    route_repair: after repair, with changed nets timed without wires
    worst slack max 6.7
    worst slack min -14.4
    route_repair: cells added 1289 resized 21 moved 0 reconnected 1623 removed 0
    route_repair: 6932 nets touched, 5643 wires destroyed

The stage counts 1,289 added cells, where the repairs report 690 (6 copies, 25 slew buffers and 659 delay cells); the difference has not been read. Hold after repair reads -14.4 ps at ``interp_l0/history[1][460]``, worse than before it, on wire-load estimates for the changed nets. Most of the 818 endpoints were above zero and below the margin, since only 7 were below zero before repair. The margin of 10 ps was set against sign-off's extraction, which on run route-4 read hold 18.4 ps worse than the flow's placement estimates; how sign-off's extraction compares with the repair stage's own has not been measured.

The router step for the changed nets, with 8 maze rounds, the marker cost and a fixed-shape cost of four route shapes, started at 04:08 and counted more markers than route-7's step with the first iteration's costs: 0 at 10%, 102,127 at 20% and 110,109 at 30%, 36 minutes in (route-7: 31,873 at 20%). The cost change did not help, and it is taken back in the next run. The run was stopped there as not converging, so its markers were never written out and where they lie has not been seen.

The likely cause is reasoned, not shown. In this step every net that kept its wire is fixed, and a new delay cell stands on free sites under M2 tracks that routed nets of the first pass already use. The new cell's M1 pins need a V1 via and an M2 landing there, so the changed nets can only reach them through fixed wires. Higher costs on fixed shapes cannot help when no clean access is left. In the first pass every net was routed together, so the pins of every cell kept their access. The next step is to find the routed nets whose M2 or V1 shapes lie over each new or resized cell and reroute them too, inside their own global-route guides, which the database still holds. Tcl reaches wire shapes only through ``odb::dbWireDecoder``, so that search is still to be written and timed on this design.

Fill, the GDS and sign-off of this run have not run.

Run route-9 takes this detailed route through a new repair stage, fill, the GDS and sign-off.
