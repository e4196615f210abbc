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

ROUTE16_REPAIR

Not run on this commit yet: REMAINING_STAGES sign-off, the project's own checks on the final database and ``make views``.
