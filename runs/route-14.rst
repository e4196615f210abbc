route-14: the repair and setup stages after route-13's sign-off
===============================================================

Run route-14 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in the clean clone of run route-13, moved to commit ``641302b`` (and ``6089e5b`` before the setup stage ran). The stamps kept every stage up to detailed routing, so the flow started again at the repair stage on route-13's routed database. It carries the two fixes that route-13's sign-off called for (``runs/route-13.rst``):

* a slow signal net whose loads form one group gets no split buffer, and the driver of every slow net is resized to its strongest twin of the same Vt up to a drive of 6, where the don't-use list allows one
* the setup stage reads the project's SDC after the extracted parasitics, in place of the SDC written at global routing, whose port budgets counted from a register 8.3 ps later than sign-off's

Repair stage
------------

Before repair the extracted route read +5.3 ps of setup and -22.0 ps of hold, as in route-13. ``repair_design`` placed the same 31 buffers on 29 nets. The split then found 16 nets over 135 ps, as before, but placed 12 buffers instead of 23 and resized 13 drivers. Ten of them are BUFx2 and BUFx3 repeaters that ``repair_design`` had just placed on long wires, now BUFx6f, and the others are the XNOR2x1 of route-13's worst pin and two AO22x1 cells::

    route_repair: cost_l1/tile_sum/gen_level1\[7\].compress/_165_ XNOR2x1_ASAP7_75t_SL to XNOR2x2_ASAP7_75t_SL, 1 loads in 1 groups
    route_repair: win/wire58370 BUFx2_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, 2 loads in 2 groups
    route_repair: wire58364 BUFx2_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, 1 loads in 1 groups
    route_repair: 16 signal nets over 135 ps, 12 buffers placed, 13 drivers resized
    [INFO RSZ-0032] Inserted 103 hold buffers.
    route_repair: cells added 146 resized 5 vt_swapped 0 moved 1 reconnected 299 removed 0

Hold repair placed 103 buffers on 80 endpoints and ended at +6.0 ps, as in route-13. The router left 2,122 markers after routing the changed nets (route-13: 2,014), then 637, 26, 2, 2 and 0 after five marker steps. The stage took 1 h 49 min with a peak of 46.1 GB, and the route holds 1,320,013 um of wire and 1,684,671 vias.

Setup stage
-----------

No net needed a new name, since the split now names its nets ``slew_split_N_net``. With the project's SDC read after the extracted parasitics, setup read +5.7 ps (hold +8.0 ps), above the 5 ps margin, so nothing was swapped::

    route_timing: 0 nets renamed
    worst slack max 5.7
    worst slack min 8.0
    route_timing: 0 cells swapped to another Vt in 0 rounds

Before the run, the same stage ran in a scratch build on route-13's repaired database. It read -3.5 ps (route-13's scan outputs), stopped on the output port's pin, which it took for a cell (fixed in ``6089e5b``), and then swapped 6 cells in one round and reached +5.0 ps.

Sign-off
--------

