// Horizontal filter of one output sample over two cycles: taps and carry-save
// reduction to three rows, registered on clk, then the final addition
module bpr_interp_hfilter (
  input  logic clk,
  input  logic [63:0] samples,
  // integer, quarter, half, three quarter
  input  logic [3:0] select,
  output logic [15:0] sum
);

  localparam int W = 16;

  logic [4*W-1:0] tap_rows;
  logic [W-1:0] partial;
  logic [W-1:0] carry;
  logic [W-1:0] rows [3];
  logic [W-1:0] last_partial;
  logic [W-1:0] last_carry;

  bpr_interp_taps #(
    .SAMPLE_W(8),
    .SUM_W(W),
    .SIGNED_SAMPLES(1'b0)
  ) taps (
    .samples(samples),
    .select({1'b0, select}),
    .rows(tap_rows)
  );

  // First cycle, down to three rows
  bpr_interp_csa #(.W(W)) first (.a(tap_rows[0 +: W]), .b(tap_rows[W +: W]), .c(tap_rows[2*W +: W]), .sum(partial), .carry(carry));

  always_ff @(posedge clk) begin
    rows[0] <= partial;
    rows[1] <= carry;
    rows[2] <= tap_rows[3*W +: W];
  end

  // Second cycle
  bpr_interp_csa #(.W(W)) last (.a(rows[0]), .b(rows[1]), .c(rows[2]), .sum(last_partial), .carry(last_carry));

  assign sum = last_partial + last_carry;

endmodule
