route-7: clock nets on M4 to M7 and a strap pair over each source SRAM
======================================================================

Run route-7 starts again from the floorplan, in the flow of commit ``9982002``, with what run route-6 showed on its global route and what run route-4's drop analysis showed at the source SRAMs. It runs in a build folder of its own. The synthesis results were copied from run route-6 and taken over with ``make adopt``, since the RTL and synthesis settings are unchanged.

Changes against run route-6
---------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (run)
   * - clock nets on M4 to M7 in global routing, in place of M5 to M7
     - M6 was their only horizontal layer, and over the SRAM columns clock nets got guides up to 4.6 times their half perimeter; hold on those estimates missed by up to 265 ps on 2,670 endpoints at FF (route-6). A trial with M4 to M7 on the same tree gave 287 endpoints and 51 ps (route-6, clock layers).
   * - a grid of its own for the source SRAMs, whose M5 strap pair passes over each SRAM's centre
     - sign-off's drop analysis feeds each SRAM's current in at its centre, and there the nearest VSS strap was 2.7 um away along 96 nm M4 supply pins: 17.4 mV, 2.76% (route-4)
   * - the repair stage steps the router itself: one iteration for the nets without wires, then marker iterations only
     - on a routed database the router's own schedule spends three whole-die iterations keeping the routed nets before it repairs a marker (route-5)
   * - the repair stage extracts in a session of its own, and legalizes with the unchanged cells held (commits ``d6b72f1`` and ``441e8e0``, made while this run was routing)
     - extraction in the session rewrote every routed wire and dropped the router's patch rectangles, which broke untouched nets in the stage's router pass (route-6); 5,094 moved cells had cost their nets' wires (route-6)

Floorplan and placement
-----------------------

The source SRAMs' new straps stand at x = 172.836 (VSS) and 173.028 um (VDD), either side of their centre at 172.952 um, and their V4 count is 84 on each net, against 84 and 112 on the old grid, which had one more VSS strap over each SRAM (read from ``2_floorplan.odb`` with a short odb script). The window SRAMs' grid is unchanged.

On the placed database ``make check-plan`` passed every item (utilization 54.9%), ``make flow-checks`` found nothing, and ``signoff run --early`` passed lock, sdc, constrained and exceptions (SIGNOFF PARTIAL, as always for an early run, 70,460 timed endpoints).

The tree came out with the figures of run route-6, since the grid change does not reach placement or the tree: hold repair after the tree found 7,621 endpoints and placed 921 hold buffers, and core's mean insertion is 661.2 ps at SS on placement estimates. The stage took 41 minutes, since it shared the machine with the detailed routing of run route-6.

Global routing
--------------

Global routing ran with two threads beside the detailed routing of run route-6. It ended without overflow, and the incremental reroutes after the repairs left no gcell over capacity either. It used 1,604,405 um of wire (route-6: 1,690,785), with M2 at 42.4% (45.4%). With the clock nets on M4 to M7 the slew repair found 383 nets and placed 617 buffers in 11 minutes, against 977 nets and 1,745 buffers in 37 minutes in run route-6, and setup on global-routing estimates read -59.4 ps on 87 endpoints before repair (route-6: -260.4 ps on 472) and +10.3 ps after it::

    [INFO RSZ-0034] Found 383 slew violations.
    [INFO RSZ-0038] Inserted 617 buffers in 339 nets.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -59.379 |   -25997.4 |     -584.1 |     87 | interp_l1/g_vertical\[5\].fil...
    final |       9 |      77 |       13 |      0 |     3 |    +0.0% |   10.334 |   -25579.2 |        0.0 |      0 | cost_l0/hadamard/gen_output_row...

Hold on these estimates was not measured.

Detailed routing
----------------

Detailed routing ran alone on the machine at fourteen threads and took 3 h 22 min, with a peak of 43.8 GB. It ended at iteration 24 with 12 markers, after 45,455, 6,170, 4,376, 248 and 38 in iterations 0 to 4 (route-6: 45,604, 6,337, 4,870, 268 and 39). It used 1,326,326 um of wire (route-6: 1,373,721) and 1,690,387 vias::

    [INFO DRT-0199]   Number of violations = 45455.
    [INFO DRT-0199]   Number of violations = 6170.
    [INFO DRT-0199]   Number of violations = 4376.
    [INFO DRT-0199]   Number of violations = 248.
    [INFO DRT-0199]   Number of violations = 38.
    [INFO DRT-0267] cpu time = 35:56:58, elapsed time = 03:22:09, memory = 3851.46 (MB), peak = 43834.89 (MB)

.. image:: route-7.png

