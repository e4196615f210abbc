route-16: the change set of cb07da3, laid out from an empty build folder
=========================================================================

Run route-16 is ``make route NUM_CORES=14`` from an empty build folder at commit ``4868959``. It lays out the hand-over repair of ``cb07da3`` with synthesis that keeps the flip-flop names and maps register arrays word by word, and it is the first layout with the repair stage that reads the project's SDC after the extracted parasitics. The constraints of ``c5b7b94`` (``scan_en`` timed in ``shift``) change only sign-off and the views, so the layout does not depend on them. Run route-15 (``runs/route-15.rst``) laid out ``cb07da3`` as far as global routing and was stopped for the synthesis change.

Synthesis and placement
-----------------------

Synthesis took 6 minutes and gave 145,778 cells in its own count (145,760 by sign-off's ``size`` check, 137,392 logic cells and 15,346 registers) and 19,778 um2 of cells counted with their scan twins. The outline script set the core to 343.1 x 245.2 um and the die to 347.4 x 249.5 um::

    Outline: cells 19778 um2 with scan, macros 25620 um2, core 343.1 x 245.2 um

Global placement took 9 minutes. On the placed database, with ideal clocks at SS, ``scripts/placed_timing.tcl`` read +27.9 ps of setup (at ``scan_out[14]``), TNS 0 and +15.3 ps of hold, and ``scripts/check_plan.tcl`` passed every item at 54.9% utilization. With that database read as the final one in a scratch sign-off configuration:

* ``signoff run --early`` passed lock, placement, exceptions, constrained and sdc (85,927 timed endpoints)
* ``equiv`` passed (6 of 6 items, 71 s), and ``gatesim`` passed 24 of 24 runs on the synthesized and the placed netlist (779 s)
* ``rtl`` failed 2,143 of 15,454 registers and 66 of 4,388 SRAM inputs, the items that stand in ``signoff/pending`` (route-15's placed database: 4,730 of 14,716 and 66)

Clock tree and global routing
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-15 (``cb07da3``)
     - route-16 (``4868959``)
   * - Core leaves before the balance
     - 643.7 to 866.5 ps
     - 596.3 to 842.0 ps
   * - Core leaves after the balance
     - 739.6 to 866.5 ps, 3,189 delay buffers
     - 697.7 to 842.0 ps, 2,928 delay buffers
   * - Repair after the tree, on placement estimates
     - setup +10.2 ps, hold -11.0 ps after 714 hold buffers
     - setup +10.7 ps, hold -2.0 ps after 159 hold buffers
   * - Before global routing
     - SLVT 28.02%, setup +2.8 ps
     - SLVT 28.30% (48,597 of 171,711 cells), setup +2.5 ps, 367 hold buffers
   * - Global routing
     - overflow 0, M2 41.83%, 1,592,170 um
     - overflow 0 after 9 extra iterations, M2 41.64%, 1,592,679 um, setup +10.0 ps after its repair

The ``ctl`` insertion was matched to core's 671.7 ps with 9 delay buffers (672.1 ps). The stages took 16 minutes for the tree and 21 for global routing.

Detailed routing
----------------

Detailed routing ran alone on the machine at fourteen threads and ended with no marker after iteration 5, in 1 h 18 min with a peak of 45.2 GB (route-12: 2 h 28 min, 44.4 GB). The markers after iterations 0 to 5 were 43,515, 6,222, 4,241, 152, 25 and 0 (route-12: 43,617, 6,290, 4,306, 201, 24 and 1). The route holds 1,312,150 um of wire and 1,701,091 vias::

    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0195] Start 5th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1312150 um.
    Total number of vias = 1701091.

The picture (``runs/route-16.png``) is the routed database before the repair stage, with the units coloured as in the README's picture.

Repair stage
------------

``make finish NUM_CORES=14`` went on from the routed database. The repair stage now reads the project's SDC after the extracted parasitics, so its port budgets count from the register that sign-off measures (``job/g_support[0].support/quarter_x[11]``, at 403.0 ps at FF), and it judged the fill port's input flops short of hold for the first time::

    route_repair: before repair
    worst slack max 16.6
    worst slack min -20.3
    route_repair: 6 signal nets over 135 ps, 2 buffers placed, 6 drivers resized
    [INFO RSZ-0046] Found 139 endpoints with hold violations.
        final |       0 |     162 |            0 |    +0.0% |  -6.028 |  -6.537 | fill/in_data[4]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A scratch timing session on the routed database and the same parasitics showed why. The fill port's input flops are clocked through the port's clock gate and four balance buffers, at 463.5 ps at FF, 60 ps after the reference register, while the path from ``fill_data[4]`` is three buffers and 63 ps long. Before repair ``fill/in_data[0]`` read -9.1 ps and ``fill/in_data[4]`` -3.8 ps at FF. The buffer that drives ``fill/in_data[4]`` also drives the header decode towards ``fill/phase[2]``, which has 65.4 ps of setup slack at SS. At SS the late clock arrivals of the fill and job port flops sampled (``in_data[0]``, ``in_data[127]``, ``beat_data[0]``, ``beat_data[127]``) are 23 to 63 ps after the mean core arrival of 675.6 ps, which sign-off's own script takes midway between early and late. Taken midway too (the late arrival divided by the 1.05 derate), they lie from about 10 ps before to 28 ps after it, under the port-skew bar of 44.45 ps, but sign-off has not checked it.

The -6.0 ps times the nets that the repairs changed without wires. The router then left 2,266 markers after routing the changed nets, and 753, 31 and 0 after three marker steps (route-14: 2,122, 637, 26, 2, 2 and 0). The stage took 53 minutes with a peak of 47.5 GB; the machine had no swap, and 16 GB of swap was added by hand early in the stage. The route holds 1,312,214 um of wire and 1,704,932 vias.

Setup stage and finish
----------------------

With every net extracted again and the project's SDC read after the parasitics, the setup stage read +17.3 ps of setup and +6.7 ps of hold, so nothing was swapped, and the hold shortfall that the repair stage estimated at the fill port is gone::

    route_timing: before the Vt swaps
    worst slack max 17.3
    worst slack min 6.7
    route_timing: 0 cells swapped to another Vt in 0 rounds

Fill and the GDS followed. On the final database ``make check-cells`` passed (SLVT 28.23%, 48,658 of 172,344 cells; hold buffers 3.41% of cell area, 10,497 cells, 776.1 of 22,737.9 um2), and ``make reset-x`` and ``make latency`` passed (last beat to first read at most 8 cycles, last row to next centre at most 10). ``make scan-shift`` passed through all 16 chains of the final netlist. ``make views NUM_CORES=4`` wrote every hand-off view, the shift-mode SDC included, in which ``scan_en`` has its input delays and no case analysis.

Sign-off, in part
-----------------

The whole ``signoff run`` takes longer than was left, so its checks ran in two parts with ``--only`` on the final database (``build/signoff/partial16`` and ``partial16b``, ``-j 6`` each). ``scan_en`` is now timed in ``shift``, and its paths to the clock gates are the worst of that mode::

    OPEN  rtl          4 of 6 items passed, 421 s
            fail registers: 2143 of 15454 registers' next states differ from the RTL: seq.merge_wait, ... [open: tool: ...]
            fail macros: 66 of 4388 macro inputs differ from the RTL: win.g_ram[9].u_sram.u_ram/addr_in[0], ... [open: tool: ...]
    PASS  electrical   13 of 13 items passed, 621 s
    PASS  slack        36 of 36 items passed, 623 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  crossings    4 of 4 items passed, 186 s

.. list-table::
   :header-rows: 1

   * - Item
     - route-14
     - route-16
   * - setup, ``func``, SS / TT / FF
     - +5.7 / +151.4 / +209.6 ps
     - +17.9 / +139.9 / +197.6 ps (worst at ``scan_out[9]``)
   * - setup, ``shift``, SS / TT / FF
     - +1.99 / +2.13 / +2.21 ns, ``scan_en`` held
     - +1.27 / +1.57 / +1.74 ns, from ``scan_en`` to ``win/u_l1_write_gate``
   * - hold, both modes, SS / TT / FF
     - +18.0 / +14.4 / +7.7 ps
     - +28.9 / +19.5 / +6.7 ps
   * - worst transition
     - 134.7 ps at SS
     - 134.5 ps at SS
   * - ``rtl``
     - 4,782 of 14,761 registers, 66 SRAM inputs, under the row ``goral_bpr:rtl:*``
     - 2,143 of 15,454 registers, 66 SRAM inputs, under the rows for those two items

The second part passed ``size``, ``structure``, ``equiv``, ``crossings``, ``gatesim`` (24 of 24 runs on the synthesized and the final netlist), ``parasitics``, ``corners`` and ``ir`` (worst drop 1.80%, 11.34 mV, route-14: 1.81%), and failed ``clocks`` on the slew of two clock pins at TT::

    PASS  ir           2 of 2 items passed, 1616 s
    FAIL  clocks       14 of 16 items passed, 1795 s
            fail slew/func/TT: 60.089 ps (at most 60), win/select_l0[0]$_SDFFE_PP0P_/CLK; 2 of 15346 pins over
            fail slew/shift/TT: 60.089 ps (at most 60), win/select_l0[0]$_SDFFE_PP0P_/CLK; 2 of 15346 pins over

The repair stage leaves clock nets to the tree since run route-8, and this leaf came out 0.09 ps over the limit. It stands in ``signoff/pending`` until a later run mends it. The mean core arrival at SS was 675.4 ps (ctl 660.9 ps), against route-14's 692.6 ps.

Not run on this commit: the rest of the whole sign-off (``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``frozen``, ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``, ``power``, ``drc``, ``lvs``, ``exceptions``, ``rebuilt``, ``levels``, ``goals``, ``faults``, ``record``). ``lock`` to ``coverage`` passed at commit ``07d9e39`` on the same RTL and bench.
