route-20: route-19's change set again, and the router pass of the repair stage
===============================================================================

Run route-20 laid out the same RTL and flow as route-19 (commits ``1e6898d`` to ``a5d8269`` with the flow repairs of ``5100bcf``) on a new build machine whose build folder was empty. ``make route NUM_CORES=12`` built synthesis to detailed routing, and ``make finish NUM_CORES=12`` went on from there. Its aim was a router pass that gets past the marker step at which route-19 stopped.

Synthesis to detailed routing
-----------------------------

At the same thread counts every stage repeated route-19's figures: 19,834 um2 of cells with scan and a core of 343.3 x 245.4 um, 4,149 and 359 delay buffers in the leaf balance with leaves from 785.9 to 887.4 ps, ``ctl`` at 751.3 ps against core's 748.6 ps, 1,618,040 um of global route with no overflow, and 42,518, 5,838 and so on down to 0 markers after iteration 7 of detailed routing, with 1,724,739 vias. Synthesis took 7 minutes, global placement 10, the clock tree 19, global routing 22 and detailed routing 1 h 36 min at a peak of 44.7 GB.

Repair stage
------------

The first attempt stopped after 6 minutes inside ``repair_timing -hold``, after the scan end step and the slew repairs had printed the same lines as route-19's::

    route_repair: 21 signal nets over 135 ps, 2 buffers placed, 18 drivers resized
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    Signal 11 received
     2# std::_Rb_tree_increment(std::_Rb_tree_node_base const*) in /lib/x86_64-linux-gnu/libstdc++.so.6
     3# sta::Search::endpoints() in /usr/local/bin/openroad.bin
     4# sta::Search::findRequireds(int) in /usr/local/bin/openroad.bin
     5# rsz::RepairHold::repairHold(double, double, bool, float, int, int, bool) in /usr/local/bin/openroad.bin

The second attempt, from the same database and at the same thread count, went through that point with route-19's figures (272 hold buffers, 5 more for endpoints that the repair left, +12.0 ps of setup and +10.0 ps of hold on estimates), so the stop does not follow from the inputs, and its cause was not found.

Its router pass ran with commit ``cd6e2ff``, which logs a marker step that stops inside the router and goes on with the next one. It reached the same 65 markers as route-19 after marker step 2, and then every step stopped at the same point::

    route_repair: 65 markers after marker step 2
    [INFO DRT-0195] Start 3rd guides tiles iteration.
        Completing 60% with 65 violations.
    route_repair: marker step 3 at offset -2 stopped in the router: vector<bool>::_M_fill_insert
    [INFO DRT-0195] Start 3rd guides tiles iteration.
    ...
    route_repair: marker step 6 at offset -5 stopped in the router: vector<bool>::_M_fill_insert
    Error: fillcell.tcl, 16 route_repair: 4 marker steps stopped in the router

