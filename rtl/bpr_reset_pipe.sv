// Port reset to registered active-high reset
module bpr_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_port
);

  logic held;

  // Port flops are cleared by rst_port from edge A on. The second stage keeps
  // rst high through edge B + 1, so that every flop first runs at edge B + 2.
  always_ff @(posedge clk) begin
    held <= !rst_n;
    rst <= !rst_n | held;
  end

  assign rst_port = !rst_n;

endmodule