The whole ``signoff run`` in ``func`` and ``shift`` at SS, TT and FF (with ``--record``) passed every timing, electrical and clock item. Output setup and transition now pass, with the worst signal pin at 134.7 ps at SS (``win/g_ram[1].u_sram/place39276/A``). The run still failed ``slack`` and ``electrical``, only on the pending rows of route-13 that nothing now fails under, and those rows are removed. ``rtl`` stays open on its tool row::

    PASS  routing      6 of 6 items passed, 4823 s
    OPEN  rtl          4 of 6 items passed, 1544 s
    FAIL  electrical   13 of 14 items passed, 1574 s
            fail pending/slew/*: nothing fails under the pending row goral_bpr:electrical:slew/*: remove the row
    FAIL  slack        36 of 37 items passed, 1594 s
            fail pending/output_setup/*: nothing fails under the pending row goral_bpr:slack:output_setup/*: remove the row
    PASS  clocks       16 of 16 items passed, 3230 s
    figures: ... cell_area_um2=22379 wire_length_um=1.32e+06 power_mw=183.62 period_ns=0.889 setup_slack_ns=0.005698 hold_slack_ns=0.007731 ...
    SIGNOFF FAIL goral_bpr (not signed off): 24 passed; failed: slack, electrical; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst paths at SS in ``func``::

    setup/func/SS         +5.7 ps  interp_l1/span_select[1][11]$_SDFF_PN0_/QN to interp_l1/g_horizontal[2].filter/rows[18]$_DFF_P_/D
    output_setup/func/SS +23.9 ps  cost_l0/valid_stage[2]$_SDFF_PP0_/QN to scan_out[10]
    hold/func/SS         +18.0 ps  fill/data_high[39]$_DFF_P_/QN to win/g_ram[10].u_sram/u_ram/wd_in[167]
    hold/func/FF          +7.7 ps  scan_in[14] to job/beat_data[2]$_DFF_P_/SI

Core port skew was 23.8 ps at SS against 44.45 ps (ctl 7.3 ps against 88.9 ps), and the slowest clock pin read 51.5 ps at TT. Static drop at SS was 1.09% on VDD (6.84 mV) and 1.81% on VSS (11.4 mV, at the first source SRAM), and power 183.6 mW, of which 117.4 mW are the SRAMs' estimate. The DRC deck ran 258 rules on 175 of the die's 875 windows and passed. LVS found no open or short.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-13
     - route-14
   * - setup at SS in ``func``, registers and output ports
     - +5.0 ps; -2.6 ps on ``scan_out[11]``, TNS -3.8 ps
     - +5.7 ps; outputs +23.9 ps, TNS 0
   * - setup at TT and FF in ``func``; ``shift`` at SS
     - +132.4, +207.1 ps; +1.99 ns
     - +151.4, +209.6 ps; +1.99 ns
   * - hold at SS, TT and FF (both modes)
     - +18.0, +14.4, +8.4 ps
     - +18.0, +14.4, +7.7 ps
   * - signal pins over 150 ps
     - 4 at SS, worst 171.9 ps
     - none at any corner
   * - clock insertion (mean) at SS, TT and FF
     - core 692.7, 531.5, 440.4 ps; ctl 684.8, 523.7, 433.7 ps
     - core 692.6, 531.4, 440.4 ps; ctl 684.8, 523.7, 433.7 ps
   * - spread of clock arrivals at SS
     - core 106.0 ps
     - core 105.3 ps, ctl 13.3 ps
   * - static drop at SS, VDD and VSS
     - 1.09%, 1.81%
     - 1.09%, 1.81%
   * - SLVT share (``check-cells``)
     - 28.96%
     - 28.97% (48,853 of 168,657 cells)
   * - hold buffers, share of cell area
     - 3.42%
     - 3.42% (10,445 cells, 765.1 of 22,378.7 um2)

.. image:: route-14.png

The picture is the final database, cells coloured by unit as in the README. Global routing did not run again, so route-13's congestion map stands (``route-13-congestion.png``).

Project checks and views
------------------------

After the sign-off run, ``make signoff`` ran the project's own checks on the final database and netlist, and each passed:

* ``check-plan``: utilization 54.9%, the outline (core 341.658 x 244.080 um), keep-outs, pins, macros, scan chains, routing layers and feed points
* ``check-cells``: SLVT 28.97% (48,853 of 168,657 cells), hold buffers 3.42% of cell area
* ``scan-shift``: all 16 chains of the final netlist shifted (859 to 975 flops each)
* ``reset-x``: no control output unknown in the 400 cycles after reset
* ``latency``: at most 8 cycles from a job's last beat to the first window read and 10 from the last predicted row to the next centre, over 12 bench runs

``make views NUM_CORES=4`` then wrote the hand-off views. The slow and fast Liberty models were written in sessions of their own, and the clock-to-output time of ``res_valid`` reads 845.7 ps in the slow model and 521.4 ps in the fast one. After that, ``make -n signoff`` in the clone found no stage to run again, so every result in it matches the committed inputs.

Not run
-------

Global routing and the stages before it did not run again, so their figures are route-13's. The whole sign-off ran a second time after the stale pending rows were removed (``build/signoff/full2``, ``-j 10``, with ``--record``), and gave the same figures and the verdict that the design now stands at::

    PASS  electrical   13 of 13 items passed, 1531 s
    PASS  slack        36 of 36 items passed, 1539 s
    OPEN  rtl          4 of 6 items passed, 1734 s
    PASS  routing      6 of 6 items passed, 4668 s
    SIGNOFF OPEN goral_bpr (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``rtl`` row is a fault of the check (``signoff/pending``), so the design is not signed off while it stands.
