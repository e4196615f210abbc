route-19: the hand-over change set and the scan and hold repairs, to the repair stage
=====================================================================================

Run route-19 laid out the change set of commits ``1e6898d`` to ``a5d8269``: the job intake's release of both window buffers (``1e6898d``), the bench that tests it (``d79895a``), and the flow's repairs for the two misses of route-18 (``5100bcf``). The RTL changed, so every stage from synthesis on was built again in the build folder by its stamps, with ``make finish NUM_CORES=12``. The run took three attempts, and only the third went on past global routing.

Hand-over
---------

Two descriptors in a row with wrong ``window_tag`` values lost good results. With set A current in buffer 0 and set B full in buffer 1, J2 and J3 both meant for A carried tags that no set carries. J2 got ``WINDOW_TAG``. At J3 neither full buffer held its tag, and the rule of route-18 released both buffers, although J3's set was A. J4 on A then waited for S5 and was handed over on the released buffer 0 with A's old tag, while set C was written into it, and the window store's own assertion fired. With J2 and J3 meant for B, J4 on B got ``WINDOW_TAG``, because B had been released at J3.

The fill port tells the two cases apart. A set that J3 names and that comes after both A and B waits at the fill port for buffer 0 before the next job's source block is sent, because the sender sends items in the order that the jobs use them. ``bpr_job`` now releases both buffers only once such a header waits (``win_waiting`` from ``bpr_fill``) and the source buffer after J3's own holds no block that has started to arrive. Otherwise J3 waits until the next job's source block is in and gets ``WINDOW_TAG`` with no release. A buffer that is not full now holds no tag in the hand-over's checks.

A second case, in which a set whose tag repeats that of the set two before it was taken for the older set after one wrong tag, cannot be told apart at the ports without holding back a good job, so the interface specification now asks a set's tag to differ from those of the two sets before it. The bench's sender check refuses such a tag, and its test of that refusal fails with the rule of one set.

The bench (a pass written from the interface specification) added the sequences, with the bad descriptors of kind 0x4A and 0x4B, and put stray tags on consecutive descriptors in the mixed runs. At ``cb9f0ac`` the new sequences fail::

    BENCH FAIL: job_ready still 0 for beat 7 of tag 4 although nothing else is in flight
      sequence stray pair meant for A
    BENCH FAIL: fill_ready is 1 for the first payload beat while buffer 0 is not empty
      sequence stray pair meant for B

On the first version of the mend the pair meant for B still failed, and so did 15 of 24 mixed seeds, with the same line. S4's last payload beat was accepted at one edge and set C's header at the next, so the header waited one cycle before S4 turned full (two edges after its last beat), and the job intake released both buffers. A source block now counts from its first payload beat, and a scratch copy of the RTL without that term fails the pair meant for B again. ``signoff run --only bench,mutants,coverage`` then passed at ``d79895a``: bench 16 of 16, mutants 30 of 30 and 20 of 20, coverage 98.96% of lines and 98.22% of branches. Mixed seeds 4 to 40 passed in scratch runs.

Attempts
--------

The first attempt ran synthesis to global routing on the RTL of ``1e6898d`` without its race fix, and its stitch after the tree chose the chain ends against the mean of the data port registers. That mean was a misreading: sign-off's port skew counts from the mean over all registers. The mean of the data port registers (678.8 ps) lay 2.2 ps from that of all core flops (681.0 ps), so the chain ends came out the same, but the script was put right and the attempt stopped in global routing. The second attempt ran the tree again and stopped in global routing when the bench found the race above. The third attempt is the run of ``1e6898d`` to ``a5d8269`` from synthesis on.

Clock tree and global routing
-----------------------------

Synthesis gives 19,834 um2 of cells with scan, and the core grows to 343.3 x 245.4 um. The tree's core leaves came out from 642.7 to 854.9 ps at SS on placement estimates, and the leaf balance took them to 785.9 to 887.4 ps with 4,508 delay buffers against a target of 804.5 ps (route-18: 3,838). ``ctl`` came to 751.3 ps against core's 748.6 ps with 14 delay buffers. The stitch started and ended every core chain within 10 ps of the mean (chain 3 at ``interp_l0/capture_data[26]``, 802.7 ps against 798.7 ps). The repair after the tree met its 20 ps hold margin with 7,553 hold buffers, most of them on the input ports, whose budgets count from a register near the mean on another branch of the tree, so that 5% OCV on both clock paths asks for about 75 ps. Setup after that repair was +8.2 ps, at the result port's clock gate enable.

