// goral-bpr, bi-predictive refinement unit
module goral_bpr
  import bpr_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_ctl,
  input  logic         rst_core_n,
  input  logic         rst_ctl_n,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [127:0] job_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // The layout flow stitches the scan chains
  assign scan_out = 16'd0;

  // Resets
  logic rst_core;
  logic rst_port_core;
  logic rst_ctl;
  logic rst_port_ctl;

  bpr_reset_pipe core_reset (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .rst     (rst_core),
    .rst_port(rst_port_core)
  );

  bpr_reset_pipe ctl_reset (
    .clk     (clk_ctl),
    .rst_n   (rst_ctl_n),
    .rst     (rst_ctl),
    .rst_port(rst_port_ctl)
  );

  // Fill intake and stores
  logic         win_wr_en;
  logic         win_wr_buffer;
  logic [1:0]   win_wr_field;
  logic         win_wr_bank;
  logic [5:0]   win_wr_row;
  logic [255:0] win_wr_data;
  logic         src_wr_en;
  logic         src_wr_buffer;
  logic [6:0]   src_wr_addr;
  logic [63:0]  src_wr_data;
  logic [1:0]   win_full;
  logic [15:0]  win_tag_0;
  logic [15:0]  win_tag_1;
  logic [1:0]   win_waiting;
  logic [1:0]   win_release;
  logic [1:0]   src_full;
  logic [1:0]   src_empty;
  logic [15:0]  src_tag_0;
  logic [15:0]  src_tag_1;
  logic [1:0]   src_release;
  logic [15:0]  fill_errors;

  bpr_fill fill (
    .clk          (clk_core),
    .rst          (rst_core),
    .rst_port     (rst_port_core),
    .test_enable  (scan_en),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .win_wr_en    (win_wr_en),
    .win_wr_buffer(win_wr_buffer),
    .win_wr_field (win_wr_field),
    .win_wr_bank  (win_wr_bank),
    .win_wr_row   (win_wr_row),
    .win_wr_data  (win_wr_data),
    .src_wr_en    (src_wr_en),
    .src_wr_buffer(src_wr_buffer),
    .src_wr_addr  (src_wr_addr),
    .src_wr_data  (src_wr_data),
    .win_full     (win_full),
    .win_tag_0    (win_tag_0),
    .win_tag_1    (win_tag_1),
    .win_waiting  (win_waiting),
    .win_release  (win_release),
    .src_full     (src_full),
    .src_empty    (src_empty),
    .src_tag_0    (src_tag_0),
    .src_tag_1    (src_tag_1),
    .src_release  (src_release),
    .fill_errors  (fill_errors)
  );

  logic [1:0]   win_rd_en;
  logic [1:0]   win_rd_buffer;
  logic [1:0]   win_rd_parity;
  logic [5:0]   win_rd_row_l0;
  logic [5:0]   win_rd_row_l1;
  logic [511:0] win_rd_data_l0;
  logic [511:0] win_rd_data_l1;

  bpr_win win (
    .clk       (clk_core),
    .rst       (rst_core),
    .test_enable(scan_en),
    .wr_en     (win_wr_en),
    .wr_buffer (win_wr_buffer),
    .wr_field  (win_wr_field),
    .wr_bank   (win_wr_bank),
    .wr_row    (win_wr_row),
    .wr_data   (win_wr_data),
    .rd_en     (win_rd_en),
    .rd_buffer (win_rd_buffer),
    .rd_parity (win_rd_parity),
    .rd_row_l0 (win_rd_row_l0),
    .rd_row_l1 (win_rd_row_l1),
    .rd_data_l0(win_rd_data_l0),
    .rd_data_l1(win_rd_data_l1)
  );

  logic         src_rd_en;
  logic         src_rd_buffer;
  logic [6:0]   src_rd_addr;
  logic [63:0]  src_rd_data;

  bpr_src src (
    .clk      (clk_core),
    .rst      (rst_core),
    .wr_en    (src_wr_en),
    .wr_buffer(src_wr_buffer),
    .wr_addr  (src_wr_addr),
    .wr_data  (src_wr_data),
    .rd_en    (src_rd_en),
    .rd_buffer(src_rd_buffer),
    .rd_addr  (src_rd_addr),
    .rd_data  (src_rd_data)
  );

  // Registers
  logic [767:0] table_data;
  logic [7:0]   bank_valid;
  logic [31:0]  bank_busy;
  logic [15:0]  jobs_done;
  logic [15:0]  job_errors;

  bpr_regs regs (
    .clk           (clk_ctl),
    .rst           (rst_ctl),
    .rst_port      (rst_port_ctl),
    .test_enable   (scan_en),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .table_data    (table_data),
    .bank_valid    (bank_valid),
    .bank_busy     (bank_busy),
    .jobs_done     (jobs_done),
    .job_errors    (job_errors),
    .fill_errors   (fill_errors)
  );

  // Job intake and scaler
  logic         seq_free;
  logic         bank_done;
  logic [2:0]   bank_done_bank;
  logic         scale_load;
  logic [31:0]  scale_collocated;
  logic [7:0]   scale_select;
  logic [63:0]  scale_predictor_in;
  logic [95:0]  scale_entries;
  logic [63:0]  scale_temporal;
  logic [63:0]  scale_predictor;
  logic         job_start;
  logic [2:0]   run_status;
  logic [15:0]  run_tag;
  logic [2:0]   run_bank;
  logic         run_window_buffer;
  logic         run_source_buffer;
  logic [1:0]   run_width;
  logic [1:0]   run_height;
  logic [15:0]  run_lambda;
  logic [35:0]  run_base;
  logic [5:0]   run_ref;
  logic [55:0]  run_centre;
  logic [31:0]  run_map;
  logic         run_temporal_present;
  logic [74:0]  run_temporal;
  logic [299:0] run_spatial;
  logic [139:0] run_check;

  bpr_job job (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .rst_port            (rst_port_core),
    .test_enable         (scan_en),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_data            (job_data),
    .table_data          (table_data),
    .bank_valid          (bank_valid),
    .win_full            (win_full),
    .win_tag_0           (win_tag_0),
    .win_tag_1           (win_tag_1),
    .win_waiting         (win_waiting),
    .win_release         (win_release),
    .src_full            (src_full),
    .src_empty           (src_empty),
    .src_tag_0           (src_tag_0),
    .src_tag_1           (src_tag_1),
    .seq_free            (seq_free),
    .bank_done           (bank_done),
    .bank_done_bank      (bank_done_bank),
    .bank_busy           (bank_busy),
    .scale_load          (scale_load),
    .scale_collocated    (scale_collocated),
    .scale_select        (scale_select),
    .scale_predictor     (scale_predictor_in),
    .scale_entries       (scale_entries),
    .scale_temporal      (scale_temporal),
    .job_start           (job_start),
    .run_status          (run_status),
    .run_tag             (run_tag),
    .run_bank            (run_bank),
    .run_window_buffer   (run_window_buffer),
    .run_source_buffer   (run_source_buffer),
    .run_width           (run_width),
    .run_height          (run_height),
    .run_lambda          (run_lambda),
    .run_base            (run_base),
    .run_ref             (run_ref),
    .run_centre          (run_centre),
    .run_map             (run_map),
    .run_temporal_present(run_temporal_present),
    .run_temporal        (run_temporal),
    .run_spatial         (run_spatial),
    .run_check           (run_check)
  );

  bpr_scale scale (
    .clk          (clk_core),
    .rst          (rst_core),
    .test_enable  (scan_en),
    .load         (scale_load),
    .collocated_in(scale_collocated),
    .select_in    (scale_select),
    .predictor_in (scale_predictor_in),
    .entries      (scale_entries),
    .temporal     (scale_temporal),
    .predictor    (scale_predictor)
  );

  // Sequencer, interpolators and cost engines
  logic             centre_valid;
  logic [1:0]       centre_found;
  logic [11:0]      centre_offset;
  logic             marker_valid;
  logic [1:0]       marker_kind;
  logic             cmd_valid_l0;
  logic [5:0]       cmd_row_l0;
  logic [5:0]       cmd_col_l0;
  logic [1:0]       cmd_xfrac_l0;
  logic [1:0]       cmd_yfrac_l0;
  logic             cmd_parity_l0;
  logic [TAG_W-1:0] cmd_tag_l0;
  logic             cmd_valid_l1;
  logic [5:0]       cmd_row_l1;
  logic [5:0]       cmd_col_l1;
  logic [1:0]       cmd_xfrac_l1;
  logic [1:0]       cmd_yfrac_l1;
  logic             cmd_parity_l1;
  logic [TAG_W-1:0] cmd_tag_l1;
  logic             cmd_long;
  logic             cmd_emit;
  logic             cmd_buffer;

  bpr_seq seq (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .test_enable         (scan_en),
    .job_start           (job_start),
    .run_status          (run_status),
    .run_window_buffer   (run_window_buffer),
    .run_source_buffer   (run_source_buffer),
    .run_width           (run_width),
    .run_height          (run_height),
    .run_lambda          (run_lambda),
    .run_base            (run_base),
    .run_ref             (run_ref),
    .run_centre          (run_centre),
    .run_map             (run_map),
    .run_temporal_present(run_temporal_present),
    .run_temporal        (run_temporal),
    .run_spatial         (run_spatial),
    .run_check           (run_check),
    .scale_predictor     (scale_predictor),
    .seq_free            (seq_free),
    .centre_valid        (centre_valid),
    .centre_found        (centre_found),
    .centre_offset       (centre_offset),
    .marker_valid        (marker_valid),
    .marker_kind         (marker_kind),
    .cmd_valid_l0        (cmd_valid_l0),
    .cmd_row_l0          (cmd_row_l0),
    .cmd_col_l0          (cmd_col_l0),
    .cmd_xfrac_l0        (cmd_xfrac_l0),
    .cmd_yfrac_l0        (cmd_yfrac_l0),
    .cmd_parity_l0       (cmd_parity_l0),
    .cmd_tag_l0          (cmd_tag_l0),
    .cmd_valid_l1        (cmd_valid_l1),
    .cmd_row_l1          (cmd_row_l1),
    .cmd_col_l1          (cmd_col_l1),
    .cmd_xfrac_l1        (cmd_xfrac_l1),
    .cmd_yfrac_l1        (cmd_yfrac_l1),
    .cmd_parity_l1       (cmd_parity_l1),
    .cmd_tag_l1          (cmd_tag_l1),
    .cmd_long            (cmd_long),
    .cmd_emit            (cmd_emit),
    .cmd_buffer          (cmd_buffer),
    .src_rd_en           (src_rd_en),
    .src_rd_buffer       (src_rd_buffer),
    .src_rd_addr         (src_rd_addr)
  );

  logic                    pred_valid_l0;
  logic [ROW_W*PRED_W-1:0] pred_data_l0;
  logic [TAG_W-1:0]        pred_tag_l0;
  logic                    pred_valid_l1;
  logic [ROW_W*PRED_W-1:0] pred_data_l1;
  logic [TAG_W-1:0]        pred_tag_l1;

  bpr_interp interp_l0 (
    .clk          (clk_core),
    .rst          (rst_core),
    .test_enable  (scan_en),
    .cmd_valid    (cmd_valid_l0),
    .cmd_row      (cmd_row_l0),
    .cmd_col      (cmd_col_l0),
    .cmd_xfrac    (cmd_xfrac_l0),
    .cmd_yfrac    (cmd_yfrac_l0),
    .cmd_long     (cmd_long),
    .cmd_emit     (cmd_emit),
    .cmd_buffer   (cmd_buffer),
    .cmd_parity   (cmd_parity_l0),
    .cmd_tag      (cmd_tag_l0),
    .win_rd_en    (win_rd_en[0]),
    .win_rd_buffer(win_rd_buffer[0]),
    .win_rd_parity(win_rd_parity[0]),
    .win_rd_row   (win_rd_row_l0),
    .win_rd_data  (win_rd_data_l0),
    .pred_valid   (pred_valid_l0),
    .pred_data    (pred_data_l0),
    .pred_tag     (pred_tag_l0)
  );

  bpr_interp interp_l1 (
    .clk          (clk_core),
    .rst          (rst_core),
    .test_enable  (scan_en),
    .cmd_valid    (cmd_valid_l1),
    .cmd_row      (cmd_row_l1),
    .cmd_col      (cmd_col_l1),
    .cmd_xfrac    (cmd_xfrac_l1),
    .cmd_yfrac    (cmd_yfrac_l1),
    .cmd_long     (cmd_long),
    .cmd_emit     (cmd_emit),
    .cmd_buffer   (cmd_buffer),
    .cmd_parity   (cmd_parity_l1),
    .cmd_tag      (cmd_tag_l1),
    .win_rd_en    (win_rd_en[1]),
    .win_rd_buffer(win_rd_buffer[1]),
    .win_rd_parity(win_rd_parity[1]),
    .win_rd_row   (win_rd_row_l1),
    .win_rd_data  (win_rd_data_l1),
    .pred_valid   (pred_valid_l1),
    .pred_data    (pred_data_l1),
    .pred_tag     (pred_tag_l1)
  );

  logic                  cost_valid_l0;
  logic [TAG_EVAL_W-1:0] cost_eval_l0;
  logic [COST_W-1:0]     cost_value_l0;
  logic                  cost_valid_l1;
  logic [TAG_EVAL_W-1:0] cost_eval_l1;
  logic [COST_W-1:0]     cost_value_l1;

  bpr_cost cost_l0 (
    .clk        (clk_core),
    .rst        (rst_core),
    .test_enable(scan_en),
    .pred_valid (pred_valid_l0),
    .pred_own   (pred_data_l0),
    .pred_other (pred_data_l1),
    .pred_tag   (pred_tag_l0),
    .src_data   (src_rd_data),
    .cost_valid (cost_valid_l0),
    .cost_eval  (cost_eval_l0),
    .cost_value (cost_value_l0)
  );

  bpr_cost cost_l1 (
    .clk        (clk_core),
    .rst        (rst_core),
    .test_enable(scan_en),
    .pred_valid (pred_valid_l1),
    .pred_own   (pred_data_l1),
    .pred_other (pred_data_l0),
    .pred_tag   (pred_tag_l1),
    .src_data   (src_rd_data),
    .cost_valid (cost_valid_l1),
    .cost_eval  (cost_eval_l1),
    .cost_value (cost_value_l1)
  );

  // Decision and result
  logic         result_valid;
  logic         result_ready;
  logic [127:0] result_beat0;
  logic [127:0] result_beat1;
  logic         result_error;
  logic [2:0]   result_bank;
  logic         result_source_buffer;

  bpr_decide decide (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .test_enable         (scan_en),
    .job_start           (job_start),
    .run_status          (run_status),
    .run_tag             (run_tag),
    .run_bank            (run_bank),
    .run_source_buffer   (run_source_buffer),
    .run_ref             (run_ref),
    .run_centre          (run_centre),
    .run_temporal        (run_temporal),
    .run_spatial         (run_spatial),
    .cost_valid_l0       (cost_valid_l0),
    .cost_eval_l0        (cost_eval_l0),
    .cost_value_l0       (cost_value_l0),
    .cost_valid_l1       (cost_valid_l1),
    .cost_eval_l1        (cost_eval_l1),
    .cost_value_l1       (cost_value_l1),
    .marker_valid        (marker_valid),
    .marker_kind         (marker_kind),
    .centre_valid        (centre_valid),
    .centre_found        (centre_found),
    .centre_offset       (centre_offset),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result_beat0        (result_beat0),
    .result_beat1        (result_beat1),
    .result_error        (result_error),
    .result_bank         (result_bank),
    .result_source_buffer(result_source_buffer)
  );

  bpr_result result (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .rst_port            (rst_port_core),
    .test_enable         (scan_en),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result_beat0        (result_beat0),
    .result_beat1        (result_beat1),
    .result_error        (result_error),
    .result_bank         (result_bank),
    .result_source_buffer(result_source_buffer),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .src_release         (src_release),
    .bank_done           (bank_done),
    .bank_done_bank      (bank_done_bank),
    .jobs_done           (jobs_done),
    .job_errors          (job_errors)
  );

  // Hand-over to first window read
  // Synthesis is kept from seeing these flops at all, because even unused
  // logic can change how Yosys maps the rest of the design. The previous job
  // can still read at the hand-over edge, so only a later read counts as the
  // job's first. A job that never reads is dropped at the next hand-over.
`ifndef SYNTHESIS
  logic [2:0] port_beat;
  logic       handover_seen;
  logic       read_pending;
  logic [3:0] read_age;

  assign handover_seen = job_valid && job_ready && port_beat == 3'd7;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      port_beat <= 3'd0;
    else if (job_valid && job_ready)
      port_beat <= port_beat + 3'd1;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      read_pending <= 1'b0;
      read_age <= 4'd0;
    end else if (handover_seen) begin
      read_pending <= 1'b1;
      read_age <= 4'd1;
    end else if (win_rd_en != 2'b00) begin
      read_pending <= 1'b0;
    end else if (read_pending && read_age != 4'd15) begin
      read_age <= read_age + 4'd1;
    end
  end

  assert property (@(posedge clk_core) disable iff (rst_core) !(read_pending && win_rd_en != 2'b00) || read_age <= 4'd9);

  // Scan outputs before stitching
  // Only the RTL holds them at 0. In the layout each one follows the last flop of its chain, so the
  // check lives here and not in the testbench, which also runs on the final netlist.
  assert property (@(posedge clk_core) scan_out == 16'd0);
`endif

endmodule
