// The cost engine rounds each predicted row, or averages it with the other list's row for a bi
// evaluation, and takes the residual against the source row. The 8x8 Hadamard transform of every
// tile is accumulated while its rows arrive, so a tile's SATD is ready three cycles after its last
// row is accumulated. Each SATD is added to the evaluation's sum, which starts from the rate term.
module bpr_cost
  import bpr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,

  input  logic                    pred_valid,
  input  logic [ROW_W*PRED_W-1:0] pred_own,
  input  logic [ROW_W*PRED_W-1:0] pred_other,
  input  logic [TAG_W-1:0]        pred_tag,
  input  logic [ROW_W*8-1:0]      src_data,

  output logic                    cost_valid,
  output logic [TAG_EVAL_W-1:0]   cost_eval,
  output logic [COST_W-1:0]       cost_value
);

  localparam int SUM_W = PRED_W + 2;
  localparam int LEVEL_W = SUM_W - 7;
  localparam int SATD_W = 15;

  // Sixteen tiles of at most 32,640 and a rate term of at most 65,280 stay below 2^20.
  localparam int TOTAL_W = 20;

  // Row intake
  logic row_valid;
  logic row_first;
  logic row_last;

  assign row_valid = pred_valid & pred_tag[TAG_COST];
  assign row_first = row_valid & pred_tag[TAG_FIRST];
  assign row_last = row_valid & pred_tag[TAG_LAST];

  // Position within the tile
  logic [2:0] next_row;
  logic       head_open;
  logic [2:0] tile_row;
  logic       head_tile;
  logic       tile_end;

  assign tile_row = pred_tag[TAG_FIRST] ? 3'd0 : next_row;
  assign head_tile = pred_tag[TAG_FIRST] | head_open;
  assign tile_end = tile_row == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_row <= 3'd0;
      head_open <= 1'b0;
    end else if (row_valid) begin
      next_row <= tile_row + 3'd1;
      head_open <= head_tile & !tile_end;
    end
  end

  // Bi flag of the evaluation
  logic bi_taken;
  logic bi;

  always_ff @(posedge clk) begin
    if (row_first) begin
      bi_taken <= pred_tag[TAG_BI];
    end
  end

  assign bi = pred_tag[TAG_FIRST] ? pred_tag[TAG_BI] : bi_taken;

  // Rounded prediction, clipped in the next stage
  logic [ROW_W*LEVEL_W-1:0] level;

  for (genvar n = 0; n < ROW_W; n++) begin : gen_sample
    logic [PRED_W-1:0] own;
    logic [PRED_W-1:0] partner;
    logic [SUM_W-1:0]  sum;

    // A uni row is averaged with itself, because (2p + 64) >> 7 equals (p + 32) >> 6.
    assign own = pred_own[PRED_W*n +: PRED_W];
    assign partner = bi ? pred_other[PRED_W*n +: PRED_W] : own;
    assign sum = {{2{own[PRED_W-1]}}, own} + {{2{partner[PRED_W-1]}}, partner} + SUM_W'(64);
    assign level[LEVEL_W*n +: LEVEL_W] = sum[SUM_W-1:7];
  end

  // Stage 0 row registers
  logic                     input_clock;
  logic [ROW_W*8-1:0]       source_s0;
  logic [ROW_W*LEVEL_W-1:0] level_s0;

  bpr_clock_gate input_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (test_enable),
    .gclk        (input_clock)
  );

  always_ff @(posedge input_clock) begin
    source_s0 <= src_data;
    level_s0 <= level;
  end

  // Row flags by stage
  logic [2:0] valid_stage;
  logic [2:0] row_stage [2];
  logic [6:0] done_stage;
  logic [6:0] head_stage;
  logic [6:0] last_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      done_stage <= '0;
      last_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[1:0], row_valid};
      done_stage <= {done_stage[5:0], row_valid & tile_end};
      last_stage <= {last_stage[5:0], row_last};
    end
  end

  always_ff @(posedge clk) begin
    row_stage[0] <= tile_row;
    row_stage[1] <= row_stage[0];
    head_stage <= {head_stage[5:0], head_tile};
  end

  // Transform and tile sum
  logic [64*15-1:0]  coefficients;
  logic [SATD_W-1:0] satd;

  bpr_cost_hadamard hadamard (
    .clk               (clk),
    .test_enable       (test_enable),
    .butterfly_enable  (valid_stage[0]),
    .transform_enable  (valid_stage[1]),
    .accumulate_enable (valid_stage[2]),
    .transform_row     (row_stage[1]),
    .source            (source_s0),
    .level             (level_s0),
    .coefficients      (coefficients)
  );

  bpr_cost_satd tile_sum (
    .clk               (clk),
    .test_enable       (test_enable),
    .group_enable      (done_stage[3]),
    .pair_enable       (done_stage[4]),
    .total_enable      (done_stage[5]),
    .coefficients      (coefficients),
    .satd              (satd)
  );

  // Rate term, lambda * rate by radix-4 digits from the bottom, one digit a cycle with the sum
  // shifted right. Of the bits shifted out only product bit 7 is kept, for the rounding, and it
  // comes from the last step. The four steps end well before the first tile does.
  logic        rate_clock;
  logic [2:0]  rate_steps;
  logic        rate_busy;
  logic [15:0] tag_lambda;
  logic [15:0] lambda;
  logic [17:0] lambda_triple;
  logic [7:0]  rate_digits;
  logic [1:0]  rate_digit;
  logic [17:0] rate_multiple;
  logic [17:0] rate_step;
  logic [15:0] product_high;
  logic        product_round;

  assign rate_busy = rate_steps != 3'd0;
  assign tag_lambda = pred_tag[TAG_LAMBDA_LSB +: TAG_LAMBDA_W];

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_steps <= 3'd0;
    end else if (row_first) begin
      rate_steps <= 3'd4;
    end else if (rate_busy) begin
      rate_steps <= rate_steps - 3'd1;
    end
  end

  bpr_clock_gate rate_gate (
    .clk         (clk),
    .enable      (row_first | rate_busy),
    .test_enable (test_enable),
    .gclk        (rate_clock)
  );

  assign rate_digit = rate_digits[1:0];

  always_comb begin
    case (rate_digit)
      2'd0: rate_multiple = 18'd0;
      2'd1: rate_multiple = {2'd0, lambda};
      2'd2: rate_multiple = {1'b0, lambda, 1'b0};
      default: rate_multiple = lambda_triple;
    endcase
  end

  assign rate_step = {2'd0, product_high} + rate_multiple;

  always_ff @(posedge rate_clock) begin
    if (row_first) begin
      lambda <= tag_lambda;
      lambda_triple <= {2'd0, tag_lambda} + {1'b0, tag_lambda, 1'b0};
      rate_digits <= pred_tag[TAG_RATE_LSB +: TAG_RATE_W];
      product_high <= 16'd0;
    end else begin
      rate_digits <= {2'd0, rate_digits[7:2]};
      product_high <= rate_step[17:2];
      product_round <= rate_step[1];
    end
  end

  // The term is held from the end of the first tile, so that the next evaluation's first row can
  // restart the multiplier while this tile is still in the pipeline.
  logic        hold_clock;
  logic [15:0] rate_term;

  bpr_clock_gate hold_gate (
    .clk         (clk),
    .enable      (row_valid & head_tile & tile_end),
    .test_enable (test_enable),
    .gclk        (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    rate_term <= product_high + 16'(product_round);
  end

  // Evaluation sum, started from the rate term
  logic               sum_clock;
  logic [TOTAL_W-1:0] eval_sum;

  bpr_clock_gate sum_gate (
    .clk         (clk),
    .enable      (done_stage[6]),
    .test_enable (test_enable),
    .gclk        (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    eval_sum <= (head_stage[6] ? TOTAL_W'(rate_term) : eval_sum) + TOTAL_W'(satd);
  end

  // Result
  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= done_stage[6] & last_stage[6];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_eval <= '0;
    end else if (row_last) begin
      cost_eval <= pred_tag[TAG_EVAL_LSB +: TAG_EVAL_W];
    end
  end

  assign cost_value = COST_W'(eval_sum);

  // Evaluations come in whole tiles
  assert property (@(posedge clk) disable iff (rst) !row_last || tile_end);
  assert property (@(posedge clk) disable iff (rst) !row_first || next_row == 3'd0);

endmodule
