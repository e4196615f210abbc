goral-bpr interface
===================

goral-bpr takes window sets and source blocks on its fill port and descriptors on its job port, and returns one result for every descriptor, in descriptor order. A descriptor asks for the best prediction of one block: uni-L0, uni-L1, bi, or one of up to five merge candidates. Software writes the candidate-scaling tables over AXI4-Lite. This document gives everything that can be seen at the ports, so that a testbench can be written from it alone.

All numbers are decimal unless written with ``0x``. Bit ranges are ``[msb:lsb]``. Signed fields are two's complement. Reserved bits are written as zero by senders and ignored by goral-bpr, and goral-bpr drives them to zero.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.125 GHz
   * - ``clk_ctl``
     - in
     - 1
     -
     - Register clock, 562.5 MHz, divided from ``clk_core`` at the top. Its rising edges coincide with every other rising edge of ``clk_core``.
   * - ``rst_core_n``
     - in
     - 1
     - core
     - Core reset, active low, synchronous
   * - ``rst_ctl_n``
     - in
     - 1
     - ctl
     - Register reset, active low, synchronous
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - in, out, in
     - 1, 1, 128
     - core
     - Fill port
   * - ``job_valid``, ``job_ready``, ``job_data``
     - in, out, in
     - 1, 1, 128
     - core
     - Job port
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 128
     - core
     - Result port
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``
     - in, out, in
     - 1, 1, 12
     - ctl
     - AXI4-Lite write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``, ``s_axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ctl
     - AXI4-Lite write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - ctl
     - AXI4-Lite write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``
     - in, out, in
     - 1, 1, 12
     - ctl
     - AXI4-Lite read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ctl
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable. Held at 0 in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - Scan chain inputs and outputs. They are stitched by the layout flow. ``scan_out`` reads 0 in the RTL, and in the layout each bit follows the last flop of its chain, so in functional operation its value has no meaning.

Every transfer on the fill, job and result ports happens at a rising edge of ``clk_core`` where both valid and ready are 1. A sender holds valid and data stable until the transfer. goral-bpr never makes its valid depend on its ready input. The fill and job ports have no ordering between each other.

Fill port
---------

The fill port carries items. Every item is a header beat followed by its payload beats, back to back in the beat order (valid may drop between beats). There is no other framing, so the sender and goral-bpr must agree on the beat count. A core reset returns both to the start of an item.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[7:0]``
     - ``kind``
     - ``0x57`` window set (1,024 payload beats), ``0x53`` source block (128 payload beats)
   * - ``[8]``
     - ``buffer``
     - Buffer to be written, 0 or 1
   * - ``[31:16]``
     - ``tag``
     - The item's tag, which descriptors name

A header with any other ``kind`` is consumed as one beat, has no payload, and adds one to ``FILL_ERRORS``. The next beat is taken as a header.

Window set payload
~~~~~~~~~~~~~~~~~~

A window set holds four reference fields of 64 x 64 luma samples: field 0 is the L0 field of the same parity as the current field, 1 the L0 field of opposite parity, 2 the L1 field of same parity and 3 the L1 field of opposite parity. Payload beat ``n`` (0 to 1,023) holds field ``n / 256``, row ``(n / 4) % 64``, columns ``16 * (n % 4)`` to ``16 * (n % 4) + 15``. Sample ``k`` of the beat (column ``16 * (n % 4) + k``) is at bits ``[8k+7:8k]``, unsigned.

Source block payload
~~~~~~~~~~~~~~~~~~~~

A source block holds 32 x 32 luma samples of the block to be coded. Payload beat ``n`` (0 to 127) holds row ``n / 4``, columns ``8 * (n % 4)`` to ``8 * (n % 4) + 7``, sample ``k`` at bits ``[8k+7:8k]``. Bits ``[127:64]`` are ignored. A smaller block uses rows 0 to height - 1 and columns 0 to width - 1 of the block.

Buffers
~~~~~~~

There are two window buffers and two source buffers. Each buffer is empty, filling or full. A header is always accepted. Its first payload beat is accepted only once the buffer that the header names is empty. ``fill_ready`` is 0 until then, and 1 from the edge that empties the buffer. The buffer is then filling. Once the last word is written, a window buffer becomes full with its tag three cycles after its last payload beat is accepted, and a source buffer two cycles after, so a hand-over that needs the item can come from the fifth or the fourth edge after that beat. The other payload beats are accepted at one beat a cycle.

