// Luma interpolator of one list. Each command reads one window row of both
// banks, the row is captured and rotated so that the span of ROW_W + 7 samples
// from the command's column comes first, and the horizontal filter gives one
// row of ROW_W intermediate samples. The last eight of those rows are kept,
// and the vertical filter over them (or a single row of them, for an integer
// vertical phase) gives the predicted row eight cycles after the command.
module bpr_interp
  import bpr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic cmd_valid,
  input  logic [5:0] cmd_row,
  input  logic [5:0] cmd_col,
  input  logic [1:0] cmd_xfrac,
  input  logic [1:0] cmd_yfrac,
  input  logic cmd_long,
  input  logic cmd_emit,
  input  logic cmd_buffer,
  input  logic cmd_parity,
  input  logic [TAG_W-1:0] cmd_tag,

  output logic win_rd_en,
  output logic win_rd_buffer,
  output logic win_rd_parity,
  output logic [5:0] win_rd_row,
  input  logic [511:0] win_rd_data,

  output logic pred_valid,
  output logic [ROW_W*PRED_W-1:0] pred_data,
  output logic [TAG_W-1:0] pred_tag
);

  localparam int SPAN = ROW_W + 7;
  localparam int INTERMEDIATE_W = 16;

  // Window read
  assign win_rd_en = cmd_valid;
  assign win_rd_buffer = cmd_buffer;
  assign win_rd_parity = cmd_parity;
  assign win_rd_row = cmd_row;

  // Stage valid bits. Rows that emit nothing stop after the history. Only
  // these bits are reset: the data registers are read only behind them, and
  // the history is refilled by the warm-up rows of every long stripe.
  logic command_valid;
  logic capture_valid;
  logic span_valid;
  logic hfilter_valid;
  logic command_emit;
  logic capture_emit;
  logic span_emit;
  logic hfilter_emit;
  logic history_emit;
  logic vfilter_emit;
  logic vsum_emit;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      capture_valid <= 1'b0;
      span_valid <= 1'b0;
      hfilter_valid <= 1'b0;
      command_emit <= 1'b0;
      capture_emit <= 1'b0;
      span_emit <= 1'b0;
      hfilter_emit <= 1'b0;
      history_emit <= 1'b0;
      vfilter_emit <= 1'b0;
      vsum_emit <= 1'b0;
      pred_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      capture_valid <= command_valid;
      span_valid <= capture_valid;
      hfilter_valid <= span_valid;
      command_emit <= cmd_valid & cmd_emit;
      capture_emit <= command_emit;
      span_emit <= capture_emit;
      hfilter_emit <= span_emit;
      history_emit <= hfilter_emit;
      vfilter_emit <= history_emit;
      vsum_emit <= vfilter_emit;
      pred_valid <= vsum_emit;
    end
  end

  // Stage clocks
  logic command_clk;
  logic capture_clk;
  logic span_clk;
  logic hfilter_clk;
  logic history_clk;
  logic vfilter_clk;
  logic vsum_clk;
  logic pred_clk;

  bpr_clock_gate command_gate (.clk(clk), .enable(cmd_valid), .test_enable(test_enable), .gclk(command_clk));
  bpr_clock_gate capture_gate (.clk(clk), .enable(command_valid), .test_enable(test_enable), .gclk(capture_clk));
  bpr_clock_gate span_gate (.clk(clk), .enable(capture_valid), .test_enable(test_enable), .gclk(span_clk));
  bpr_clock_gate hfilter_gate (.clk(clk), .enable(span_valid), .test_enable(test_enable), .gclk(hfilter_clk));
  bpr_clock_gate history_gate (.clk(clk), .enable(hfilter_valid), .test_enable(test_enable), .gclk(history_clk));
  bpr_clock_gate vfilter_gate (.clk(clk), .enable(history_emit), .test_enable(test_enable), .gclk(vfilter_clk));
  bpr_clock_gate vsum_gate (.clk(clk), .enable(vfilter_emit), .test_enable(test_enable), .gclk(vsum_clk));
  bpr_clock_gate pred_gate (.clk(clk), .enable(vsum_emit), .test_enable(test_enable), .gclk(pred_clk));

  // Command
  logic [5:0] command_col;
  logic [1:0] command_xfrac;
  logic [1:0] command_yfrac;
  logic command_long;
  logic [TAG_W-1:0] command_tag;

  always_ff @(posedge command_clk) begin
    command_col <= cmd_col;
    command_xfrac <= cmd_xfrac;
    command_yfrac <= cmd_yfrac;
    command_long <= cmd_long;
    command_tag <= cmd_tag;
  end

  // Capture. The read data comes straight from the SRAMs, so nothing is done
  // to it before this register.
  logic [511:0] capture_data;
  logic [5:0] capture_col;
  logic [1:0] capture_xfrac;
  logic [1:0] capture_yfrac;
  logic capture_long;
  logic [TAG_W-1:0] capture_tag;

  always_ff @(posedge capture_clk) begin
    capture_data <= win_rd_data;
    capture_col <= command_col;
    capture_xfrac <= command_xfrac;
    capture_yfrac <= command_yfrac;
    capture_long <= command_long;
    capture_tag <= command_tag;
  end

  // Alignment. The row is rotated by 32, 16, 8, 4, 2 and 1 samples as the
  // column bits say, largest step first, so that each step needs fewer
  // samples than the one before. The rotation wraps from bank 1 to bank 0.
  logic [511:0] rotated;
  logic [8*SPAN-1:0] span_data;
  logic [3:0] span_select [ROW_W];
  logic [1:0] span_yfrac;
  logic span_long;
  logic [TAG_W-1:0] span_tag;

  always_comb begin
    rotated = capture_data;
    for (int step = 5; step >= 0; step--) begin
      if (capture_col[step]) begin
        rotated = 512'({rotated, rotated} >> (8 << step));
      end
    end
  end

  // One copy of the tap select for each filter keeps its fanout local
  always_ff @(posedge span_clk) begin
    span_data <= rotated[8*SPAN-1:0];
    for (int n = 0; n < ROW_W; n++) begin
      span_select[n] <= 4'b0001 << capture_xfrac;
    end
    span_yfrac <= capture_yfrac;
    span_long <= capture_long;
    span_tag <= capture_tag;
  end

  // Horizontal filter. Its carry-save rows sit inside each filter on
  // hfilter_clk.
  logic [INTERMEDIATE_W-1:0] horizontal [ROW_W];
  logic [1:0] hfilter_yfrac;
  logic hfilter_long;
  logic [TAG_W-1:0] hfilter_tag;

  for (genvar n = 0; n < ROW_W; n++) begin : g_horizontal
    bpr_interp_hfilter filter (
      .clk(hfilter_clk),
      .samples(span_data[8*n +: 64]),
      .select(span_select[n]),
      .sum(horizontal[n])
    );
  end

  always_ff @(posedge hfilter_clk) begin
    hfilter_yfrac <= span_yfrac;
    hfilter_long <= span_long;
    hfilter_tag <= span_tag;
  end

  // Row history, oldest row first. It shifts on every command, whether it
  // emits or not, and is never flushed.
  logic [ROW_W*INTERMEDIATE_W-1:0] history [8];
  logic [4:0] history_select [ROW_W];
  logic [TAG_W-1:0] history_tag;
  logic [4:0] vertical_select;

  always_comb begin
    if (hfilter_yfrac != 2'd0) begin
      vertical_select = 5'b00001 << hfilter_yfrac;
    end else if (hfilter_long) begin
      vertical_select = 5'b00001;
    end else begin
      vertical_select = 5'b10000;
    end
  end

  // One copy of the vertical select for each filter, as for the horizontal one
  always_ff @(posedge history_clk) begin
    for (int r = 0; r < 7; r++) begin
      history[r] <= history[r+1];
    end
    for (int n = 0; n < ROW_W; n++) begin
      history[7][INTERMEDIATE_W*n +: INTERMEDIATE_W] <= horizontal[n];
      history_select[n] <= vertical_select;
    end
    history_tag <= hfilter_tag;
  end

  // Vertical filter, or one history row through a tap of 64. Its registers
  // sit inside each filter on vfilter_clk and vsum_clk.
  logic [PRED_W-1:0] vertical [ROW_W];
  logic [TAG_W-1:0] vfilter_tag;
  logic [TAG_W-1:0] vsum_tag;

  for (genvar n = 0; n < ROW_W; n++) begin : g_vertical
    logic [8*INTERMEDIATE_W-1:0] column;

    for (genvar r = 0; r < 8; r++) begin : g_row
      assign column[INTERMEDIATE_W*r +: INTERMEDIATE_W] = history[r][INTERMEDIATE_W*n +: INTERMEDIATE_W];
    end

    bpr_interp_vfilter filter (
      .rows_clk(vfilter_clk),
      .sum_clk(vsum_clk),
      .samples(column),
      .select(history_select[n]),
      .result(vertical[n])
    );
  end

  always_ff @(posedge vfilter_clk) begin
    vfilter_tag <= history_tag;
  end

  always_ff @(posedge vsum_clk) begin
    vsum_tag <= vfilter_tag;
  end

  // Output
  always_ff @(posedge pred_clk) begin
    for (int n = 0; n < ROW_W; n++) begin
      pred_data[PRED_W*n +: PRED_W] <= vertical[n];
    end
    pred_tag <= vsum_tag;
  end

endmodule
