place-1: first full-size synthesis and placement from a clean checkout
======================================================================

Commit ``b182ae3``, run from a clean clone with ``.ci/run`` (which is ``make ci``: sign-off's lock, design, bench, mutants and coverage checks, synthesis, floorplan, global placement with scan stitching, ``signoff run --early`` and the plan check), then ``make place NUM_CORES=8`` for resizing and detailed placement. ``make ci`` took 25 min 49 s at eight threads. Timing is read by ``scripts/placed_timing.tcl`` (SS libraries, func constraints, placement parasitics, ideal clocks) and cells by ``scripts/cell_report.py``.

.. image:: place-1.png

Cell count and row width
------------------------

Synthesis gave 137,067 logic cells, with 8,191 buffers and 64 ties apart, 15,062 flops and 43,545 um2 including the macros. The plan estimated about 54,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Plan estimate (cells)
   * - ``interp_l0``, ``interp_l1``
     - 32,059 and 32,097
     - 4,130 and 4,136
     - 13,500 each
   * - ``cost_l0``, ``cost_l1``
     - 23,649 and 23,156
     - 3,038 and 2,986
     - 7,400 each
   * - ``job``
     - 6,807
     - 938
     - 1,800
   * - ``seq``
     - 4,981
     - 655
     - 2,500
   * - ``scale``
     - 4,524
     - 602
     - 2,500
   * - ``regs``
     - 3,032
     - 425
     - 1,500
   * - ``win`` (logic only)
     - 2,347
     - 312
     - 800
   * - ``decide``
     - 2,193
     - 303
     - 1,000
   * - ``fill``
     - 1,209
     - 192
     - 1,500
   * - ``result``
     - 834
     - 130
     - 300
   * - ``src`` (logic only)
     - 169
     - 16
     - 200

The count is 2.5 times the plan, and the interpolators and cost engines carry 81% of it. By the row-width rule (design review R7) a width of 4 would come nearer 50,000, but the cost engine takes a whole 8-sample tile row a cycle and has no form at width 4, so no count at 4 exists. The design stays at ``ROW_W = 8`` and the size stands as an open item. Threshold voltages after synthesis: LVT 15.9%, RVT 50.6%, SLVT 33.5% of logic cells, over the 32% limit.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold, ideal clocks (ps)
   * - global placement, scan stitched
     - -33.5
     - -80.8
     - 3
     - +15.2
   * - detailed placement
     - +12.9
     - 0
     - 0
     - +15.2

At global placement the three failing endpoints were all fill write data into the L1 window SRAMs::

    win/g_ram[15].u_sram/u_ram/wd_in[13] (fakeram7_64x256)  812.00  845.50  -33.50 (VIOLATED)
    win/g_ram[14].u_sram/u_ram/wd_in[13] (fakeram7_64x256)  812.00  837.78  -25.78 (VIOLATED)
    win/g_ram[13].u_sram/u_ram/wd_in[13] (fakeram7_64x256)  812.00  833.56  -21.56 (VIOLATED)

The path leaves ``fill/data_low[13]`` at the north-west and crosses the die to column D through nine buffers (680 ps of wire and buffers). The plan pipelines the fill bus once in the centre before the L1 columns, and the RTL had left that stage out. It was added in commit ``9c66e9f`` (run place-2). After detailed placement the worst path is inside the scaler's first multiply (``scale/factor_step[2]`` to ``scale/product_sum[3]``, +12.9 ps).

Floorplan
---------

Die 347.1 x 249.2 um and core 342.7 x 244.9 um, from 54% of the synthesized area with scan and macros at 1.4:1. Utilization after global placement is 54.9% by the plan check (55% by the flow's own count). Detailed placement moved no cell more than 35.7 um. The plan check passed all seven items, and a copy with ``fill_data[0]`` and ``fill_data[2]`` swapped failed as it must (``FAIL pins: north order breaks at fill_data[1]``). ``signoff run --early`` passed placement, exceptions, constrained (19 items) and sdc (23 items) in both modes.

The picture shows why the cells do not fit the plan's strips: each interpolator spills from its 48 um channel into the centre strip. The routing congestion map does not exist yet, because no run has reached global routing.

Not checked
-----------

Clock tree, routing, hold with real clocks, the fast corner, shift-mode timing and everything after placement. The SLVT share and the cell count are over their targets.
