route-5: repair on the routed database and a second detailed-routing pass
=========================================================================

Run route-5 adds a stage to the flow after detailed routing, ``make route-repair`` (``flow/route_repair.tcl``, sourced by the flow's fill step). It starts from the detailed route of run route-4 (``5_2_route.odb``, iterations 0 and 1, 9,372 violations), extracts it, repairs slew, setup and hold on the extracted parasitics, and then runs the router again from the routes it left. The stage ran in a copy of the flow at commit ``ae772ba`` with the stage added, and only that stage ran. Its form after this run, with the guides described below, is in commit ``60bd655``.

Why this stage
--------------

Sign-off of run route-4 failed hold by up to 18.4 ps at FF and transition on 400 pins, and the flow had repaired both on estimates only. On the routed database the extraction matches sign-off closely. The stage's own extraction (OpenRCX, one process corner, read for the slow and the fast corner) gave, before any repair::

    worst slack max 1.0
    worst slack min -18.4
    route_repair: 404 slew violations, 0 capacitance violations

Sign-off read +7.2 ps of setup, -18.4 ps of hold at FF and 400 slew violations on the same routing, so hold and slew agree and setup reads 6 ps worse in the flow.

A trial of the router alone on the database of run route-4 showed what a second pass costs. With any routed net in the database, the router keeps routed nets and routes only the others in its first three iterations, and only from the fourth does it repair markers. Even with nothing to route, that first iteration took 41 min 47 s at fourteen threads, peaked at 42.6 GB and ended with 9,575 violations, so one repair round on the routed database costs about two hours before any marker is touched.

Repairs
-------

Clock nets first, since signal repair does not touch them. Six clock buffers whose loads were over 135 ps (0.9 of the limit) got a copy of themselves, placed between the driver and the far half of the loads, which moved to the copy. The loads keep their depth in the tree::

    route_repair: clknet_2_3_0_clk_core_trunk_4_regs split, 8 of 15 loads to clkbuf_2_3_0_clk_core_trunk_4_regs_clone
    route_repair: sram_spine_west_2_net split, 1 of 2 loads to sram_spine_west_2_clone
    route_repair: clknet_1_0_0_interp_l1\/hfilter_clk split, 8 of 15 loads to clkbuf_1_0_0_interp_l1\/hfilter_clk_clone
    route_repair: clknet_1_1_0_interp_l1\/hfilter_clk split, 6 of 12 loads to clkbuf_1_1_0_interp_l1\/hfilter_clk_clone
    route_repair: clknet_1_1_0_interp_l0\/vsum_clk split, 5 of 10 loads to clkbuf_1_1_0_interp_l0\/vsum_clk_clone
    route_repair: clknet_4_0__leaf_interp_l1\/span_clk split, 5 of 9 loads to clkbuf_4_0__f_interp_l1\/span_clk_clone

Then slew with a 10% margin, setup with a 5 ps margin and hold with a 10 ps margin, in five passes::

    [INFO RSZ-0034] Found 195 slew violations.
    [INFO RSZ-0039] Resized 44 instances.
    [INFO RSZ-0038] Inserted 213 buffers in 177 nets.
    [INFO RSZ-0051] Resized 20 instances: 4 up, 0 up match, 0 down, 16 VT
    [INFO RSZ-0046] Found 1169 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 344 hold buffers.
    route_repair: after repair, with changed nets timed without wires
    worst slack max 5.6
    worst slack min 5.5
    route_repair: 3 slew violations, 0 capacitance violations

Nets that the repairs change lose their extracted parasitics and are timed without wires (EST-0027), so these figures are optimistic for the changed nets. The stage then destroyed the wires of every net with an added, resized, moved or reconnected cell, 13,524 of them, and global routing routed those nets again.

Global routing of the changed nets did not end
----------------------------------------------

``global_route -start_incremental`` and ``-end_incremental`` around the repairs, as in the flow's own repair after global routing, gave the changed nets no route in reasonable time. In a session that reads a detailed route, the global router counts every detailed wire as a blockage on top of the guides that it loads, so the 13,524 changed nets found every edge full. The first try, without ``-allow_congestion``, was stopped after 25 minutes. The second, with it, was still in its maze rerouting after 67 minutes (``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::updateDirtyRoutes``, read from a stack trace), and the third, held to three rounds by ``grt::set_congestion_iterations 3``, was still there after 27 minutes. All three were stopped.

The stage now writes guides itself. Each changed net gets one guide over its pins' box, 2 um wider on every side, on each of M2 to M7, and the detailed router finds its own way inside it. The changed nets are hold buffers, split loads and cells moved by legalization by at most 21 um, so the boxes are small.

With those guides the stage ran through to the router, which read the design, found pin access for it and started iteration 0 (at eight threads this time, to share the machine with run route-6)::

    route_repair: cells added 1823 resized 63 moved 2556 reconnected 2140 removed 0
    route_repair: 15347 nets touched, 13524 wires destroyed
    route_repair: 15347 nets given guides
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.

It was stopped there after 15 minutes, when free memory fell under 4 GB with run route-6 placing its tree beside it.

What was not run or is not settled
----------------------------------

- The second router pass did not run to its end, so there is no routed result of this stage, no fill and no sign-off run on it. Whether the guides give a clean route is open.
- The slacks after repair time the changed nets without wires, so they are optimistic for those nets. Sign-off has not judged them.
- The stage counts 1,823 added cells, while the repair commands report 563 buffers and copies (213 + 344 + 6). A later comparison of the instance names in ``5_2_route.odb`` and the stage's ``5_3_route_repair.odb`` (171,384 and 173,207 cells, none removed) found 1,604 new ``hold*`` cells (1,601 of them ``HB4xp67_ASAP7_75t_R``), 165 ``wire*`` and 48 ``load_slew*`` buffers and the 6 copies. So hold repair added 1,604 delay cells where its summary line reads 344 hold buffers, and the stage's own count is the one to use.
- Between the first timing and hold repair, hold worsened from -18.4 ps to -77.1 ps (``interp_l0/capture_data[85]``, read against the 10 ps margin). The clock-buffer copies, which move some leaves earlier, are the likely cause, but it was not traced. Hold repair cleared it in the flow's timing.

Before and after, on the stage's extraction of the route of run route-4:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS, slow corner
     - +1.0 ps
     - +5.6 ps
   * - Hold WNS, both corners
     - -18.4 ps
     - +5.5 ps
   * - Slew violations
     - 404
     - 3
   * - Added buffers and copies
     -
     - 563
