// Vector rate of a refinement position, two register stages. The first takes
// the magnitude of each difference d = D + offset, where D is the centre minus
// the predictor, and the second turns bit lengths into bits: b(d) is
// 2 * bitlength(|d|) + 1 for every d, zero included.
module bpr_seq_rate (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        load,
  input  logic [71:0] distance,
  input  logic [11:0] offset,
  input  logic        bi,

  output logic [7:0]  rate_l0,
  output logic [7:0]  rate_l1
);

  // Magnitudes, L0 x, L0 y, L1 x, L1 y
  logic        magnitude_clock;
  logic [16:0] magnitude [4];
  logic [16:0] magnitude_next [4];
  logic        bi_held;

  logic [17:0] upward [4];
  logic [17:0] downward [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      upward[k] = distance[18*k +: 18] + {{15{offset[3*k+2]}}, offset[3*k +: 3]};
      downward[k] = ~distance[18*k +: 18] + 18'd1 - {{15{offset[3*k+2]}}, offset[3*k +: 3]};
      magnitude_next[k] = upward[k][17] ? downward[k][16:0] : upward[k][16:0];
    end
  end

  bpr_clock_gate magnitude_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_enable),
    .gclk       (magnitude_clock)
  );

  always_ff @(posedge magnitude_clock) begin
    for (int k = 0; k < 4; k++) begin
      magnitude[k] <= magnitude_next[k];
    end
    bi_held <= bi;
  end

  // Bit lengths and rates
  logic [4:0] length [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      length[k] = 5'd0;
      for (int i = 0; i < 17; i++) begin
        if (magnitude[k][i])
          length[k] = 5'(i + 1);
      end
    end
  end

  logic [5:0] sum_l0;
  logic [5:0] sum_l1;
  logic [6:0] sum_bi;

  assign sum_l0 = 6'(length[0]) + 6'(length[1]);
  assign sum_l1 = 6'(length[2]) + 6'(length[3]);
  assign sum_bi = 7'(sum_l0) + 7'(sum_l1);

  assign rate_l0 = bi_held ? {sum_bi, 1'b1} + 8'd6 : {sum_l0, 1'b0} + 8'd4;
  assign rate_l1 = {sum_l1, 1'b0} + 8'd4;

endmodule
