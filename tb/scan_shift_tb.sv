`timescale 1ns/1ps

// Scan shift through all 16 chains of the gate-level netlist at once
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 256;

  // In shift mode both clocks run at the 5 ns period with their edges aligned, so one clock
  // drives both.
  logic clk;

  initial begin
    clk = 1'b0;
    forever #2.5 clk = !clk;
  end

  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  goral_bpr dut (
    .clk_core      (clk),
    .clk_ctl       (clk),
    .rst_core_n    (1'b1),
    .rst_ctl_n     (1'b1),
    .fill_valid    (1'b0),
    .fill_ready    (),
    .fill_data     (128'd0),
    .job_valid     (1'b0),
    .job_ready     (),
    .job_data      (128'd0),
    .res_valid     (),
    .res_ready     (1'b0),
    .res_data      (),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_awaddr (12'd0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (),
    .s_axil_wdata  (32'd0),
    .s_axil_wstrb  (4'd0),
    .s_axil_bvalid (),
    .s_axil_bready (1'b0),
    .s_axil_bresp  (),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_araddr (12'd0),
    .s_axil_rvalid (),
    .s_axil_rready (1'b0),
    .s_axil_rdata  (),
    .s_axil_rresp  (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int inversion [CHAINS];
  int cycles;
  logic [15:0] sent [];
  logic [15:0] seen [];
  logic [63:0] state;

  initial begin
    string path;
    int file;
    int chain;
    int line_length;
    int line_inversion;
    int failures;

    // Chain lengths and inversions as traced in the netlist, one line per chain
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d", chain, line_length, line_inversion) != 3 || chain != i)
        $fatal(1, "line %0d of %s is not chain %0d", i + 1, path, i);
      length[i] = line_length;
      inversion[i] = line_inversion;
    end
    $fclose(file);

    // Shift
    // A new pattern word goes in at every falling edge, after scan_out has been sampled, so the
    // bit sent at falling edge n leaves a chain of length L at falling edge n + L.
    scan_en = 1'b1;
    scan_in = 16'd0;
    state = 64'h9E37_79B9_7F4A_7C15;
    cycles = EXTRA_CYCLES;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] + EXTRA_CYCLES > cycles)
        cycles = length[i] + EXTRA_CYCLES;
    end
    sent = new[cycles];
    seen = new[cycles];

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      seen[n] = scan_out;

      // xorshift64, 16 bits a cycle
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      scan_in = state[47:32];
      sent[n] = scan_in;
    end

    // Compare
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int errors;
      int first;
      logic [15:0] received;
      logic [15:0] expected;

      if (length[i] < 0) begin
        $display("FAIL shift chain %0d: not traced in the netlist", i);
        failures++;
        continue;
      end
      errors = 0;
      first = -1;
      for (int n = length[i]; n < cycles; n++) begin
        received = seen[n];
        expected = sent[n - length[i]];
        if (received[i] !== (expected[i] ^ (inversion[i] != 0))) begin
          if (errors == 0)
            first = n;
          errors++;
        end
      end
      if (errors == 0)
        $display("PASS shift chain %0d: %0d flops, %0d bits compared", i, length[i],
                 cycles - length[i]);
      else begin
        $display("FAIL shift chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d", i,
                 length[i], errors, cycles - length[i], first);
        failures++;
      end
    end

    if (failures != 0)
      $fatal(1, "scan_shift: %0d chains failed", failures);
    $display("scan_shift: all chains passed");
    $finish;
  end

endmodule