A window buffer is emptied at the edge after the hand-over of a later job that moves to the other window buffer, and both are emptied together for a descriptor after a ``WINDOW_TAG`` whose set comes after both (see the job hand-over below). An empty or filling window buffer holds no set, whatever tag it last held. A source buffer is emptied at the edge after the transfer of the last beat of the result of the job that used it.

The sender is expected to alternate buffers, 0 first, for each kind of item, and to send window sets and source blocks in the order that the jobs use them, so that no item that only later jobs use comes ahead of an item that an earlier job uses. The one exception is a window set sent early into an empty window buffer, such as set B right after set A, which may come ahead of the source blocks of earlier jobs. A window set's tag must differ from those of the two sets before it, so that after a descriptor with a wrong ``window_tag`` a tag held in the current buffer always names the set in it. A sender without errors names every window set in at least one descriptor, but a set whose only descriptor carries a wrong ``window_tag`` is still released (see the job hand-over below).

Job port
--------

A descriptor is eight beats: a header, three payload beats and four spatial merge candidates.

Beat 0, header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[7:0]``
     - ``kind``
     - ``0x4A``. Any other value gives a result with status ``FORMAT``.
   * - ``[31:16]``
     - ``tag``
     - Returned in the result
   * - ``[47:32]``
     - ``window_tag``
     - Tag of the window set that the job reads
   * - ``[63:48]``
     - ``source_tag``
     - Tag of the source block that the job codes

Beat 1, table bank and temporal candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[2:0]``
     - ``bank``
     - Scaling table bank. Its four entries are copied one cycle after this beat is transferred.
   * - ``[3]``
     - ``tmvp_valid``
     - The temporal merge candidate is present
   * - ``[6:4]``
     - ``tmvp_index``
     - Its merge index, 0 to 4
   * - ``[8:7]``
     - ``tmvp_dir``
     - Its prediction direction: 1 L0, 2 L1, 3 bi. 0 is taken as not present.
   * - ``[31:16]``, ``[47:32]``
     - ``mvcol_x``, ``mvcol_y``
     - The collocated vector, signed, quarter samples
   * - ``[49:48]``
     - ``entry_tmvp_l0``
     - Table entry that scales ``mvcol`` for L0
   * - ``[51:50]``
     - ``entry_tmvp_l1``
     - Table entry that scales ``mvcol`` for L1
   * - ``[53:52]``
     - ``entry_mvp_l0``
     - Table entry that scales ``mvp_l0``
   * - ``[55:54]``
     - ``entry_mvp_l1``
     - Table entry that scales ``mvp_l1``
   * - ``[79:64]``, ``[95:80]``
     - ``mvp_l0_x``, ``mvp_l0_y``
     - L0 vector predictor before scaling, signed, quarter samples
   * - ``[111:96]``, ``[127:112]``
     - ``mvp_l1_x``, ``mvp_l1_y``
     - L1 vector predictor before scaling

The temporal candidate uses reference index 0 in each list that it predicts from.

Beat 2, block
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[15:0]``, ``[31:16]``
     - ``block_x``, ``block_y``
     - Block position in the field, unsigned, samples
   * - ``[37:32]``
     - ``width``
     - Block width in samples, 0 to 63
   * - ``[45:40]``
     - ``height``
     - Block height in samples, 0 to 63
   * - ``[63:48]``
     - ``lambda``
     - Rate weight, unsigned, 8 fractional bits
   * - ``[79:64]``, ``[95:80]``
     - ``window_x``, ``window_y``
     - Position of window column 0 and row 0 in the field, signed, samples
   * - ``[98:96]``
     - ``ref_l0``
     - L0 reference index of the upstream vector
   * - ``[102:100]``
     - ``ref_l1``
     - L1 reference index of the upstream vector

Beat 3, upstream vectors and reference map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[15:0]``, ``[31:16]``
     - ``mv_l0_x``, ``mv_l0_y``
     - Upstream L0 vector, signed, quarter samples. Its two low bits are ignored, so the centre is an integer position.
   * - ``[47:32]``, ``[63:48]``
     - ``mv_l1_x``, ``mv_l1_y``
     - Upstream L1 vector, the same way
   * - ``[79:64]``
     - ``map_l0``
     - Two bits for each L0 reference index ``r`` at ``[65+2r:64+2r]``: bit 0 says the reference is in the window set, bit 1 gives its parity (0 same, 1 opposite)
   * - ``[95:80]``
     - ``map_l1``
     - The same for L1 at ``[81+2r:80+2r]``

