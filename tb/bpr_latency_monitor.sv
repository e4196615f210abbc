// Latency of the two internal bounds over a bench run, bound into goral_bpr
module bpr_latency_monitor (
  input logic       clk,
  input logic       rst,
  input logic       job_valid,
  input logic       job_ready,
  input logic [1:0] window_read,
  input logic [4:0] read_eval,
  input logic       job_marker,
  input logic       pred_valid_l0,
  input logic [4:0] pred_eval_l0,
  input logic       pred_valid_l1,
  input logic [4:0] pred_eval_l1,
  input logic       centre_valid
);

  localparam int EVAL_TEMPORAL = 0;
  localparam int EVAL_CENTRE = 5;
  localparam int EVAL_BI = 18;

  // Both latencies are counted in clock edges, from the edge that transfers
  // beat 7 to the edge at which the window SRAM takes the read, and from the
  // edge that registers the last predicted row at the interpolator output to
  // the edge at which the sequencer registers the next centre.

  longint cycle;

  // Job's last beat to its first window read
  int     beat;
  longint handover [$];
  bit     read_seen;
  int     read_count;
  longint read_max;
  longint read_sum;
  int     read_temporal;
  longint temporal_max;
  int     unread_jobs;
  int     stray_events;

  // Last predicted row of a refinement position to the next centre
  longint last_row;
  bit     row_seen;
  int     centre_count;
  longint centre_max;
  longint centre_sum;

  function automatic bit refinement(input logic [4:0] eval);
    return eval >= 5'(EVAL_CENTRE) && eval < 5'(EVAL_BI);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      beat = 0;
      handover.delete();
      read_seen = 0;
      row_seen = 0;
    end else begin
      if (job_valid && job_ready) begin
        if (beat == 7)
          handover.push_back(cycle);
        beat = (beat + 1) % 8;
      end

      if (window_read != 2'b00 && !read_seen) begin
        if (handover.size() == 0) begin
          stray_events++;
        end else begin
          longint latency;
          latency = cycle - handover[0];
          read_count++;
          read_sum += latency;
          if (latency > read_max)
            read_max = latency;
          if (read_eval == 5'(EVAL_TEMPORAL)) begin
            read_temporal++;
            if (latency > temporal_max)
              temporal_max = latency;
          end
        end
        read_seen = 1;
      end

      // The job marker follows the job's last command, so the next command
      // belongs to the next job in descriptor order.
      if (job_marker) begin
        if (handover.size() == 0) begin
          stray_events++;
        end else begin
          if (!read_seen)
            unread_jobs++;
          void'(handover.pop_front());
        end
        read_seen = 0;
      end

      if (pred_valid_l0 && refinement(pred_eval_l0) || pred_valid_l1 && refinement(pred_eval_l1)) begin
        last_row = cycle;
        row_seen = 1;
      end

      // A decision whose phase had no available position is not counted.
      if (centre_valid && row_seen) begin
        longint latency;
        latency = cycle + 1 - last_row;
        centre_count++;
        centre_sum += latency;
        if (latency > centre_max)
          centre_max = latency;
        row_seen = 0;
      end
    end
  end

  function automatic string mean(input longint sum, input int count);
    if (count == 0)
      return "0.00";
    return $sformatf("%0.2f", real'(sum) / real'(count));
  endfunction

  final begin
    $display("LATENCY last_beat_to_read count %0d max %0d mean %s temporal %0d temporal_max %0d unread %0d stray %0d",
             read_count, read_max, mean(read_sum, read_count), read_temporal, temporal_max, unread_jobs, stray_events);
    $display("LATENCY last_row_to_centre count %0d max %0d mean %s",
             centre_count, centre_max, mean(centre_sum, centre_count));
  end

endmodule

// Only the latency script compiles this file. The bench that sign-off runs must
// not reach inside the design, and it also runs on netlists without these nets.
bind goral_bpr bpr_latency_monitor latency_monitor (
  .clk          (clk_core),
  .rst          (rst_core),
  .job_valid    (job_valid),
  .job_ready    (job_ready),
  .window_read  (win_rd_en),
  .read_eval    (cmd_tag_l0[bpr_pkg::TAG_EVAL_LSB +: bpr_pkg::TAG_EVAL_W]),
  .job_marker   (seq.issue_marker && seq.issue_kind == seq.MARK_JOB),
  .pred_valid_l0(pred_valid_l0),
  .pred_eval_l0 (pred_tag_l0[bpr_pkg::TAG_EVAL_LSB +: bpr_pkg::TAG_EVAL_W]),
  .pred_valid_l1(pred_valid_l1),
  .pred_eval_l1 (pred_tag_l1[bpr_pkg::TAG_EVAL_LSB +: bpr_pkg::TAG_EVAL_W]),
  .centre_valid (centre_valid)
);