Global routing ended with no overflow (M2 42.06%, 1,618,040 um), and its repair left setup at -7.6 ps on the same clock gate enable, ``result/port_gate/u_icg/ENA``. Detailed routing took 1 h 40 min at twelve threads with a peak of 44.6 GB, and its markers after iterations 0 to 7 were 42,518, 5,838, 3,866, 177, 37, 6, 6 and 0. The route holds 1,332,079 um of wire and 1,724,739 vias.

Repair stage
------------

On the extracted route, before its repairs::

    route_repair: before repair
    worst slack max -4.6
    worst slack min -20.5
    scan ends: mean clock arrival 783.4 ps over 14482 core flops
    scan ends: chain 11 head job/scale_entries\[88\]$_DFF_P_ at 758.9 ps replaced by job/bank_busy\[19\]$_SDFFE_PP0P_ at 777.3 ps, 89.1 um from its port buffer
    ...
    scan ends: 6 chain ends moved
    [INFO RSZ-0046] Found 229 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 272 hold buffers.
    route_repair: hold at job/scale_entries[88]$_DFF_P_/SI, -2.919554 ps, 2 buffers
    route_repair: 5 buffers for hold endpoints that the repair left
    route_repair: after repair, with changed nets timed without wires
    worst slack max 12.0
    worst slack min 10.0

The six moved ends are the heads and tails of chains 11 to 13, which the stitch had put on job intake flops that routing left 23 to 28 ps before the mean. The router pass after the repairs then routed the changed nets (3,397 markers), and its marker steps left 882 and 65 markers, but the third step stopped::

    route_repair: 65 markers after marker step 2
    Error: fillcell.tcl, 16 vector<bool>::_M_fill_insert

The stage had peaked at 47.9 GB, the machine's memory, at twelve threads. Its database from before the router pass (``5_3_route_repair.odb``, which the hook writes for this purpose) was taken up again by a scratch script that runs the hook's own text from the router pass on, and then the flow's fill step, at eleven threads.
It stopped at the same place::

    route_repair: 3397 markers after routing the changed nets
    route_repair: 1265 markers after marker step 1
    route_repair: 65 markers after marker step 2
    [INFO DRT-0195] Start 3rd guides tiles iteration.
        Completing 60% with 65 violations.
    Error: resume_fill.tcl, 53 vector<bool>::_M_fill_insert

Both times the router's third marker step (offset -2, eight maze rounds) stopped 60% of the way through the die with 65 markers left, so the stop follows the database and the step, not the thread count or the machine's memory. The cause inside the router was not found. The run therefore ends here, without the setup stage, the GDS or a sign-off. The database before the router pass stays in the build folder.

.. figure:: route-19.png

   The repair stage's database of route-19 before its router pass, cells coloured by unit as in the README's picture (``scripts/layout_picture.py``).

Not run, and still open
-----------------------

- The setup stage, the GDS, the hand-off views and the whole sign-off of this change set. Route-18's two misses (hold at FF and port skew at the head of scan chain 3) therefore stay in ``signoff/pending`` with route-18's figures, and this run is the second attempt at both. Its figures so far are the flow's own on estimates and on the flow's extraction, not sign-off's.
- The new scan end step moved six ends in this run, and the buffers for hold endpoints that the repair left were five. Neither has been judged by sign-off yet.
- A next attempt can take up ``5_3_route_repair.odb`` and needs a router pass that gets past the third marker step, for example by going on to the next step when one stops, or by the router's own incremental run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (the flow's own, SS unless named)
     - route-18 (``8e5c474``)
     - route-19 (``a5d8269``)
   * - Cells with scan in synthesis
     - 19,654 um2
     - 19,834 um2
   * - Core
     - 342.6 x 244.9 um
     - 343.3 x 245.4 um
   * - Leaf balance, delay buffers
     - 3,838
     - 4,508
   * - Hold buffers after the tree
     - 1,088 (hold -28.9 ps left)
     - 7,553 (margin of 20 ps met)
   * - Global routing
     - overflow 0, M2 41.53%, setup +10.1 ps
     - overflow 0, M2 42.06%, setup -7.6 ps
   * - Detailed routing
     - 0 markers after iteration 8, 1 h 21 min at 14 threads
     - 0 markers after iteration 7, 1 h 40 min at 12 threads
   * - Repair stage, before repair (setup, hold)
     - -17.2 ps, -30.1 ps
     - -4.6 ps, -20.5 ps
   * - Repair stage, after repair on estimates (setup, hold)
     - -17.2 ps, -7.3 ps
     - +12.0 ps, +10.0 ps
   * - Repair stage, router pass
     - 0 markers after marker step 3 (third attempt)
     - stopped in marker step 3 with 65 markers, twice
