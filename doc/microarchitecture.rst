goral-bpr microarchitecture
===========================

This document gives the units of goral-bpr and the signals between them. The behaviour at the ports is in the interface document, and the plan, floorplan and budgets are in the specification. Shared constants are in ``rtl/bpr_pkg.sv``.

Every module has ``clk`` and, where it has state, ``rst`` (active high, synchronous, from ``bpr_reset_pipe``). Every module is in a file of its own name under ``rtl/``. Vectors below are packed, least significant element at the low bits.

Resets
------

``bpr_reset_pipe`` takes a port reset (active low) and gives ``rst``, a registered active-high reset, and ``rst_port``, the port reset inverted without a register. With ``s1 <= !rst_n`` and ``rst <= !rst_n | s1``, ``rst`` is 1 from the first edge at which the port is sampled low (edge ``A``) through the edge after the port is first sampled high (edge ``B``), and 0 after edge ``B + 1``. Port ready and valid flops are cleared while ``rst_port | rst`` is 1, so they are 0 after edge ``A`` and can be set at edge ``B + 2``. All other state is cleared while ``rst`` is 1. There is one pipe for ``clk_core`` and one for ``clk_ctl``.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Contents
   * - ``bpr_sram_64x256``
     - ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``
     - One ``fakeram7_64x256``. Read data is valid in the cycle after ``ce`` with ``we = 0``, and holds until the next read.
   * - ``bpr_sram_128x64``
     - ``clk``, ``ce``, ``we``, ``addr[6:0]``, ``wdata[63:0]``, ``rdata[63:0]``
     - One ``fakeram7_128x64``, the same way
   * - ``bpr_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - One ASAP7 integrated clock gate. ``test_enable`` is ``scan_en``.
   * - ``bpr_reset_pipe``
     - ``clk``, ``rst_n``, ``rst``, ``rst_port``
     - See above

Clock gates are used for register banks of 16 bits or more that share an enable, such as the interpolator's capture and row registers, the cost engine's accumulators and the fill unit's staging register.

Window store, ``bpr_win``
-------------------------

Sixteen ``bpr_sram_64x256``. SRAM ``8 * buffer + 2 * field + bank`` holds that buffer's field (0 to 3, as in the fill port), bank 0 columns 0 to 31 and bank 1 columns 32 to 63, one row a word, column ``c`` of the bank at bits ``[8c+7:8c]``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``wr_en``, ``wr_buffer``, ``wr_field[1:0]``, ``wr_bank``, ``wr_row[5:0]``, ``wr_data[255:0]``
     - in
     - Write of one bank word, from ``bpr_fill``
   * - ``rd_en[1:0]``, ``rd_buffer[1:0]``, ``rd_parity[1:0]``, ``rd_row_l0[5:0]``, ``rd_row_l1[5:0]``
     - in
     - Reads for L0 (bit 0) and L1 (bit 1). A read of list ``X`` reads both banks of field ``2X + parity`` at the row.
   * - ``rd_data_l0[511:0]``, ``rd_data_l1[511:0]``
     - out
     - ``{bank1, bank0}``, in the cycle after the read. The select is registered inside ``bpr_win``.

Writes to the L1 SRAMs (fields 2 and 3) pass through one more register stage inside ``bpr_win``, which is placed in the centre strip, because the fill pins are at the west end of the north edge and the L1 columns at the east end. ``bpr_fill`` therefore marks a window buffer full one edge after it writes the last word. ``bpr_win`` also takes ``test_enable`` for the clock gate of that stage.

A write and a read never address the same SRAM in one cycle, because reads go to the current buffer and writes to a filling one.

Source store, ``bpr_src``
-------------------------

Two ``bpr_sram_128x64``, one for each buffer. Word ``4 * row + group`` holds columns ``8 * group`` to ``8 * group + 7`` of the row.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``wr_en``, ``wr_buffer``, ``wr_addr[6:0]``, ``wr_data[63:0]``
     - in
     - From ``bpr_fill``
   * - ``rd_en``, ``rd_buffer``, ``rd_addr[6:0]``
     - in
     - From ``bpr_seq``
   * - ``rd_data[63:0]``
     - out
     - In the cycle after the read

Fill intake, ``bpr_fill``
-------------------------

Registers the fill port, frames items, writes the stores and keeps the state of the four buffers.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``rst_port``
     - in
     - For ``fill_ready``
   * - ``fill_valid``, ``fill_ready``, ``fill_data[127:0]``
     - port
     -
   * - window and source write ports
     - out
     - As ``bpr_win`` and ``bpr_src`` take them
   * - ``win_full[1:0]``, ``win_tag_0[15:0]``, ``win_tag_1[15:0]``
     - out
     - Window buffer full, and its tag
   * - ``win_release[1:0]``
     - in
     - One-cycle pulse: the buffer becomes empty
   * - ``src_full[1:0]``, ``src_tag_0[15:0]``, ``src_tag_1[15:0]``, ``src_release[1:0]``
     - out, out, out, in
     - The same for the source buffers
   * - ``fill_errors[15:0]``
     - out
     - Count of headers of unknown kind

Registers, ``bpr_regs``
-----------------------

The AXI4-Lite slave and register file, on ``clk_ctl`` with the ``ctl`` reset.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``rst_port``
     - in
     - For the AXI ready and valid flops
   * - ``s_axil_*``
     - port
     -
   * - ``table_data[767:0]``
     - out
     - Entry ``e`` of bank ``b`` at ``[24 * (4b + e) +: 24]``, from the register flops
   * - ``bank_valid[7:0]``
     - out
     - From the register flops
   * - ``bank_busy[31:0]``, ``jobs_done[15:0]``, ``job_errors[15:0]``, ``fill_errors[15:0]``
     - in
     - Core-domain counters, read as they stand

