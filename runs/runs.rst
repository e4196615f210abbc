Runs
====

Every run that decided something, with its record. WNS, TNS and hold are at SS from ``scripts/placed_timing.tcl`` with ideal clocks until a clock tree exists. Overflow is the global placer's until a run reaches global routing, then the router's. From run cts-1 on, slacks are the flow's own at both corners with propagated clocks, on placement or global-routing estimates, until the sign-off row of run route-4, whose slacks are sign-off's, extracted, with hold at its worst corner. Area is the standard-cell area of the stage (no macros, taps or fill). DRC is not counted before detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - place-0, 00:20
     - scratch
     - global placement
     - -177
     - -4,658
     -
     - 0.10
     -
     -
   * - place-0, 01:06
     - scratch
     - detailed placement
     - +3.2
     - 0
     -
     - 0.10
     -
     -
   * - place-0, 01:40
     - scratch
     - global placement
     - -52
     - -1,213
     -
     - 0.10
     -
     -
   * - place-0, 02:20
     - scratch
     - global placement
     - -6.0
     - -8.7
     - +15
     - 0.10
     -
     -
   * - place-1
     - ``b182ae3``
     - global placement
     - -33.5
     - -80.8
     - +15.2
     - 0.0999
     -
     - 20,212
   * - place-1
     - ``b182ae3``
     - detailed placement
     - +12.9
     - 0
     - +15.2
     -
     -
     - 20,234
   * - place-2
     - ``9c66e9f``
     - global placement
     - -39.9
     - -62.4
     - +15.3
     - 0.0989
     -
     - 19,899
   * - place-2
     - ``9c66e9f``
     - detailed placement
     - -7.4
     - -30.8
     - +15.3
     -
     -
     - 19,930
   * - place-3
     - ``c6a7bfb``
     - global placement
     - +27.7
     - 0
     - +15.2
     - 0.0997
     -
     - 19,932
   * - place-3
     - ``c6a7bfb``
     - detailed placement
     - +49.6
     - 0
     - +15.2
     -
     -
     - 19,966
   * - cts-1
     - ``42c7033``
     - clock tree and repair
     - +10.1
     -
     - -50.0
     -
     -
     -
   * - route-1
     - ``ca324b9``
     - global routing and repair
     - +10.0
     -
     - no violation
     - 0
     -
     -
   * - route-1
     - ``ca324b9``
     - detailed routing, killed at 47 GB
     -
     -
     -
     -
     - 19,456 (iteration 2, 70%)
     -
   * - route-2
     - ``682be45``
     - clock tree and repair, chains by leaf
     - +10.1
     -
     - -9.7
     -
     -
     -
   * - route-2
     - ``682be45``
     - global routing and repair
     - +10.4
     -
     - no violation
     - 0
     -
     -
   * - route-3
     - ``2a83b20``
     - clock tree and repair, slew repair after the restitch
     - +10.0
     -
     - -9.7
     -
     -
     -
   * - route-3
     - ``2a83b20``
     - global routing and repair
     - +10.2
     -
     - no violation
     - 0
     -
     - 21,832
   * - route-3
     - ``9598313``
     - detailed routing on jemalloc, 12 threads, stopped in iteration 1
     -
     -
     -
     -
     - 54,451 (iteration 0)
     -
   * - route-3
     - ``77815c9``
     - detailed routing at 8 threads, iteration 0 done, iteration 1 running
     -
     -
     -
     -
     - 54,451 (iteration 0)
     -
   * - route-4
     - ``77815c9``
     - detailed routing, iterations 0 and 1, at 14 threads
     -
     -
     -
     -
     - 9,372 (router, after iteration 1)
     -
   * - route-4
     - ``ed03a92``
     - GDS and the whole sign-off run, both modes (sign-off's figures, extracted)
     - +7.2
     - 0
     - -18.4 (FF)
     - 0
     - 8,375 router markers; 243 deck markers on 175 of 875 windows
     - 21,832
   * - route-5
     - ``60bd655``
     - repair on the routed database of route-4, on the stage's own extraction; second router pass stopped in iteration 0
     - +5.6
     - 0
     - +5.5
     -
     -
     -
   * - route-6
     - ``60bd655`` and the next commit
     - tree and global routing (hold margin 20 ps), flow's estimates; its slew repair after global routing was still running when recorded
     - +8.0
     -
     -
     - 0
     -
     -
   * - route-6, 12:58
     - ``f7f5381``
     - global routing with the flow's slew (1,745 buffers) and setup repairs, on global-routing estimates
     - +4.6
     - 0
     -
     - 2 gcells over by 1
     -
     -
   * - route-6, 16:20
     - ``f7f5381``
     - detailed routing to iteration 24 (12 router markers); repair stage on its extraction: before repair
     - +1.0
     - 0
     - -233.9
     - 0
     - 12
     -
   * - route-7, 16:45
     - ``9982002``
     - global routing with the flow's slew (617 buffers) and setup repairs, clock nets on M4 to M7, on global-routing estimates
     - +10.3
     - 0
     -
     - 0
     -
     -
   * - route-7, 21:28
     - ``9982002``
     - detailed routing to iteration 24 (12 router markers); repair stage on its extraction: before repair
     - +11.7
     - 0
     - -53.0
     - 0
     - 12
     -
   * - route-7, 22:20
     - ``d9e2493``
     - repair stage after repair (changed nets on wire-load estimates); its router step stopped at 60% with 59,468 markers on DRT-1231
     - +5.4
     - 0
     - -27.5
     -
     -
     -
   * - route-8, 01:05
     - ``da7995d``
     - global routing with the flow's slew (460 buffers) and setup repairs, two rows between stacked SRAMs, on global-routing estimates (hold at FF from a separate session)
     - +10.4
     - 0
     - -9.2
     - 0
     -
     -
   * - route-8, 03:54
     - ``da7995d``
     - detailed routing to iteration 9 (no router marker); repair stage on its extraction: before repair
     - +17.1
     - 0
     - -9.4
     - 0
     - 0
     -
   * - route-8, 04:44
     - ``d0d39b0``
     - repair stage after repair (changed nets on wire-load estimates); its router step stopped at 30% with 110,109 markers
     - +6.7
     - 0
     - -14.4
     -
     -
     -
   * - route-9, 06:00
     - ``35f052c``
     - repair stage on route-8's detailed route: 55 cells added, 125 nets rerouted, 0 router markers after two marker steps (changed nets on wire-load estimates)
     - +17.1
     - 0
     - +10.0
     - 0
     - 0
     - 22,429
   * - route-9, 09:10
     - ``35f052c``
     - fill, GDS and the whole sign-off run (SIGNOFF FAIL): routing, DRC and LVS clean; hold met; one setup miss
     - -43.7
     - -43.7
     - +7.8
     - 0
     - 0
     - 22,429
   * - route-10, 16:47
     - ``948b850``
     - setup stage on route-9's filled route (5 cells to a faster Vt, no wire changed), fill report, GDS and the whole sign-off run (SIGNOFF FAIL on two stale pending rows)
     - +16.4
     - 0
     - +7.8
     - 0
     - 0
     - 22,429
   * - route-11, 16:25
     - ``faaa92f``
     - tree stage on route-8's placement: trunk direction, measured delay stages, slow clock nets split (13 clock pins over 80 ps at SS on estimates, 361 before the split); setup after its setup repair, hold after its hold repair
     - +10.1
     - 0
     - +18.9
     -
     -
     -
   * - route-11, 16:56
     - ``faaa92f``
     - global routing and its repairs; detailed routing started
     - +8.8
     - 0
     -
     - 0
     -
     -
   * - cts-2
     - ``b331df5``
     - clock tree and its repairs, on route-8's placement
     - +10.4
     - 0
     - +20.0 (repair margin)
     -
     -
     -
   * - route-12
     - ``b331df5``
     - detailed routing; the repair stage stopped on the SPEF (STA-1670)
     - +10.0 (global routing)
     - 0
     -
     - 0
     - 0 router markers
     -
   * - route-12, renamed copy
     - ``4b3cf4f``, ``133ee2f``
     - repair stage, setup stage, fill, GDS and the whole sign-off (SIGNOFF FAIL, 23 passed)
     - +13.6
     - 0
     - +6.7 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 22,285.2
   * - route-13
     - ``571c2a5``, ``4859e8b``
     - detailed routing, repair stage, setup stage, fill, GDS and the whole sign-off (SIGNOFF FAIL, 24 passed)
     - -2.6 (``scan_out[11]``; registers +5.0)
     - -3.8
     - +8.4 (FF)
     - 0
     - 0 router markers, ``routing`` and ``drc`` passed
     - 22,379.6
   * - route-14
     - ``641302b``, ``6089e5b``
     - repair stage, setup stage, fill, GDS and the whole sign-off with ``--record`` (SIGNOFF FAIL, 24 passed, on stale pending rows; again with them removed: SIGNOFF OPEN, 26 passed, open on the ``rtl`` tool row)
     - +5.7
     - 0
     - +7.7 (FF)
     - 0
     - 0 router markers, ``routing`` and ``drc`` passed
     - 22,378.7
   * - route-15
     - ``cb07da3``
     - global routing, then stopped in detailed routing when the rtl check showed widened register arrays
     - +2.8 (global routing)
     - 0
     -
     - 0
     -
     -
   * - route-16
     - ``4868959``
     - every stage to the GDS, ``make views``, and 14 of sign-off's checks in two ``--only`` parts (12 passed, ``rtl`` open on its tool rows, ``clocks`` failed on two clock pins at 60.089 ps at TT); the whole sign-off not run
     - +17.9
     - 0
     - +6.7 (FF)
     - 0
     - 0 router markers
     - 22,737.9
   * - route-17
     - ``dfc7ae7``
     - route-16's database from the setup stage, with one clock leaf driver taken to SLVT for clock-pin slew at TT; fill, GDS, ``make views`` and the whole sign-off with ``--record`` (SIGNOFF FAIL, 26 passed, on the stale pending row of the slew; ``rtl`` open)
     - +18.1
     - 0
     - +6.7 (FF)
     - 0
     - 0 router markers, ``routing`` and ``drc`` passed
     - 22,737.9
   * - route-17, sign-off again
     - ``b2c7724``
     - the whole sign-off on the same database, with the registers that have no partner listed for ``rtl`` and ``signoff/pending`` empty: SIGNOFF PASS, 29 passed, and every project check passed
     - +18.1
     - 0
     - +6.7 (FF)
     - 0
     - 0 router markers, ``routing`` and ``drc`` passed
     - 22,737.9
   * - route-18, first attempt
     - uncommitted (the release of both window buffers alone, synthesis with ``-nofsm``)
     - clock tree, stopped in global routing: the tree put the fill port's input flops about 100 ps after the core mean, and the repair after the tree left them 50.4 ps short of hold against its margin
     - +10.3
     -
     - -50.4
     -
     -
     -
   * - route-18
     - ``8e5c474``
     - every stage from synthesis to the GDS (the repair stage in its third attempt), ``make views`` and the whole sign-off with ``--record``: SIGNOFF FAIL, 25 passed, on hold at FF, port skew at the head of scan chain 3, and one gate-level run that the bench's own drive timing failed
     - +6.8
     - 0
     - -6.4 (FF)
     - 0
     - 0 router markers, ``routing`` and ``drc`` passed
     - 22,896.7
   * - route-19, first attempt
     - uncommitted (the release of ``1e6898d`` without its source-block term, the stitch's chain ends judged against the data port registers' mean)
     - synthesis to global routing, stopped there: the stitch's mean was not the one that sign-off's port skew counts from
     - +11.1 (tree)
     -
     - +20.0 (tree)
     -
     -
     -
   * - route-19, second attempt
     - uncommitted (the same RTL, the stitch against all core flops)
     - clock tree again, stopped in global routing when the bench found the one-cycle race in the release of both window buffers
     - +11.1 (tree)
     -
     - +20.0 (tree)
     -
     -
     -
   * - route-19
     - ``a5d8269``
     - synthesis to the repair stage: global routing and detailed routing clean, the repair stage's repairs done (six scan chain ends moved, five buffers for hold endpoints left by repair), its router pass stopped twice in the third marker step (``vector<bool>::_M_fill_insert``); no setup stage, GDS or sign-off
     - +12.0 (repair stage, estimates)
     - 0
     - +10.0 (repair stage, estimates)
     - 0
     - 65 router markers at the stop
     -
   * - route-20, first attempt
     - ``a5d8269`` with ``cd6e2ff``
     - synthesis to the repair stage on a new build machine, every figure equal to route-19's; the repair stage stopped in ``repair_timing -hold`` (signal 11 in ``sta::Search::endpoints``), which the second attempt passed
     - -4.6 (repair stage, before repair)
     -
     - -20.5 (repair stage, before repair)
     - 0
     - 0 router markers after detailed routing
     -
   * - route-20, second attempt
     - ``cd6e2ff``
     - repair stage again: repairs as in route-19, then marker steps 3 to 6 of its router pass each stopped at 60% (``vector<bool>::_M_fill_insert``) in the router's guide-tiles mode
     - +12.0 (repair stage, estimates)
     - 0
     - +10.0 (repair stage, estimates)
     - 0
     - 65 router markers at the stops
     -
   * - route-20
     - ``73a5543``
     - repair stage again with L-shaped guides: its router pass reached 0 markers after marker step 5; setup stage, GDS, views and the whole sign-off, SIGNOFF FAIL with 26 passed (the project's own checks after it did not all report): ``slack`` passed, hold at FF met; ``electrical`` failed (29 pins over 150 ps, on moved scan chain ends) and ``clocks`` failed (port skew 61.8 ps, clock-pin slew 60.4 ps)
     - +12.0 (sign-off, SS)
     - 0
     - +8.8 (sign-off, FF)
     - 0
     - 0 router markers
     -
