// Signed multiply-add in carry-save form: sum + carry = a * b + addend,
// modulo 2^(A_W + B_W). The partial products follow the modified
// Baugh-Wooley form, one row for each bit of b, and a tree of 3:2
// compressors reduces them with the addend row to two rows.
module bpr_scale_multiply #(
  parameter int A_W = 16,
  parameter int B_W = 8
) (
  input  logic [A_W-1:0]     a,
  input  logic [B_W-1:0]     b,
  input  logic [A_W+B_W-1:0] addend,
  output logic [A_W+B_W-1:0] sum,
  output logic [A_W+B_W-1:0] carry
);

  localparam int W = A_W + B_W;
  localparam int ROWS = B_W + 1;

  // Rows left after a number of compressor levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Sign corrections of the Baugh-Wooley form, added as constants
  localparam logic [W-1:0] CORRECTION = W'(1) << (A_W - 1) | W'(1) << (B_W - 1) | W'(1) << (W - 1);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [W-1:0] row [COUNT];

    if (level == 0) begin : g_products
      for (genvar j = 0; j < B_W; j++) begin : g_row
        logic [A_W-1:0] bits;

        for (genvar i = 0; i < A_W; i++) begin : g_bit
          if ((i == A_W - 1) != (j == B_W - 1)) begin : g_inverted
            assign bits[i] = !(a[i] && b[j]);
          end else begin : g_plain
            assign bits[i] = a[i] && b[j];
          end
        end

        assign row[j] = W'(bits) << j;
      end

      assign row[B_W] = addend + CORRECTION;
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [W-1:0] x;
        logic [W-1:0] y;
        logic [W-1:0] z;

        assign x = g_level[level-1].row[3*g];
        assign y = g_level[level-1].row[3*g+1];
        assign z = g_level[level-1].row[3*g+2];
        assign row[2*g] = x ^ y ^ z;
        assign row[2*g+1] = (x & y | x & z | y & z) << 1;
      end

      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
        assign row[2*GROUPS+r] = g_level[level-1].row[3*GROUPS+r];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
