// Four-to-two carry-save compressor with two spare carry-in bits
module bpr_cost_compress #(
  parameter int WIDTH = 17
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  input  logic [1:0]       carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // The carry-in bits fill bit 0 of the two carry vectors, which the shift leaves free.
  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_majority;
  logic [WIDTH-1:0] first_carry;
  logic [WIDTH-1:0] second_majority;

  assign first_sum = a ^ b ^ c;
  assign first_majority = (a & b) | (a & c) | (b & c);
  assign first_carry = {first_majority[WIDTH-2:0], carry_in[0]};

  assign sum = first_sum ^ first_carry ^ d;
  assign second_majority = (first_sum & first_carry) | (first_sum & d) | (first_carry & d);
  assign carry = {second_majority[WIDTH-2:0], carry_in[1]};

endmodule
