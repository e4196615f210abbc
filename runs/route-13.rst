route-13: the tree stage and repair stage after route-12's sign-off
===================================================================

Run route-13 is ``make signoff`` in the clean clone of run route-12, moved to commit ``571c2a5``, so that the stamps keep synthesis, floorplan and placement and the flow starts again at the tree stage. It carries three changes that route-12's sign-off called for (``runs/route-12.rst``):

* each scan chain starts at the flop nearest its scan input within 10 ps of its clock's mean arrival, since heads from the latest leaf broke core port skew (commit ``8986345``)
* clock nets are split from 35 ps at SS on placement estimates, since six routed clock pins read up to 70.9 ps at TT on nets estimated at 45.4 ps or less (commit ``571c2a5``)
* the repair stage splits signal nets whose far loads are over 135 ps on the extracted route, which ``repair_design`` leaves (commit ``8cd13bb``)

The tree stage and global routing ran with ``make route-global NUM_CORES=4``, and detailed routing with ``make route NUM_CORES=14``.

Tree stage
----------

The lower threshold split more nets, and the tree came out later, while the leaves' spread stayed about the same::

    Clock split: 140 nets over 35 ps, 507 buffers
    Clock split: 67 nets over 35 ps, 35 buffers
    Clock balance core, pass 2: 195 delay buffers at 18.9 ps each, leaves now from 733.4 to 813.9 ps
    Scan chain 2 head: interp_l0/g_horizontal\[0\].filter/rows\[4\]$_DFF_P_ at 758.2 ps, mean 752.6 ps
    ctl insertion: core 705.6 ps, ctl 703.1 ps after 11 delay buffers
    [INFO RSZ-0032] Inserted 7936 hold buffers.

Every chain head lies within 10 ps of its clock's mean (core 745.5 to 762.5 ps against 752.6 ps, ctl 563.8 ps against 564.0 ps, on estimates at this point of the stage). Hold repair placed 7,985 buffers in two passes, against 7,346 in route-12. The hop from each new head into the latest leaf now needs hold repair, which accounts for part of the difference; the rest was not traced.

The scratch script of run cts-2 read no clock pin over 60 ps at TT on placement estimates (21,416 pins, worst 44.9 ps on ``delaynet_65_core``). The two nets that failed in route-12's sign-off are now split and no longer among the slowest. A net estimated at 36.9 ps in route-12 (``clknet_3_4_0_decide/g_record[0].record_clock``) read 70.9 ps routed, so the ratio between routed and estimated slew is not bounded by this check, and only sign-off will tell.

.. list-table::
   :header-rows: 1

   * - Tree stage, placement estimates at SS
     - route-12 (split from 50 ps)
     - route-13 (split from 35 ps)
   * - split nets and buffers
     - 86 and 20 nets, 406 buffers
     - 140 and 67 nets, 542 buffers
   * - core leaves after the balance
     - 691.5 to 776.4 ps
     - 733.4 to 813.9 ps
   * - core and ctl mean
     - 661.4, 656.9 ps
     - 705.6, 703.1 ps
   * - hold buffers
     - 7,346
     - 7,936 and 49
   * - setup after the tree
     - +10.4 ps
     - +10.2 ps
   * - worst clock pin at TT
     - 45.4 ps
     - 44.9 ps

Global routing
--------------

Global routing and its repairs took 46 minutes at four threads and ended without overflow, with setup at +10.3 ps after repair (-36.9 ps before the last repair) and no hold violation::

    M2             1039821        436895           42.02%             0 /  0 /  0
    Total          8841514       2293005           25.93%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1597381 um
    [INFO RSZ-0038] Inserted 427 buffers in 231 nets.
    final |      12 |     124 |        7 |      0 |     5 |    -0.0% |   10.265 |   -26619.3 |        0.0 |      0 | interp_l1/g_horizontal\[6\].filter/rows\[8\]$_DFF_P_/D
    [INFO RSZ-0033] No hold violations found.

.. image:: route-13-congestion.png

Detailed routing
----------------

