// Result port. A decided result is taken whole, beat 0 goes to the port
// register and beat 1 waits in a second register until beat 0 is taken. The
// transfer of beat 1 releases the job's source buffer and is counted.
module bpr_result (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         test_enable,

  input  logic         result_valid,
  output logic         result_ready,
  input  logic [127:0] result_beat0,
  input  logic [127:0] result_beat1,
  input  logic         result_error,
  input  logic [2:0]   result_bank,
  input  logic         result_source_buffer,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  output logic [1:0]   src_release,
  output logic         bank_done,
  output logic [2:0]   bank_done_bank,
  output logic [15:0]  jobs_done,
  output logic [15:0]  job_errors
);

  logic take;
  logic accept;
  logic second;
  logic done;
  logic held_error;
  logic held_buffer;

  assign take = res_valid && res_ready;
  assign result_ready = !res_valid;
  assign accept = result_valid && result_ready;

  // Port valid and beat order
  always_ff @(posedge clk) begin
    if (rst_port || rst)
      res_valid <= 1'b0;
    else if (accept)
      res_valid <= 1'b1;
    else if (take && second)
      res_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
      done <= 1'b0;
    end else begin
      if (accept)
        second <= 1'b0;
      else if (take)
        second <= 1'b1;
      done <= take && second;
    end
  end

  // Beat registers
  logic         port_clock;
  logic         wait_clock;
  logic [127:0] waiting;

  bpr_clock_gate port_gate (
    .clk        (clk),
    .enable     (accept || take && !second),
    .test_enable(test_enable),
    .gclk       (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (accept)
      res_data <= result_beat0;
    else
      res_data <= waiting;
  end

  bpr_clock_gate wait_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(test_enable),
    .gclk       (wait_clock)
  );

  always_ff @(posedge wait_clock) begin
    waiting <= result_beat1;
    held_error <= result_error;
    held_buffer <= result_source_buffer;
    bank_done_bank <= result_bank;
  end

  // Completion
  assign src_release = {2{done}} & (held_buffer ? 2'b10 : 2'b01);
  assign bank_done = done;

  logic done_clock;
  logic error_clock;

  bpr_clock_gate done_gate (
    .clk        (clk),
    .enable     (done || rst),
    .test_enable(test_enable),
    .gclk       (done_clock)
  );

  bpr_clock_gate error_gate (
    .clk        (clk),
    .enable     (done && held_error || rst),
    .test_enable(test_enable),
    .gclk       (error_clock)
  );

  always_ff @(posedge done_clock) begin
    if (rst)
      jobs_done <= 16'd0;
    else
      jobs_done <= jobs_done + 16'd1;
  end

  always_ff @(posedge error_clock) begin
    if (rst)
      job_errors <= 16'd0;
    else
      job_errors <= job_errors + 16'd1;
  end

endmodule