The attempt took 1 h 07 min with a peak of 48.8 GB, swap included. The offset made no difference, and the router's count of iterations did not advance past the stop. With 100 markers or fewer and a rip-up of marker nets only, the router builds its workers on the guides of the nets at the markers instead of on its checkerboard of boxes (its "guides tiles" iterations, which also ran in iterations 5 and 6 of detailed routing without a stop). The repair stage had given each net that it made or whose pins it moved one box over its pins on every routing layer. On ``5_3_route_repair.odb`` the largest were these:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Largest guide (um)
   * - ``cost_l0/hadamard/_01928_`` (scan path into the new head of chain 12)
     - 5
     - 114.1 x 71.6
   * - ``net48583`` (a hold buffer's input)
     - 2
     - 113.0 x 53.9
   * - ``fill/_0511_``
     - 3
     - 55.2 x 41.7
   * - ``net48647``
     - 2
     - 43.5 x 32.1

Route-18's repair stage, which had no scan end step, reached no marker after marker step 3, and route-19 and route-20 are the first runs with such boxes. A worker over 114 x 72 um on nine layers holds several hundred million grid points, which fits a size limit of the router's grid being passed. This reading comes from the log and the database, not from the router's code, and was not proven. Since commit ``73a5543`` a net whose pins span more than 10 um gets strips along an L from its driver to each load, 4 um wide on every routing layer, and a moved pin gets an L out to the nearest guide of its net. The catch of ``cd6e2ff`` stays.

The third attempt
-----------------

The third attempt ran the repair stage of ``73a5543`` from the detailed route. Its repairs printed route-19's lines again, and 316 nets got guides over their pins, the long ones along Ls. The router pass then went through, two guide-tiles steps and a stubborn-tiles step included, in 1 h 10 min at a peak of 48.7 GB::

    route_repair: 3409 markers after routing the changed nets
    route_repair: 1210 markers after marker step 1
    route_repair: 40 markers after marker step 2
    [INFO DRT-0195] Start 3rd guides tiles iteration.
    route_repair: 7 markers after marker step 3
    [INFO DRT-0195] Start 4th guides tiles iteration.
    route_repair: 7 markers after marker step 4
    [INFO DRT-0195] Start 5th stubborn tiles iteration.
    route_repair: 0 markers after marker step 5
    [INFO ANT-0001] Found 0 pin violations.

No step stopped, so the catch of ``cd6e2ff`` was not used. The setup stage found setup met on the extracted route and swapped no cell. Its clock-slew step found nine clock pins over its 59.5 ps aim at TT, all under one leaf buffer of the L1 interpolator's prediction gate, and gave that buffer the SLVT variant of its drive (it was already the strongest, BUFx24), which left seven over::

    clock_slew: round 1, 9 clock pins over 59.5 ps
    clock_slew:   60.952 ps at interp_l1/pred_data[110]$_DFF_P_/CLK, driven by clkbuf_4_13__f_interp_l1\/pred_clk (BUFx24_ASAP7_75t_L)
    clock_slew: round 2, 7 clock pins over 59.5 ps
    clock_slew:   60.400 ps at interp_l1/pred_data[110]$_DFF_P_/CLK
    route_timing: before the Vt swaps
    worst slack max 11.5
    worst slack min 8.8
    route_timing: 0 cells swapped to another Vt in 0 rounds

Five of those pins are over the specification's 60 ps by the flow's own reading (up to 60.4 ps). On route-18 the same reading aimed at 59.5 ps and sign-off's worst clock pin was 58.26 ps, so sign-off decides. ``make finish`` then wrote the final database and the GDS.

.. figure:: route-20.png

   The final database of route-20, cells coloured by unit as in the README's picture (``scripts/layout_picture.py``).

Sign-off
--------

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at ``73a5543``, with an empty pending list, ran the whole sign-off on the final database in 68 minutes, and ``make views NUM_CORES=1`` wrote every hand-off view beside it. It gave ``SIGNOFF FAIL goral_bpr (not signed off): 26 passed; failed: clocks, electrical``, with ``routing`` (6 of 6), ``ir``, ``drc``, ``lvs``, ``gatesim`` (24 of 24) and ``rtl`` (7 of 7) among the passes, and wrote its 15 figures to ``runs/signoff.csv``. Hold at FF, route-18's miss, is met: ``slack`` passed all 36 items. The transition limit, met on route-18, failed::

    PASS  gatesim      24 of 24 items passed, 1101 s
    FAIL  electrical   7 of 13 items passed, 1896 s
            fail slew/func/SS: 29 pins over; worst scan_out_12_buffer/A 0.4592 ns (at most 0.15), cost_l0/hadamard/_27831_/B 0.41 ns (at most 0.15)
            fail slew/func/FF: 8 pins over; worst scan_out_12_buffer/A 0.2825 ns (at most 0.15), cost_l0/hadamard/_27831_/B 0.192 ns (at most 0.15)
    PASS  slack        36 of 36 items passed, 1910 s
    FAIL  clocks       11 of 16 items passed, 3363 s
            fail port_skew/func/SS/core: 0.061778 ns (at most 0.04445), fill/in_data[115]$_DFF_P_/CLK at 0.7956, mean 0.7338; 7 of 437 port registers over
            fail slew/func/TT: 60.4 ps (at most 60), interp_l1/pred_data[110]$_DFF_P_/CLK; 5 of 15341 pins over
            fail port_skew/func/TT/core: 0.055114 ns (at most 0.04445), fill/in_data[115]$_DFF_P_/CLK at 0.6178, mean 0.5627; 7 of 437 port registers over
            fail port_skew/func/FF/core: 0.050673 ns (at most 0.04445), fill/in_data[115]$_DFF_P_/CLK at 0.5164, mean 0.4657; 7 of 437 port registers over

Every pin over the limit lies on the six chain ends that the scan end step moved, or on the hold buffers of those nets. The worst is the new tail of chain 12, ``cost_l0/hadamard/gen_output_row[7].gen_accumulator[7].accumulator[11]``, whose output drives its three loads in the Hadamard unit and now also runs 179 um to ``scan_out_12_buffer`` (409.9 ps at its QN pin at SS), and the heads of chains 11 and 13 (``job/bank_busy[17]`` and ``fill/in_data[17]``, 278.5 and 159.1 ps) follow. The step moves the ends before the stage's slew repair, but the nets that the stage changes have lost their extracted parasitics and are timed without wires (``EST-0027``), so the slew repair saw no load on them. It stands in ``signoff/pending``. A mend has to time those nets on placement estimates, or buffer a moved end's net by its length, before the slew repair.

Port skew missed again, now at the fill port's input registers rather than at a scan chain head: ``fill/in_data[115]`` is clocked 61.8 ps after the core mean at SS, and seven port registers are over. The scan end step judges only the chain ends, and the other port registers under their clock gates were not judged again after routing. Clock-pin slew at TT is the flow's own reading of the setup stage, 60.4 ps on the five pins under ``clkbuf_4_13__f_interp_l1/pred_clk``, and sign-off read it the same. All three misses stand in ``signoff/pending``.

Setup and hold, from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-18 (``8e5c474``)
     - route-20 (``73a5543``)
   * - Setup at SS, TT, FF (``func``)
     - +6.8, +151.5, +219.0 ps
     - +12.0, +143.8, +211.8 ps
   * - Hold at SS, TT, FF
     - +9.3, +12.8, -6.4 ps
     - +15.3, +17.5, +8.8 ps
   * - Max transition, worst at SS
     - 135.3 ps
     - 459.2 ps (29 pins over)
   * - Port skew, worst at SS
     - 51.3 ps (2 registers over)
     - 61.8 ps (7 registers over)
   * - Clock-pin slew, worst at TT
     - 58.26 ps
     - 60.4 ps (5 pins over)
   * - Repair stage, router pass
     - 0 markers after marker step 3
     - 0 markers after marker step 5 (third attempt)

Not run, and still open
-----------------------

- Of the project's own checks that ``make signoff`` runs after the sign-off command, ``check-plan`` (utilization 54.8%, all items passed) and ``check-cells`` (SLVT 28.28%, hold buffers 3.58% of cell area) passed, and ``scan-shift``, ``reset-x`` and ``latency`` were stopped before they reported, so those three are not counted as run on this database.
- The transition miss, the port skew at the fill port registers and the clock-pin slew under one leaf buffer, in ``signoff/pending``.
- The cause inside the router of the stops in its guide-tiles mode, and of the signal 11 in ``repair_timing -hold``, was not found.
- ``make views`` wrote every view of this database, and no check read them back.
