// Taps of the 8-tap luma filter, chosen by a one-hot select, as sixteen shifted
// terms reduced by 4:2 compressors to ROWS carry-save rows (4 or 2). The select
// is integer (64 on sample 3), quarter, half, three quarter, or newest (64 on
// sample 7). The rows add up to the filter result modulo 2^SUM_W.
module bpr_interp_taps #(
  parameter int SAMPLE_W = 8,
  parameter int SUM_W = 16,
  parameter bit SIGNED_SAMPLES = 1'b0,
  parameter int ROWS = 4
) (
  input  logic [8*SAMPLE_W-1:0] samples,
  input  logic [4:0] select,
  output logic [ROWS*SUM_W-1:0] rows
);

  // Signed samples are made unsigned by inverting the sign bit, which adds
  // 64 << (SAMPLE_W - 1) to the result because every tap set sums to 64.
  localparam logic [SUM_W-1:0] SIGN_OFFSET = SIGNED_SAMPLES ? SUM_W'(-(64 << (SAMPLE_W - 1))) : '0;

  // A negative digit d is applied as d * ~x, which is d * (2^SAMPLE_W - 1) too
  // large. The negative digits of every fractional tap set add up to 24, so the
  // correction is 24 - (24 << SAMPLE_W) for a fractional phase. It goes into
  // bits of terms 0, 5 and 8 that no sample reaches.
  localparam logic [SUM_W-1:0] FRACTION_OFFSET = SIGN_OFFSET - SUM_W'(24 << SAMPLE_W);

  // 4:2 compressor on whole rows, carry row first. The inner carry of each bit
  // goes to the next bit and does not depend on that bit's carry in.
  function automatic logic [2*SUM_W-1:0] compress(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b, input logic [SUM_W-1:0] c, input logic [SUM_W-1:0] d);
    logic [SUM_W-1:0] three;
    logic [SUM_W-1:0] inner;
    logic [SUM_W-1:0] sum_bits;
    logic [SUM_W-1:0] carry_bits;
    three = a ^ b ^ c;
    inner = {(a[SUM_W-2:0] & b[SUM_W-2:0]) | (a[SUM_W-2:0] & c[SUM_W-2:0]) | (b[SUM_W-2:0] & c[SUM_W-2:0]), 1'b0};
    sum_bits = three ^ d ^ inner;
    carry_bits = {(three[SUM_W-2:0] & d[SUM_W-2:0]) | (three[SUM_W-2:0] & inner[SUM_W-2:0]) | (d[SUM_W-2:0] & inner[SUM_W-2:0]), 1'b0};
    return {carry_bits, sum_bits};
  endfunction

  logic integer_tap;
  logic quarter;
  logic half;
  logic three_quarter;
  logic newest_tap;
  logic fraction;

  logic [SUM_W-1:0] sample [8];
  logic [SUM_W-1:0] inverse [8];
  logic [SUM_W-1:0] term [16];

  logic [SUM_W-1:0] level1 [8];
  logic [SUM_W-1:0] level2 [4];

  assign integer_tap = select[0];
  assign quarter = select[1];
  assign half = select[2];
  assign three_quarter = select[3];
  assign newest_tap = select[4];
  assign fraction = quarter | half | three_quarter;

  // Samples and their inverses, SAMPLE_W bits wide
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sample[k] = SUM_W'(samples[k*SAMPLE_W +: SAMPLE_W]);
      if (SIGNED_SAMPLES) begin
        sample[k][SAMPLE_W-1] = !samples[k*SAMPLE_W+SAMPLE_W-1];
      end
      inverse[k] = '0;
      inverse[k][SAMPLE_W-1:0] = ~sample[k][SAMPLE_W-1:0];
    end
  end

  // Terms by tap, for quarter, half and three quarter:
  // -1 -1 0 | 4 4 1 | -10 -11 -5 | 58 40 17 | 17 40 58 | -5 -11 -10 | 1 4 4 | 0 -1 -1
  always_comb begin
    term[0] = {SUM_W{quarter | half}} & inverse[0];
    term[0][SUM_W-1:SAMPLE_W] = fraction ? FRACTION_OFFSET[SUM_W-1:SAMPLE_W] : SIGN_OFFSET[SUM_W-1:SAMPLE_W];

    term[1] = ({SUM_W{quarter | half}} & (sample[1] << 2)) | ({SUM_W{three_quarter}} & sample[1]);

    term[2] = ({SUM_W{quarter | half}} & (inverse[2] << 3)) | ({SUM_W{three_quarter}} & (inverse[2] << 2));
    term[3] = ({SUM_W{quarter | half}} & (inverse[2] << 1)) | ({SUM_W{three_quarter}} & inverse[2]);
    term[4] = {SUM_W{half}} & inverse[2];

    term[5] = ({SUM_W{integer_tap | quarter}} & (sample[3] << 6)) | ({SUM_W{half}} & (sample[3] << 5)) | ({SUM_W{three_quarter}} & (sample[3] << 4));
    term[5][3:2] = {fraction, fraction};
    term[6] = ({SUM_W{quarter}} & (inverse[3] << 3)) | ({SUM_W{half}} & (sample[3] << 3)) | ({SUM_W{three_quarter}} & sample[3]);
    term[7] = {SUM_W{quarter}} & (sample[3] << 1);

    term[8] = ({SUM_W{quarter}} & (sample[4] << 4)) | ({SUM_W{half}} & (sample[4] << 5)) | ({SUM_W{three_quarter}} & (sample[4] << 6));
    term[8][3:2] = {fraction, fraction};
    term[9] = ({SUM_W{quarter}} & sample[4]) | ({SUM_W{half}} & (sample[4] << 3)) | ({SUM_W{three_quarter}} & (inverse[4] << 3));
    term[10] = {SUM_W{three_quarter}} & (sample[4] << 1);

    term[11] = ({SUM_W{quarter}} & (inverse[5] << 2)) | ({SUM_W{half | three_quarter}} & (inverse[5] << 3));
    term[12] = ({SUM_W{quarter}} & inverse[5]) | ({SUM_W{half | three_quarter}} & (inverse[5] << 1));
    term[13] = {SUM_W{half}} & inverse[5];

    term[14] = ({SUM_W{quarter}} & sample[6]) | ({SUM_W{half | three_quarter}} & (sample[6] << 2));

    term[15] = ({SUM_W{half | three_quarter}} & inverse[7]) | ({SUM_W{newest_tap}} & (sample[7] << 6));
  end

  // Sixteen terms to eight, four and, where asked, two rows
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(term[4*g], term[4*g+1], term[4*g+2], term[4*g+3]);
    end
    for (int g = 0; g < 2; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[4*g], level1[4*g+1], level1[4*g+2], level1[4*g+3]);
    end
  end

  if (ROWS == 2) begin : g_two_rows
    assign rows = compress(level2[0], level2[1], level2[2], level2[3]);
  end else begin : g_four_rows
    assign rows = {level2[3], level2[2], level2[1], level2[0]};
  end

endmodule
