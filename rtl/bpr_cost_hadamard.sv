// The prediction is clipped, and the residual row goes through the 8-point Hadamard transform in
// two stages, a butterfly on sample pairs and then a four-term sum. Each row's transform is added
// to or subtracted from the 64 column accumulators by the sign T[k][r] of its row r in the tile,
// and row 0 loads them, so they hold T * D * T once the tile's last row is in.
module bpr_cost_hadamard (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             butterfly_enable,
  input  logic             transform_enable,
  input  logic             accumulate_enable,
  input  logic [2:0]       transform_row,
  input  logic [63:0]      source,
  input  logic [8*12-1:0]  level,
  output logic [64*15-1:0] coefficients
);

  // Clipped prediction
  logic [63:0] prediction;

  for (genvar n = 0; n < 8; n++) begin : gen_clip
    logic [11:0] sample;

    assign sample = level[12*n +: 12];
    assign prediction[8*n +: 8] = sample[11] ? 8'd0 : (|sample[10:8] ? 8'd255 : sample[7:0]);
  end

  // Residual and pair butterfly
  logic              butterfly_clock;
  logic signed [9:0] butterfly [8];

  bpr_clock_gate butterfly_gate (
    .clk         (clk),
    .enable      (butterfly_enable),
    .test_enable (test_enable),
    .gclk        (butterfly_clock)
  );

  for (genvar pair = 0; pair < 4; pair++) begin : gen_pair
    logic [9:0] source_even;
    logic [9:0] source_odd;
    logic [9:0] prediction_even;
    logic [9:0] prediction_odd;

    assign source_even = {2'd0, source[16*pair +: 8]};
    assign source_odd = {2'd0, source[16*pair+8 +: 8]};
    assign prediction_even = {2'd0, prediction[16*pair +: 8]};
    assign prediction_odd = {2'd0, prediction[16*pair+8 +: 8]};

    always_ff @(posedge butterfly_clock) begin
      butterfly[2*pair] <= source_even + source_odd - prediction_even - prediction_odd;
      butterfly[2*pair+1] <= source_even - source_odd - prediction_even + prediction_odd;
    end
  end

  // Row transform
  logic               transform_clock;
  logic signed [11:0] row_coefficient [8];

  bpr_clock_gate transform_gate (
    .clk         (clk),
    .enable      (transform_enable),
    .test_enable (test_enable),
    .gclk        (transform_clock)
  );

  for (genvar j = 0; j < 8; j++) begin : gen_column
    logic signed [11:0] term [4];

    for (genvar h = 0; h < 4; h++) begin : gen_term
      localparam bit NEGATE = ^((j >> 1) & h);
      logic signed [11:0] widened;

      assign widened = {{2{butterfly[2*h + j%2][9]}}, butterfly[2*h + j%2]};
      assign term[h] = NEGATE ? -widened : widened;
    end

    always_ff @(posedge transform_clock) begin
      row_coefficient[j] <= term[0] + term[1] + term[2] + term[3];
    end
  end

  // Row signs, decoded a stage early to keep them off the accumulator path
  logic       load;
  logic [7:0] subtract;

  always_ff @(posedge transform_clock) begin
    load <= transform_row == 3'd0;
  end

  for (genvar k = 0; k < 8; k++) begin : gen_sign
    always_ff @(posedge transform_clock) begin
      subtract[k] <= ^(3'(k) & transform_row);
    end
  end

  // Column accumulators
  logic accumulator_clock;

  bpr_clock_gate accumulator_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (test_enable),
    .gclk        (accumulator_clock)
  );

  for (genvar k = 0; k < 8; k++) begin : gen_output_row
    for (genvar j = 0; j < 8; j++) begin : gen_accumulator
      logic signed [14:0] accumulator;
      logic signed [14:0] base;
      logic signed [14:0] addend;

      assign base = load ? 15'sd0 : accumulator;
      assign addend = {{3{row_coefficient[j][11]}}, row_coefficient[j]} ^ {15{subtract[k]}};

      always_ff @(posedge accumulator_clock) begin
        accumulator <= base + addend + 15'(subtract[k]);
      end

      assign coefficients[15*(8*k+j) +: 15] = accumulator;
    end
  end

endmodule
