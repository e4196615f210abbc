// Candidate scaler. It starts when a descriptor's beat 1 is registered and
// works from the table bank that the job intake copies at the next edge. The
// four vectors (temporal L0, temporal L1, predictor L0, predictor L1) follow
// each other a cycle apart through one tb * tx multiplier and a pair of
// f * mv multipliers for x and y. Each multiply takes two register stages:
// carry-save partial products first, then the carry-propagate add with the
// rounding and the clip.
module bpr_scale (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         load,
  input  logic [31:0]  collocated_in,
  input  logic [7:0]   select_in,
  input  logic [63:0]  predictor_in,
  input  logic [95:0]  entries,

  output logic [63:0]  temporal,
  output logic [63:0]  predictor
);

  // Use strobes: use u enters the factor multiplier u + 1 cycles after the beat
  logic [4:1] factor_step;
  logic [1:0] factor_use;

  always_ff @(posedge clk) begin
    if (rst)
      factor_step <= '0;
    else
      factor_step <= {factor_step[3:1], load};
  end

  always_comb begin
    factor_use = 2'd3;
    for (int u = 2; u >= 0; u--) begin
      if (factor_step[u + 1])
        factor_use = 2'(u);
    end
  end

  // Beat 1 fields, held while the four uses pass
  logic        beat_clock;
  logic [31:0] collocated;
  logic [7:0]  entry_select;
  logic [63:0] predictor_raw;

  bpr_clock_gate beat_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_enable),
    .gclk       (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    collocated <= collocated_in;
    entry_select <= select_in;
    predictor_raw <= predictor_in;
  end

  // tb * tx + 32, carry-save
  logic        factor_active;
  logic [23:0] entry;
  logic [23:0] product_sum_next;
  logic [23:0] product_carry_next;

  assign factor_active = factor_step != 4'd0;

  // Each use's entry is picked by its own stable select, and the step bit
  // only gates it, to keep the use decode off the multiplier's input path.
  // Loads are at least eight beats apart, so one step bit at most is set.
  always_comb begin
    entry = '0;
    for (int u = 0; u < 4; u++) begin
      if (factor_step[u + 1])
        entry |= entries[24 * entry_select[2*u +: 2] +: 24];
    end
  end

  assert property (@(posedge clk) disable iff (rst) $onehot0(factor_step));

  bpr_scale_multiply #(
    .A_W(16),
    .B_W(8)
  ) factor_multiply (
    .a     (entry[15:0]),
    .b     (entry[23:16]),
    .addend(24'd32),
    .sum   (product_sum_next),
    .carry (product_carry_next)
  );

  logic        product_clock;
  logic        product_valid;
  logic [1:0]  product_use;
  logic [23:0] product_sum;
  logic [23:0] product_carry;

  bpr_clock_gate product_gate (
    .clk        (clk),
    .enable     (factor_active),
    .test_enable(test_enable),
    .gclk       (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_use <= factor_use;
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= factor_active;
  end

  // f = clip((tb * tx + 32) >> 6), and the vector of the same use
  // The six low bits of the sum only carry into the factor
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]        product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] rounded;
  logic signed [12:0] factor_next;
  logic [31:0]        use_vector;

  assign product = product_sum + product_carry;
  assign rounded = product[23:6];

  always_comb begin
    if (rounded < -18'sd4096)
      factor_next = -13'sd4096;
    else if (rounded > 18'sd4095)
      factor_next = 13'sd4095;
    else
      factor_next = rounded[12:0];
  end

  always_comb begin
    case (product_use)
      2'd2: use_vector = predictor_raw[31:0];
      2'd3: use_vector = predictor_raw[63:32];
      default: use_vector = collocated;
    endcase
  end

  logic        factor_clock;
  logic        factor_valid;
  logic [1:0]  vector_use;
  logic [12:0] factor;
  logic [31:0] vector;

  bpr_clock_gate factor_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(test_enable),
    .gclk       (factor_clock)
  );

  always_ff @(posedge factor_clock) begin
    vector_use <= product_use;
    factor <= factor_next;
    vector <= use_vector;
  end

  always_ff @(posedge clk) begin
    if (rst)
      factor_valid <= 1'b0;
    else
      factor_valid <= product_valid;
  end

  // f * mv + 127, plus 1 when the product is negative, carry-save. Then
  // (p + 128) >> 8 below zero and (p + 127) >> 8 above it round the
  // magnitude as sign(p) * ((|p| + 127) >> 8) does.
  logic [28:0] scaled_sum_next [2];
  logic [28:0] scaled_carry_next [2];

  for (genvar k = 0; k < 2; k++) begin : g_component
    bpr_scale_multiply #(
      .A_W(16),
      .B_W(13)
    ) vector_multiply (
      .a     (vector[16*k +: 16]),
      .b     (factor),
      .addend(29'd127 + {28'd0, factor[12] ^ vector[16*k+15]}),
      .sum   (scaled_sum_next[k]),
      .carry (scaled_carry_next[k])
    );
  end

  logic        scaled_clock;
  logic        scaled_valid;
  logic [1:0]  scaled_use;
  logic [28:0] scaled_sum [2];
  logic [28:0] scaled_carry [2];

  bpr_clock_gate scaled_gate (
    .clk        (clk),
    .enable     (factor_valid),
    .test_enable(test_enable),
    .gclk       (scaled_clock)
  );

  always_ff @(posedge scaled_clock) begin
    scaled_use <= vector_use;
    for (int k = 0; k < 2; k++) begin
      scaled_sum[k] <= scaled_sum_next[k];
      scaled_carry[k] <= scaled_carry_next[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= factor_valid;
  end

  // Clip and hold by use
  logic [28:0] scaled [2];
  logic [31:0] result;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      scaled[k] = scaled_sum[k] + scaled_carry[k];
      if (scaled[k][28] && scaled[k][27:23] != 5'b11111)
        result[16*k +: 16] = 16'h8000;
      else if (!scaled[k][28] && scaled[k][27:23] != 5'b00000)
        result[16*k +: 16] = 16'h7fff;
      else
        result[16*k +: 16] = scaled[k][23:8];
    end
  end

  for (genvar u = 0; u < 4; u++) begin : g_result
    logic        result_clock;
    logic [31:0] held;

    bpr_clock_gate result_gate (
      .clk        (clk),
      .enable     (scaled_valid && scaled_use == 2'(u)),
      .test_enable(test_enable),
      .gclk       (result_clock)
    );

    always_ff @(posedge result_clock) begin
      held <= result;
    end
  end

  assign temporal = {g_result[1].held, g_result[0].held};
  assign predictor = {g_result[3].held, g_result[2].held};

endmodule
