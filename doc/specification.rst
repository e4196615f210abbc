goral-bpr specification
=======================

goral-bpr refines the motion of one prediction block per job for the chip's interlaced broadcast encoder. A job brings a block of up to 32 x 32 luma samples, the upstream integer vectors for L0 and L1 and up to five merge candidates. We refine each list to quarter-sample accuracy around its vector, form the bi-predicted average of the two best positions, cost the merge candidates, and return the cheapest of uni-L0, uni-L1, bi and merge with its vectors and cost. The block is hardened as one flat level, ``goral_bpr``, on ASAP7 at 889 ps (SS, 0.63 V, 100 C), with about 50,000 cells and 18 SRAMs. A second revision, ``goral_bpr_b``, takes the B-stepping hold and transition ECO on the same database.

The ports, formats, registers and the exact function are given in the interface specification. The units and the signals between them are given in the microarchitecture document. This document explains the plan behind both, with its sizes and budgets.

Where the block sits
--------------------

The encoder codes 1080i as field pictures, so each reference picture is a field of 1920 x 540 samples. A block's candidates point into the same-parity and opposite-parity fields of each list, and the window store holds all four (L0 and L1, same and opposite parity). The chip carries two goral-bpr units for eight 1080i60 channels, so one unit serves four channels.

A quick load check shows where the cycle budget comes from. A field holds 60 x 17 = 1,020 positions of 32 x 32 (the last block row is partly outside the 540 lines). Four channels at 60 fields a second give 4 x 60 x 1,020 = 244,800 such positions a second. At the planned 2,920 cycles per 32 x 32 job (section Schedule and cycle budget) that takes 715 million of the 1,125 million cycles a second, or 64%, if each position is refined once as one 32 x 32 job. The rest is the encoder's to spend on other partition shapes, which can share a window set. At a row width of 4 the same load would need 127% of a unit, which is why the chip's unit count scales inversely with the row width. These figures rest on the planned cycle count and are estimates.

Units
-----

Data flows from the fill port into the window and source stores, and from the job port through job intake and the candidate scaler into the sequencer. The sequencer drives the two interpolators in lockstep, and their predicted rows meet the source rows in the two cost engines. The decision unit keeps the best positions, feeds the next centre back to the sequencer and forms the result. The register slave is the only unit on ``clk_ctl``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Planned cells at ROW_W = 8
   * - fill intake
     - ``bpr_fill``
     - Frames fill items, collects window words, writes the stores, keeps the four buffer states
     - 1,500
   * - job intake
     - ``bpr_job``
     - Frames descriptors into two job contexts, copies the table bank, checks kind, shape and bank, holds beat 7 for the hand-over
     - 1,800
   * - candidate scaler
     - ``bpr_scale``
     - Scales the temporal candidate and both predictors by field POC distance (H.265, clauses 8.5.3.2.7 and 8.5.3.2.8)
     - 2,500
   * - window store
     - ``bpr_win``
     - 16 window SRAMs with their write and read-select logic
     - 800
   * - source store
     - ``bpr_src``
     - 2 source SRAMs, one 8-sample read a cycle for both cost engines
     - 200
   * - interpolator, two
     - ``bpr_interp``
     - Row fetch, bank-span alignment, 8-tap horizontal filter, row history and vertical filter
     - 13,500 each
   * - cost engine, two
     - ``bpr_cost``
     - Uni rounding or bi average, residual, 8 x 8 Hadamard SATD, lambda-weighted vector bits
     - 7,400 each
   * - sequencer
     - ``bpr_seq``
     - Evaluation order, availability checks, interpolator commands, source reads, rates
     - 2,500
   * - decision
     - ``bpr_decide``
     - Best position per list, best merge candidate, next centre, mode decision
     - 1,000
   * - registers
     - ``bpr_regs``
     - AXI4-Lite slave, 8 banks of scaling entries, control and status
     - 1,500
   * - result
     - ``bpr_result``
     - Two result beats through a skid buffer, job counters
     - 300

The total is about 54,000 logic cells. All of these counts are estimates from the plan. The first synthesis at full size (run place-1) gave 137,067 logic cells, 2.5 times the estimate, with the interpolators at about 32,000 cells each and the cost engines at about 23,500. Its run record gives the count of every unit. SRAMs, clock gates and the reset pipes sit behind the wrappers ``bpr_sram_64x256``, ``bpr_sram_128x64``, ``bpr_clock_gate`` and ``bpr_reset_pipe``.