Detailed routing ran alone on the machine at fourteen threads (``make signoff NUM_CORES=14``, which resumed from the stamps) and ended with no marker after iteration 6, in 2 h 31 min with a peak of 44.6 GB. The markers after iterations 0 to 6 were 44,226, 6,495, 4,484, 201, 27, 9 and 0 (route-12: 43,617, 6,290, 4,306, 201, 24, 1, 1 and 0). The route used 1,319,848 um of wire and 1,681,361 vias (route-12: 1,312,171 um and 1,667,814). The tree stage had placed 136 more clock buffers and 639 more hold buffers than route-12's, which likely accounts for the extra wire, though it was not traced net by net::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1319848 um.
    Elapsed time: 2:31:12[h:]min:sec. CPU time: user 106089.82 sys 2866.87 (1200%). Peak memory: 44578936KB.

Repair stage
------------

On the extracted route, before repair, setup read +5.3 ps and hold -22.0 ps, and the resizer counted 18 slew violations. ``repair_design`` then placed 31 buffers on 29 nets and resized 2 cells, and the new split of slow signal nets found 16 nets over 135 ps and split them with 23 buffers. Hold repair placed 103 buffers on 80 endpoints and ended at +6.0 ps, short of its 10 ps margin::

    [INFO RSZ-0038] Inserted 31 buffers in 29 nets.
    route_repair: 16 signal nets over 135 ps split, 23 buffers
    [INFO RSZ-0046] Found 80 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 103 hold buffers.
    route_repair: cells added 157 resized 2 vt_swapped 0 moved 1 reconnected 300 removed 0
    route_repair: 340 nets touched, 143 wires destroyed, 143 kept their global route, 157 given a box over their pins

The router left 2,014 markers after routing the changed nets (route-12: 1,705).

The marker steps then took the route to no marker. The stage ended after 1 h 35 min with a peak of 47.9 GB, and the route held 1,320,057 um of wire and 1,684,875 vias::

    route_repair: 2014 markers after routing the changed nets
    route_repair: 561 markers after marker step 1
    route_repair: 14 markers after marker step 2
    route_repair: 0 markers after marker step 3

Setup stage: names of the split nets
------------------------------------

The split names each buffer ``slew_split_N`` and its output net the same. The setup stage's SPEF reader took those nets' nodes (``slew_split_10:42``) for pins of the buffer and dropped them, with 492 warnings, and a Verilog netlist cannot hold a net and an instance of one name::

    [WARNING STA-1652] build/results/asap7/goral_bpr/base/5_4_route_timing.spef line 5701016, pin slew_split_10:42 not found.

The run was stopped there. Commit ``4859e8b`` renames such nets in the setup stage before it extracts, as global routing's preparation does for the tree's nets, so the repair stage's result stands and its stamp keeps it. The setup stage then read no warning, +5.0 ps of setup and +8.5 ps of hold, and swapped nothing (its margin is 5 ps)::

    route_timing: 23 nets renamed
    worst slack max 5.0
    worst slack min 8.5
    route_timing: 0 cells swapped to another Vt in 0 rounds

Sign-off
--------

