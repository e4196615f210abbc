goral-bpr integration notes
===========================

goral-bpr is delivered as one hard block, ``goral_bpr``, placed twice in the chip. Its outline is a rectangle of 347.65 x 249.75 um (core 343.3 x 245.4 um) with the long edge north, set from the synthesized area of commit ``1e6898d`` (run route-20). The search-and-fetch neighbour abuts its north edge. These notes give what the block expects from the chip top and what it hands over. The ports and their behaviour are specified in the interface specification, and the budgets are derived in the specification.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Ports, in order
   * - north
     - M5 and M7
     - West to east: the fill port, the job port, the result port. Each port gives valid, ready, then data from bit 0 upwards.
   * - west
     - M4 and M6
     - AXI4-Lite (at the north end), ``clk_core``, ``clk_ctl``, ``rst_core_n``, ``rst_ctl_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

The north order follows the neighbour's and is kept for both revisions. Signals route on M1 to M7 inside the block, and M8 and M9 over it are left to the top.

Clocks
------

``clk_ctl`` must be divided by two from ``clk_core`` at the top, synchronous to it, with its rising edges aligned to every other rising edge of ``clk_core``. The block times the paths between the two as related clocks, with no synchronizers. The skew between the ``clk_core`` and ``clk_ctl`` ports must stay within 20 ps at every corner. The top must balance the two clocks to that limit and check it, because block sign-off already spends the 20 ps in its crossing uncertainty and cannot see a larger skew.

Inside the block both trees start from one tap at the die centre, with matched insertion delays. In the sign-off of run route-14 the mean insertion delay of ``core`` was 692.6 ps at SS, 531.4 ps at TT and 440.4 ps at FF, and that of ``ctl`` 684.8, 523.7 and 433.7 ps. The port budgets count from the mean clock arrival at the block's registers, so the top must balance its tree so that the neighbour's registers on the north ports see the same arrival as that mean.

Resets
------

``rst_core_n`` and ``rst_ctl_n`` are active low and synchronous. The top synchronizes each to its own clock. ``rst_core_n`` is shared with the neighbour's sending side, so both ends of the fill and job ports restart together. ``rst_core_n`` also resets the neighbour's result receiver, and ``rst_ctl_n`` the AXI4-Lite master, so an item, result or transaction cut by a reset is dropped at both ends, including a transfer at the first edge at which the reset is sampled low. Either reset may be asserted alone, and what each does is given in the interface specification, section Resets.

Port budgets
------------

Every port is registered at the block edge. The data inputs from the neighbour and ``res_ready`` have 355 ps of input delay, and ``fill_ready``, ``job_ready`` and the result outputs have 400 ps of output delay, all against ``clk_core``. ``rst_core_n`` has 355 ps, from a synchronizer placed near the neighbour. The AXI4-Lite port and ``rst_ctl_n`` have 890 ps against ``clk_ctl``. In ``shift`` all ports have 2,500 ps. The block is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and a 4 fF load on each output. The full list, with the scan ports in functional mode, is in the specification, section Port budgets.

Power
-----

The supply pins are the block's M7 straps, which run north to south. The top's M8 straps are expected to cross them at a 25 um pitch, and the block's IR drop is judged with feed points only at those crossings. A wider M8 pitch, or crossings at other heights, must be agreed with the block first, because at a 50 um pitch the drop along M7 alone was estimated at 1.3%, most of the 2% limit, and the M6 straps over the source SRAMs are placed for a VSS crossing row at 25 um.

Static IR drop is judged at SS (0.63 V), and the whole 2% per rail is spent inside this block because it has no inner levels. The top's own drop on M8 and M9 adds to it and must be budgeted by the top. The analysis counts 3.5 mW for each of the 16 window SRAMs and 2 mW for each of the 2 source SRAMs, 60 mW in all, with the logic's power taken from the testbench's workload activity.

Scan
----

The block has full scan with 16 chains, stitched by clock leaf after the clock tree. Chains 0 to 14 are on ``clk_core`` and chain 15 holds the ``clk_ctl`` flops alone, so no chain crosses a clock domain. ``scan_en`` is also the test enable of all clock gates and must be held at 0 in functional operation. In ``shift`` both clocks run at 5.0 ns (200 MHz) with aligned edges. ``scan_en`` switches only between the shift and capture cycles, so the capture cycle must also run at the 5.0 ns shift period. It is timed in ``shift`` with 2,500 ps of input delay against ``clk_core``, which the shift SDC of the hand-off views carries. The Liberty views are written with the functional SDC, in which ``scan_en`` is held at 0, so the top times ``scan_en`` with the shift SDC, the netlist and the SPEF.

Hand-off views
--------------

``make views`` writes these views of a routed database:

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``goral_bpr.gds``
     - Layout of the routed block
   * - LEF
     - ``goral_bpr.lef``
     - Abstract with the outline and pins, and every layer that the block uses obstructed apart from the pins
   * - netlist
     - ``goral_bpr.v``, ``goral_bpr_pg.v``
     - Verilog of the routed block, with scan. The plain netlist leaves out the taps, fillers and decaps, and the supply-aware one keeps every cell with its supply pins.
   * - SPEF
     - ``goral_bpr.spef``
     - Extracted parasitics of the routed block
   * - SDC
     - ``goral_bpr_func.sdc``, ``goral_bpr_shift.sdc``
     - The block's constraints in functional and in scan shift mode
   * - Liberty
     - ``goral_bpr_slow.lib``, ``goral_bpr_fast.lib``
     - Timing models at the slow (SS) and fast (FF) sign-off corners

``make views`` wrote all of these views, the shift SDC included, for run route-20's database (the layout of commit ``a5d8269`` with the flow of ``73a5543``). That layout is not signed off.

B-stepping revision
-------------------

The B-stepping revision, ``goral_bpr_b``, is a hold and transition ECO on the routed base. It is signed off with 10 ps of hold uncertainty and a 100 ps transition limit. Its function, clock-tree topology, macro placement and pins are those of the base, so its LEF and the top's floorplan stay as they are, while its netlist, SPEF, Liberty and GDS are new and must replace the base views in the top's B-stepping timing and assembly.