Beats 4 to 7, spatial merge candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beat ``4 + s`` holds spatial candidate ``s``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[0]``
     - ``valid``
     - The candidate is present
   * - ``[3:1]``
     - ``index``
     - Its merge index, 0 to 4
   * - ``[5:4]``
     - ``dir``
     - 1 L0, 2 L1, 3 bi. 0 is taken as not present.
   * - ``[8:6]``, ``[11:9]``
     - ``ref_l0``, ``ref_l1``
     - Reference indices
   * - ``[31:16]``, ``[47:32]``
     - ``mv_l0_x``, ``mv_l0_y``
     - L0 vector, signed, quarter samples
   * - ``[63:48]``, ``[79:64]``
     - ``mv_l1_x``, ``mv_l1_y``
     - L1 vector

A vector or reference index of a list that the direction does not use is ignored.

Job flow control and hand-over
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

goral-bpr holds one running job and takes in the next descriptor beside it. Beats 0 to 6 are accepted as they come, once the previous descriptor's last beat has been accepted. ``job_ready`` is 0 for beat 7 until all of the following hold, and beat 7 is then accepted as soon as it is offered:

- the previous job no longer needs the interpolators (it has issued its last window read, at the latest when its result is first offered), so that this job's first window read can follow within 9 cycles
- the current window buffer holds ``window_tag``, or the other window buffer is full (with any tag), unless the previous descriptor was handed over without its ``window_tag``, no release has followed, and neither buffer holds this one's (below), or both source buffers are full with blocks that no job has taken. With no current buffer after a core reset, either window buffer must be full instead.
- the next source buffer in turn (buffer 0 after reset, then alternating) is full with a block that no earlier job has taken (a taken buffer stays full until it is released after its job's result, and must then be filled again)

While the other window buffer is not yet full, a descriptor whose set neither buffer holds therefore waits until the other buffer is full, because the fill and job ports have no ordering and its set may still be on its way. It waits no longer once the source block of the job after it is in (both source buffers full and neither taken), because its set would have come ahead of that block. Its ``window_tag`` is then wrong, and it is handed over at once.

The transfer of beat 7 is the hand-over. A job whose ``window_tag`` the current window buffer holds stays on it. Otherwise, if the other window buffer is full and holds ``window_tag``, the job moves to it, which releases the previously current buffer, and the other buffer becomes current. Otherwise no window buffer moves or is released, and the result has status ``WINDOW_TAG``. The first job after a core reset has no current buffer, and takes the full buffer, buffer 0 if both are full. The job takes the next source buffer in turn.

Every descriptor passes through the hand-over, including one that will get an error result, so that one bad descriptor costs only its own result.

A descriptor that is handed over on a window buffer without its ``window_tag`` gets ``WINDOW_TAG``, unless a lower code applies, and releases nothing, because later jobs may still need either set. This includes a descriptor handed over on an empty or filling buffer, which holds no set. The descriptor after it settles the matter. If both window buffers are full and neither holds its ``window_tag``, its beat 7 waits. Once the header of a window set for the current buffer has been accepted at the fill port and waits for that buffer, while the source buffer after this descriptor's own is empty or full with a block that a job has taken, the waiting set was sent ahead of the next job's source block, so the descriptor names that set or a later one, and both window buffers are released. This happens at the first edge at which all of this holds, beats 0 to 6 of that descriptor have been accepted, the last of them at least two edges before, beat 7 has not, and the previous job no longer needs the interpolators. A source block counts here from the edge at which its first payload beat is accepted, because a header can follow its last beat before the block is full. The current buffer stays current and the waiting set fills it. Beat 7 then waits under the conditions above, so the descriptor is handed over once its set is in the current buffer. If instead the next job's source block comes first, no buffer is released, and once both source buffers are full with blocks that no job has taken, its ``window_tag`` is wrong too (above) and it is handed over at once with ``WINDOW_TAG``.

For example, with set A current in buffer 0 and set B full in buffer 1, a descriptor meant for B whose ``window_tag`` no set carries gets ``WINDOW_TAG``. If the next descriptor names set C, C's header waits at the fill port for buffer 0, both buffers are released, C enters buffer 0, and that descriptor and later ones on C end with status ``OK``. If the next descriptor carries a wrong ``window_tag`` as well and the jobs after it use A or B, the source block of the job after it comes in before any set for buffer 0. That descriptor then gets ``WINDOW_TAG`` without a release, and later descriptors on A or B end with status ``OK``. Two bad descriptors in a row thus cost their two results.

A set that no descriptor names at all costs the result of the first descriptor on the set after it, which gets ``WINDOW_TAG``.

Result port
-----------

A result is two beats, and results come in descriptor order.

Result beat 0
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[7:0]``
     - ``kind``
     - ``0x52``
   * - ``[15:8]``
     - ``status``
     - See the table of statuses
   * - ``[31:16]``
     - ``tag``
     - The descriptor's tag
   * - ``[33:32]``
     - ``mode``
     - 0 merge, 1 uni-L0, 2 uni-L1, 3 bi
   * - ``[36:34]``
     - ``merge_index``
     - Merge index of the chosen candidate for mode 0, otherwise 0
   * - ``[39:37]``, ``[42:40]``
     - ``ref_l0``, ``ref_l1``
     - Reference indices of the chosen prediction
   * - ``[63:48]``, ``[79:64]``
     - ``mv_l0_x``, ``mv_l0_y``
     - Chosen L0 vector, quarter samples
   * - ``[95:80]``, ``[111:96]``
     - ``mv_l1_x``, ``mv_l1_y``
     - Chosen L1 vector

Fields of a list that the chosen prediction does not use are zero. With a status other than ``OK``, only ``kind``, ``status`` and ``tag`` are non-zero.

Result beat 1
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[31:0]``
     - ``cost_merge``
     - Cost of the best merge candidate
   * - ``[63:32]``
     - ``cost_l0``
     - Cost of the best L0 position
   * - ``[95:64]``
     - ``cost_l1``
     - Cost of the best L1 position
   * - ``[127:96]``
     - ``cost_bi``
     - Cost of the bi pair

A mode that has no available evaluation reads ``0xFFFFFFFF``. With a status other than ``OK`` the beat is zero.

Statuses
~~~~~~~~

Where several apply, the lowest code is given.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - ``OK``
     -
   * - 1
     - ``FORMAT``
     - Header ``kind`` is not ``0x4A``
   * - 2
     - ``SHAPE``
     - ``width`` or ``height`` is not 8, 16, 24 or 32
   * - 3
     - ``BANK``
     - The named table bank was not valid when it was copied
   * - 4
     - ``WINDOW_TAG``
     - After the hand-over, the current window buffer's tag differs from ``window_tag``
   * - 5
     - ``SOURCE_TAG``
     - The source buffer taken differs in tag from ``source_tag``
   * - 6
     - ``NO_CANDIDATE``
     - No mode has an available evaluation

Registers
---------

The registers are reached over AXI4-Lite on ``clk_ctl``. Addresses are byte addresses of 32-bit words, and the two low bits are ignored. A write needs both the address and the data: ``s_axil_awready`` and ``s_axil_wready`` are asserted together, in the cycle after both valids are seen, and the write takes effect at that edge. ``s_axil_wstrb`` is ignored, so every write is a whole word. One write and one read may be outstanding at a time, each answered with ``OKAY`` (0). ``s_axil_arready`` is 1 while no read is outstanding. Read data is taken at the edge after the read address is transferred, so a write that takes effect at that same edge is not seen by the read. ``s_axil_bvalid`` rises at the edge at which the write takes effect, and ``s_axil_rvalid`` at the edge that takes the read data. A read of an address not listed returns 0, and a write to it has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x42505231``
     - Identifies the unit
   * - ``0x004``
     - ``BANK_VALID``
     - RW
     - 0
     - Bit ``b`` says table bank ``b`` may be named by descriptors, ``[7:0]``
   * - ``0x008``
     - ``BANK_BUSY``
     - RO
     - 0
     - Nibble ``b`` (``[4b+3:4b]``) counts the jobs in flight that named bank ``b``
   * - ``0x00C``
     - ``JOBS_DONE``
     - RO
     - 0
     - Results transferred since the last core reset, ``[15:0]``, wrapping
   * - ``0x010``
     - ``JOB_ERRORS``
     - RO
     - 0
     - Results with a status other than ``OK`` since the last core reset, ``[15:0]``, wrapping
   * - ``0x014``
     - ``FILL_ERRORS``
     - RO
     - 0
     - Fill headers of unknown kind since the last core reset, ``[15:0]``, wrapping
   * - ``0x100 + 16b + 4e``
     - ``TABLE[b][e]``
     - RW
     - 0
     - Scaling entry ``e`` (0 to 3) of bank ``b`` (0 to 7): ``tx`` at ``[15:0]``, ``tb`` at ``[23:16]``, both signed

Every descriptor, including one that gets an error result, is in flight for its bank from its bank copy until the transfer of the last beat of its result. The counters change one cycle after the transfer that moves them: beat 1 of a descriptor raises ``BANK_BUSY``, and beat 1 of a result lowers it and counts the result in ``JOBS_DONE`` (and in ``JOB_ERRORS`` for a status other than ``OK``).

Software clears a bank's ``BANK_VALID`` bit before its first entry write and sets it after the last, and rewrites a bank only after the results of every descriptor that names it with the old entries have been transferred. A descriptor that copies the bank while its bit is clear gets status ``BANK``. The order between a table write and a descriptor's beat 1 is free: the job copies the four entries and the valid bit as they stand in the registers at the first ``clk_core`` edge after the one that transfers beat 1 (the port is registered). A write that updates the register at that copy edge or later never reaches the job, and one that updates it at an earlier edge does.

For a reference of distance ``td`` (clipped to -128 to 127) scaled to a target distance ``tb`` (also clipped), software writes ``tx = (16384 + (|td| >> 1)) / td`` (integer division truncating toward zero) and ``tb``. Where H.265 takes a vector unscaled (equal distances, or a long-term reference), software writes ``tx = 16384`` and ``tb = 1``, which gives ``f = 256`` and leaves every vector unchanged.

Function
--------

The function is defined by reference to ITU-T H.265, *High efficiency video coding*, for 8-bit luma. Each job is worked as below, and the result is the same however the hardware schedules it.

Positions and availability
~~~~~~~~~~~~~~~~~~~~~~~~~~

A vector ``mv`` of list ``X`` with reference index ``r`` is available when bit 0 of ``map_X`` for ``r`` is 1 and its support lies inside the window. The window field is field ``2X + p``, with ``p`` bit 1 of ``map_X`` for ``r``. With ``W`` and ``H`` the block size,

- ``qx = 4 * (block_x - window_x) + mv_x`` and ``qy = 4 * (block_y - window_y) + mv_y``, computed without overflow
- ``xi = qx >> 2`` (arithmetic), ``xf = qx & 3``, and the same for ``y``
- horizontally, with ``xf = 0`` the support is columns ``xi`` to ``xi + W - 1``, otherwise ``xi - 3`` to ``xi + W + 3``; vertically the same with ``yf``, rows and ``H``
- the support must lie within 0 to 63 in both directions

A refinement position (steps 3, 4 and 6 below) whose vector has a component outside -32,768 to 32,767 is not available. A merge candidate or a bi pair is available when every list it uses is.

Prediction
~~~~~~~~~~

Sample prediction follows the luma sample interpolation of H.265 clause 8.5.3.3.3.1, with ``shift1 = 0``, ``shift2 = 6`` and ``shift3 = 6``, on the window field's samples. The filter taps for fraction 1, 2 and 3 are (-1, 4, -10, 58, 17, -5, 1, 0), (-1, 4, -11, 40, 40, -11, 4, -1) and (0, 1, -5, 17, 58, -10, 4, -1), applied at offsets -3 to +4. An intermediate is never clipped. A uni prediction is ``clip(0, 255, (p + 32) >> 6)`` and a bi prediction ``clip(0, 255, (p0 + p1 + 64) >> 7)``, as in the default weighted sample prediction of clause 8.5.3.3.4.2.

Cost
~~~~

The distortion of a prediction is the sum, over the block's 8 x 8 tiles, of ``(S + 2) >> 2``, where ``S`` is the sum of the absolute values of ``T * D * T``, ``D`` is the tile's residual (source minus prediction) and ``T`` is the 8 x 8 Hadamard matrix in natural order (``T[i][j] = (-1)^popcount(i & j)``).

The rate in bits is:

- merge candidate with merge index ``m``: ``m + 1`` for ``m`` up to 3, and 4 for ``m = 4``
- uni position ``v`` of list ``X``: ``b(v_x - pmv_x) + b(v_y - pmv_y) + 2``
- bi pair ``(v0, v1)``: ``b`` of the four vector differences, plus 3

Here ``pmv_X`` is the scaled predictor of list ``X``, and ``b(0) = 1`` and ``b(d) = 2 * floor(log2(|d|)) + 3`` otherwise. The cost is ``distortion + ((lambda * rate + 128) >> 8)``.

Candidate scaling
~~~~~~~~~~~~~~~~~

A vector ``mv`` is scaled with a table entry ``(tx, tb)`` as in H.265 clauses 8.5.3.2.7 and 8.5.3.2.8, one component at a time:

- ``f = clip(-4096, 4095, (tb * tx + 32) >> 6)``
- ``mv' = clip(-32768, 32767, sign(f * mv) * ((|f * mv| + 127) >> 8))``

The temporal candidate's L0 vector is ``mvcol`` scaled by entry ``entry_tmvp_l0``, and its L1 vector by ``entry_tmvp_l1``, with reference index 0 in both lists. ``pmv_l0`` is ``mvp_l0`` scaled by ``entry_mvp_l0``, and ``pmv_l1`` the same for L1. The entries are those copied after beat 1.

Evaluation order
~~~~~~~~~~~~~~~~

1. The temporal candidate, if present and available.
2. Spatial candidates 0 to 3 in turn, each if present and available. A candidate whose direction, used reference indices and used vectors equal those of a candidate already evaluated is skipped.
3. The centre of each list: ``c_X = (mv_X_x & ~3, mv_X_y & ~3)`` with reference index ``ref_X``.
4. The half ring around each centre: ``c_X + d`` for ``d`` = (-2, -2), (0, -2), (2, -2), (-2, 0), (2, 0), (-2, 2), (0, 2), (2, 2), in that order.
5. The best half position ``h_X``: the lowest uni cost among the available positions of steps 3 and 4, the earliest in that order on a tie.
6. The quarter cross around ``h_X``: ``h_X + d`` for ``d`` = (0, -1), (-1, 0), (1, 0), (0, 1).
7. The best position ``q_X``: the lowest uni cost among ``h_X`` and the available positions of step 6, ``h_X`` first and then that order on a tie.
8. The bi pair ``(q_0, q_1)``, if both lists have an available position.

Decision
~~~~~~~~

The best merge candidate is the one of lowest cost, the lowest merge index on a tie, and the earlier in evaluation order on a further tie. Uni-L0 is ``q_0`` with its cost and uni-L1 ``q_1``. The result's mode is the one of lowest cost, in the order merge, uni-L0, uni-L1, bi on a tie. If no mode is available, the status is ``NO_CANDIDATE``.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With an 8-sample row per cycle, an evaluation takes ``W / 8`` stripes of ``H`` rows, or ``H + 7`` rows where a list it reads has a vertical fraction. A 32 x 32 job with five merge candidates takes about 3,000 cycles. From the transfer of a descriptor's last beat to the first window read of the job there are at most 9 cycles, and from the last predicted row of a refinement position to the selection of the next centre at most 11 cycles. These are internal bounds, held by assertions in the RTL.

Resets
------

Each reset is synchronous and active low. Let edge ``A`` be the first rising edge of the reset's clock at which the reset input is sampled 0, and edge ``B`` the first later edge at which it is sampled 1. ``rst_core_n`` also resets the neighbour's result receiver, and ``rst_ctl_n`` the AXI4-Lite master, so an item, result or transaction cut by a reset, a transfer at edge ``A`` included, is dropped at both ends.

Core reset
~~~~~~~~~~

- ``fill_ready``, ``job_ready`` and ``res_valid`` are 0 after edge ``A``, and stay 0 until edge ``B + 2``. From the cycle after edge ``B + 2``, ``fill_ready`` and ``job_ready`` are 1 (nothing is held), so a transfer can take place at edge ``B + 3``.
- Fill items, descriptors and results in flight are dropped. Both window buffers and both source buffers are empty, there is no current window buffer, and the next source buffer is 0. Each port expects a header next.
- ``BANK_BUSY``, ``JOBS_DONE``, ``JOB_ERRORS`` and ``FILL_ERRORS`` read 0 from edge ``B + 2`` on, and any value from edge ``A`` until then. ``BANK_VALID`` and the table keep their values.
- A core reset alone leaves the AXI4-Lite port working.

Register reset
~~~~~~~~~~~~~~

- ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are 0 after edge ``A`` and stay 0 until edge ``B + 2``, counted in ``clk_ctl`` edges. A transfer can take place at edge ``B + 3``. A write or read in progress is dropped without a response.
- ``BANK_VALID`` and the table are cleared at ``clk_ctl`` edge ``A + 1``, and a bank copy at that edge or earlier takes them as they stand.
- Jobs that have copied their bank complete with the entries they copied. A descriptor that copies its bank while ``BANK_VALID`` is 0 for that bank gets status ``BANK``.
- A register reset alone leaves the fill, job and result ports working.