``clk_ctl`` and ``clk_core`` are timed as related clocks, so these signals need no synchronizer. ``table_data`` and ``bank_valid`` are sampled by ``bpr_job`` at a core edge that is also a ``ctl`` edge or the one after it, with one full core cycle for the path.

Interpolator, ``bpr_interp``
----------------------------

One for each list. It reads one window row a cycle, aligns the 15-sample span of a stripe, filters horizontally and keeps the last eight filtered rows for the vertical filter.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``test_enable``
     - in
     - For the clock gates
   * - ``cmd_valid``
     - in
     - Fetch one row this cycle
   * - ``cmd_row[5:0]``
     - in
     - Window row, modulo 64
   * - ``cmd_col[5:0]``
     - in
     - First column of the span, modulo 64: ``xi + 8 * stripe - 3``
   * - ``cmd_xfrac[1:0]``, ``cmd_yfrac[1:0]``
     - in
     - Phases of the evaluation
   * - ``cmd_long``
     - in
     - The stripe has seven warm-up rows (some list of the evaluation has a vertical fraction)
   * - ``cmd_emit``
     - in
     - This row completes an output row
   * - ``cmd_buffer``, ``cmd_parity``
     - in
     - Window buffer and field parity
   * - ``cmd_tag[TAG_W-1:0]``
     - in
     - Carried to ``pred_tag`` for an emitting row
   * - ``win_rd_en``, ``win_rd_buffer``, ``win_rd_parity``, ``win_rd_row[5:0]``
     - out
     - To ``bpr_win``, passed straight from ``cmd_*``
   * - ``win_rd_data[511:0]``
     - in
     - From ``bpr_win``
   * - ``pred_valid``, ``pred_data[ROW_W*PRED_W-1:0]``, ``pred_tag[TAG_W-1:0]``
     - out
     - One predicted row, sample ``n`` at ``[PRED_W*n +: PRED_W]``, signed, at 14-bit precision

For a command with ``cmd_emit`` at cycle ``t``, ``pred_valid`` is 1 at cycle ``t + INTERP_LATENCY`` and at no other time. The span holds columns ``cmd_col + j`` (modulo 64) for ``j`` = 0 to 14, taken across the two banks. The horizontal result ``h[n]`` is the 8-tap filter over span ``n`` to ``n + 7`` for ``xfrac`` not 0, and ``span[n + 3] << 6`` for ``xfrac`` 0 (16 bits signed). The row history holds the last eight ``h`` rows of this interpolator's commands, oldest first. The output is the 8-tap filter over the history shifted right by 6 (arithmetic) for ``yfrac`` not 0; history row 3 for ``yfrac`` 0 with ``cmd_long``; and history row 7 (the newest) for ``yfrac`` 0 without ``cmd_long``.

Sequence of commands for one stripe: with ``cmd_long``, rows ``yi - 3`` to ``yi + H + 3`` (``H + 7`` commands, ``cmd_emit`` on the last ``H``); without, rows ``yi`` to ``yi + H - 1``, each emitting. Commands of successive stripes and evaluations follow back to back.

Cost engine, ``bpr_cost``
-------------------------

One for each list. It forms the uni prediction (or, in engine 0, the bi average with the other list), the residual against the source row, the 8 x 8 Hadamard transform of each tile as its rows arrive, and the cost.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``test_enable``
     - in
     - For the clock gates
   * - ``pred_valid``, ``pred_own``, ``pred_other``, ``pred_tag``
     - in
     - Rows from this list's interpolator and the other one's, in the same cycle
   * - ``src_data[63:0]``
     - in
     - The source row of 8 samples, valid in the same cycle as ``pred_valid``
   * - ``cost_valid``, ``cost_eval[TAG_EVAL_W-1:0]``, ``cost_value[COST_W-1:0]``
     - out
     - Cost of one evaluation

Rows with ``TAG_COST`` 0 are ignored. ``TAG_FIRST`` marks an evaluation's first row, where ``TAG_BI``, ``TAG_RATE`` and ``TAG_LAMBDA`` are taken. Every 8 rows complete a tile. For the row with ``TAG_LAST`` at cycle ``t``, ``cost_valid`` is 1 at cycle ``t + COST_LATENCY`` with the evaluation number from the tag. Rows of the next evaluation may follow the last row directly.

Sequencer and control
---------------------

``bpr_job`` registers the job port, holds two job contexts, copies the table bank at beat 1, checks the shape, bank and kind, and holds beat 7 for the hand-over. ``bpr_scale`` scales the temporal candidate and the two predictors from beat 1 on, with its two multiplies (``tb * tx`` and ``f * mv``) each in two stages. ``bpr_seq`` runs the evaluation order, checks availability, drives both interpolators' commands and the source reads (issued so that the data meets ``pred_valid``), and computes the rate of each evaluation. ``bpr_decide`` takes the costs, keeps the best positions and merge candidate, selects the next centre and forms the result. ``bpr_result`` sends the two result beats through a skid buffer. Jobs in flight, ``JOBS_DONE`` and ``JOB_ERRORS`` are counted here. The top, ``goral_bpr``, connects the units and registers nothing of its own.

Latency bounds
--------------

Two assertions hold the latency bounds. ``goral_bpr`` checks that the first window read of a job comes at most 9 cycles after the transfer of its descriptor's beat 7, and ``bpr_seq`` checks that the next centre is registered (or the bi pair is chosen) at most 11 cycles after the ``pred_valid`` of the last row of a refinement position's evaluation. ``bpr_seq`` also keeps an older, looser check of the first bound, counted from ``job_start``.
