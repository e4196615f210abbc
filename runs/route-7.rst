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

Hold on these estimates, and everything from detailed routing on, has not run. Detailed routing takes about three and a half hours at fourteen threads here (run route-6), and comes next.
