// Vertical filter of one output column over three cycles. The taps are reduced
// to four carry-save rows, registered on rows_clk, and then to two rows whose
// low six bits are added at once, so that only the upper bits and the carry
// out of bit 5 are registered on sum_clk. The last cycle adds the upper bits,
// which gives the filter result shifted right by 6.
module bpr_interp_vfilter
  import bpr_pkg::*;
(
  input  logic rows_clk,
  input  logic sum_clk,
  // eight signed 16-bit history samples, oldest first
  input  logic [127:0] samples,
  // integer (row 3), quarter, half, three quarter, newest (row 7)
  input  logic [4:0] select,
  output logic [PRED_W-1:0] result
);

  localparam int W = PRED_W + 6;

  // 4:2 compressor on whole rows, carry row first
  function automatic logic [2*W-1:0] compress(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c, input logic [W-1:0] d);
    logic [W-1:0] three;
    logic [W-1:0] inner;
    logic [W-1:0] sum_bits;
    logic [W-1:0] carry_bits;
    three = a ^ b ^ c;
    inner = {(a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]), 1'b0};
    sum_bits = three ^ d ^ inner;
    carry_bits = {(three[W-2:0] & d[W-2:0]) | (three[W-2:0] & inner[W-2:0]) | (d[W-2:0] & inner[W-2:0]), 1'b0};
    return {carry_bits, sum_bits};
  endfunction

  logic [4*W-1:0] tap_rows;
  logic [W-1:0] rows [4];
  logic [W-1:0] last_partial;
  logic [W-1:0] last_carry;
  logic low_carry_next;
  logic [PRED_W-1:0] upper_partial;
  logic [PRED_W-1:0] upper_carry;
  logic low_carry;

  bpr_interp_taps #(
    .SAMPLE_W(16),
    .SUM_W(W),
    .SIGNED_SAMPLES(1'b1),
    .ROWS(4)
  ) taps (
    .samples(samples),
    .select(select),
    .rows(tap_rows)
  );

  always_ff @(posedge rows_clk) begin
    for (int r = 0; r < 4; r++) begin
      rows[r] <= tap_rows[W*r +: W];
    end
  end

  // Second cycle, two rows and the carry out of bit 5
  assign {last_carry, last_partial} = compress(rows[0], rows[1], rows[2], rows[3]);

  assign low_carry_next = ({1'b0, last_partial[5:0]} + {1'b0, last_carry[5:0]}) > 7'd63;

  always_ff @(posedge sum_clk) begin
    upper_partial <= last_partial[W-1:6];
    upper_carry <= last_carry[W-1:6];
    low_carry <= low_carry_next;
  end

  // Third cycle, the carry goes in as the adder's carry input
  assign result = upper_partial + upper_carry + PRED_W'(low_carry);

endmodule