The 12 markers are the same kind as route-6's 12, and they sit in the same places. Each is an M4 spacing marker of 36 x 48 nm at the corner where two window SRAMs of one column meet, between the lower SRAM and the wire to the upper SRAM's lowest read pin (``rd_out[0]``)::

    violation type: Metal Spacing
      srcs: inst:win/g_ram\[4\].u_sram/u_ram net:win/pair_l1\[1024\]
      bbox = (262.4980, 48.9600) - (262.5340, 49.0080) on Layer M4

Every SRAM that has another directly above it has one, 12 of 16, since the floorplan stacks each column's four SRAMs without a gap (``flow/macros.tcl``). The top SRAM of each column has none. The router could not clear them in 20 iterations in either run. A gap between stacked SRAMs would remove their cause, but it changes the floorplan and needs a new run from the floorplan on, so it has not been made.

The repair stage
----------------

The stage ran with the two fixes that run route-6 led to: extraction in a session of its own (so that the router gets back its own wires) and legalization with every unchanged cell held. It ran as part of ``make signoff`` in a checkout of commit ``d9e2493``.

On its extraction, before repair, setup read +11.7 ps, hold -53.0 ps and 59 pins were over the slew limit (route-6: +1.0 ps, -233.9 ps and 149). The stage copied 8 clock buffers (route-6: 20), placed 31 slew buffers, and setup repair, which acted on 22 endpoints within its 5 ps margin, ran all its moves without a crash. Hold repair found 1,158 endpoints and placed 1,562 delay cells in five passes, but its worst endpoint stayed at -27.5 ps from its first pass to its last (``interp_l0/capture_data[64]``, timed with wire-load estimates for its changed nets). No existing cell moved (route-6: 5,094), so 6,121 wires were destroyed against 15,232::

    route_repair: before repair
    worst slack max 11.7
    worst slack min -53.0
    route_repair: 59 slew violations, 0 capacitance violations
    route_repair: 8 clock drivers copied
    [INFO RSZ-0046] Found 1158 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1562 hold buffers.
    route_repair: after repair, with changed nets timed without wires
    worst slack max 5.4
    worst slack min -27.5
    route_repair: 20 slew violations, 0 capacitance violations
    route_repair: cells added 1601 resized 4 moved 0 reconnected 1758 removed 0
    route_repair: 7722 nets touched, 6121 wires destroyed

A separate timing session on the same extraction, before repair, grouped the 259 hold endpoints below zero at FF. The largest groups are the fill intake's input registers (119 endpoints, worst -17.4 ps), the L0 horizontal filter's row registers (42, -41.4 ps) and the L1 history registers (19, -25.3 ps). The worst, -53.0 ps, are scan inputs (SI) of the L1 filter rows, which only the shift mode times. The SRAM read into ``interp_l0/capture_data[64]`` held with +64.5 ps at FF, so the miss that hold repair could not move is on another path to that register, and it has not been read yet.

The router's pass no longer showed the nanometre markers of route-6, and no "marker bloat" warning. Its step for the changed nets nevertheless counted markers all the way through, 31,873 at 20%, 56,600 at 50% and 59,468 at 60%, where the small block had ended that step at 48, and its memory reached 39.0 GB at 40%. That step keeps every routed net fixed and routes the 7,722 changed nets inside guides that the stage draws over each net's pins, on every layer from M2 to M7. Long nets that only gained a delay cell at one sink get a guide over their whole box in place of their global route, which may be the reason, but it has not been shown.

The step did not end. After 51 minutes (peak 47.7 GB by the run's own time line) the router stopped on a pin without an access point::

    [ERROR DRT-1231] Pin cost_l0/hadamard/gen_output_row\[5\].gen_accumulator\[3\].accumulator\[13\]$_DFF_P_/SE does not have access point
    Elapsed time: 51:15.09[h:]min:sec. CPU time: user 33679.95 sys 890.90 (1124%). Peak memory: 47736964KB.

The flop and its scan-enable net (``net43668``, 20 pins) were not touched by the repairs. The net kept its wire and its 67 global-route guides, and no new cell stands within 1 um of the flop in its own row or the rows either side (read from ``5_2_route.odb`` and ``5_3_route_repair.odb`` with a short odb script). So the cause is not a new neighbour, and it has not been found. The sign-off tool's notes on closing describe the same stop in an ECO's router pass, with rerouting those nets as the remedy. A rule that rerouted the nets of every cell beside a new or moved cell was tried on the small block and dropped, since it does not reach this flop.

Fill, the GDS and sign-off of this run have not run. What is open for the repair stage is the marker count of its first router step on this design and the pins that lose their access points.