We harden the block flat. The two lists' datapaths are identical and could have been one hardened lane placed twice, but at 889 ps the lane's clock insertion delay would then have to be matched by the top's tree on roughly 700 boundary bits, and the ECO's hold-buffer cap leaves no room for hold repair at those boundaries. Synthesis keeps the module boundaries, so that reports and floorplan guides can find each unit by name.

Row width
---------

``ROW_W`` in the shared package ``bpr_pkg`` is the interpolator row width in samples. The requirements accept 4 to 8, and we allow only 4 and 8. At those two widths each stripe lies inside one column of 8 x 8 SATD tiles and inside one 8-sample source word. At 5, 6 or 7 a stripe straddles two tile columns and two source words, so the cost engine would need two source reads in one cycle and tile state for two tile columns at once.

The width is chosen at the first synthesis, as whichever of the two comes nearest 50,000 logic cells. At 8 the plan's estimate is about 54,000. At 4 the interpolators and the row-wide parts of the cost engines shrink while the 64 tile accumulators stay, and the cycles per block double. The plan carries no separate estimate at 4. The cost engine takes one whole 8-sample tile row a cycle, so it has no form at width 4, and the design is built at 8. At 137,067 logic cells (run place-1), a width of 4 would come nearer 50,000 by the rule above, so the size is an open item: either the interpolators and cost engines shrink, or the cost engine gains a width-4 form and the choice is made again on measured counts. The cycle goal in the sign-off limits is normalized to a width of 8 (``block32_cycles * row_width / 8`` at most 3,150), so it holds at either width.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Size (um)
     - Organisation
   * - window
     - ``fakeram7_64x256``
     - 16
     - 33.25 x 46.8
     - list x parity x buffer x column bank
   * - source
     - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6
     - one per buffer

Window SRAM ``8 * buffer + 2 * field + bank`` holds one column bank of one field of one buffer, where the field number ``2 * list + parity`` is the one used on the fill port. A word is one window row of 32 samples, column ``c`` of the bank at bits ``[8c+7:8c]``. Bank 0 holds columns 0 to 31 and bank 1 columns 32 to 63, and the 64 words hold the 64 rows. For example, SRAM 13 (8 + 2 x 2 + 1) holds buffer 1, field 2 (L1, same parity), columns 32 to 63.

A fill beat carries 16 samples, half a bank word. The macros have no write mask, so fill intake collects two beats and writes the whole 256-bit word at once. A window set of 1,024 payload beats therefore makes 512 writes. A read for one list fetches the same row from both banks of one field, 512 bits, from which the interpolator cuts its span of ``ROW_W + 7`` samples (15 at a width of 8).

Source word ``4 * row + group`` holds columns ``8 * group`` to ``8 * group + 7`` of a block row, sample ``k`` at bits ``[8k+7:8k]``. One source payload beat fills one word, so no collection is needed. One source read a cycle is broadcast to both cost engines.

Both macros read in 218 ps after the clock in their typical-only model, and their 50 ps setup and hold come from the same model. Figures that rest on these values are estimates. The window and source buffers are double-buffered, so that one set is filled while the other is read. Reads go to the current buffer and writes to a filling one, so the single port of each macro is never asked for both in one cycle.

Schedule and cycle budget
-------------------------

An evaluation step carries up to one position of each list. Both interpolators stream the block in lockstep, stripe by stripe (``ROW_W`` columns by the block height), so that one source read a cycle serves both cost engines and a bi pair arrives aligned. A stripe costs its height in rows, or its height plus 7 when either list of the step has a fractional vertical phase, because the vertical filter needs three rows above and four below.

The order of a job is given in the interface specification, section Evaluation order. In short we cost the scaled temporal candidate first, then the other merge candidates, the integer centre of each list, the 8 half-sample neighbours, a loop decision, the 4 quarter-sample neighbours in a cross around the best half position, a second loop decision, the bi pair of the two best positions and the final decision. A repeated merge candidate is costed once. Before each step the sequencer checks that the support of each position (block plus filter taps) lies inside the window field that its reference maps to, and a position that fails is marked unavailable and not read. Shapes with a side outside {8, 16, 24, 32} get an error result after their hand-over, without evaluation.

