// Horizontal filter of one intermediate sample over two cycles: the taps reduced
// to two carry-save rows, registered on clk, then the final addition
module bpr_interp_hfilter (
  input  logic clk,
  input  logic [63:0] samples,
  // integer, quarter, half, three quarter
  input  logic [3:0] select,
  output logic [15:0] sum
);

  localparam int W = 16;

  logic [2*W-1:0] tap_rows;
  logic [2*W-1:0] rows;

  bpr_interp_taps #(
    .SAMPLE_W(8),
    .SUM_W(W),
    .SIGNED_SAMPLES(1'b0),
    .ROWS(2)
  ) taps (
    .samples(samples),
    .select({1'b0, select}),
    .rows(tap_rows)
  );

  always_ff @(posedge clk) begin
    rows <= tap_rows;
  end

  assign sum = rows[W-1:0] + rows[2*W-1:W];

endmodule
