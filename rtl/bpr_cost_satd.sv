// The SATD of a finished tile is the sum of its 64 coefficient magnitudes, rounded and divided by
// four. The magnitudes are reduced in carry-save form by five levels of 4:2 compressors, three in
// the first stage and two in the second, where the rounding constant joins them. The third stage
// makes the one carry-propagate add.
module bpr_cost_satd (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             group_enable,
  input  logic             pair_enable,
  input  logic             total_enable,
  input  logic [64*15-1:0] coefficients,
  output logic [14:0]      satd
);

  // The tile sum is at most 64 * 2,040 = 130,560, so 17-bit vectors hold it and carries out of
  // the top bit can be dropped.
  localparam int WIDTH = 17;

  // Magnitudes
  // A negative coefficient enters as its ones' complement, and its sign bit is added through a
  // spare carry-in of the tree, which gives |c| without a negation ahead of the compressors.
  logic [WIDTH-1:0] magnitude [64];
  logic [63:0]      sign;

  for (genvar i = 0; i < 64; i++) begin : gen_magnitude
    logic [14:0] coefficient;

    assign coefficient = coefficients[15*i +: 15];
    assign sign[i] = coefficient[14];
    assign magnitude[i] = WIDTH'(coefficient[13:0] ^ {14{coefficient[14]}});
  end

  // Levels 1 to 3, 64 vectors to 8
  logic [WIDTH-1:0] level1 [32];
  logic [WIDTH-1:0] level2 [16];
  logic [WIDTH-1:0] level3 [8];
  logic [7:0]       spare;

  for (genvar g = 0; g < 16; g++) begin : gen_level1
    bpr_cost_compress #(.WIDTH(WIDTH)) compress (
      .a        (magnitude[4*g]),
      .b        (magnitude[4*g+1]),
      .c        (magnitude[4*g+2]),
      .d        (magnitude[4*g+3]),
      .carry_in ({sign[4*g+1], sign[4*g]}),
      .sum      (level1[2*g]),
      .carry    (level1[2*g+1])
    );
  end

  for (genvar g = 0; g < 8; g++) begin : gen_level2
    bpr_cost_compress #(.WIDTH(WIDTH)) compress (
      .a        (level1[4*g]),
      .b        (level1[4*g+1]),
      .c        (level1[4*g+2]),
      .d        (level1[4*g+3]),
      .carry_in ({sign[8*g+6], sign[8*g+2]}),
      .sum      (level2[2*g]),
      .carry    (level2[2*g+1])
    );
  end

  for (genvar g = 0; g < 4; g++) begin : gen_level3
    bpr_cost_compress #(.WIDTH(WIDTH)) compress (
      .a        (level2[4*g]),
      .b        (level2[4*g+1]),
      .c        (level2[4*g+2]),
      .d        (level2[4*g+3]),
      .carry_in ({sign[16*g+11], sign[16*g+3]}),
      .sum      (level3[2*g]),
      .carry    (level3[2*g+1])
    );

    assign spare[2*g] = sign[16*g+7];
    assign spare[2*g+1] = sign[16*g+15];
  end

  // First stage registers
  logic             group_clock;
  logic [WIDTH-1:0] partial [8];
  logic [7:0]       partial_spare;

  bpr_clock_gate group_gate (
    .clk         (clk),
    .enable      (group_enable),
    .test_enable (test_enable),
    .gclk        (group_clock)
  );

  for (genvar i = 0; i < 8; i++) begin : gen_partial
    always_ff @(posedge group_clock) begin
      partial[i] <= level3[i];
    end
  end

  always_ff @(posedge group_clock) begin
    partial_spare <= spare;
  end

  // Levels 4 and 5, 8 vectors to 2
  logic [WIDTH-1:0] level4 [4];
  logic [WIDTH-1:0] level5 [2];

  for (genvar g = 0; g < 2; g++) begin : gen_level4
    bpr_cost_compress #(.WIDTH(WIDTH)) compress (
      .a        (partial[4*g]),
      .b        (partial[4*g+1]),
      .c        (partial[4*g+2]),
      .d        (partial[4*g+3]),
      .carry_in (partial_spare[2*g +: 2]),
      .sum      (level4[2*g]),
      .carry    (level4[2*g+1])
    );
  end

  bpr_cost_compress #(.WIDTH(WIDTH)) level5_compress (
    .a        (level4[0]),
    .b        (level4[1]),
    .c        (level4[2]),
    .d        (level4[3]),
    .carry_in (partial_spare[5:4]),
    .sum      (level5[0]),
    .carry    (level5[1])
  );

  // Rounding constant and the last two sign bits
  logic [WIDTH-1:0] round_in;
  logic [WIDTH-1:0] round_majority;
  logic [WIDTH-1:0] round_sum;
  logic [WIDTH-1:0] round_carry;

  assign round_in = {{(WIDTH-2){1'b0}}, 1'b1, partial_spare[6]};
  assign round_sum = level5[0] ^ level5[1] ^ round_in;
  assign round_majority = (level5[0] & level5[1]) | (level5[0] & round_in) | (level5[1] & round_in);
  assign round_carry = {round_majority[WIDTH-2:0], partial_spare[7]};

  // Second stage registers
  logic             pair_clock;
  logic [WIDTH-1:0] pair [2];

  bpr_clock_gate pair_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (test_enable),
    .gclk        (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair[0] <= round_sum;
    pair[1] <= round_carry;
  end

  // Rounded total
  logic [WIDTH-1:0] rounded;

  assign rounded = pair[0] + pair[1];

  always_ff @(posedge clk) begin
    if (total_enable) begin
      satd <= rounded[WIDTH-1:2];
    end
  end

endmodule
