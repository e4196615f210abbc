`timescale 1ns/1ps

// Four-state reset from an unknown start: no control output may be X or Z after reset
module reset_x_tb;

  localparam int CHECKED_CYCLES = 400;
  localparam int OUTPUTS = 8;

  // Clocks: ctl rises on every other rising edge of core
  logic clk_core;
  logic clk_ctl;

  initial begin
    clk_core = 1'b0;
    clk_ctl = 1'b0;
    forever begin
      #0.444;
      clk_core = 1'b1;
      clk_ctl = !clk_ctl;
      #0.445;
      clk_core = 1'b0;
    end
  end

  logic rst_core_n;
  logic rst_ctl_n;
  logic fill_ready;
  logic job_ready;
  logic res_valid;
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic s_axil_rvalid;

  // Every input other than the resets is idle.
  goral_bpr dut (
    .clk_core      (clk_core),
    .clk_ctl       (clk_ctl),
    .rst_core_n    (rst_core_n),
    .rst_ctl_n     (rst_ctl_n),
    .fill_valid    (1'b0),
    .fill_ready    (fill_ready),
    .fill_data     (128'd0),
    .job_valid     (1'b0),
    .job_ready     (job_ready),
    .job_data      (128'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .res_data      (),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr (12'd0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (s_axil_wready),
    .s_axil_wdata  (32'd0),
    .s_axil_wstrb  (4'd0),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (1'b0),
    .s_axil_bresp  (),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr (12'd0),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (1'b0),
    .s_axil_rdata  (),
    .s_axil_rresp  (),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      ()
  );

  string names [OUTPUTS] = '{"fill_ready", "job_ready", "res_valid", "s_axil_awready",
                             "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"};
  logic [OUTPUTS-1:0] controls;
  int first_unknown [OUTPUTS];
  int unknown_cycles [OUTPUTS];

  assign controls = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                     res_valid, job_ready, fill_ready};

  initial begin
    int failures;

    // Unknown start with the clocks running
    rst_core_n = 1'b1;
    rst_ctl_n = 1'b1;
    repeat (4) @(posedge clk_ctl);

    // Both resets are sampled low at one edge only, edge A, which is a ctl edge and so follows a
    // core edge without ctl. That is the shortest reset that the specification allows, and it
    // leaves the fewest edges to clear the state.
    @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_ctl_n = 1'b0;
    @(posedge clk_ctl);

    // Every control output from the cycle after edge A, sampled between core edges
    for (int i = 0; i < OUTPUTS; i++) begin
      first_unknown[i] = -1;
      unknown_cycles[i] = 0;
    end
    for (int cycle = 1; cycle <= CHECKED_CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(controls[i])) begin
          if (first_unknown[i] < 0)
            first_unknown[i] = cycle;
          unknown_cycles[i]++;
        end
      end
      if (cycle == 1) begin
        rst_core_n = 1'b1;
        rst_ctl_n = 1'b1;
      end
    end

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] == 0)
        $display("PASS %s: known in all %0d cycles after edge A", names[i], CHECKED_CYCLES);
      else begin
        $display("FAIL %s: unknown in %0d of %0d cycles, first in cycle %0d after edge A", names[i],
                 unknown_cycles[i], CHECKED_CYCLES, first_unknown[i]);
        failures++;
      end
    end

    if (failures != 0)
      $fatal(1, "reset_x: %0d control outputs failed", failures);
    $display("reset_x: all control outputs passed");
    $finish;
  end

endmodule