The cycles of a 32 x 32 job at ``ROW_W`` = 8 are:

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - 19 steps (5 merge, centre, 8 half, 4 quarter, bi), 4 stripes of 32 rows each
     - 2,432
   * - 19 steps, 4 stripes of 39 rows each
     - 2,964
   * - three loop decisions with pipeline refill, about 18 each (8 through the interpolator, 10 to the next centre)
     - 54
   * - typical job, 15 of 19 steps with a vertical fraction (15 x 156 + 4 x 128 + 54 = 2,906, plus the job start)
     - about 2,920
   * - worst job with five merge candidates (2,964 + 54, plus the job start)
     - about 3,020

The 8-point half ring followed by a 4-point quarter cross is the pattern that meets the required 3,000 cycles or so. An 8-point quarter ring would take 23 steps and about 3,500 cycles for a typical job. Hiding the 7 warm-up rows instead would need a second horizontal filter in each interpolator (about 9,000 cells). The workload run of the testbench prints the mean over its sustained 32 x 32 jobs as ``FIGURE block32_cycles`` and the width as ``FIGURE row_width``. The workload run gives 2,855 cycles a job at a width of 8 (bench at commit ``9c66e9f``), against the limit of 3,150.

The next job's beat 7, which is its hand-over, is held until the previous job has issued its last window read (interface specification, section Job flow control and hand-over), and its first read follows within the 9 cycles below. We read the condition "no longer needs the interpolators" that way, because a hand-over that moves to the other window buffer empties the previous one for the fill port at the next edge, and a fill write cannot share a cycle with a read of that single-port macro.

Latency bounds
--------------

From the transfer of a descriptor's last beat to the first window read of its job there are at most 9 cycles. When a temporal candidate is present it is the first thing read, so its scaling must be over by then. Beat 1 carries the temporal vector, its table entries and both predictors, and the table bank is copied at the edge that transfers it. The scaler starts from beat 1 and runs its two multiplies (``tb * tx`` and ``f * mv``) in two stages each, with a rounding and clipping stage after each, about six to seven stages in all. Beat 7 comes at least 6 cycles after beat 1, so the scaled vector is ready within a cycle or two of the hand-over even when the beats arrive back to back. What remains inside the 9 cycles is the window position of the candidate, its availability check and the command register, about four stages planned.

A queued job would break this bound if its beat 7 were taken early and it then waited for the interpolators, its window set or its source block. ``job_ready`` is therefore held low for beat 7 until all three will be ready within the bound, so the bound holds for every job, queued or not.

From the last predicted row of a refinement position to the selected next centre there are at most 11 cycles. The cost engine accumulates the column transform of each 8 x 8 tile as its rows arrive, so that after the last row only that row's contribution, the absolute values, the 64-term sum and the rate term remain. The planned count from the last row's ``pred_valid`` is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - cost engine, last row to ``cost_valid`` (``COST_LATENCY``)
     - 8
   * - compare with the best so far in ``bpr_decide``
     - 1
   * - next centre registered in ``bpr_seq``
     - 1
   * - spare
     - 1

A transform that waited for all eight rows before its column pass would add about three stages after the last row and break the bound. A cost engine built this way, with 64 accumulators summed at once, is planned at about 7,400 cells against about 5,500 for one with a plain transform (both estimates).

Both bounds are held by assertions on each job in all testbench runs, so a bench run fails on any job that breaks one. Both count clock edges. The first is checked in ``goral_bpr``, which sees the job port and the window reads (``win_rd_en``). It counts from the edge that transfers beat 7 to the edge at which the window SRAM takes the job's first read, and fails above 9. The previous job can still read at the hand-over edge itself, so only a later read is taken as the job's first. A job that reads nothing (an error, or no available position) is dropped at the next hand-over. The second bound is checked in ``bpr_seq``.

The counters of the first assertion sit in a block that synthesis does not read (``ifndef SYNTHESIS``), because even unused logic can change how Yosys maps other modules. The older check in ``bpr_seq`` counts from the job start, three edges after the port transfer, and lets 10 cycles pass. It is kept for now, since removing it changed the mapped netlist. With both in place, the synthesized netlist is the same byte for byte as the one without the new assertion.

