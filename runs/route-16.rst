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

DETAILED_ROUTING

Not run on this commit yet: the repair and setup stages, fill, the GDS, sign-off, the project's own checks on the final database and ``make views``.
