// Window position of one list's vector and whether its support lies inside
// the 64 x 64 window field. The quarter-sample position is registered first,
// and the integer part is checked against the block size in the next cycle.
module bpr_seq_support (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        load,
  input  logic [35:0] base,
  input  logic [31:0] vector,
  input  logic [1:0]  width,
  input  logic [1:0]  height,

  output logic        fits,
  output logic [15:0] position
);

  // Quarter-sample position in the window
  logic               position_clock;
  logic signed [20:0] quarter_x;
  logic signed [20:0] quarter_y;
  logic [1:0]         width_held;
  logic [1:0]         height_held;

  bpr_clock_gate position_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_enable),
    .gclk       (position_clock)
  );

  always_ff @(posedge position_clock) begin
    quarter_x <= 21'($signed({base[17:0], 2'b00})) + 21'($signed(vector[15:0]));
    quarter_y <= 21'($signed({base[35:18], 2'b00})) + 21'($signed(vector[31:16]));
    width_held <= width;
    height_held <= height;
  end

  // Support check, one axis
  function automatic logic axis_inside(input logic signed [20:0] quarter, input logic [1:0] size);
    logic [5:0] last_integer;
    logic [5:0] last_fraction;
    last_integer = 6'd56 - {1'b0, size, 3'd0};
    last_fraction = 6'd52 - {1'b0, size, 3'd0};
    if (quarter[20:8] != 13'd0)
      return 1'b0;
    if (quarter[1:0] == 2'd0)
      return quarter[7:2] <= last_integer;
    return quarter[7:2] >= 6'd3 && quarter[7:2] <= last_fraction;
  endfunction

  assign fits = axis_inside(quarter_x, width_held) && axis_inside(quarter_y, height_held);
  assign position = {quarter_y[1:0], quarter_y[7:2], quarter_x[1:0], quarter_x[7:2]};

endmodule