``make signoff NUM_CORES=14`` went on through fill, the GDS and the whole ``signoff run`` into ``build/signoff/full`` (without ``--record``). The scan chain heads and the clock split met both clock checks, the signal split took the transition misses from 32 pins to 4, and hold, IR drop, DRC and LVS pass::

    PASS  gatesim      24 of 24 items passed, 976 s
    OPEN  electrical   11 of 13 items passed, 1188 s
            fail slew/func/SS: 4 pins over; worst slew_split_1/A 0.1719 ns (at most 0.15), cost_l1/tile_sum/gen_level1[7].compress/_165_/Y 0.1691 ns (at most 0.15)
    FAIL  slack        35 of 36 items passed, 1200 s
            fail output_setup/func/SS: -0.002606 ns (at least 0), seq/n_kind[1]$_DFF_P_/QN to scan_out[11]; 2 of 184 endpoints miss, by 0.003824 ns in all
    PASS  ir           2 of 2 items passed, 2034 s
    FAIL  clocks       16 of 18 items passed, 2598 s
            fail pending/port_skew/*: nothing fails under the pending row goral_bpr:clocks:port_skew/*: remove the row
            fail pending/slew/*: nothing fails under the pending row goral_bpr:clocks:slew/*: remove the row

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-12 (renamed copy)
     - route-13
   * - setup at SS in ``func``, worst register path
     - +13.6 ps
     - +5.0 ps
   * - setup at SS in ``func``, output ports
     - met
     - -2.6 ps on ``scan_out[11]``, -1.2 ps on ``scan_out[12]``
   * - setup at TT and FF in ``func``; ``shift`` at SS
     - +145.6, +207.8 ps; +2.0 ns
     - +132.4, +207.1 ps; +1.99 ns
   * - hold at SS, TT and FF (both modes)
     - +23.4, +17.3, +6.7 ps
     - +18.0, +14.4, +8.4 ps
   * - core port skew
     - 80.9 ps at SS on 5 chain heads
     - met at SS, TT and FF
   * - clock pins over 60 ps at TT
     - 6 of 15,346, worst 70.9 ps
     - none
   * - signal pins over 150 ps
     - 32 at SS, 11 at TT, 39 at FF, worst 183.6 ps
     - 4 at SS, none at TT or FF, worst 171.9 ps
   * - static drop at SS, VDD and VSS
     - 1.10%, 1.81%
     - 1.09%, 1.81%
   * - SLVT share (``check-cells``)
     - 28.98%
     - 28.96% (48,853 of 168,668 cells)
   * - hold buffers, share of cell area
     - 3.23%
     - 3.42% (765.1 of 22,379.6 um2)

.. image:: route-13.png

The picture is the final database, cells coloured by unit as in the README.

``make check-cells`` and ``make scan-shift`` were run by hand on the final database and netlist while sign-off ran, and both passed (all 16 chains shifted).

The two new misses
------------------

Three of the four slew pins are inputs of split buffers, and the fourth is a driver of one. The split of commit ``8cd13bb`` puts a buffer at the middle of each group of far loads, but where the loads form one group, or a weak driver feeds the groups over a long wire, that buffer only moves the slow edge to its own input. ``cost_l1/tile_sum/level1[305]`` is an XNOR2x1 whose one load lies 48.8 um away, so the split buffer stands at the far end of the same wire (171.9 ps at its input, 169.1 ps at the XNOR2x1's output). ``win/net58368`` is a BUFx2 driving two split buffers over 40 x 36 um (166.5 and 155.5 ps).

The same split put ``slew_split_17`` (41.6 ps) at the end of scan chain 11's tail, in front of the ``scan_out[11]`` port buffer. Sign-off times the scan outputs in ``func`` against the core output budget, and so does the flow's SDC, so this record first gave a wrong cause (scan ports left free). Scratch probes on this run's setup-stage database and its own SPEF found the right one: the setup stage read the SDC written at global routing, which ties each port budget to the register that stood at the mean clock arrival then (``interp_l0/capture_data[188]``, 748.8 ps at SS on this database). Sign-off measures the mean on the final layout and took a register at 740.5 ps, so ``scan_out[11]`` read +5.6 ps in the setup stage and -2.6 ps in sign-off. The project's SDC, read after the same SPEF, took sign-off's register and gave -2.6 ps; read before the SPEF, it gave +71.2 ps there.

The next repair stage should split only groups that hold more than one load, give a weak driver of a split net a stronger twin, and have the setup stage read the project's SDC after the extracted parasitics. Commit ``641302b`` makes these changes (run route-14).

Verdict
-------

The routing check passed after 4,117 s, and the run ended::

    PASS  routing      6 of 6 items passed, 4117 s
    figures: ... cell_area_um2=22380 wire_length_um=1.3201e+06 power_mw=183.62 period_ns=0.889 setup_slack_ns=-0.002606 hold_slack_ns=0.00837 ...
    SIGNOFF FAIL goral_bpr (not signed off): 24 passed; failed: slack, clocks; open: rtl, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``clocks`` failed only because its two pending rows matched nothing, and they are removed. The run was not made with ``--record``, so ``runs/signoff.csv`` still holds route-12's figures.

Not run
-------

Of the project's checks that ``make signoff`` runs after sign-off, ``check-plan`` passed (with its new outline item: core 341.658 x 244.080 um) and ``check-cells`` passed. ``scan-shift``, which had passed when run by hand, was running again, and ``reset-x`` and ``latency`` had not started when this was written. ``make views`` was not run on this database.
