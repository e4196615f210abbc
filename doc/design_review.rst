goral-bpr design review
=======================

The plan was reviewed before any design work. The reviewers had only the requirements and the plan. They worked concrete cases through it, recomputed its budgets and reported only faults that they could show with a failing case. The plan was then changed as listed below, and the specification describes the changed design. Findings R11 to R15 come from a second reading of the changed plan. A later change to the architecture gets the same review.

The bench runs named in the last column pass at commit ``d79895a``, with the hand-over repairs of ``cb07da3``, ``2aa8a37`` and ``1e6898d`` (``signoff run --only bench,mutants,coverage``), as they passed at the RTL freeze (commit ``d7b6946``) and in the whole sign-off runs of runs route-12 and route-14. The placement runs are recorded under ``runs/``. The sign-off runs of route-12 and route-14, both before ``cb07da3``, also cover R8 and R9. In route-14 the static drop at SS with the feed points was 1.09% on VDD and 1.81% on VSS, and the mean insertion delays at SS were 692.6 ps for ``core`` and 684.8 ps for ``ctl``. The hold buffers on crossing paths were not counted separately in those runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 34 21

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Throughput. With an 8-point quarter ring a job had 23 steps, and each stripe paid 7 extra rows when either list had a fractional vertical phase. A typical 32 x 32 job came to about 3,500 cycles and the best five-candidate job to about 3,300, against the required 3,000 or so.
     - high
     - The quarter step is a 4-point cross around the best half position. That gives 19 steps, about 2,920 cycles for a typical job and about 3,020 at worst. The sign-off limits hold the mean to 3,150 cycles, normalized to a row width of 8.
     - Bench runs workload and fractional (every vector at a fractional vertical phase), both printing ``block32_cycles`` under the goal
   * - R2
     - Latency for queued jobs. A job queued behind a running one had its scaled candidate at once, but its first window read came 1,500 to 3,400 cycles after its last beat, against a bound of 9.
     - high
     - The scaler starts from beat 1, and ``job_ready`` is held low for beat 7 until the interpolators will be free and the window set and source block are complete within the bound.
     - The latency assertion in all bench runs, the latency script's maximum over the workload run, and the backpressure run with queued jobs
   * - R3
     - Prediction width. A 0 to 255 step edge at half phase gives 18,360 after the horizontal filter. In 14 bits it wraps, and a clipped prediction of 255 becomes 31.
     - high
     - Registers of 16 bits signed after the horizontal filter, 17 after the vertical filter and 18 for the bi sum, bit-exact to H.265 with no intermediate clipping.
     - Bench run precision (step edges and alternating patterns at all phase pairs, checked against the model)
   * - R4
     - Per-field table against queued jobs. At a field switch a queued job of the next channel was scaled with the old table and started with the new one, so mvCol (40, -12) came out as (20, -6) where (80, -24) was due. A register reset reached a queued job the same way.
     - high
     - Eight table banks. The descriptor's beat 1 names its bank, which is copied into the job context at that beat. ``BANK_BUSY`` counts the jobs in flight per bank. ``rst_ctl_n`` clears the bank valid bits, and a job naming an invalid bank gets status ``BANK``.
     - Bench runs banks (a write during a queued job's beats and one between its intake and its start), resets (a register reset with one job running and one queued) and registers
   * - R5
     - Fill framing and a core reset alone. Bare fill beats left the order of window sets and source blocks to the descriptors, which ended in deadlock or a 1,024-cycle wait. A core reset at beat 500 of a window set shifted all later words by 502 beats without an error, and a reset in the middle of a descriptor took beat 3 as beat 0.
     - high
     - A header beat (kind, buffer, tag) opens every fill item and descriptor, and the tag comes back in the result. The neighbour's sending side shares ``rst_core_n``. Ready flops clear at the first edge at which the reset is sampled low and set only after the internal reset is released, with the cycles given in the interface specification, section Resets.
     - Bench run resets (a core reset in the middle of a window set, of a descriptor and of a result, and a transfer in the first cycle after each reset ends), and the backpressure run
   * - R6
     - Evaluations the datapath cannot compute. A 32 x 32 centre at column 30 fits, but its (+1/2, 0) neighbour needs column 65. A merge candidate whose reference is outside the window set has no window. A 16 x 4 block never completes an 8 x 8 tile and hangs the loop.
     - high
     - An availability check before each step, a map from reference index to window field in the descriptor, and accepted shapes with both sides in {8, 16, 24, 32}. Any other shape gets an error result after its hand-over, without evaluation.
     - Bench runs shapes (integer positions 3, 4, 28 and 29 on each side, and each rejected shape) and errors (a reference outside the window)
   * - R7
     - Cost-engine size and the row-width rule. A cost engine that meets the 11-cycle loop holds 64 accumulators and sums them at once, about 7,400 cells against 5,500. The nearest-to-50,000 rule could then pick a row width of 6 or 7, which splits 8 x 8 tiles across stripes and needs two source reads in one cycle.
     - high
     - The row width is 4 or 8 only, and the estimate is about 54,000 cells at 8. The cell ceiling in the limits stays at twice the planned count (100,000), because synthesis settings alone move the count by half. The planned 50,000 is held by the row-width choice and reported at every synthesis.
     - Placement run (its synthesis step gives the count per unit and the row-width decision)
   * - R8
     - IR feed and corner. Judged at the typical corner (0.7 V) and fed along whole M7 straps, the drop reads about a fifth better than at 0.63 V with feeds only at the M8 crossings. M7 alone drops 1.3% at a 50 um M8 pitch.
     - medium
     - IR is judged at SS (a locked limit), with feed points at the M8 crossings at an assumed 25 um pitch that the integration notes state. The 2% stays whole for this block, which has no inner levels to share it with.
     - Sign-off run (drop at SS with those feed points), and the grid's own report in the placement run
   * - R9
     - Skew of the ``ctl`` tree. A separate small ``ctl`` tree of about 100 ps against core's 350 ps put about 250 ps of hold on each ``ctl`` to ``core`` bit, about 8 buffers each, or 2 to 3.5% of cell area before the ECO starts.
     - medium
     - The ``ctl`` tree starts at the core centre tap with its insertion delay matched to core's, and only the table bank copied at intake crosses per job.
     - Sign-off run (both insertion delays from its clock-tree stage, and the hold buffers on crossing paths)
   * - R10
     - Port budgets beyond the requirements. ``fill_ready``, ``job_ready``, ``res_ready``, the resets, the scan ports and the whole ``shift`` mode had no budget, so the sign-off constraint check failed them, and ``core`` to ``ctl`` paths counted as asynchronous crossings.
     - medium
     - The project's sign-off configuration adds their budgets (400 ps out and 355 ps in for the ready signals, the rest derived in the specification, section Port budgets) and declares ``core`` and ``ctl`` related.
     - Placement run, with the early sign-off check in CI at every landing
   * - R11
     - A rejected job never released its window set and source block, so the fill port hung. A register reset clears job J1's bank, J1 gets an error and never runs, the window fill for J2 into buffer 0 waits for a swap that never comes, and source block S3 cannot enter buffer 1.
     - high
     - Every descriptor, rejected or not, passes through the in-order hand-over and returns its error result. It moves to the other window buffer by the same rule as a good job, which releases the old one, and it releases its source buffer once its result has been transferred. A descriptor whose ``window_tag`` neither window buffer holds moves nothing. It waits for the other buffer only until the next job's source block is in, and the descriptor after it releases both buffers once the set for the current buffer waits at the fill port ahead of the next job's source block, since its own set can then only come after both. A window set's tag differs from those of the two sets before it (interface specification, sections Buffers and Job flow control and hand-over).
     - Bench run errors, with a rejected job between good ones and the stray-tag sequences, and the mixed runs
   * - R12
     - The skew between the ``clk_core`` and ``clk_ctl`` ports was neither limited nor counted in the crossing timing. If ``clk_ctl`` arrives 40 ps late, a core to ``ctl`` path with 2 ps of hold slack becomes a 38 ps violation that block sign-off cannot see.
     - high
     - The integration notes set a maximum skew of 20 ps between the two clock ports. The 20 ps is added to the setup and hold uncertainty of crossing paths in both directions at every corner, and the top must balance the two clocks to it and check it.
     - The inter-clock uncertainty in the constraints, checked by the sign-off run in every mode and corner
   * - R13
     - A bank rewrite raced a descriptor's bank copy. ``BANK_BUSY`` counts a descriptor only from its copy, so software that waited for a count of 0 and then wrote the four entries of a valid bank could meet a descriptor of the old field whose beat 1 fell between two of those writes. That descriptor copied a mix of old and new entries with the valid bit set, and its candidates were scaled wrongly under status ``OK``.
     - high
     - Software clears the bank's ``BANK_VALID`` bit before its first entry write and sets it after the last, and rewrites a bank only after the results of every descriptor that names it with the old entries have been transferred (interface specification, section Registers). A descriptor that races the rewrite then gets status ``BANK``.
     - A duty of software, with no test of the race itself. Bench runs banks and errors check that a descriptor copying a bank that is not valid gets ``BANK``.
   * - R14
     - Row width. The row-width rule could choose a width of 4, but the cost engine takes a whole 8-sample tile row a cycle and has no form at width 4.
     - medium
     - The design is built at a row width of 8, because the cost engine has no width-4 form (specification, section Row width).
     - Placement run place-1 (its synthesis at a width of 8 gives the count per unit), and bench run workload, which prints the width
   * - R15
     - A core reset cut a result at one end only. Results are framed only by counting beats, and a core reset drops a result in flight, a beat transferred at edge ``A`` included. A result receiver that was not reset with ``rst_core_n`` then took the next result's beat 0 as the missing beat 1 and misread every later result. An AXI4-Lite master that was not reset with ``rst_ctl_n`` waited in the same way for a response that never came.
     - high
     - ``rst_core_n`` also resets the neighbour's result receiver, and ``rst_ctl_n`` the AXI4-Lite master, so an item, result or transaction cut by a reset, a transfer at edge ``A`` included, is dropped at both ends (interface specification and integration notes, section Resets).
     - Bench run resets (a core reset between the two beats of a result, with the bench's result receiver reset along with the block). A result beat transferred at edge ``A`` and an AXI4-Lite transaction cut by a register reset have no test.