``make latency`` binds a monitor into the bench that counts both bounds from the port events in every run. It gives a maximum of 8 cycles (mean 7.08 over the workload's 12 jobs) for the first window read and 10 cycles for the next centre (commit ``22e5a1b``, and the same on ``2a83b20`` with the new assertion). We checked that the assertion holds the bound exactly on copies of the RTL in which ``job_start`` comes one or two register stages later:

.. list-table::
   :header-rows: 1

   * - Job intake
     - Monitor maximum
     - Bench
   * - as designed
     - 8
     - passes all 12 runs
   * - one extra stage
     - 9
     - passes all 12 runs
   * - two extra stages
     - 10
     - fails on the assertion in the 9 runs that reach 10

With two extra stages, the assertion fails once for each job that the monitor counts at 10 cycles (1 in the workload run, 78 in the precision run). The older check in ``bpr_seq`` passes there.

Precision
---------

Predictions follow H.265 clause 8.5.3.3.3.1 bit for bit, with no intermediate clipping. The 14 bits named in the requirements are the precision of the standard's intermediates, not a register width, and the registers are sized for the full range. The bounds below come from the half-sample taps, whose positive taps sum to 88 and negative taps to -24, in both directions. The vertical bound passes 32,767, so predicted rows need 17 bits, and the bi sum of two rows needs 18.

.. list-table::
   :header-rows: 1

   * - Value
     - Bound
     - Register
   * - after the horizontal filter
     - -24 x 255 = -6,120 to 88 x 255 = 22,440
     - 16 bits signed
   * - after the vertical filter and the shift by 6
     - -16,830 to (88 x 22,440 + 24 x 6,120) >> 6 = 33,150
     - 17 bits signed (``PRED_W``)
   * - bi sum before its shift by 7
     - -33,660 to 66,300
     - 18 bits signed

As an example, take the step edge 0, 0, 0, 255, 255, 255, 255, 255 under the half-sample taps (-1, 4, -11, 40, 40, -11, 4, -1). The sum is 255 x (40 + 40 - 11 + 4 - 1) = 18,360. A 14-bit signed register (at most 8,191) would wrap it to 1,976, and the uni rounding (1,976 + 32) >> 6 would give 31 where the standard gives (18,360 + 32) >> 6 = 287, clipped to 255. The precision run of the testbench checks step edges and alternating patterns at all phase pairs against the reference model.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Domain
   * - ``core``
     - ``clk_core``
     - 889 ps
     - 5.0 ns
     - everything except the register slave
   * - ``ctl``
     - ``clk_ctl``
     - 1,778 ps
     - 5.0 ns
     - AXI4-Lite slave and its register file

``ctl`` is divided by two from ``core`` at the chip top, and its rising edges coincide with every other rising edge of ``core``. The two are declared as related clocks and their crossings are timed as ordinary synchronous paths, which leaves one core period (889 ps) for a path in either direction. No synchronizer is needed. Per job only the table bank and its valid bit, copied at beat 1, cross from ``ctl`` to ``core``, and the status counters cross the other way.

The top may deliver the two clocks to our ports with some skew, and block sign-off cannot see it. We allow 20 ps of skew between the ``clk_core`` and ``clk_ctl`` ports at every corner, state it in the integration notes as a limit on the top, and add it to the uncertainty of all crossing paths in both directions:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup uncertainty
     - Hold uncertainty, base
     - Hold uncertainty, B-stepping
   * - within ``core`` or within ``ctl``
     - 27 ps
     - 5 ps
     - 10 ps
   * - between ``core`` and ``ctl``
     - 47 ps
     - 25 ps
     - 30 ps

The core clock enters on the west edge, and a placed trunk of five BUFx16f stages, 60 um apart, carries it to the die centre, where the tree starts. The ``ctl`` trunk runs one row beside it to the same centre tap. The tree builder then builds both trees, and our own hooks finish them as follows.

Each clock gate is moved to the centre of its registers and sized to ICGx4 before the tree is built. Global placement puts a gate beside the logic of its enable, up to 100 um from its registers, and an ICGx1 at the end of such a wire gave 360 ps of slew in the first trial.

Some nets that the tree builder leaves, mostly in the gated interpolator trees, drive their loads 70 to 140 um from the driver, and such a net read over 200 ps of slew at the slow corner. Every clock net over 35 ps at the slow corner on placement estimates is split into groups of loads at most 40 um across, each behind a BUFx12f of its own at the group's centre, with a BUFx12f repeater every 50 um on the way from the driver to a group that lies farther. The slew of these nets comes from the wire, so it reads nearly the same at the slow and the typical corner. On the placement of run route-8 a split at 50 ps left no clock pin over 60 ps at the typical corner on placement estimates, against 78 with a split at 80 ps and no repeaters (run cts-2). After routing, sign-off still found six pins over 60 ps, up to 70.9 ps, on nets that read at most 45.4 ps on estimates (run route-12), so the split starts at 35 ps. The repeaters make the gated interpolator trees later, so that core's leaves end 85 ps apart after the balance rather than 54 ps. The registers on port paths stay within 14 ps of core's mean arrival.

The tree builder balances each gated branch against the others only coarsely, and its leaves came out 150 ps apart at the slow corner. We add delay chains of BUFx2 cells in front of every leaf buffer that is early, up to the 90th percentile of the leaf arrivals. The first pass takes 20 ps a stage, and the second tops the chains up by the stage delay that the first measured (about 18 ps).

The SRAM clock pins leave the tree builder, which would put them on a macro tree of their own. Each channel that SRAM pins face (columns A and B, columns C and D, and the source SRAMs) gets a spine of buffers from the core tap, with a buffer at each pin. Delay chains at the spine's root and at each pin buffer, sized by the stage delay measured on the root chains (about 20 ps), bring the SRAMs to 40 ps before the registers' mean arrival, so that the 50 ps input hold of the macros needs few buffers and their read paths gain the same time. The address and data paths into the macros give up those 40 ps of setup, which they can spare because they start at registers close by. A spine is needed because clock wires on these metals cost about 1 ps/um over 100 um, and a tap on the register tree would slow every leaf on its net.

The ``ctl`` tree is small and came out about 220 ps earlier than core's. Delay buffers between the ``ctl`` tap and its tree bring its mean register arrival to core's, because a separate small ``ctl`` tree would have put the whole difference on each crossing bit as hold. The insertion delays and the spread reached are recorded in the run records.

Resets
------

Each domain has its own reset, ``rst_core_n`` and ``rst_ctl_n``, active low and synchronous to its clock. The top synchronizes both. Inside, one ``bpr_reset_pipe`` per domain gives a registered active-high ``rst`` for the state and an unregistered ``rst_port`` for the port ready and valid flops (microarchitecture document, section Resets). The port handshakes therefore drop at the first edge at which the reset is sampled low, and they come back two edges after it is sampled high. The exact cycles are given in the interface specification, section Resets.

A core reset alone drops the fill items, descriptors and results in flight, empties all four buffers and clears the status counters. The table and ``BANK_VALID`` keep their values, and the AXI4-Lite port keeps working. The neighbour's sending side shares ``rst_core_n``, so both ends of the fill and job ports return to the start of an item together.

A register reset alone restores the register defaults and clears the bank valid bits. Jobs already past beat 1 finish with the entries they copied, and a job whose beat 1 arrives while its bank is not valid gets an error result. The fill, job and result ports keep working.

All resets are synchronous because ASAP7 has no scan flop with an asynchronous reset.

Test
----

The modes are ``func`` and ``shift``. Scan is full, so all flops are scan flops (``SDFH`` cells), and the clock gates are ICG cells whose test enable is ``scan_en``. The kit's stock settings exclude both kinds of cell, so the flow enables them. In ``shift`` both clocks run at 5.0 ns with their edges aligned.

There are 16 chains. Chain 15 holds the ``ctl`` flops alone (the 768 table bits, the bank valid bits and the slave's state, about 900 flops by estimate), so that no chain crosses a clock domain. Chains 0 to 14 share the core flops evenly. In the RTL, ``scan_out`` reads 0, which an assertion in the top checks. In the layout each bit follows the last flop of its chain, also in functional operation.

The chains are stitched twice. After global placement they are stitched by location, so that the placer and the early checks see every scan path. After the clock tree they are stitched again by clock leaf: each core chain takes whole leaf nets in a band of the die, south to north, and visits its leaves from the latest clock arrival to the earliest. A shift hop between two leaves then never captures on a later clock than it launches, and within one leaf the clocks differ by a few picoseconds. The first stitching hopped between leaves up to 100 ps apart, and hold repair before global routing had placed 6,874 hold buffers (runs cts-1 and route-1). Stitched by leaf, the same repairs placed 608 (run route-2). In run route-2 the 15 core chains hold 958 to 972 flops each and chain 15 holds the 859 ctl flops. A chain's first and last flops are port registers of the scan ports, and a head from the latest leaf lay up to 81 ps after the mean of core's port registers in run route-12, against the sign-off limit of 44.45 ps. Each chain therefore starts at the flop nearest its scan input buffer among those within 10 ps of its clock's mean arrival, and ends at the one nearest its scan output buffer, and the hops from and to them take a few hold buffers. Routing still moves the arrivals. In run route-18 the head of chain 3 stood 1.8 ps from the mean after the tree and 51.3 ps after it in sign-off, so the repair stage after detailed routing judges the ends again on the extracted route, and swaps an end more than 20 ps from the mean for a flop of the same chain within 10 ps of it.

Port budgets
------------

Every data port is registered at the edge, so each of its budgeted paths runs between a pin and one register. The requirements budget the data ports and the AXI4-Lite port, and we derive the others from the same neighbours.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Budget
     - Source
   * - ``fill_valid``, ``fill_data``, ``job_valid``, ``job_data``
     - func
     - core
     - 355 ps in
     - the requirements
   * - ``res_valid``, ``res_data``
     - func
     - core
     - 400 ps out
     - the requirements
   * - ``s_axil_*``
     - func
     - ctl
     - 890 ps in and out
     - the requirements
   * - ``fill_ready``, ``job_ready``
     - func
     - core
     - 400 ps out
     - received by the abutting neighbour like result data
   * - ``res_ready``
     - func
     - core
     - 355 ps in
     - launched by the neighbour like fill and job data
   * - ``rst_core_n``
     - func
     - core
     - 355 ps in
     - from the top's reset synchronizer, which sits by the neighbour because the neighbour's sending side shares it
   * - ``rst_ctl_n``
     - func
     - ctl
     - 890 ps in
     - from the top's ``ctl`` synchronizer, like the AXI4-Lite inputs
   * - ``scan_in[14:0]``
     - func
     - core
     - 355 ps in
     - as the neighbouring inputs
   * - ``scan_out[14:0]``
     - func
     - core
     - 400 ps out
     - as the neighbouring outputs
   * - ``scan_in[15]``, ``scan_out[15]``
     - func
     - ctl
     - 890 ps in and out
     - the ``ctl`` chain, as the AXI4-Lite port
   * - every port
     - shift
     - ctl for the ``ctl`` ports, core for the rest
     - 2,500 ps in and out
     - half the 5.0 ns shift period

``scan_en`` is timed in ``shift`` alone, where it switches between the shift and capture cycles. Both clocks run at the 5.0 ns shift period in the capture cycle too, so its paths to the scan flops and clock gates, those of chain 15 included, are single-cycle paths with 2,500 ps of input delay against core. In ``func`` it is held at 0 and not timed. The layout flow times it tighter, with the same 2,500 ps against core over five core cycles (4,445 ps), which leaves the path 1,945 ps instead of 2,500 ps.

Each input other than the clocks is driven by a ``BUFx4_ASAP7_75t_R``, and each output sees a 4 fF load, which stands for an abutting pin, a short wire and the receiving register.

The budgets count from the mean clock arrival at the block's registers, not from the clock pin, so the block's own insertion delay is not spent out of them. In one core cycle, an input at 355 ps then leaves 889 - 355 - 27 = 507 ps for the pin-to-register path and its setup, and an output at 400 ps leaves 889 - 400 - 27 = 462 ps for the port register's clock-to-output and the wire to the pin. A port register clocked well away from the mean would eat into those figures, so the sign-off run checks the skew at the port registers. The top must clock the neighbour's registers at the same mean arrival, as the integration notes state. The margins at the ports will be taken from the sign-off run.

Floorplan
---------

The outline follows 54% utilization at RTL freeze, counting cells, tap cells and macros against the core area:

- macros, 16 x 33.25 x 46.8 + 2 x 16.72 x 21.6 = 24,898 + 722 = 25,620 um2
- cells after scan, about 8,700 um2 (an estimate at 54,000 cells)
- tap and end-cap cells, about 400 um2 (an estimate)
- core area (25,620 + 8,700 + 400) / 0.54 = about 64,300 um2
- at 1.4:1 with the long edge north, width sqrt(64,300 x 1.4) = 300 um and height 300 / 1.4 = 214 um

The RTL was frozen at commit ``d7b6946`` and has changed four times since, by the hand-over repairs of ``cb07da3`` and ``2aa8a37``, by the sequencer's last-row register in ``48f3eff`` and by the release of both window buffers in ``1e6898d``. Synthesis maps register arrays word by word since ``4868959`` and keeps state machines in the RTL's encoding since ``48f3eff``. The outline is set from the synthesis of ``1e6898d`` (runs route-19 and route-20). It gives 146,088 cells in Yosys's own count and 19,834 um2 of standard cells, counting each flop as the scan twin that it becomes, which is 2.3 times the estimate above. With the 25,620 um2 of macros, 54% gives a core of 343.3 x 245.4 um (84,264 um2) and a die of 347.65 x 249.75 um, with 2.16 um of margin on each side. At the freeze the same rule gave 141,910 cells, 19,397 um2 and a core of 341.7 x 244.1 um. Each interpolator then spills out of its 48 um channel into the centre strip. Before the tree and its repairs the cells take a little over a third of the row area left between the macros and their 2 um halos (19,834 of about 52,000 um2), which leaves placement and the B-stepping ECO room. Later RTL changes need a reason from a report, a review or a failing test. Five were made since the freeze: the assertion on ``scan_out`` in the top (commit ``8e3c6f9``), for sign-off's gate-level runs on the final netlist, which left the synthesized netlist unchanged, the three hand-over repairs (``cb07da3``, ``2aa8a37`` and ``1e6898d``), for sequences in which one descriptor or two in a row with a wrong ``window_tag`` hung the unit or lost good results, which the bench's errors run now holds, and the last-row register (``48f3eff``), whose two constant bits left sign-off's ``rtl`` check unable to pair three of the sequencer's registers.

::

                 fill                    job                   result
    +---------------------------------------------------------------------------+
    | register slave   north strip: port registers and fill bus                 |
    +-------+------------+-------+-----------------+-------+------------+-------+
    |  A >  |     L0     |  < B  |   source SRAMs  |  C >  |     L1     |  < D  |
    |-------|interpolator|-------|   cost engines  |-------|interpolator|-------|
    |  A >  |            |  < B  |      scaler     |  C >  |            |  < D  |
    |-------|            |-------|    sequencer    |-------|            |-------|
    |  A >  |            |  < B  |     decision    |  C >  |            |  < D  |
    |-------|            |-------|                 |-------|            |-------|
    |  A >  |            |  < B  |                 |  C >  |            |  < D  |
    +-------+------------+-------+-----------------+-------+------------+-------+
      33.25       48       33.25         68          33.25       48       33.25

The window SRAMs stand in four columns of four, each column 4 x 46.8 + 3 x 0.54 = 189 um tall and flush with the south edge. The SRAMs of a column stand two rows (0.54 um) apart. The lowest read pin of each SRAM lies 48 nm above its south edge, and with the SRAMs abutted the wire to it broke M4 spacing to the obstruction of the SRAM below (runs route-6 and route-7). Columns A and B hold L0, C and D hold L1. Within a list one column holds bank 0 and the other bank 1, so each read takes one SRAM from each column. The macro pins are on the west side in the kit's view, so columns A and C are mirrored, and each list's two columns then face each other across a channel of about 48 um (the arrows in the sketch). The interpolator and its read registers sit in that channel, a short reach from both banks. The widths add up as 4 x 33.25 + 2 x 48 + 68 = 297 um, and the last 3 um go to the edge clearances.

The centre strip, about 68 um wide, holds the two source SRAMs, the cost engines, the scaler, the sequencer and the decision unit. Both interpolators deliver their rows into it, and the source read reaches both cost engines from the middle.

The north strip, about 22 um deep above the SRAM columns (189 + 22 = 211 um, with the rest as halo), holds the port registers under their pins and the fill bus. The fill pins are in the west third and the L1 columns are on the east side, so the fill bus is registered once in the centre strip before it reaches columns C and D. The register slave sits in the north-west corner beside its west-edge pins.

Pins
----

The north edge carries the three wide ports in the neighbour's order, west to east: fill, job, result. Each port gives its valid, then its ready, then its data from bit 0 upwards, on the vertical layers M5 and M7. That is 3 x 130 = 390 pins on a 300 um edge, one per 0.77 um on average, far above the track pitch of either layer. The pin order is written in the floorplan script and kept for both revisions.

The west edge carries the AXI4-Lite port (106 pins), the two clocks, the two resets and the scan ports (33 pins), on the horizontal layers M4 and M6. The AXI4-Lite pins are placed nearest the register slave at the north end.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps, and M7 straps, which are the block's supply pins. The M5 straps also run over the SRAMs to reach their M4 supply pins. M8 and M9 belong to the top. Signal routing uses M1 to M7.

Static IR drop is judged at SS (0.63 V) and must stay within 2% per rail, 12.6 mV on VDD and 12.6 mV on VSS. The whole 2% belongs to this block because it has no inner levels to share it with, and the top's own drop on M8 and M9 adds to it. The grid is fed only where the top's M8 straps cross our M7 straps, at a pitch assumed to be 25 um, so about ten feed points lie along each M7 strap over the core's 244 um height. Feeding along whole straps would read better than the block will see in the chip.

Each window SRAM counts 3.5 mW and each source SRAM 2 mW, 16 x 3.5 + 2 x 2 = 60 mW for the macros, about 95 mA at 0.63 V. Sign-off takes the logic's power from the activity of the workload run. In run route-14 it read 183.6 mW at SS in all, of which 117.4 mW are the SRAMs', and the figure is an estimate, because the SRAM views are not characterized.

The first routed run (run route-4) missed the limit on VDD at 3.20%, and the worst nodes all lie on the VDD rail of the first row above the window SRAMs. That rail has no vias to the M5 straps over the width of each SRAM. The core grid's M5 straps stop at the SRAM's 2 um halo, 9 nm below the rail, which leaves too little strap to enclose a via, so pdngen leaves the stack out and the rail is fed only from beyond the SRAM's ends (read from the floorplan database of that run). With the SRAM grid's halo cut from 2 um to 1 um at the north and south edges, pdngen places the stack on that rail as on every other (checked on the floorplan database of run route-6).

VSS missed at 2.81% in runs route-9 and route-10, at the centre of the first source SRAM, while VDD read 1.48% there. The top's VSS feeds nearest that SRAM lie on the row at 25 um, 12.4 um north of its centre, and the highest M6 VSS strap that the SRAM's M5 reached was at 18.87 um, so our M7 straps carried the SRAM's VSS current 6 to 12 um south (read from the sign-off currents of run route-9). A VDD feed lies 0.7 um from the centre. The core M6 pattern therefore starts 4.641 um up, which puts a VSS strap at 23.0 um inside the SRAM's top edge, and an M5 pair runs every 1.08 um over each 128x64 SRAM. This depends on the feed pitch and phase that the integration notes assume. Run route-12, the first routed run with this grid, read 1.81% on VSS and 1.10% on VDD at SS.

Timing plan
-----------

Every path is register to register within one cycle. At 889 ps, less 27 ps of uncertainty, the flop's clock-to-output and setup and the 5% OCV, about 700 ps remain for logic at SS, which is 12 to 15 gate levels (an estimate from the kit's LVT flop views). A 16-bit adder and a 2:1 mux is about as much as one stage holds. The known long paths are cut as follows:

- SRAM read, 218 ps in the typical-only model and 240 ps with a 10% derate, straight into a capture register before any alignment
- bank-span alignment in two stages, then the horizontal filter in two and the vertical filter in two
- each scaler multiply in two stages, overlapped with the later descriptor beats
- the SATD adder tree and the cost compare in the stages that the 11-cycle loop allows

Placed timing at SS, with scan flops, clock gates, 5% OCV and 27 ps uncertainty, must come within 5% of the period (44 ps) before the RTL is frozen. Flops and clock buffers are LVT, logic is RVT and LVT, and repair may use SLVT for at most 32% of the cells.

B-stepping ECO
--------------

The base revision tapes out with the base margins of the requirements. The B-stepping revision, ``goral_bpr_b``, raises the hold uncertainty to 10 ps and lowers the transition limit to 100 ps, with its own sign-off configuration. The ECO is a script on the routed base database, and its limits are:

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
     - At the planned 8,700 um2 and 54,000 cells (estimates)
   * - hold buffers
     - under 10% of cell area
     - about 870 um2
   * - added cells
     - under 5% of instances
     - about 2,700
   * - moved cells
     - under 10% of instances
     - about 5,400
   * - setup
     - WNS 0 and TNS 0 at the base clock and uncertainty
     -
   * - frozen
     - function, clock-tree topology, macro placement and pins
     -

Tap cells count as instances too, so the real caps on added and moved cells are somewhat larger than the figures above. The ECO is proved equivalent to the frozen RTL and signed off again. The base is built without the ECO's margins, but its whitespace, clock skew and SRAM clock advance are chosen so that the ECO fits.

Hold paths lose 5 ps, so the endpoints that fail first are those with less than 5 ps of hold slack on the base. The script ranks cells by the number of failing endpoints whose paths pass through them and by the summed negative slack of those endpoints, the bottleneck cost described in *Timing hot-spot analysis*, section Algorithm for Searching Timing Hot-Spots. A hold buffer goes on the highest-ranked node whose paths have enough setup slack to absorb its delay, which is one of the fixes listed in section Solutions of the same document. One buffer at a shared node then repairs several endpoints without costing setup. Nets whose transition lies between 100 and 150 ps get a larger driver or a buffer. The counts of added and moved cells and the hold-buffer area will be reported by the project's scripts and recorded in the run records.
