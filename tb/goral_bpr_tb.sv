`timescale 1ns/1ps

// Self-checking top-level testbench of goral-bpr
module goral_bpr_tb;
  import bpr_model_pkg::*;
  import bpr_stimulus_pkg::*;

  // Clocks: ctl rises on every other rising edge of core, and cycle counts core edges
  real period_ns;
  longint cycle;
  real high_ns;
  real low_ns;
  logic clk_core;
  logic clk_ctl;

  initial begin
    clk_core = 1'b0;
    clk_ctl = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    cycle = 0;
    forever begin
      #(low_ns);
      cycle++;
      clk_core = 1'b1;
      clk_ctl = !clk_ctl;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // Device under test
  logic rst_core_n;
  logic rst_ctl_n;
  logic fill_valid;
  logic fill_ready;
  logic [127:0] fill_data;
  logic job_valid;
  logic job_ready;
  logic [127:0] job_data;
  logic res_valid;
  logic res_ready;
  logic [127:0] res_data;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  goral_bpr dut (
    .clk_core(clk_core),
    .clk_ctl(clk_ctl),
    .rst_core_n(rst_core_n),
    .rst_ctl_n(rst_ctl_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  int seed;
  bpr_random stimulus_random = new(1);
  bpr_random drive_random = new(2);
  bpr_port_model port = new();
  bpr_traffic traffic = new(stimulus_random);
  longint cycle_limit;
  string sequence_name;
  bit failed;
  bit verbose;

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL: %s", message);
      $display("  test %s, seed %0d, cycle %0d, time %0t", test_name, seed, cycle, $time);
      if (sequence_name != "")
        $display("  sequence %s", sequence_name);
    end
    failed = 1;
    $finish;
  endfunction

  //--------------------------------------------------------------------------
  // Drivers
  //--------------------------------------------------------------------------

  int fill_gap_percent;
  int job_gap_percent;
  longint fill_pause_at;
  longint fill_beats_sent;
  bit fill_flush;
  bit job_flush;
  bit res_flush;
  bit res_driver_beat;
  int job_pause_before;
  int job_beat_index;
  longint job_release_cycle;

  int res_ready_percent;
  bit res_hold;
  int res_stall_after_first_beat;
  int res_stall_on_valid;
  int res_stall_count;
  bit res_stall_armed;

  // Port inputs change 50 ps after the edge. Nonblocking writes at the edge
  // itself race a gate-level netlist whose registers are clocked through the
  // tree's buffers, which in a zero-delay simulation then take the new value.
  localparam real DRIVE_DELAY = 0.05;

  // Fill port, one beat a cycle unless a gap is drawn or a pause is set
  always @(posedge clk_core) begin
    if (fill_valid && fill_ready) begin
      void'(traffic.fill_queue.pop_front());
      fill_beats_sent++;
    end
    if (fill_flush) begin
      traffic.fill_queue.delete();
      fill_flush = 0;
      fill_valid <= #(DRIVE_DELAY) 1'b0;
    end else if (!fill_valid || fill_ready) begin
      if (traffic.fill_queue.size() > 0 && fill_beats_sent != fill_pause_at && !drive_random.chance(fill_gap_percent)) begin
        fill_valid <= #(DRIVE_DELAY) 1'b1;
        fill_data <= #(DRIVE_DELAY) traffic.fill_queue[0];
      end else begin
        fill_valid <= #(DRIVE_DELAY) 1'b0;
        fill_data <= #(DRIVE_DELAY) drive_random.wide();
      end
    end
  end

  // Job port, with an optional pause before one beat of every descriptor
  always @(posedge clk_core) begin
    if (job_valid && job_ready) begin
      void'(traffic.job_queue.pop_front());
      job_beat_index = (job_beat_index + 1) % 8;
    end
    if (job_flush) begin
      traffic.job_queue.delete();
      job_flush = 0;
      job_beat_index = 0;
      job_valid <= #(DRIVE_DELAY) 1'b0;
    end else if (!job_valid || job_ready) begin
      if (traffic.job_queue.size() > 0 && (job_beat_index != job_pause_before || cycle >= job_release_cycle)
          && !drive_random.chance(job_gap_percent)) begin
        job_valid <= #(DRIVE_DELAY) 1'b1;
        job_data <= #(DRIVE_DELAY) traffic.job_queue[0];
      end else begin
        job_valid <= #(DRIVE_DELAY) 1'b0;
        job_data <= #(DRIVE_DELAY) drive_random.wide();
      end
    end
  end

  // Result port back-pressure
  always @(posedge clk_core) begin
    bit ready;
    ready = drive_random.chance(res_ready_percent);
    if (res_valid && res_ready) begin
      res_driver_beat = !res_driver_beat;
      if (res_driver_beat && res_stall_after_first_beat > 0)
        res_stall_count = res_stall_after_first_beat;
    end
    if (res_flush) begin
      res_flush = 0;
      res_driver_beat = 0;
      res_stall_count = 0;
    end
    if (res_valid && !res_stall_armed && res_stall_on_valid > 0) begin
      res_stall_count = res_stall_on_valid;
      res_stall_armed = 1;
    end
    if (!res_valid)
      res_stall_armed = 0;
    if (res_stall_count > 0) begin
      res_stall_count--;
      ready = 0;
    end
    if (res_hold)
      ready = 0;
    res_ready <= #(DRIVE_DELAY) ready;
  end

  //--------------------------------------------------------------------------
  // Monitor
  //--------------------------------------------------------------------------

  // Core reset sequencing, edges A and B as in the interface
  bit core_started;
  bit core_in_reset;
  bit core_quiet;
  int core_release;
  int core_epoch;
  longint core_edge_b;
  longint first_fill_after_reset;
  longint first_job_after_reset;

  bit ctl_started;
  bit ctl_in_reset;
  bit ctl_quiet;
  int ctl_release;
  int ctl_epoch;
  bit ctl_settle_pending;
  longint ctl_edge_b;
  longint first_write_after_reset;
  longint first_read_after_reset;

  // Previous core sample
  bit last_res_valid;
  bit last_res_ready;
  logic [127:0] last_res_data;
  bit last_core_reset;
  longint payload_wait;
  longint beat7_wait;

  // Counters and statistics
  longint result_cycles [$];
  int fill_transfers;
  int job_transfers;
  int result_transfers;
  int beat7_window_waits;
  int beat7_source_waits;
  int beat7_stalls;
  longint last_beat1_cycle;
  int same_edge_writes;
  longint last_progress;

  // Register reads: the values the register could have held during the read
  bit counters_unknown;
  logic [31:0] counter_history [6][4];
  bit unknown_history [6];
  bit write_outstanding;
  bit read_outstanding;
  int read_address;
  logic [31:0] read_candidates [$];
  bit read_unknown;
  int reads_checked;
  int writes_seen;

  // Previous ctl sample
  bit last_awvalid;
  bit last_wvalid;
  bit last_bvalid;
  bit last_bready;
  bit last_rvalid;
  bit last_rready;
  logic [31:0] last_rdata;
  bit last_write_handshake;
  bit last_write_outstanding;
  bit last_ctl_normal;

  function automatic bit counter_address(int address);
    int word;
    word = address & 'hFFC;
    return word == 'h008 || word == 'h00C || word == 'h010 || word == 'h014;
  endfunction

  function automatic void add_candidate(logic [31:0] value);
    foreach (read_candidates[index])
      if (read_candidates[index] == value)
        return;
    read_candidates.push_back(value);
  endfunction

  function automatic void record_counters();
    for (int age = 5; age > 0; age--) begin
      counter_history[age] = counter_history[age - 1];
      unknown_history[age] = unknown_history[age - 1];
    end
    for (int index = 0; index < 4; index++)
      counter_history[0][index] = port.register_value('h008 + 4 * index);
    unknown_history[0] = counters_unknown;
    if (read_outstanding) begin
      add_candidate(port.register_value(read_address));
      if (counters_unknown && counter_address(read_address))
        read_unknown = 1;
    end
  endfunction

  function automatic void core_edge();
    bit reset_sampled;
    bit fill_transfer;
    bit job_transfer;
    bit result_transfer;
    string message;
    reset_sampled = rst_core_n !== 1'b1;
    port.cycle = cycle;

    if (!core_started && !reset_sampled)
      return;

    if (!core_started) begin
      core_started = 1;
    end else if (core_quiet) begin
      if (fill_ready !== 1'b0 || job_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("core reset: fill_ready %b job_ready %b res_valid %b, all must be 0 from edge A to edge B + 2",
                       fill_ready, job_ready, res_valid));
    end else begin
      if ($isunknown(fill_ready) || $isunknown(job_ready) || $isunknown(res_valid))
        fail($sformatf("unknown control output: fill_ready %b job_ready %b res_valid %b", fill_ready, job_ready, res_valid));

      // Fill port rules
      if (port.fill_first_payload_blocked()) begin
        payload_wait = 0;
        if (fill_ready)
          fail($sformatf("fill_ready is 1 for the first payload beat while buffer %0d is not empty (window buffers %s %s with tags %0d %0d, no release of both possible yet)",
                         port.fill_buffer, port.window_state[0].name(), port.window_state[1].name(), port.window_tag[0], port.window_tag[1]));
      end else if (port.fill_first_payload_free()) begin
        payload_wait = 0;
      end else if (port.fill_first_payload_waiting()) begin
        payload_wait = fill_ready ? 0 : payload_wait + 1;
        if (payload_wait > port.fill_payload_slack())
          fail($sformatf("fill_ready still 0 for the first payload beat %0d cycles after buffer %0d was released",
                         payload_wait, port.fill_buffer));
      end else if (!fill_ready)
        fail(port.fill_expects_header() ? "fill_ready is 0 while a header is expected"
                                        : "fill_ready is 0 in the middle of a fill item");

      // Job port rules
      if (port.job_beat < 7) begin
        beat7_wait = 0;
        if (!job_ready)
          fail($sformatf("job_ready is 0 for descriptor beat %0d", port.job_beat));
      end else if (port.handover_blocked()) begin
        beat7_wait = 0;
        if (job_ready)
          fail($sformatf("job_ready is 1 for beat 7 of tag %0d while %s", port.job.tag, port.handover_reason()));
        if (job_valid) begin
          if (!port.window_present())
            beat7_window_waits++;
          else
            beat7_source_waits++;
        end
      end else if (port.expected.size() == 0) begin
        beat7_wait = job_ready ? 0 : beat7_wait + 1;
        if (beat7_wait > 16)
          fail($sformatf("job_ready still 0 for beat 7 of tag %0d although nothing else is in flight", port.job.tag));
      end else
        beat7_wait = 0;
      if (port.job_beat == 7 && job_valid && !job_ready)
        beat7_stalls++;

      // Result port rules
      if (res_valid && port.expected.size() == 0)
        fail($sformatf("res_valid with no descriptor handed over, data %032x", res_data));
      if (last_res_valid && !last_res_ready && !last_core_reset) begin
        if (!res_valid)
          fail("res_valid dropped before its transfer");
        else if (res_data !== last_res_data)
          fail($sformatf("res_data changed before its transfer: %032x then %032x", last_res_data, res_data));
      end
      if (res_valid && $isunknown(res_data))
        fail($sformatf("unknown bits in res_data %032x", res_data));

      // Transfers: every check sees the state before this edge
      if (res_valid)
        port.result_offered();
      fill_transfer = fill_valid && fill_ready;
      job_transfer = job_valid && job_ready;
      result_transfer = res_valid && res_ready;
      if (fill_transfer) begin
        message = port.check_fill();
        if (message != "")
          fail(message);
      end
      if (job_transfer) begin
        message = port.check_job();
        if (message != "")
          fail(message);
      end
      if (result_transfer) begin
        message = port.check_result(res_data);
        if (message != "")
          fail(message);
      end

      if (job_transfer) begin
        if (port.job_beat == 1)
          last_beat1_cycle = cycle;
        port.apply_job(job_data);
        if (verbose && port.job_beat == 0)
          $display("%0d: hand-over of tag %0d, expected %s", cycle, port.expected[port.expected.size() - 1].tag,
                   port.expected[port.expected.size() - 1].outcome[0].summary);
        job_transfers++;
        if (first_job_after_reset < 0)
          first_job_after_reset = cycle;
      end
      if (fill_transfer) begin
        port.apply_fill(fill_data);
        fill_transfers++;
        if (first_fill_after_reset < 0)
          first_fill_after_reset = cycle;
      end
      if (result_transfer) begin
        if (port.result_beat == 0)
          result_cycles.push_back(cycle);
        if (verbose)
          $display("%0d: result beat %0d %032x", cycle, port.result_beat, res_data);
        port.apply_result();
        result_transfers++;
      end
      port.settle();
      if (fill_transfer || job_transfer || result_transfer)
        last_progress = cycle;
    end

    last_res_valid = res_valid === 1'b1;
    last_res_ready = res_ready === 1'b1;
    last_res_data = res_data;
    last_core_reset = reset_sampled;

    // Reset sequencing after the checks of this edge
    if (reset_sampled) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_quiet = 1;
        counters_unknown = 1;
        port.core_reset();
        core_epoch++;
      end
    end else if (core_in_reset) begin
      core_in_reset = 0;
      core_release = 0;
      core_edge_b = cycle;
    end else if (core_quiet) begin
      core_release++;
      if (core_release == 2) begin
        core_quiet = 0;
        counters_unknown = 0;
        first_fill_after_reset = -1;
        first_job_after_reset = -1;
        payload_wait = 0;
        beat7_wait = 0;
        last_progress = cycle;
      end
    end
    record_counters();
  endfunction

  function automatic void ctl_edge();
    bit reset_sampled;
    bit write_handshake;
    reset_sampled = rst_ctl_n !== 1'b1;

    if (!ctl_started && !reset_sampled)
      return;

    // A register reset has reached the table by this edge at the latest
    if (ctl_settle_pending) begin
      port.ctl_reset_settled();
      ctl_settle_pending = 0;
    end

    write_handshake = 0;
    if (!ctl_started) begin
      ctl_started = 1;
    end else if (ctl_quiet) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail($sformatf("register reset: awready %b wready %b arready %b bvalid %b rvalid %b, all must be 0 from edge A to edge B + 2",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end else begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        fail("unknown AXI4-Lite control output");

      // Write response, then read data, for transfers already in flight
      if (last_bvalid && !last_bready && !s_axil_bvalid)
        fail("s_axil_bvalid dropped before its transfer");
      if (s_axil_bvalid && !write_outstanding)
        fail("s_axil_bvalid without a write");
      if (s_axil_bvalid && s_axil_bready) begin
        if (s_axil_bresp !== 2'b00)
          fail($sformatf("s_axil_bresp %b, expected OKAY", s_axil_bresp));
        write_outstanding = 0;
      end
      if (last_rvalid && !last_rready && (!s_axil_rvalid || s_axil_rdata !== last_rdata))
        fail("s_axil_rvalid or s_axil_rdata changed before the transfer");
      if (s_axil_rvalid && !read_outstanding)
        fail("s_axil_rvalid without a read");
      if (s_axil_rvalid && s_axil_rready) begin
        bit found;
        if (s_axil_rresp !== 2'b00)
          fail($sformatf("s_axil_rresp %b, expected OKAY", s_axil_rresp));
        found = read_unknown && counter_address(read_address);
        foreach (read_candidates[index])
          if (read_candidates[index] === s_axil_rdata)
            found = 1;
        if (!found)
          fail($sformatf("register read at 0x%03x returned 0x%08x, expected 0x%08x", read_address, s_axil_rdata,
                         read_candidates[read_candidates.size() - 1]));
        if (verbose)
          $display("%0d: read 0x%03x 0x%08x", cycle, read_address, s_axil_rdata);
        read_outstanding = 0;
        reads_checked++;
        last_progress = cycle;
      end

      // Write address and data
      if (s_axil_awready !== s_axil_wready)
        fail($sformatf("s_axil_awready %b and s_axil_wready %b differ", s_axil_awready, s_axil_wready));
      if (s_axil_awready && !(last_awvalid && last_wvalid))
        fail("s_axil_awready asserted without both valids seen in the cycle before");
      if (last_awvalid && last_wvalid && last_ctl_normal && !last_write_handshake && !last_write_outstanding && !s_axil_awready)
        fail("s_axil_awready and s_axil_wready not asserted in the cycle after both valids were seen");
      write_handshake = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;

      // Read address, before this edge's write takes effect
      if (s_axil_arvalid && s_axil_arready) begin
        if (read_outstanding)
          fail("read address accepted while a read is outstanding");
        read_outstanding = 1;
        read_address = int'(s_axil_araddr);
        read_candidates.delete();
        read_unknown = 0;
        if (counter_address(read_address)) begin
          for (int age = 0; age < 6; age++) begin
            add_candidate(counter_history[age][((read_address & 'hFFC) - 'h008) / 4]);
            if (unknown_history[age])
              read_unknown = 1;
          end
        end
        add_candidate(port.register_value(read_address));
        if (first_read_after_reset < 0)
          first_read_after_reset = cycle;
      end

      if (write_handshake) begin
        if (write_outstanding)
          fail("write accepted while a write is outstanding");
        port.register_write(int'(s_axil_awaddr), s_axil_wdata);
        if (verbose)
          $display("%0d: write 0x%03x 0x%08x", cycle, s_axil_awaddr, s_axil_wdata);
        write_outstanding = 1;
        writes_seen++;
        last_progress = cycle;
        if (last_beat1_cycle == cycle)
          same_edge_writes++;
        if (first_write_after_reset < 0)
          first_write_after_reset = cycle;
      end
      if (read_outstanding)
        add_candidate(port.register_value(read_address));
    end

    last_awvalid = s_axil_awvalid === 1'b1;
    last_wvalid = s_axil_wvalid === 1'b1;
    last_bvalid = s_axil_bvalid === 1'b1;
    last_bready = s_axil_bready === 1'b1;
    last_rvalid = s_axil_rvalid === 1'b1;
    last_rready = s_axil_rready === 1'b1;
    last_rdata = s_axil_rdata;
    last_write_handshake = write_handshake;
    last_write_outstanding = write_outstanding;

    if (reset_sampled) begin
      if (!ctl_in_reset) begin
        ctl_in_reset = 1;
        ctl_quiet = 1;
        port.ctl_reset();
        ctl_settle_pending = 1;
        ctl_epoch++;
        write_outstanding = 0;
        read_outstanding = 0;
        last_write_outstanding = 0;
      end
    end else if (ctl_in_reset) begin
      ctl_in_reset = 0;
      ctl_release = 0;
      ctl_edge_b = cycle;
    end else if (ctl_quiet) begin
      ctl_release++;
      if (ctl_release == 2) begin
        ctl_quiet = 0;
        first_write_after_reset = -1;
        first_read_after_reset = -1;
      end
    end
    last_ctl_normal = !ctl_quiet || ctl_release == 2;
  endfunction

  always @(posedge clk_core) begin
    if (!failed) begin
      core_edge();
      if (clk_ctl)
        ctl_edge();
      if (traffic.sender_fault != "")
        fail({"sender duty broken by the bench: ", traffic.sender_fault});
      if (cycle > cycle_limit)
        fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      if (core_started && !core_quiet && cycle - last_progress > 20000)
        fail("watchdog: no transfer on any port for 20,000 cycles");
    end
  end

  //--------------------------------------------------------------------------
  // Test steps
  //--------------------------------------------------------------------------

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Core reset: the senders drop what they hold and start again at headers
  task automatic core_reset_assert();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    fill_flush = 1;
    job_flush = 1;
    res_flush = 1;
    @(negedge clk_core);
    fill_pause_at = -1;
    job_pause_before = -1;
    traffic.restart();
  endtask

  task automatic core_reset_release();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    while (core_quiet)
      @(negedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic core_reset(int cycles);
    core_reset_assert();
    wait_core(cycles);
    core_reset_release();
  endtask

  task automatic ctl_reset_assert();
    @(negedge clk_ctl);
    rst_ctl_n = 1'b0;
  endtask

  task automatic ctl_reset_release();
    @(negedge clk_ctl);
    rst_ctl_n = 1'b1;
    while (ctl_quiet)
      @(negedge clk_core);
    @(negedge clk_ctl);
  endtask

  // AXI4-Lite master, one write and one read at a time. The test steps queue
  // requests and wait for their tickets, and two processes drive the channels.
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [7:0] address_delay;
    logic [7:0] data_delay;
  } write_request_t;

  write_request_t write_requests [$];
  int write_tickets;
  int writes_done;
  logic [11:0] read_requests [$];
  int read_tickets;
  int reads_done;
  logic [31:0] read_results [int];

  task automatic axi_write(int address, logic [31:0] data, logic [3:0] strobe = 4'hF, int address_delay = 0, int data_delay = 0);
    int ticket;
    write_requests.push_back({12'(address), data, strobe, 8'(address_delay), 8'(data_delay)});
    write_tickets++;
    ticket = write_tickets;
    while (writes_done < ticket)
      @(negedge clk_core);
  endtask

  task automatic axi_read(int address, output logic [31:0] data);
    int ticket;
    read_requests.push_back(12'(address));
    read_tickets++;
    ticket = read_tickets;
    while (reads_done < ticket)
      @(negedge clk_core);
    data = read_results[ticket];
    read_results.delete(ticket);
  endtask

  // The masters are clocked processes, so that they sample the slave's
  // outputs before the edge exactly as the monitor does
  write_request_t write_request;
  int write_state;
  int write_epoch;
  int address_wait;
  int data_wait;
  int response_wait;

  always @(posedge clk_ctl) begin
    if (write_state != 0 && write_epoch != ctl_epoch) begin
      s_axil_awvalid <= #(DRIVE_DELAY) 1'b0;
      s_axil_wvalid <= #(DRIVE_DELAY) 1'b0;
      s_axil_bready <= #(DRIVE_DELAY) 1'b0;
      void'(write_requests.pop_front());
      writes_done++;
      write_state = 0;
    end else if (write_state == 0 && writes_done < write_tickets) begin
      write_request = write_requests[0];
      write_epoch = ctl_epoch;
      address_wait = int'(write_request.address_delay);
      data_wait = int'(write_request.data_delay);
      write_state = 1;
    end

    // Address and data, each after its own delay, until both are taken
    if (write_state == 1) begin
      if (s_axil_awvalid && s_axil_awready) begin
        s_axil_awvalid <= #(DRIVE_DELAY) 1'b0;
        s_axil_wvalid <= #(DRIVE_DELAY) 1'b0;
        s_axil_awaddr <= #(DRIVE_DELAY) 12'(drive_random.next());
        s_axil_wdata <= #(DRIVE_DELAY) drive_random.next();
        response_wait = drive_random.range(0, 2);
        write_state = 2;
      end else begin
        if (address_wait == 0) begin
          s_axil_awvalid <= #(DRIVE_DELAY) 1'b1;
          s_axil_awaddr <= #(DRIVE_DELAY) write_request.address;
        end else
          address_wait--;
        if (data_wait == 0) begin
          s_axil_wvalid <= #(DRIVE_DELAY) 1'b1;
          s_axil_wdata <= #(DRIVE_DELAY) write_request.data;
          s_axil_wstrb <= #(DRIVE_DELAY) write_request.strobe;
        end else
          data_wait--;
      end
    end else if (write_state == 2) begin
      if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bready <= #(DRIVE_DELAY) 1'b0;
        void'(write_requests.pop_front());
        writes_done++;
        write_state = 0;
      end else if (response_wait == 0)
        s_axil_bready <= #(DRIVE_DELAY) 1'b1;
      else
        response_wait--;
    end
  end

  logic [11:0] read_address_request;
  int read_state;
  int read_epoch;
  int read_wait;

  always @(posedge clk_ctl) begin
    if (read_state != 0 && read_epoch != ctl_epoch) begin
      s_axil_arvalid <= #(DRIVE_DELAY) 1'b0;
      s_axil_rready <= #(DRIVE_DELAY) 1'b0;
      void'(read_requests.pop_front());
      read_results[reads_done + 1] = '0;
      reads_done++;
      read_state = 0;
    end else if (read_state == 0 && reads_done < read_tickets) begin
      read_address_request = read_requests[0];
      read_epoch = ctl_epoch;
      read_state = 1;
    end

    if (read_state == 1) begin
      if (s_axil_arvalid && s_axil_arready) begin
        s_axil_arvalid <= #(DRIVE_DELAY) 1'b0;
        s_axil_araddr <= #(DRIVE_DELAY) 12'(drive_random.next());
        read_wait = drive_random.range(0, 2);
        read_state = 2;
      end else begin
        s_axil_arvalid <= #(DRIVE_DELAY) 1'b1;
        s_axil_araddr <= #(DRIVE_DELAY) read_address_request;
      end
    end else if (read_state == 2) begin
      if (s_axil_rvalid && s_axil_rready) begin
        s_axil_rready <= #(DRIVE_DELAY) 1'b0;
        void'(read_requests.pop_front());
        read_results[reads_done + 1] = s_axil_rdata;
        reads_done++;
        read_state = 0;
      end else if (read_wait == 0)
        s_axil_rready <= #(DRIVE_DELAY) 1'b1;
      else
        read_wait--;
    end
  end

  // Read that the monitor checks against the register model
  task automatic check_register(int address);
    logic [31:0] data;
    axi_read(address, data);
  endtask

  task automatic check_counters();
    check_register('h008);
    check_register('h00C);
    check_register('h010);
    check_register('h014);
  endtask

  // Banks: entries 0 and 1 keep a vector, 2 negates it, 3 halves or doubles it
  task automatic program_bank(int bank);
    axi_write('h100 + 16 * bank, table_entry(2, 2));
    axi_write('h104 + 16 * bank, table_entry(-3, -3));
    axi_write('h108 + 16 * bank, table_entry(2, -2));
    axi_write('h10C + 16 * bank, bank % 2 == 0 ? table_entry(4, 2) : table_entry(-2, -4));
  endtask

  task automatic program_tables(int valid_mask);
    for (int bank = 0; bank < 8; bank++)
      if (((valid_mask >> bank) & 1) != 0)
        program_bank(bank);
    axi_write('h004, 32'(valid_mask));
  endtask

  task automatic wait_results(int count, int limit = 100000);
    longint start;
    start = cycle;
    while (port.results_seen < count || port.expected.size() > 0 || port.job_beat != 0) begin
      @(negedge clk_core);
      if (cycle - start > longint'(limit))
        fail($sformatf("watchdog: %0d of %0d results after %0d cycles", port.results_seen, count, limit));
    end
  endtask

  task automatic wait_idle();
    wait_results(port.results_seen + port.expected.size());
  endtask

  function automatic void require(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // Whether the model puts a list's best position on the side of its edge.
  // Where the edge-side positions are out of the window, the list's field is
  // first moved one sample away from the edge (repeating the edge row or
  // column), with the centre and predictor, so that they come in.
  function automatic bit edge_side_wins(bpr_descriptor job, bpr_window_set window, bpr_source_block block,
                                        int list, int side, bit move);
    bpr_model check;
    bpr_window_data moved;
    bpr_descriptor trial;
    bpr_result result;
    int step_x;
    int step_y;
    int toward;
    step_x = side == 2 ? -1 : side == 3 ? 1 : 0;
    step_y = side == 0 ? -1 : side == 1 ? 1 : 0;
    trial = job.copy();
    moved = new();
    for (int field = 0; field < 4; field++)
      for (int y = 0; y < moved.size; y++)
        for (int x = 0; x < moved.size; x++)
          moved.sample[field][y][x] = window.sample[field][y][x];
    if (move) begin
      for (int y = 0; y < moved.size; y++)
        for (int x = 0; x < moved.size; x++)
          moved.sample[2 * list][y][x] = window.sample[2 * list][clip(0, 63, y + step_y)][clip(0, 63, x + step_x)];
      trial.mv_x[list] -= 4 * step_x;
      trial.mv_y[list] -= 4 * step_y;
      trial.mvp_x[list] -= 4 * step_x;
      trial.mvp_y[list] -= 4 * step_y;
    end
    check = new();
    check.window = moved;
    check.source = block;
    for (int entry = 0; entry < 4; entry++) begin
      check.tx[entry] = port.table_tx[job.bank][entry];
      check.tb[entry] = port.table_tb[job.bank][entry];
    end
    result = check.evaluate(trial, 1, 1, 1);
    if (result.status != STATUS_OK || !result.list_found[list])
      return 0;
    toward = (result.best_x[list] - (trial.mv_x[list] & ~3)) * step_x + (result.best_y[list] - (trial.mv_y[list] & ~3)) * step_y;
    return toward > 0;
  endfunction

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Sustained 32x32 stream; windows shared by 2 to 4 jobs
  task automatic run_stream(int jobs, bit fractional);
    int sent;
    int first;
    real mean;
    program_tables('hFF);
    sent = 0;
    while (sent < jobs) begin
      bpr_window_set window;
      int group;
      window = traffic.new_window();
      traffic.queue_window(window);
      group = stimulus_random.range(2, 4);
      for (int member = 0; member < group && sent < jobs; member++) begin
        bpr_descriptor job;
        traffic.standard_job(window, 32, 32, fractional, 0, stimulus_random.range(0, 7), job);
        sent++;
      end
    end
    wait_results(jobs);
    first = 2;
    mean = real'(result_cycles[jobs - 1] - result_cycles[first]) / real'(jobs - 1 - first);
    $display("FIGURE block32_cycles %0d", int'(mean));
    if (!fractional)
      $display("FIGURE row_width 8");
    check_counters();
  endtask

  task automatic run_workload();
    int jobs;
    if (!$value$plusargs("jobs=%d", jobs))
      jobs = 12;
    run_stream(jobs, 0);
  endtask

  task automatic run_fractional();
    int jobs;
    if (!$value$plusargs("jobs=%d", jobs))
      jobs = 7;
    run_stream(jobs, 1);
  endtask

  // Accepted and rejected shapes, window edges, references outside the window
  task automatic run_shapes();
    bpr_window_set window;
    bpr_descriptor job;
    int sizes [4];
    int rejected [5];
    sizes = '{8, 16, 24, 32};
    rejected = '{0, 4, 12, 33, 63};
    program_tables('hFF);

    // Every accepted shape
    for (int h = 0; h < 4; h++) begin
      window = traffic.new_window();
      traffic.queue_window(window);
      for (int w = 0; w < 4; w++)
        traffic.standard_job(window, sizes[w], sizes[h], 0, 30, stimulus_random.range(0, 7), job);
    end

    // Rejected shapes, answered with SHAPE
    window = traffic.new_window();
    traffic.queue_window(window);
    for (int r = 0; r < 5; r++) begin
      traffic.standard_job(window, rejected[r], 16, 0, 0, 0, job);
      traffic.standard_job(window, 8, rejected[r], 0, 0, 1, job);
    end
    traffic.standard_job(window, 4, 33, 0, 0, 2, job);

    // Window edges: integer parts 3, 4, 28 and 29 across and down a 32-sample
    // side, with candidates at every phase on that integer part
    for (int axis = 0; axis < 2; axis++) begin
      int positions [4];
      positions = '{3, 4, 28, 29};
      window = traffic.new_window();
      traffic.queue_window(window);
      for (int p = 0; p < 4; p++) begin
        bpr_source_block block;
        int along;
        int across;
        block = traffic.new_source();
        along = 4 * (positions[p] - 16);
        across = 4 * stimulus_random.range(-4, 4);
        if (axis == 0)
          traffic.maker.start(traffic.new_job_tag(), window, block.tag, 32, 8, 16, 24);
        else
          traffic.maker.start(traffic.new_job_tag(), window, block.tag, 8, 32, 24, 16);
        for (int list = 0; list < 2; list++) begin
          traffic.maker.job.mv_x[list] = axis == 0 ? along : across;
          traffic.maker.job.mv_y[list] = axis == 0 ? across : along;
          traffic.maker.job.mvp_x[list] = traffic.maker.job.mv_x[list] + stimulus_random.range(-8, 8);
          traffic.maker.job.mvp_y[list] = traffic.maker.job.mv_y[list] + stimulus_random.range(-8, 8);
          traffic.maker.job.reference[list] = 0;
        end
        traffic.maker.job.lambda = stimulus_random.range(0, 300);
        traffic.maker.job.tmvp_valid = 0;
        for (int slot = 0; slot < 4; slot++) begin
          int phase;
          phase = (slot + p) % 4;
          if (axis == 0)
            traffic.maker.spatial(slot, slot, slot % 2 == 0 ? 1 : 3, 0, 0, along + phase, across, along + 3 - phase, across + 4);
          else
            traffic.maker.spatial(slot, slot, slot % 2 == 0 ? 2 : 3, 0, 0, across - 4, along + 3 - phase, across, along + phase);
        end
        traffic.maker.make_source(block, 2);
        traffic.queue_source(block);
        traffic.queue_job(traffic.maker.take());
      end
    end

    // Refinement near the window edges. Each row of the plan gives the side
    // and placement of list 0, then of list 1 (see edge_centre). The content
    // is such that every list's edge-side positions would win if they were in.
    // Where both lists face the same side, a fault that applies one list's
    // availability to the other changes the result.
    begin
      int plan [20][4];
      plan = '{'{0, 0, 0, 1}, '{0, 1, 0, 0}, '{1, 0, 1, 1}, '{1, 1, 1, 0},
               '{2, 0, 2, 1}, '{2, 1, 2, 0}, '{3, 0, 3, 1}, '{3, 1, 3, 0},
               '{0, 2, 0, 0}, '{0, 0, 0, 2}, '{1, 2, 1, 0}, '{1, 0, 1, 2},
               '{2, 2, 2, 0}, '{3, 0, 3, 2}, '{0, 0, 1, 0}, '{2, 1, 3, 1},
               '{0, 0, 2, 0}, '{3, 0, 1, 1}, '{1, 2, 1, 3}, '{0, 3, 0, 1}};
      for (int j = 0; j < 20; j++) begin
        int side [2];
        int placement [2];
        int width;
        int height;
        bpr_source_block block;
        side[0] = plan[j][0];
        placement[0] = plan[j][1];
        side[1] = plan[j][2];
        placement[1] = plan[j][3];
        width = j < 8 && side[0] >= 2 ? 32 : sizes[stimulus_random.range(0, 3)];
        height = j < 8 && side[0] < 2 ? 32 : sizes[stimulus_random.range(0, 3)];
        job = traffic.edge_job(width, height, side, placement, window, block);
        for (int list = 0; list < 2; list++)
          if (placement[list] < 3)
            require(edge_side_wins(job, window, block, list, side[list], placement[list] == 0),
                    $sformatf("edge job %0d: list %0d would not take a position toward side %0d", job.tag, list, side[list]));
      end
    end

    // References outside the windowed fields, then no candidate at all
    window = traffic.new_window();
    traffic.queue_window(window);
    traffic.standard_job(window, 16, 16, 0, 0, 3, job, 0);
    job.reference[0] = 2;
    job.spatial_reference[0][0] = 2;
    job.spatial_direction[0] = 1;
    traffic.queue_job_with_source(job);
    traffic.standard_job(window, 16, 16, 0, 0, 3, job, 0);
    job.map[0] = job.map[0] & ~'h1;
    job.map[1] = job.map[1] & ~'h4;
    job.reference[0] = 0;
    job.reference[1] = 1;
    traffic.queue_job_with_source(job);
    traffic.standard_job(window, 16, 16, 0, 0, 4, job, 0);
    job.map[0] = 0;
    job.map[1] = 'hFF00;
    traffic.queue_job_with_source(job);
    traffic.standard_job(window, 24, 8, 0, 0, 4, job, 0);
    job.mv_x[0] = 4 * 200;
    job.mv_y[1] = -4 * 200;
    job.tmvp_valid = 0;
    for (int slot = 0; slot < 4; slot++)
      job.spatial_valid[slot] = 0;
    traffic.queue_job_with_source(job);
    wait_results(traffic.jobs_sent);
    check_counters();
  endtask


  // Step edges and alternating 0/255 at every phase pair, and scaler extremes
  task automatic run_precision();
    int kinds [4];
    kinds = '{5, 1, 3, 4};
    program_tables('h3F);

    for (int k = 0; k < 4; k++) begin
      bpr_window_set window;
      window = new(traffic.next_window_tag);
      traffic.next_window_tag++;
      window.pattern(kinds[k], stimulus_random);
      traffic.queue_window(window);
      for (int pair = 0; pair < 16; pair++) begin
        bpr_source_block block;
        int xf;
        int yf;
        bit bi;
        xf = pair % 4;
        yf = pair / 4;
        bi = k % 2 == 1;
        block = traffic.new_source();
        traffic.maker.start(traffic.new_job_tag(), window, block.tag, 8, 8, 26, 24);
        traffic.maker.job.lambda = 0;
        traffic.maker.job.reference[0] = 0;
        traffic.maker.job.reference[1] = 0;
        traffic.maker.job.mv_x[0] = 4 * stimulus_random.range(-3, 3);
        traffic.maker.job.mv_y[0] = 4 * stimulus_random.range(-3, 3);
        traffic.maker.job.mv_x[1] = 4 * stimulus_random.range(-3, 3);
        traffic.maker.job.mv_y[1] = 4 * stimulus_random.range(-3, 3);
        traffic.maker.job.tmvp_valid = 0;
        traffic.maker.spatial(0, stimulus_random.range(0, 4), bi ? 3 : 1, stimulus_random.range(0, 1), stimulus_random.range(0, 1),
                      4 * stimulus_random.range(-4, 4) + xf, 4 * stimulus_random.range(-4, 4) + yf,
                      4 * stimulus_random.range(-4, 4) + 3 - xf, 4 * stimulus_random.range(-4, 4) + 3 - yf);
        for (int slot = 1; slot < 4; slot++)
          traffic.maker.no_spatial(slot);
        for (int y = 0; y < block.size; y++)
          for (int x = 0; x < block.size; x++)
            block.sample[y][x] = pair % 3 == 0 ? 8'd0 : pair % 3 == 1 ? 8'd255 : 8'((x + y) % 2 == 0 ? 255 : 0);
        traffic.queue_source(block);
        traffic.queue_job(traffic.maker.take());
      end
    end
    run_saturated();
    run_scaler_extremes();
    wait_results(traffic.jobs_sent);
    check_counters();
  endtask

  // Residuals of +/-255 in every tile, on both cost engines: list 1's centre
  // and list 1 merge candidates go to engine 1, the rest to engine 0
  task automatic run_saturated();
    for (int j = 0; j < 6; j++) begin
      int corner [2];
      corner[0] = j % 4;
      corner[1] = (j + 1 + j / 4) % 4;
      void'(traffic.saturated_job(3 * j, corner, j % 2 == 0, j % 3 == 0, j % 3 == 1));
    end
  endtask

  // Distances at the ends of their ranges: tx from td = 1, -1, 127 and -128,
  // tb at 127 and -128, factors clipped both ways, vectors at the 16-bit limits
  task automatic run_scaler_extremes();
    bpr_window_set window;
    int factors_tx [8];
    int factors_tb [8];
    int mvcol [6][2];
    int placement [6][2];
    factors_tx = '{1, 1, -1, 127, -128, -128, 1, 2};
    factors_tb = '{127, -128, 127, -128, -128, 127, 1, -128};
    for (int entry = 0; entry < 4; entry++) begin
      axi_write('h100 + 16 * 6 + 4 * entry, table_entry(factors_tx[entry], factors_tb[entry]));
      axi_write('h100 + 16 * 7 + 4 * entry, table_entry(factors_tx[entry + 4], factors_tb[entry + 4]));
    end
    axi_write('h004, 32'hFF);

    window = traffic.new_window();
    traffic.queue_window(window);

    // Collocated vectors and the window placement (block minus window) that brings the scaled vector in
    mvcol = '{'{3, -2}, '{-2, 1}, '{32767, -32768}, '{-32768, 32767}, '{100, -90}, '{-1, 1}};
    placement = '{'{16, 20}, '{16, 20}, '{8200, -8180}, '{-8170, 8200}, '{16, 20}, '{16, 20}};
    // Every entry pair of each bank meets every collocated vector once across two passes
    for (int j = 0; j < 24; j++) begin
      bpr_source_block block;
      int row;
      int base_x;
      int base_y;
      row = j % 6;
      block = traffic.new_source();
      traffic.maker.start(traffic.new_job_tag(), window, block.tag, 8, 8, 0, 0);
      traffic.maker.job.block_x = 9000;
      traffic.maker.job.block_y = 9000;
      traffic.maker.job.window_x = 9000 - placement[row][0];
      traffic.maker.job.window_y = 9000 - placement[row][1];
      traffic.maker.job.bank = (j / 6) % 2 == 0 ? 6 : 7;
      traffic.maker.job.lambda = 4096 + stimulus_random.range(0, 8192);
      traffic.maker.job.tmvp_valid = 1;
      traffic.maker.job.tmvp_index = stimulus_random.range(0, 4);
      traffic.maker.job.tmvp_direction = j % 5 == 0 ? 1 + (j / 5) % 2 : 3;
      traffic.maker.job.entry_tmvp[0] = (j + j / 12) % 4;
      traffic.maker.job.entry_tmvp[1] = (j / 6 + 2 * (j % 2)) % 4;
      traffic.maker.job.mvcol_x = mvcol[row][0];
      traffic.maker.job.mvcol_y = mvcol[row][1];

      // Centres near the placement, pushed to the 16-bit limits where the placement is far
      base_x = 4 * (20 - placement[row][0]);
      base_y = 4 * (20 - placement[row][1]);
      if (placement[row][0] > 1000)
        base_x = -32768;
      if (placement[row][0] < -1000)
        base_x = 32764;
      if (placement[row][1] > 1000)
        base_y = -32768;
      if (placement[row][1] < -1000)
        base_y = 32764;
      traffic.maker.job.reference[0] = 0;
      traffic.maker.job.reference[1] = 0;
      traffic.maker.job.mv_x[0] = base_x;
      traffic.maker.job.mv_y[0] = base_y;
      traffic.maker.job.mv_x[1] = base_x == -32768 ? -32764 : base_x == 32764 ? 32760 : base_x + 4;
      traffic.maker.job.mv_y[1] = base_y;
      traffic.maker.job.entry_mvp[0] = stimulus_random.range(0, 3);
      traffic.maker.job.entry_mvp[1] = stimulus_random.range(0, 3);
      traffic.maker.job.mvp_x[0] = stimulus_random.chance(50) ? 32767 : -32768;
      traffic.maker.job.mvp_y[0] = stimulus_random.chance(50) ? 32767 : -32768;
      traffic.maker.job.mvp_x[1] = stimulus_random.range(-32768, 32767);
      traffic.maker.job.mvp_y[1] = stimulus_random.chance(50) ? 32767 : -32768;
      for (int slot = 0; slot < 4; slot++)
        traffic.maker.no_spatial(slot);
      if (j % 3 == 0)
        traffic.maker.spatial(0, 4 - traffic.maker.job.tmvp_index, 3, 0, 0, base_x + 1, base_y + 2, base_x + 3, base_y + 3);
      traffic.maker.make_source(block, 4);
      traffic.queue_source(block);
      traffic.queue_job(traffic.maker.take());
    end
  endtask

  // Random back-pressure on every port, and stalls at the worst moments
  task automatic run_backpressure();
    int jobs;
    program_tables('hFF);
    fill_gap_percent = 30;
    job_gap_percent = 40;
    res_ready_percent = 50;
    jobs = 0;

    // Results held between their two beats, and held once valid rises
    res_stall_after_first_beat = 700;
    for (int group = 0; group < 3; group++) begin
      bpr_window_set window;
      window = traffic.new_window();
      traffic.queue_window(window);
      for (int member = 0; member < 3; member++) begin
        bpr_descriptor job;
        traffic.standard_job(window, 8 * stimulus_random.range(1, 2), 8 * stimulus_random.range(1, 4), 0, 20,
                     stimulus_random.range(0, 7), job);
        jobs++;
      end
    end
    wait_results(jobs);
    res_stall_after_first_beat = 0;
    res_stall_on_valid = 1500;
    for (int member = 0; member < 3; member++) begin
      bpr_window_set window;
      bpr_descriptor job;
      window = traffic.new_window();
      traffic.queue_window(window);
      traffic.standard_job(window, 16, 8, 0, 20, stimulus_random.range(0, 7), job);
      jobs++;
    end
    wait_results(jobs);
    res_stall_on_valid = 0;

    // A window-set swap asked for before its fill completes: the fill stops
    // just before the last payload beat, so beat 7 has to wait
    fill_gap_percent = 0;
    job_gap_percent = 0;
    res_ready_percent = 100;
    begin
      bpr_window_set window;
      bpr_descriptor job;
      longint window_start;
      window = traffic.new_window();
      traffic.queue_window(window);
      traffic.standard_job(window, 8, 8, 0, 0, 1, job);
      jobs++;
      wait_results(jobs);
      window = traffic.new_window();
      window_start = fill_beats_sent;
      fill_pause_at = window_start + 1 + 1023;
      traffic.queue_window(window);
      traffic.standard_job(window, 8, 16, 0, 0, 2, job);
      jobs++;
      while (fill_beats_sent != fill_pause_at)
        @(negedge clk_core);
      beat7_window_waits = 0;
      wait_core(600);
      require(beat7_window_waits > 100, "the swap test did not hold beat 7 at the window set");
      fill_pause_at = -1;
      wait_results(jobs);

      // The same at the source block: beat 7 waits for the last source beat
      window_start = fill_beats_sent;
      fill_pause_at = window_start + 128;
      traffic.standard_job(window, 8, 8, 0, 0, 2, job);
      jobs++;
      while (fill_beats_sent != fill_pause_at)
        @(negedge clk_core);
      beat7_source_waits = 0;
      wait_core(300);
      require(beat7_source_waits > 100, "the source test did not hold beat 7 at the source block");
      fill_pause_at = -1;
      wait_results(jobs);
    end

    // Long gaps before beat 7 and between fill beats
    fill_gap_percent = 70;
    job_gap_percent = 0;
    job_pause_before = 7;
    begin
      bpr_window_set window;
      bpr_descriptor job;
      window = traffic.new_window();
      traffic.queue_window(window);
      for (int member = 0; member < 2; member++) begin
        job_release_cycle = cycle + 500;
        traffic.standard_job(window, 16, 32, 0, 0, stimulus_random.range(0, 7), job);
        jobs++;
        wait_results(jobs);
      end
    end
    job_pause_before = -1;
    fill_gap_percent = 0;
    check_counters();
  endtask

  // Table banks against queued jobs, register resets and the busy counts
  task automatic run_banks();
    bpr_window_set window;
    bpr_descriptor running;
    bpr_descriptor queued;
    logic [31:0] data;
    program_tables('h0F);
    window = traffic.new_window();
    traffic.queue_window(window);

    // Write during a queued job's beats, before its beat 1
    traffic.standard_job(window, 32, 32, 0, 0, 0, running);
    while (port.handovers != 1)
      @(negedge clk_core);
    job_pause_before = 1;
    job_release_cycle = 64'h7FFFFFFFFFFFFFFF;
    traffic.standard_job(window, 16, 16, 0, 0, 1, queued);
    while (job_beat_index != 1)
      @(negedge clk_core);
    axi_write('h104 + 16 * 1, table_entry(-2, 2));
    axi_write('h114, table_entry(3, 1));
    @(negedge clk_core);
    job_release_cycle = 0;

    // Write after its beat 1 and before its start: the job keeps the old entries
    while (port.job_beat != 7)
      @(negedge clk_core);
    axi_write('h110, table_entry(1, -4));
    axi_write('h11C, table_entry(-1, 3));
    axi_write('h004, 32'h0D);
    check_register('h008);
    check_register('h004);
    axi_write('h004, 32'h0F);
    wait_results(2);

    // Write at the very edge that transfers beat 1
    job_pause_before = 1;
    job_release_cycle = 64'h7FFFFFFFFFFFFFFF;
    traffic.standard_job(window, 8, 8, 0, 0, 2, queued);
    while (job_beat_index != 1)
      @(negedge clk_core);
    // The master drives the write at the next ctl edge, two core cycles on, and
    // the unit takes it four core cycles after that; beat 1 is offered one cycle before
    @(posedge clk_ctl);
    @(negedge clk_core);
    job_release_cycle = cycle + 5;
    axi_write('h120, table_entry(1, 1));
    wait_results(3);
    job_pause_before = -1;
    require(same_edge_writes > 0, "no table write landed at the edge of a beat 1");

    // Busy counts with results held: one result waiting, one job done, one at beat 7
    res_hold = 1;
    traffic.standard_job(window, 8, 8, 0, 0, 2, running);
    traffic.standard_job(window, 8, 8, 0, 0, 3, running);
    traffic.standard_job(window, 8, 8, 0, 0, 3, running);
    while (port.job_beat != 7 || port.expected.size() != 2)
      @(negedge clk_core);
    wait_core(400);
    check_register('h008);
    axi_read('h008, data);
    require(data == 32'h0000_2100, $sformatf("BANK_BUSY read 0x%08x with jobs of banks 2, 3 and 3 in flight", data));
    res_hold = 0;
    wait_results(6);
    check_register('h008);

    // Register reset with one job running and one queued past beat 1
    traffic.standard_job(window, 32, 16, 0, 0, 1, running);
    traffic.standard_job(window, 16, 16, 0, 0, 2, queued);
    while (port.handovers != 7 || port.job_beat != 7)
      @(negedge clk_core);
    wait_core(20);
    ctl_reset_assert();
    wait_core(6);
    ctl_reset_release();
    check_register('h004);
    check_register('h100);
    check_register('h12C);
    axi_read('h008, data);
    require(data == 32'h0000_0110, $sformatf("BANK_BUSY read 0x%08x after the register reset, jobs of banks 1 and 2 in flight", data));

    // A later job naming the now invalid bank gets BANK, and a job of a valid bank runs
    traffic.standard_job(window, 8, 8, 0, 0, 2, queued);
    wait_results(9);
    program_bank(2);
    axi_write('h004, 32'h04);
    traffic.standard_job(window, 8, 8, 0, 0, 2, queued);
    traffic.standard_job(window, 8, 8, 0, 0, 5, queued);
    wait_results(11);
    check_counters();
  endtask

  // During a core reset: queue a new window set and jobs, release, and check
  // that the header and beat 0 held at the ports go in at edge B + 3
  task automatic refill_after_reset(int jobs, output bpr_window_set window);
    bpr_descriptor job;
    wait_core(3);
    window = traffic.new_window();
    traffic.queue_window(window);
    for (int member = 0; member < jobs; member++)
      traffic.standard_job(window, 8 * (member + 1), 8, 0, 0, member, job);
    core_reset_release();
    while (first_fill_after_reset < 0 || first_job_after_reset < 0)
      @(negedge clk_core);
    require(first_fill_after_reset == core_edge_b + 3 && first_job_after_reset == core_edge_b + 3,
            $sformatf("first transfers after the core reset at cycles %0d and %0d, edge B + 3 is %0d",
                      first_fill_after_reset, first_job_after_reset, core_edge_b + 3));
  endtask

  // Core reset alone in a window set, a descriptor and a result; register reset alone
  task automatic run_resets();
    bpr_window_set window;
    bpr_descriptor job;
    logic [31:0] data;
    longint start;
    program_tables('hFF);

    // Core reset in the middle of a window set; the register port keeps working
    window = traffic.new_window();
    traffic.queue_window(window);
    traffic.standard_job(window, 16, 16, 0, 0, 0, job);
    start = fill_beats_sent;
    while (fill_beats_sent < start + 500)
      @(negedge clk_core);
    core_reset_assert();
    check_register('h000);
    axi_write('h13C, table_entry(5, -5));
    check_register('h13C);
    refill_after_reset(2, window);
    check_counters();
    traffic.standard_job(window, 8, 16, 0, 0, 2, job);
    wait_results(3);
    check_counters();

    // Core reset in the middle of a descriptor (after beat 3), two cycles long
    job_pause_before = 4;
    job_release_cycle = 64'h7FFFFFFFFFFFFFFF;
    traffic.standard_job(window, 8, 8, 0, 0, 3, job);
    while (job_beat_index != 4)
      @(negedge clk_core);
    wait_core(5);
    core_reset_assert();
    refill_after_reset(2, window);
    wait_results(2);

    // Core reset in the middle of a result, between its two beats
    res_stall_after_first_beat = 100000;
    traffic.standard_job(window, 8, 8, 0, 0, 5, job);
    while (port.result_beat != 1)
      @(negedge clk_core);
    wait_core(30);
    check_register('h00C);
    core_reset_assert();
    res_stall_after_first_beat = 0;
    refill_after_reset(1, window);
    check_counters();
    traffic.standard_job(window, 8, 8, 0, 0, 6, job);
    wait_results(2);

    // Register reset alone in mid-traffic, with a write and a read held for edge B + 3
    fill_gap_percent = 20;
    res_ready_percent = 70;
    start = longint'(port.handovers);
    for (int member = 0; member < 4; member++)
      traffic.standard_job(window, 8, 16, 0, 0, stimulus_random.range(0, 7), job);
    while (longint'(port.handovers) < start + 2)
      @(negedge clk_core);
    ctl_reset_assert();
    wait_core(4);
    fork
      axi_write('h004, 32'hFF);
      check_register('h000);
      begin
        wait_core(6);
        ctl_reset_release();
      end
    join
    require(first_write_after_reset == ctl_edge_b + 6 && first_read_after_reset == ctl_edge_b + 6,
            $sformatf("first AXI4-Lite transfers after the register reset at cycles %0d and %0d, edge B + 3 is %0d",
                      first_write_after_reset, first_read_after_reset, ctl_edge_b + 6));
    check_register('h100);
    check_register('h004);
    for (int bank = 0; bank < 8; bank++)
      program_bank(bank);
    axi_write('h004, 32'hFF);
    traffic.standard_job(window, 16, 8, 0, 0, 0, job);
    wait_results(7);
    fill_gap_percent = 0;
    res_ready_percent = 100;
    axi_read('h00C, data);
    require(data == 7, $sformatf("JOBS_DONE read %0d after seven results", data));
    check_counters();
    reset_window_choice();
  endtask

  // Window buffer of the first job after a core reset
  task automatic reset_window_choice();
    bpr_window_set first;
    bpr_window_set second;
    bpr_window_set third;
    bpr_descriptor job;
    longint start;
    int handovers;
    int window_tag_results;

    // Both buffers full: the job takes buffer 0 and gets WINDOW_TAG although
    // buffer 1 holds its set. Buffer 1 stays, so the next job naming the same
    // set moves to it and releases buffer 0 for a third set.
    core_reset(4);
    window_tag_results = port.status_count[STATUS_WINDOW_TAG];
    first = traffic.new_window();
    second = traffic.new_window();
    traffic.queue_window(first);
    traffic.queue_window(second);
    traffic.standard_job(second, 16, 16, 0, 0, 1, job, 0);
    traffic.queue_job_with_source(job);
    traffic.standard_job(second, 8, 16, 0, 0, 2, job);
    third = traffic.new_window();
    traffic.queue_window(third);
    traffic.standard_job(third, 16, 8, 0, 0, 3, job);
    wait_results(3);
    require(port.status_count[STATUS_WINDOW_TAG] == window_tag_results + 1,
            "the first job after the core reset was not expected to get WINDOW_TAG from buffer 0");
    check_counters();

    // Only buffer 1 full, buffer 0 half filled at the hand-over: the job takes
    // buffer 1, and the next set goes on into buffer 0
    core_reset(4);
    traffic.next_window_buffer = 1;
    first = traffic.new_window();
    traffic.queue_window(first);
    start = fill_beats_sent;
    job_pause_before = 7;
    job_release_cycle = 64'h7FFFFFFFFFFFFFFF;
    traffic.standard_job(first, 16, 16, 0, 0, 4, job);
    second = traffic.new_window();
    traffic.queue_window(second);
    fill_pause_at = start + 1 + WINDOW_BEATS + 1 + SOURCE_BEATS + 1 + 600;
    while (fill_beats_sent != fill_pause_at)
      @(negedge clk_core);
    handovers = port.handovers;
    job_release_cycle = 0;
    while (port.handovers == handovers)
      @(negedge clk_core);
    require(port.current_window == 1 && port.window_state[0] == FILLING,
            "the first job after the core reset did not meet buffer 1 full and buffer 0 filling");
    job_pause_before = -1;
    fill_pause_at = -1;
    traffic.standard_job(second, 8, 8, 0, 0, 5, job);
    third = traffic.new_window();
    traffic.queue_window(third);
    traffic.standard_job(third, 8, 24, 0, 0, 6, job);
    wait_results(3);
    check_counters();

    // A descriptor ahead of every window set, naming tag 0: beat 7 waits until
    // buffer 1 is full
    core_reset(4);
    first = new(0);
    first.texture(stimulus_random);
    handovers = port.handovers;
    traffic.standard_job(first, 8, 8, 0, 0, 7, job);
    wait_core(300);
    require(port.handovers == handovers, "a descriptor was handed over before any window set after the core reset");
    traffic.next_window_buffer = 1;
    traffic.queue_window(first);
    wait_results(1);
    check_counters();
  endtask

  // Error statuses, and rejected jobs between good ones
  task automatic run_errors();
    bpr_window_set window;
    bpr_window_set next;
    bpr_descriptor job;
    program_tables('h7F);

    window = traffic.new_window();
    traffic.queue_window(window);
    traffic.standard_job(window, 8, 8, 0, 0, 0, job);

    // FORMAT, also over other faults
    traffic.standard_job(window, 8, 8, 0, 0, 1, job, 0);
    job.kind = 'h4B;
    traffic.queue_job_with_source(job);
    traffic.standard_job(window, 8, 8, 0, 0, 7, job, 0);
    job.kind = 'h00;
    job.width = 12;
    job.source_tag = 'h7777;
    traffic.queue_job(job);
    traffic.queue_source(traffic.new_source());
    traffic.standard_job(window, 16, 8, 0, 0, 2, job);

    // BANK, and SHAPE over BANK
    traffic.standard_job(window, 8, 8, 0, 0, 7, job);
    traffic.standard_job(window, 8, 8, 0, 0, 3, job, 0);
    job.bank = 7;
    job.height = 4;
    traffic.queue_job_with_source(job);

    // SOURCE_TAG releases its source, so the next job and fill go on
    traffic.standard_job(window, 8, 8, 0, 0, 4, job, 0);
    job.source_tag = (job.source_tag + 100) & 'hFFFF;
    traffic.queue_job_with_source(job, 0);
    traffic.standard_job(window, 16, 16, 0, 0, 4, job);

    // WINDOW_TAG: a tag that no window set carries waits for the next set and
    // then stays on the current one, which the next job leaves
    next = traffic.new_window();
    traffic.queue_window(next);
    traffic.standard_job(next, 8, 8, 0, 0, 5, job, 0);
    job.window_tag = (next.tag + 1000) & 'hFFFF;
    traffic.queue_job_with_source(job);
    traffic.standard_job(next, 8, 16, 0, 0, 5, job);
    traffic.standard_job(next, 8, 8, 0, 0, 6, job, 0);
    job.window_tag = window.tag;
    job.source_tag = 'h5555;
    traffic.queue_job_with_source(job, 0);
    next = traffic.new_window();
    traffic.queue_window(next);
    traffic.standard_job(next, 8, 8, 0, 0, 6, job);

    // An unknown fill header between items
    traffic.queue_fill_error('h00);
    traffic.standard_job(next, 24, 8, 0, 0, 0, job);
    traffic.queue_fill_error('h4A);
    traffic.queue_fill_error('hFF);
    traffic.standard_job(next, 8, 24, 0, 0, 1, job);
    wait_results(traffic.jobs_sent);
    require(port.error_results >= 7, "the error run produced fewer error results than it sent");
    check_counters();

    // Stray window_tag at the hand-over, each sequence from a core reset
    stray_tag_both_full("stray tag, both sets in", KIND_JOB, STATUS_WINDOW_TAG);
    stray_tag_both_full("stray tag, both sets in, FORMAT", 'h4B, STATUS_FORMAT);
    stray_tag_other_empty("stray tag, buffer 1 empty", KIND_JOB, STATUS_WINDOW_TAG);
    stray_tag_other_empty("stray tag, buffer 1 empty, FORMAT", 'h4B, STATUS_FORMAT);
    stray_tag_set_after_both("stray tag, set C after both", KIND_JOB, STATUS_WINDOW_TAG, 0);
    stray_tag_set_after_both("stray tag, set C after both, FORMAT", 'h4B, STATUS_FORMAT, 0);
    stray_tag_set_after_both("stray tag, S3 ahead of set C", KIND_JOB, STATUS_WINDOW_TAG, 1);
    stray_tag_set_after_both("stray tag, S3 ahead of set C, FORMAT", 'h4B, STATUS_FORMAT, 1);
    stray_tag_later_jobs("stray tag, later jobs on A", KIND_JOB, STATUS_WINDOW_TAG);
    stray_tag_later_jobs("stray tag, later jobs on A, FORMAT", 'h4B, STATUS_FORMAT);
    stray_tag_two_in_a_row("stray tag, two in a row, S4 in");

    // Two stray tags in a row with both sets in, and sets after both
    stray_pair_on_sets("stray pair meant for A", 0, KIND_JOB, KIND_JOB);
    stray_pair_on_sets("stray pair meant for A, J2 FORMAT", 0, 'h4B, KIND_JOB);
    stray_pair_on_sets("stray pair meant for A, J3 FORMAT", 0, KIND_JOB, 'h4B);
    stray_pair_on_new_sets("stray pair on B and C, J4 on D", 1);
    stray_pair_on_new_sets("stray pair on B and C, J4 on C", 0);
    tag_rule_two_sets_back("tag rule, set C after a stray tag on B");
    stray_pair_on_sets("stray pair meant for B", 1, KIND_JOB, KIND_JOB);
    stray_pair_on_sets("stray pair meant for B, J2 FORMAT", 1, 'h4B, KIND_JOB);
    stray_pair_on_sets("stray pair meant for B, J3 FORMAT", 1, KIND_JOB, 'h4B);
  endtask

  // Directed sequences wait with a watchdog of their own, so that a hang
  // names the sequence instead of running into the run's cycle limit
  task automatic wait_sequence(string name, int handovers, bit results = 1, int limit = 8000);
    longint start;
    start = cycle;
    while (port.handovers < handovers || results && port.expected.size() > 0) begin
      @(negedge clk_core);
      if (cycle - start > longint'(limit))
        fail($sformatf("watchdog: %s: %0d of %0d descriptors handed over and %0d results outstanding after %0d cycles",
                       name, port.handovers, handovers, port.expected.size(), limit));
    end
  endtask

  function automatic void require_statuses(string name, int counted [7], int ok, int code, int errors = 1);
    for (int status = 0; status < 7; status++) begin
      int added;
      added = status == STATUS_OK ? ok : status == code ? errors : 0;
      require(port.status_count[status] == counted[status] + added,
              $sformatf("%s: %0d results of status %0d, expected %0d", name, port.status_count[status] - counted[status],
                        status, added));
    end
  endfunction

  // Sets A and B fill both window buffers before J2, whose window_tag no set
  // carries. J2 is handed over at once, gets its status on buffer 0 and
  // releases nothing, so J3 still reads A from buffer 0 and J4 moves to B.
  task automatic stray_tag_both_full(string name, int kind, int code);
    bpr_window_set set_a;
    bpr_window_set set_b;
    bpr_source_block source;
    bpr_descriptor job;
    int counted [7];
    int base;
    int releases;

    sequence_name = name;
    core_reset(4);
    counted = port.status_count;
    base = port.handovers;
    releases = port.window_releases;
    set_a = traffic.new_window();
    traffic.queue_window(set_a);
    traffic.standard_job(set_a, 8, 8, 0, 0, 0, job);
    set_b = traffic.new_window();
    traffic.queue_window(set_b);
    source = traffic.new_source();
    traffic.queue_source(source);
    wait_sequence(name, base + 1);
    while (traffic.fill_queue.size() != 0)
      @(negedge clk_core);

    // B and S2 are full three cycles after their last payload beat
    wait_core(4);

    // J2 with both buffers full and the unit idle
    traffic.standard_job(set_b, 8, 8, 0, 0, 1, job, 0);
    job.kind = kind;
    job.window_tag = 'h7777;
    job.source_tag = source.tag;
    traffic.queue_job(job);
    beat7_stalls = 0;
    wait_sequence(name, base + 2);
    require(beat7_stalls == 0, $sformatf("%s: beat 7 of J2 waited %0d cycles with both window buffers full", name, beat7_stalls));
    require(port.current_window == 0 && port.window_state[0] == FULL && port.window_state[1] == FULL,
            $sformatf("%s: the model moved a window buffer at J2", name));

    // J3 on A and J4 on B
    traffic.standard_job(set_a, 8, 8, 0, 0, 2, job);
    traffic.standard_job(set_b, 8, 8, 0, 0, 3, job);
    wait_sequence(name, base + 4);
    require(port.window_releases == releases && port.current_window == 1,
            $sformatf("%s: the model released both window buffers or left J4 off set B", name));
    require_statuses(name, counted, 3, code);
    check_counters();
    sequence_name = "";
  endtask

  // J2's window_tag is carried by no set, and window buffer 1 is still empty
  // when it comes. Beat 7 waits while the set may be on its way, and goes in
  // once S3 of J3 is in, ahead of set C for J4. J2 gets its status on buffer 0,
  // J3 reads A from buffer 0, and J4 moves to C.
  task automatic stray_tag_other_empty(string name, int kind, int code);
    bpr_window_set set_a;
    bpr_window_set set_c;
    bpr_source_block source;
    bpr_descriptor job;
    int counted [7];
    int base;
    int releases;
    int early;

    sequence_name = name;
    core_reset(4);
    counted = port.status_count;
    base = port.handovers;
    releases = port.window_releases;
    early = port.source_handovers;
    set_a = traffic.new_window();
    traffic.queue_window(set_a);
    traffic.standard_job(set_a, 8, 8, 0, 0, 4, job);
    source = traffic.new_source();
    traffic.queue_source(source);
    traffic.standard_job(set_a, 8, 8, 0, 0, 5, job, 0);
    job.kind = kind;
    job.window_tag = 'h7777;
    job.source_tag = source.tag;
    traffic.queue_job(job);
    wait_sequence(name, base + 1, 0);
    while (port.job_beat != 7)
      @(negedge clk_core);
    beat7_window_waits = 0;
    wait_core(300);
    require(port.handovers == base + 1 && beat7_window_waits > 250,
            $sformatf("%s: beat 7 of J2 did not wait while its set could still come", name));

    // J3 on A, then set C and J4
    traffic.standard_job(set_a, 8, 8, 0, 0, 6, job);
    set_c = traffic.new_window();
    traffic.queue_window(set_c);
    traffic.standard_job(set_c, 8, 8, 0, 0, 0, job);
    wait_sequence(name, base + 2, 0, 3000);
    require(port.current_window == 0 && port.window_state[1] != FULL && port.source_handovers == early + 1,
            $sformatf("%s: J2 was not handed over on buffer 0 on S3, ahead of set C", name));
    wait_sequence(name, base + 4);
    require(port.window_releases == releases && port.current_window == 1,
            $sformatf("%s: the model released both window buffers or left J4 off set C", name));
    require_statuses(name, counted, 3, code);
    check_counters();
    sequence_name = "";
  endtask

  // Sets A, B and C go to window buffers 0, 1 and 0, and every set but B is
  // named. J2, the one descriptor meant for B, carries a window_tag that no set
  // carries. J3 on C then finds neither buffer holding C, so both are released,
  // buffer 0 stays current and takes C, and J3 and J4 run on C. With
  // source_first the sender puts S3 ahead of C on the fill port.
  task automatic stray_tag_set_after_both(string name, int kind, int code, bit source_first);
    bpr_window_set set_a;
    bpr_window_set set_b;
    bpr_window_set set_c;
    bpr_source_block source;
    bpr_descriptor job;
    int counted [7];
    int base;
    int releases;

    sequence_name = name;
    core_reset(4);
    counted = port.status_count;
    base = port.handovers;
    releases = port.window_releases;

    // J1 on A and S1
    set_a = traffic.new_window();
    traffic.queue_window(set_a);
    traffic.standard_job(set_a, 8, 8, 0, 0, 0, job);
    wait_sequence(name, base + 1);

    // B, S2 and J2
    set_b = traffic.new_window();
    traffic.queue_window(set_b);
    source = traffic.new_source();
    traffic.queue_source(source);
    traffic.standard_job(set_b, 8, 8, 0, 0, 1, job, 0);
    job.kind = kind;
    job.window_tag = 'h7777;
    job.source_tag = source.tag;
    traffic.queue_job(job);

    // C and S3 in either order, J3, then S4 and J4
    set_c = traffic.new_window();
    traffic.standard_job(set_c, 8, 8, 0, 0, 2, job, 0);
    source = traffic.new_source();
    job.source_tag = source.tag;
    traffic.maker.make_source(source, 3);
    if (source_first) begin
      traffic.queue_source(source);
      traffic.queue_window(set_c);
    end else begin
      traffic.queue_window(set_c);
      traffic.queue_source(source);
    end
    traffic.queue_job(job);
    traffic.standard_job(set_c, 8, 8, 0, 0, 3, job);

    wait_sequence(name, base + 2, 0);
    require(port.current_window == 0 && port.window_state[0] == FULL && port.window_state[1] == FULL,
            $sformatf("%s: the model moved a window buffer at J2", name));
    wait_sequence(name, base + 3, 0);
    require(port.window_releases == releases + 1 && port.current_window == 0 && port.window_tag[0] == set_c.tag
            && port.window_state[1] == EMPTY,
            $sformatf("%s: J3 was not handed over on set C in buffer 0 after one release of both buffers", name));
    wait_sequence(name, base + 4);
    require(port.window_releases == releases + 1 && port.current_window == 0,
            $sformatf("%s: the model moved a window buffer at J4", name));
    require_statuses(name, counted, 3, code);
    check_counters();
    sequence_name = "";
  endtask

  // J2, the second of four jobs on set A, carries a window_tag that no set
  // carries. S3 and S4 of J3 and J4 come next on the fill port, then set B and
  // J5. S4 waits for the source buffer that J2 holds, so beat 7 of J2 must go
  // in once S3 is in, ahead of B. J2 gets its status on buffer 0, J3 and J4
  // read A, and J5 moves to B.
  task automatic stray_tag_later_jobs(string name, int kind, int code);
    bpr_window_set set_a;
    bpr_window_set set_b;
    bpr_source_block source;
    bpr_descriptor job;
    int counted [7];
    int base;
    int releases;
    int early;

    sequence_name = name;
    core_reset(4);
    counted = port.status_count;
    base = port.handovers;
    releases = port.window_releases;
    early = port.source_handovers;

    // J1 to J4 on A
    set_a = traffic.new_window();
    traffic.queue_window(set_a);
    traffic.standard_job(set_a, 8, 8, 0, 0, 0, job);
    source = traffic.new_source();
    traffic.queue_source(source);
    traffic.standard_job(set_a, 8, 8, 0, 0, 1, job, 0);
    job.kind = kind;
    job.window_tag = 'h7777;
    job.source_tag = source.tag;
    traffic.queue_job(job);
    traffic.standard_job(set_a, 16, 8, 0, 0, 2, job);
    traffic.standard_job(set_a, 8, 16, 0, 0, 3, job);

    // B and J5
    set_b = traffic.new_window();
    traffic.queue_window(set_b);
    traffic.standard_job(set_b, 8, 8, 0, 0, 4, job);

    wait_sequence(name, base + 2, 0);
    require(port.current_window == 0 && port.window_state[1] == EMPTY && port.source_handovers == early + 1,
            $sformatf("%s: J2 was not handed over on buffer 0 on S3, ahead of set B", name));
    wait_sequence(name, base + 5);
    require(port.window_releases == releases && port.current_window == 1 && port.window_tag[1] == set_b.tag,
            $sformatf("%s: the model released both window buffers or left J5 off set B", name));
    require_statuses(name, counted, 4, code);
    check_counters();
    sequence_name = "";
  endtask

  // J2 and J3, both meant for set B, carry a window_tag that no set carries,
  // with A and B full. J3 comes only once S3 and S4 are in and untaken, so no
  // release of both buffers is due for it, and the sender holds its beat 7
  // back well past the edge at which the release would happen. J3 gets
  // WINDOW_TAG on buffer 0, and J4 still finds B in buffer 1.
  task automatic stray_tag_two_in_a_row(string name);
    bpr_window_set set_a;
    bpr_window_set set_b;
    bpr_source_block source;
    bpr_descriptor job;
    bpr_descriptor third;
    bpr_descriptor fourth;
    int counted [7];
    int base;
    int releases;

    sequence_name = name;
    core_reset(4);
    counted = port.status_count;
    base = port.handovers;
    releases = port.window_releases;

    // J1 on A, then B, S2 and J2
    set_a = traffic.new_window();
    traffic.queue_window(set_a);
    traffic.standard_job(set_a, 8, 8, 0, 0, 0, job);
    set_b = traffic.new_window();
    traffic.queue_window(set_b);
    source = traffic.new_source();
    traffic.queue_source(source);
    traffic.standard_job(set_b, 8, 8, 0, 0, 1, job, 0);
    job.window_tag = 'h7777;
    job.source_tag = source.tag;
    traffic.queue_job(job);

    // S3 and S4, held in their buffers before J3 starts
    traffic.standard_job(set_b, 8, 8, 0, 0, 2, third, 0);
    third.window_tag = 'h7777;
    source = traffic.new_source();
    third.source_tag = source.tag;
    traffic.queue_source(source);
    traffic.standard_job(set_b, 16, 8, 0, 0, 3, fourth, 0);
    source = traffic.new_source();
    fourth.source_tag = source.tag;
    traffic.maker.make_source(source, 3);
    traffic.queue_source(source);
    wait_sequence(name, base + 2);
    while (traffic.fill_queue.size() != 0)
      @(negedge clk_core);
    wait_core(6);
    require(port.sources_waiting() && port.window_state[0] == FULL && port.window_state[1] == FULL,
            $sformatf("%s: S3 and S4 are not both in beside sets A and B", name));

    // J3 with its beat 7 held back, then J4 on B
    job_pause_before = 7;
    job_release_cycle = 64'h7FFFFFFFFFFFFFFF;
    traffic.queue_job(third);
    traffic.queue_job(fourth);
    while (port.job_beat != 7)
      @(negedge clk_core);
    wait_core(40);
    job_release_cycle = 0;
    wait_sequence(name, base + 3, 0);
    job_pause_before = -1;
    require(port.window_releases == releases && port.current_window == 0 && port.window_tag[1] == set_b.tag,
            $sformatf("%s: the model released both window buffers or moved one at J3", name));
    wait_sequence(name, base + 4);
    require(port.current_window == 1 && port.window_tag[1] == set_b.tag,
            $sformatf("%s: the model left J4 off set B", name));
    require_statuses(name, counted, 2, STATUS_WINDOW_TAG, 2);
    check_counters();
    sequence_name = "";
  endtask

  // One job on a given set and block, with its bank's entries as they stand
  function automatic bpr_result evaluate_on(bpr_window_data window, bpr_source_data block, bpr_descriptor job);
    bpr_model check;
    check = new();
    check.window = window;
    check.source = block;
    for (int entry = 0; entry < 4; entry++) begin
      check.tx[entry] = port.table_tx[job.bank][entry];
      check.tb[entry] = port.table_tb[job.bank][entry];
    end
    return check.evaluate(job.copy(), 1, 1, 1);
  endfunction

  // Status of one hand-over since the core reset and, for OK, the set that
  // the model evaluated it on. The result on that set must differ from the
  // result on every other set of the sequence, or the check could not tell
  // them apart.
  function automatic void require_handover(string name, int index, int code, bpr_descriptor job, bpr_source_block block,
                                           bpr_window_set meant, bpr_window_set sets [$]);
    bpr_expected item;
    bpr_result truth;
    if (port.handed_over.size() <= index) begin
      fail($sformatf("%s: J%0d was not handed over", name, index + 1));
      return;
    end
    item = port.handed_over[index];
    require(item.tag == job.tag, $sformatf("%s: hand-over %0d is tag %0d, J%0d is tag %0d", name, index + 1, item.tag, index + 1, job.tag));
    require(item.outcome[0].status == code,
            $sformatf("%s: J%0d (tag %0d) is expected with status %0d, the model gives status %0d on buffer %0d holding set %0d",
                      name, index + 1, job.tag, code, item.outcome[0].status, item.window_buffer, item.window_set));
    if (code != STATUS_OK)
      return;
    truth = evaluate_on(meant, block, job);
    require(item.window_set == meant.tag && item.outcome[0].beat[0] === truth.beat[0] && item.outcome[0].beat[1] === truth.beat[1],
            $sformatf("%s: J%0d (tag %0d) is meant for set %0d, the model evaluates it on buffer %0d holding set %0d",
                      name, index + 1, job.tag, meant.tag, item.window_buffer, item.window_set));
    foreach (sets[other]) begin
      bpr_result result;
      if (sets[other] == meant)
        continue;
      result = evaluate_on(sets[other], block, job);
      require(result.beat[0] !== truth.beat[0] || result.beat[1] !== truth.beat[1],
              $sformatf("%s: J%0d gives the same result on sets %0d and %0d", name, index + 1, meant.tag, sets[other].tag));
    end
  endfunction

  function automatic int stray_code(int kind);
    return kind == KIND_JOB ? STATUS_WINDOW_TAG : STATUS_FORMAT;
  endfunction

  // J2 and J3, both meant for set A (or B), carry window_tags that no set
  // carries, with A and B full. J2 gets its status on buffer 0. Beat 7 of J3
  // then waits, and because S4 of the next job comes in ahead of any set for
  // buffer 0, J3 gets its status too and nothing is released. The jobs after
  // them run on A, B and C as the sender meant.
  task automatic stray_pair_on_sets(string name, bit meant_b, int kind2, int kind3);
    bpr_window_set set_a;
    bpr_window_set set_b;
    bpr_window_set set_c;
    bpr_window_set meant;
    bpr_window_set sets [$];
    bpr_descriptor jobs [6];
    bpr_source_block blocks [6];
    bpr_window_set targets [6];
    int codes [6];
    int count;
    int base;
    int releases;

    sequence_name = name;
    core_reset(4);
    base = port.handovers;
    releases = port.window_releases;

    // A, S1 and J1, then B for later jobs
    set_a = traffic.new_window();
    traffic.queue_window(set_a);
    traffic.standard_job(set_a, 8, 8, 0, 0, 0, jobs[0]);
    blocks[0] = traffic.last_source;
    targets[0] = set_a;
    codes[0] = STATUS_OK;
    set_b = traffic.new_window();
    traffic.queue_window(set_b);

    // S2 and J2, S3 and J3 with tags that no set carries
    meant = meant_b ? set_b : set_a;
    traffic.standard_job(meant, 8, 8, 0, 0, 1, jobs[1], 0);
    jobs[1].kind = kind2;
    jobs[1].window_tag = 'h7770;
    traffic.queue_job_with_source(jobs[1]);
    codes[1] = stray_code(kind2);
    traffic.standard_job(meant, 8, 8, 0, 0, 2, jobs[2], 0);
    jobs[2].kind = kind3;
    jobs[2].window_tag = 'h777A;
    traffic.queue_job_with_source(jobs[2]);
    codes[2] = stray_code(kind3);

    // Later jobs: J4 on A and J5 on B, or J4 on B, then set C and one job on it
    if (!meant_b) begin
      traffic.standard_job(set_a, 16, 8, 0, 0, 3, jobs[3]);
      blocks[3] = traffic.last_source;
      targets[3] = set_a;
      traffic.standard_job(set_b, 8, 16, 0, 0, 4, jobs[4]);
      blocks[4] = traffic.last_source;
      targets[4] = set_b;
      count = 6;
    end else begin
      traffic.standard_job(set_b, 16, 8, 0, 0, 3, jobs[3]);
      blocks[3] = traffic.last_source;
      targets[3] = set_b;
      count = 5;
    end
    set_c = traffic.new_window();
    traffic.queue_window(set_c);
    traffic.standard_job(set_c, 8, 8, 0, 0, 5, jobs[count - 1]);
    blocks[count - 1] = traffic.last_source;
    targets[count - 1] = set_c;
    for (int index = 3; index < count; index++)
      codes[index] = STATUS_OK;

    wait_sequence(name, base + count, 1, 20000);
    sets = '{set_a, set_b, set_c};
    for (int index = 0; index < count; index++)
      require_handover(name, index, codes[index], jobs[index], blocks[index], targets[index], sets);
    require(port.window_releases == releases, $sformatf("%s: the model released both window buffers", name));
    check_counters();
    sequence_name = "";
  endtask

  // J2, the only descriptor meant for B, and J3, the only one meant for C,
  // both carry window_tags that no set carries. Set C waits at the fill port
  // for buffer 0 while J3 waits, so both buffers are released and C goes in.
  // J4 then runs on D, which follows in buffer 1, or on C.
  task automatic stray_pair_on_new_sets(string name, bit on_d);
    bpr_window_set set_a;
    bpr_window_set set_b;
    bpr_window_set set_c;
    bpr_window_set set_d;
    bpr_window_set sets [$];
    bpr_descriptor jobs [4];
    bpr_source_block blocks [4];
    int base;
    int releases;

    sequence_name = name;
    core_reset(4);
    base = port.handovers;
    releases = port.window_releases;

    set_a = traffic.new_window();
    traffic.queue_window(set_a);
    traffic.standard_job(set_a, 8, 8, 0, 0, 0, jobs[0]);
    blocks[0] = traffic.last_source;
    set_b = traffic.new_window();
    traffic.queue_window(set_b);
    traffic.standard_job(set_b, 8, 8, 0, 0, 1, jobs[1], 0);
    jobs[1].window_tag = 'h7777;
    traffic.queue_job_with_source(jobs[1]);
    set_c = traffic.new_window();
    traffic.queue_window(set_c);
    traffic.standard_job(set_c, 8, 8, 0, 0, 2, jobs[2], 0);
    jobs[2].window_tag = 'h7778;
    traffic.queue_job_with_source(jobs[2]);
    set_d = traffic.new_window();
    if (on_d) begin
      traffic.queue_window(set_d);
      traffic.standard_job(set_d, 16, 16, 0, 0, 3, jobs[3]);
    end else
      traffic.standard_job(set_c, 16, 16, 0, 0, 3, jobs[3]);
    blocks[3] = traffic.last_source;

    wait_sequence(name, base + 4, 1, 20000);
    sets = '{set_a, set_b, set_c, set_d};
    require_handover(name, 0, STATUS_OK, jobs[0], blocks[0], set_a, sets);
    require_handover(name, 1, STATUS_WINDOW_TAG, jobs[1], blocks[1], set_b, sets);
    require_handover(name, 2, STATUS_WINDOW_TAG, jobs[2], blocks[2], set_c, sets);
    require_handover(name, 3, STATUS_OK, jobs[3], blocks[3], on_d ? set_d : set_c, sets);
    require(port.window_releases == releases + 1,
            $sformatf("%s: the model released both window buffers %0d times, expected once", name, port.window_releases - releases));
    check_counters();
    sequence_name = "";
  endtask

  // Sets A and B carry tags 2 and 3, and J2, the only descriptor meant for B,
  // carries a tag that no set carries. Set C may then not carry tag 2: after
  // the release of both buffers for J3, a descriptor naming tag 2 could be
  // handed over on A in buffer 0. The sender check must refuse the tag, and
  // C goes in with the first tag that it allows.
  task automatic tag_rule_two_sets_back(string name);
    bpr_window_set set_a;
    bpr_window_set set_b;
    bpr_window_set set_c;
    bpr_window_set sets [$];
    bpr_descriptor jobs [4];
    bpr_source_block blocks [4];
    int tag;
    int base;
    int releases;

    sequence_name = name;
    core_reset(4);
    base = port.handovers;
    releases = port.window_releases;

    set_a = new(2);
    set_a.texture(stimulus_random);
    traffic.queue_window(set_a);
    traffic.standard_job(set_a, 8, 8, 0, 0, 0, jobs[0]);
    blocks[0] = traffic.last_source;
    set_b = new(3);
    set_b.texture(stimulus_random);
    traffic.queue_window(set_b);
    traffic.standard_job(set_b, 8, 8, 0, 0, 1, jobs[1], 0);
    jobs[1].window_tag = 'h7777;
    traffic.queue_job_with_source(jobs[1]);

    require(!traffic.window_tag_allowed(set_a.tag),
            $sformatf("%s: the sender check allows set C to carry tag %0d, the tag of set A two sets before it", name, set_a.tag));
    tag = set_a.tag;
    while (!traffic.window_tag_allowed(tag))
      tag++;
    set_c = new(tag);
    set_c.texture(stimulus_random);
    traffic.queue_window(set_c);
    traffic.standard_job(set_c, 8, 8, 0, 0, 2, jobs[2]);
    blocks[2] = traffic.last_source;
    traffic.standard_job(set_c, 16, 8, 0, 0, 3, jobs[3]);
    blocks[3] = traffic.last_source;

    wait_sequence(name, base + 4, 1, 20000);
    sets = '{set_a, set_b, set_c};
    require_handover(name, 0, STATUS_OK, jobs[0], blocks[0], set_a, sets);
    require_handover(name, 1, STATUS_WINDOW_TAG, jobs[1], blocks[1], set_b, sets);
    require_handover(name, 2, STATUS_OK, jobs[2], blocks[2], set_c, sets);
    require_handover(name, 3, STATUS_OK, jobs[3], blocks[3], set_c, sets);
    require(port.window_releases == releases + 1,
            $sformatf("%s: the model released both window buffers %0d times, expected once", name, port.window_releases - releases));
    check_counters();
    sequence_name = "";
  endtask

  // Random mix: shapes, faults, gaps on every port, register traffic beside it
  task automatic run_mixed();
    int jobs;
    int sent;
    int sizes [4];
    int rejected [5];
    bit stray;
    int stray_pairs;
    sizes = '{8, 16, 24, 32};
    rejected = '{0, 4, 12, 33, 63};
    if (!$value$plusargs("jobs=%d", jobs))
      jobs = 40;

    // Random distances in banks 0 to 5; bank 6 toggles its valid bit, bank 7 stays invalid
    for (int bank = 0; bank < 8; bank++)
      for (int entry = 0; entry < 4; entry++)
        axi_write('h100 + 16 * bank + 4 * entry, table_entry(stimulus_random.range(1, 6) * (stimulus_random.chance(50) ? 1 : -1),
                                                             stimulus_random.range(-6, 6)));
    axi_write('h004, 32'h7F);
    fill_gap_percent = stimulus_random.range(0, 40);
    job_gap_percent = stimulus_random.range(0, 40);
    res_ready_percent = stimulus_random.range(30, 100);

    sent = 0;
    stray = 0;
    stray_pairs = 0;
    while (sent < jobs) begin
      bpr_window_set window;
      int group;
      window = traffic.new_window();
      traffic.queue_window(window);
      if (stimulus_random.chance(10))
        traffic.queue_fill_error(stimulus_random.range(0, 255) & 'hFE);
      group = stimulus_random.range(1, 4);
      for (int member = 0; member < group && sent < jobs; member++) begin
        bpr_descriptor job;
        int fault;
        bit follows_stray;
        fault = stimulus_random.chance(25) ? stimulus_random.range(0, 4) : -1;
        follows_stray = stray;
        if (stimulus_random.chance(follows_stray ? 50 : 8))
          fault = 3;
        traffic.standard_job(window, sizes[stimulus_random.range(0, 2)], sizes[stimulus_random.chance(80) ? stimulus_random.range(0, 1) : 3],
                             0, 20, stimulus_random.range(0, 7), job, fault < 0);
        sent++;
        stray = 0;
        if (fault < 0)
          continue;
        // The last descriptor gets a stray window_tag only if it opens a set
        // and follows no stray one. On a set that is already current, or after
        // a stray tag, its beat 7 would wait for a set or a source block that
        // never comes.
        case (fault)
          0: job.kind = stimulus_random.range(0, 255) & 'hBF;
          1: job.width = rejected[stimulus_random.range(0, 4)];
          2: job.source_tag = job.source_tag ^ 'h4000;
          3: if (sent < jobs || member == 0 && !follows_stray) begin
               job.window_tag = job.window_tag ^ 'h2000;
               stray = 1;
               if (follows_stray)
                 stray_pairs++;
             end
          4: job.bank = 7;
          default: ;
        endcase
        traffic.queue_job_with_source(job, fault != 2);
      end
    end

    // Register traffic while the jobs run
    while (port.results_seen < jobs) begin
      int choice;
      choice = stimulus_random.range(0, 9);
      if (choice < 5)
        check_register(4 * stimulus_random.range(0, 6));
      else if (choice < 7)
        check_register('h100 + 4 * stimulus_random.range(0, 31));
      else if (choice < 8)
        axi_write('h170 + 4 * stimulus_random.range(0, 3), stimulus_random.next());
      else
        axi_write('h004, stimulus_random.chance(50) ? 32'h7F : 32'h3F);
      wait_core(stimulus_random.range(0, 300));
    end
    wait_results(jobs);
    $display("bench: %0d descriptors with a stray window_tag right after another", stray_pairs);
    fill_gap_percent = 0;
    job_gap_percent = 0;
    res_ready_percent = 100;
    check_counters();
  endtask

  // Every register, unknown addresses, write orders and fill errors
  task automatic run_registers();
    logic [31:0] data;
    bpr_window_set window;
    bpr_descriptor job;
    int unknown_addresses [8];
    unknown_addresses = '{'h018, 'h01C, 'h0FC, 'h180, 'h1FC, 'h400, 'h800, 'hFFC};

    check_register('h000);
    axi_read('h000, data);
    require(data == 32'h42505231, $sformatf("ID read 0x%08x", data));
    for (int address = 0; address < 'h18; address += 4)
      check_register(address);

    // Table and bank valid bits, every bit both ways
    for (int bank = 0; bank < 8; bank++)
      for (int entry = 0; entry < 4; entry++)
        axi_write('h100 + 16 * bank + 4 * entry, {8'hA5 ^ 8'(bank), 8'(bank * 37 + entry), 16'(entry * 4099 + bank * 611)});
    for (int address = 'h100; address < 'h180; address += 4)
      check_register(address);
    for (int bank = 0; bank < 8; bank++)
      for (int entry = 0; entry < 4; entry++)
        axi_write('h100 + 16 * bank + 4 * entry, ~{8'hA5 ^ 8'(bank), 8'(bank * 37 + entry), 16'(entry * 4099 + bank * 611)});
    for (int address = 'h100; address < 'h180; address += 4)
      check_register(address);
    axi_write('h004, 32'hFFFF_FFFF);
    check_register('h004);
    axi_write('h004, 32'h0000_005A);
    check_register('h004);
    axi_write('h004, 32'hFFFF_FFA5);
    check_register('h004);

    // Read-only registers ignore writes
    axi_write('h000, 32'h1234_5678);
    axi_write('h008, 32'hFFFF_FFFF);
    axi_write('h00C, 32'hFFFF_FFFF);
    axi_write('h010, 32'hFFFF_FFFF);
    axi_write('h014, 32'hFFFF_FFFF);
    for (int address = 0; address < 'h18; address += 4)
      check_register(address);

    // Unknown addresses read 0 and ignore writes
    foreach (unknown_addresses[index]) begin
      axi_write(unknown_addresses[index], 32'hDEAD_BEEF);
      check_register(unknown_addresses[index]);
    end
    for (int address = 'h100; address < 'h180; address += 4)
      check_register(address);

    // Low address bits and the strobe are ignored; address and data in either order
    axi_write('h107, 32'h0012_3456, 4'h0);
    check_register('h104);
    check_register('h106);
    axi_write('h10B, 32'h00FE_DCBA, 4'h1, 3, 0);
    check_register('h108);
    axi_write('h001 + 'h004, 32'h0000_00FF, 4'h8, 0, 4);
    check_register('h004);
    axi_write('h10C, 32'h0001_0001, 4'hF, 2, 2);
    check_register('h10C);

    // A write and a read at once
    fork
      axi_write('h110, 32'h007F_4000);
      check_register('h110);
    join
    fork
      axi_write('h004, 32'h0000_00F0);
      check_register('h004);
    join

    // Fill errors, jobs done and job errors
    program_tables('hFF);
    traffic.queue_fill_error('h00);
    traffic.queue_fill_error('h58);
    traffic.queue_fill_error('h56);
    while (traffic.fill_queue.size() != 0)
      @(negedge clk_core);
    wait_core(4);
    check_register('h014);
    window = traffic.new_window();
    traffic.queue_window(window);
    traffic.queue_fill_error('h52);
    traffic.standard_job(window, 8, 8, 0, 0, 0, job);
    traffic.standard_job(window, 8, 8, 0, 0, 1, job, 0);
    job.kind = 'h4B;
    traffic.queue_job_with_source(job);
    traffic.queue_fill_error('h43);
    traffic.standard_job(window, 16, 8, 0, 0, 2, job);
    wait_results(3);
    check_counters();
    axi_read('h014, data);
    require(data == 5, $sformatf("FILL_ERRORS read %0d after five unknown headers", data));
    axi_read('h010, data);
    require(data == 1, $sformatf("JOB_ERRORS read %0d after one error result", data));
    core_reset(4);
    check_counters();
    check_register('h004);
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    job_valid = 1'b0;
    job_data = '0;
    res_ready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    failed = 0;
    sequence_name = "";
    fill_gap_percent = 0;
    job_gap_percent = 0;
    fill_pause_at = -1;
    fill_beats_sent = 0;
    fill_flush = 0;
    job_flush = 0;
    res_flush = 0;
    res_driver_beat = 0;
    job_pause_before = -1;
    job_beat_index = 0;
    job_release_cycle = 0;
    res_ready_percent = 100;
    res_hold = 0;
    res_stall_after_first_beat = 0;
    res_stall_on_valid = 0;
    res_stall_count = 0;
    res_stall_armed = 0;
    core_started = 0;
    core_in_reset = 0;
    core_quiet = 0;
    core_release = 0;
    core_epoch = 0;
    core_edge_b = 0;
    ctl_started = 0;
    ctl_in_reset = 0;
    ctl_quiet = 0;
    ctl_release = 0;
    ctl_epoch = 0;
    ctl_settle_pending = 0;
    ctl_edge_b = 0;
    first_fill_after_reset = -1;
    first_job_after_reset = -1;
    first_write_after_reset = -1;
    first_read_after_reset = -1;
    last_res_valid = 0;
    last_res_ready = 0;
    last_res_data = '0;
    last_core_reset = 1;
    payload_wait = 0;
    beat7_wait = 0;
    fill_transfers = 0;
    job_transfers = 0;
    result_transfers = 0;
    beat7_window_waits = 0;
    beat7_source_waits = 0;
    beat7_stalls = 0;
    last_beat1_cycle = -1;
    same_edge_writes = 0;
    last_progress = 0;
    counters_unknown = 1;
    for (int age = 0; age < 6; age++) begin
      unknown_history[age] = 1;
      for (int index = 0; index < 4; index++)
        counter_history[age][index] = '0;
    end
    write_outstanding = 0;
    read_outstanding = 0;
    read_address = 0;
    read_unknown = 0;
    reads_checked = 0;
    writes_seen = 0;
    last_awvalid = 0;
    last_wvalid = 0;
    last_bvalid = 0;
    last_bready = 0;
    last_rvalid = 0;
    last_rready = 0;
    last_rdata = '0;
    last_write_handshake = 0;
    last_write_outstanding = 0;
    last_ctl_normal = 0;
    write_tickets = 0;
    writes_done = 0;
    read_tickets = 0;
    reads_done = 0;
    write_state = 0;
    write_epoch = 0;
    address_wait = 0;
    data_wait = 0;
    response_wait = 0;
    read_state = 0;
    read_epoch = 0;
    read_wait = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 150000;
    stimulus_random.reseed(seed);
    drive_random.reseed(seed + 1000);

    // Both resets from time 0; nothing is judged before they act
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_ctl);
    rst_ctl_n = 1'b1;
    while (core_quiet || !core_started || ctl_quiet || !ctl_started)
      @(negedge clk_core);
    repeat (2) @(negedge clk_core);

    case (test_name)
      "workload": run_workload();
      "fractional": run_fractional();
      "shapes": run_shapes();
      "precision": run_precision();
      "backpressure": run_backpressure();
      "banks": run_banks();
      "resets": run_resets();
      "errors": run_errors();
      "registers": run_registers();
      "mixed": run_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing more may come out
    wait_core(200);
    require(port.expected.size() == 0, "results still expected at the end of the run");
    if (!failed) begin
      $display("bench: %0d results, %0d fill beats, %0d descriptor beats, %0d register reads checked, %0d cycles",
               result_cycles.size(), fill_transfers, job_transfers, reads_checked, cycle);
      $display("bench: statuses %0d %0d %0d %0d %0d %0d %0d, modes merge %0d l0 %0d l1 %0d bi %0d",
               port.status_count[0], port.status_count[1], port.status_count[2], port.status_count[3],
               port.status_count[4], port.status_count[5], port.status_count[6],
               port.mode_count[0], port.mode_count[1], port.mode_count[2], port.mode_count[3]);
      $display("bench: window buffers: %0d changes, %0d releases of both, %0d hand-overs on the next source block",
               port.window_swaps, port.window_releases, port.source_handovers);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
