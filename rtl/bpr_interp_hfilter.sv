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

  // Carry-save addition of three rows, carry row first
  function automatic logic [2*W-1:0] compress(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    logic [W-1:0] sum_bits;
    logic [W-2:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = (a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]);
    return {carry_bits, 1'b0, sum_bits};
  endfunction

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
  assign {carry, partial} = compress(tap_rows[0 +: W], tap_rows[W +: W], tap_rows[2*W +: W]);

  always_ff @(posedge clk) begin
    rows[0] <= partial;
    rows[1] <= carry;
    rows[2] <= tap_rows[3*W +: W];
  end

  // Second cycle
  assign {last_carry, last_partial} = compress(rows[0], rows[1], rows[2]);

  assign sum = last_partial + last_carry;

endmodule
