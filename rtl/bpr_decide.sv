// Decision. Costs from both engines arrive in evaluation order and are kept
// as the best merge candidate, the best position of each list and the bi cost.
// A half or quarter marker comes with its phase's last cost and returns each
// list's best position as the next centre. A job marker starts the choice
// between the four modes, which is offered to the result unit as two beats.
module bpr_decide
  import bpr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic                  job_start,
  input  logic [2:0]            run_status,
  input  logic [15:0]           run_tag,
  input  logic [2:0]            run_bank,
  input  logic                  run_source_buffer,
  input  logic [5:0]            run_ref,
  input  logic [55:0]           run_centre,
  input  logic [74:0]           run_temporal,
  input  logic [299:0]          run_spatial,

  input  logic                  cost_valid_l0,
  input  logic [TAG_EVAL_W-1:0] cost_eval_l0,
  input  logic [COST_W-1:0]     cost_value_l0,
  input  logic                  cost_valid_l1,
  input  logic [TAG_EVAL_W-1:0] cost_eval_l1,
  input  logic [COST_W-1:0]     cost_value_l1,

  input  logic                  marker_valid,
  input  logic [1:0]            marker_kind,
  output logic                  centre_valid,
  output logic [1:0]            centre_found,
  output logic [11:0]           centre_offset,

  output logic                  result_valid,
  input  logic                  result_ready,
  output logic [127:0]          result_beat0,
  output logic [127:0]          result_beat1,
  output logic                  result_error,
  output logic [2:0]            result_bank,
  output logic                  result_source_buffer
);

  localparam logic [1:0] MARK_HALF = 2'd0;
  localparam logic [1:0] MARK_QUARTER = 2'd1;
  localparam logic [1:0] MARK_JOB = 2'd2;

  localparam logic [4:0] EVAL_CENTRE = 5'd5;
  localparam logic [4:0] EVAL_HALF = 5'd6;
  localparam logic [4:0] EVAL_QUARTER = 5'd14;
  localparam logic [4:0] EVAL_BI = 5'd18;

  // Half ring and quarter cross, signed quarter-sample steps at [3k +: 3]
  localparam logic [23:0] HALF_X = {3'b010, 3'b000, 3'b110, 3'b010, 3'b110, 3'b010, 3'b000, 3'b110};
  localparam logic [23:0] HALF_Y = {3'b010, 3'b010, 3'b010, 3'b000, 3'b000, 3'b110, 3'b110, 3'b110};
  localparam logic [11:0] QUARTER_X = {3'b000, 3'b001, 3'b111, 3'b000};
  localparam logic [11:0] QUARTER_Y = {3'b001, 3'b000, 3'b000, 3'b111};

  logic                  cost_valid [2];
  logic [TAG_EVAL_W-1:0] cost_eval [2];
  logic [COST_W-1:0]     cost_value [2];

  assign cost_valid[0] = cost_valid_l0;
  assign cost_valid[1] = cost_valid_l1;
  assign cost_eval[0] = cost_eval_l0;
  assign cost_eval[1] = cost_eval_l1;
  assign cost_value[0] = cost_value_l0;
  assign cost_value[1] = cost_value_l1;

  logic clear;

  // Job records: status, tag, bank, source buffer, references, centres
  logic        record_write;
  logic        record_read;
  logic [84:0] record [2];
  logic [84:0] current;

  for (genvar i = 0; i < 2; i++) begin : g_record
    logic        record_clock;
    logic [84:0] entry;

    bpr_clock_gate record_gate (
      .clk        (clk),
      .enable     (job_start && record_write == i[0]),
      .test_enable(test_enable),
      .gclk       (record_clock)
    );

    always_ff @(posedge record_clock) begin
      entry <= {run_centre, run_ref, run_source_buffer, run_bank, run_tag, run_status};
    end

    assign record[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write <= 1'b0;
      record_read <= 1'b0;
    end else begin
      if (job_start)
        record_write <= !record_write;
      if (clear)
        record_read <= !record_read;
    end
  end

  assign current = record[record_read];

  // Best position of each list
  logic [1:0]        best_valid;
  logic [COST_W-1:0] best_cost [2];
  logic [5:0]        best_offset [2];
  logic [5:0]        half_offset [2];
  logic [1:0]        list_event;
  logic [1:0]        list_better;
  logic [5:0]        event_offset [2];
  logic [1:0]        best_valid_next;
  logic [5:0]        best_offset_next [2];

  logic [4:0] half_slot [2];
  logic [4:0] quarter_slot [2];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      half_slot[x] = cost_eval[x] - EVAL_HALF;
      quarter_slot[x] = cost_eval[x] - EVAL_QUARTER;
      list_event[x] = cost_valid[x] && cost_eval[x] >= EVAL_CENTRE && cost_eval[x] < EVAL_BI;
      if (cost_eval[x] == EVAL_CENTRE)
        event_offset[x] = 6'd0;
      else if (cost_eval[x] < EVAL_QUARTER)
        event_offset[x] = {HALF_Y[3*half_slot[x][2:0] +: 3], HALF_X[3*half_slot[x][2:0] +: 3]};
      else
        event_offset[x] = {half_offset[x][5:3] + QUARTER_Y[3*quarter_slot[x][1:0] +: 3], half_offset[x][2:0] + QUARTER_X[3*quarter_slot[x][1:0] +: 3]};
      list_better[x] = list_event[x] && (!best_valid[x] || cost_value[x] < best_cost[x]);
      best_valid_next[x] = best_valid[x] || list_event[x];
      best_offset_next[x] = list_better[x] ? event_offset[x] : best_offset[x];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear)
      best_valid <= 2'b00;
    else
      best_valid <= best_valid_next;
  end

  for (genvar x = 0; x < 2; x++) begin : g_list
    logic              list_clock;
    logic [COST_W-1:0] cost;
    logic [5:0]        offset;

    bpr_clock_gate list_gate (
      .clk        (clk),
      .enable     (list_better[x]),
      .test_enable(test_enable),
      .gclk       (list_clock)
    );

    always_ff @(posedge list_clock) begin
      cost <= cost_value[x];
      offset <= event_offset[x];
    end

    assign best_cost[x] = cost;
    assign best_offset[x] = offset;
  end

  // Next centre, with the cost that arrives together with the marker
  logic centre_marker;

  assign centre_marker = marker_valid && marker_kind != MARK_JOB;

  always_ff @(posedge clk) begin
    if (rst)
      centre_valid <= 1'b0;
    else
      centre_valid <= centre_marker;
  end

  always_ff @(posedge clk) begin
    if (centre_marker) begin
      centre_found <= best_valid_next;
      centre_offset <= {best_offset_next[1], best_offset_next[0]};
    end
    if (marker_valid && marker_kind == MARK_HALF) begin
      half_offset[0] <= best_offset_next[0];
      half_offset[1] <= best_offset_next[1];
    end
  end

  // Best merge candidate: lowest cost, then lowest merge index, then the
  // earlier evaluation
  logic [74:0]       spatial [4];
  logic              merge_valid;
  logic [COST_W-1:0] merge_cost;
  logic [72:0]       merge_candidate;
  logic              merge_engine;
  logic              merge_event;
  logic [4:0]        merge_slot;
  logic [COST_W-1:0] merge_value;
  // The direction is not kept, because the unused list's fields are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [74:0]       event_candidate;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              merge_better;

  for (genvar s = 0; s < 4; s++) begin : g_spatial
    assign spatial[s] = run_spatial[75*s +: 75];
  end

  assign merge_engine = !(cost_valid[0] && cost_eval[0] < EVAL_CENTRE);
  assign merge_event = cost_valid[merge_engine] && cost_eval[merge_engine] < EVAL_CENTRE;
  assign merge_slot = cost_eval[merge_engine];
  assign merge_value = cost_value[merge_engine];
  assign event_candidate = merge_slot == 5'd0 ? run_temporal : spatial[2'(merge_slot - 5'd1)];
  assign merge_better = merge_event && (!merge_valid || merge_value < merge_cost || merge_value == merge_cost && event_candidate[2:0] < merge_candidate[2:0]);

  always_ff @(posedge clk) begin
    if (rst || clear)
      merge_valid <= 1'b0;
    else if (merge_event)
      merge_valid <= 1'b1;
  end

  logic merge_clock;

  bpr_clock_gate merge_gate (
    .clk        (clk),
    .enable     (merge_better),
    .test_enable(test_enable),
    .gclk       (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_cost <= merge_value;
    merge_candidate <= {event_candidate[74:5], event_candidate[2:0]};
  end

  // Bi pair
  logic              bi_valid;
  logic              bi_event;
  logic [COST_W-1:0] bi_cost;

  assign bi_event = cost_valid[0] && cost_eval[0] == EVAL_BI;

  always_ff @(posedge clk) begin
    if (rst || clear)
      bi_valid <= 1'b0;
    else if (bi_event)
      bi_valid <= 1'b1;
  end

  logic bi_clock;

  bpr_clock_gate bi_gate (
    .clk        (clk),
    .enable     (bi_event),
    .test_enable(test_enable),
    .gclk       (bi_clock)
  );

  always_ff @(posedge bi_clock) begin
    bi_cost <= cost_value[0];
  end

  // Final choice: merge, then uni-L0, uni-L1 and bi replace it only when
  // strictly cheaper
  logic [2:0]        final_step;
  logic              choice_valid;
  logic [1:0]        choice_mode;
  logic [COST_W-1:0] choice_cost;
  logic              candidate_valid;
  logic [COST_W-1:0] candidate_cost;

  always_comb begin
    case (final_step)
      3'd2: begin
        candidate_valid = best_valid[0];
        candidate_cost = best_cost[0];
      end
      3'd3: begin
        candidate_valid = best_valid[1];
        candidate_cost = best_cost[1];
      end
      default: begin
        candidate_valid = bi_valid;
        candidate_cost = bi_cost;
      end
    endcase
  end

  // An error job has no evaluations, so its marker can arrive while the job
  // before it is still being decided. It waits here for one choice.
  logic job_marker;
  logic job_pending;
  logic final_start;

  assign job_marker = marker_valid && marker_kind == MARK_JOB;
  assign clear = final_step == 3'd5 && result_ready;
  assign final_start = (final_step == 3'd0 || clear) && (job_marker || job_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      final_step <= 3'd0;
      job_pending <= 1'b0;
    end else begin
      if (final_start)
        final_step <= 3'd1;
      else if (clear)
        final_step <= 3'd0;
      else if (final_step != 3'd0 && final_step != 3'd5)
        final_step <= final_step + 3'd1;
      job_pending <= (job_pending || job_marker) && !final_start;
    end
  end

  logic choice_load;
  logic choice_replace;
  logic choice_clock;

  assign choice_replace = final_step >= 3'd2 && final_step <= 3'd4 && candidate_valid && (!choice_valid || candidate_cost < choice_cost);
  assign choice_load = final_step == 3'd1 || choice_replace;

  bpr_clock_gate choice_gate (
    .clk        (clk),
    .enable     (choice_load),
    .test_enable(test_enable),
    .gclk       (choice_clock)
  );

  always_ff @(posedge choice_clock) begin
    if (final_step == 3'd1) begin
      choice_valid <= merge_valid;
      choice_mode <= MODE_MERGE;
      choice_cost <= merge_cost;
    end else begin
      choice_valid <= 1'b1;
      choice_mode <= 2'(final_step - 3'd1);
      choice_cost <= candidate_cost;
    end
  end

  // Result beats
  logic [2:0]  status;
  logic        use_l0;
  logic        use_l1;
  logic [31:0] vector_l0;
  logic [31:0] vector_l1;
  logic [2:0]  ref_l0;
  logic [2:0]  ref_l1;
  logic [31:0] cost_field [4];

  function automatic logic [15:0] refined(input logic [13:0] centre, input logic [2:0] offset);
    return {centre, 2'b00} + {{13{offset[2]}}, offset};
  endfunction

  always_comb begin
    if (current[2:0] != STATUS_OK[2:0])
      status = current[2:0];
    else if (!choice_valid)
      status = STATUS_NO_CANDIDATE[2:0];
    else
      status = STATUS_OK[2:0];
    use_l0 = choice_mode == MODE_L0 || choice_mode == MODE_BI;
    use_l1 = choice_mode == MODE_L1 || choice_mode == MODE_BI;
    if (choice_mode == MODE_MERGE) begin
      vector_l0 = merge_candidate[40:9];
      vector_l1 = merge_candidate[72:41];
      ref_l0 = merge_candidate[5:3];
      ref_l1 = merge_candidate[8:6];
    end else begin
      vector_l0 = use_l0 ? {refined(current[56:43], best_offset[0][5:3]), refined(current[42:29], best_offset[0][2:0])} : 32'd0;
      vector_l1 = use_l1 ? {refined(current[84:71], best_offset[1][5:3]), refined(current[70:57], best_offset[1][2:0])} : 32'd0;
      ref_l0 = use_l0 ? current[25:23] : 3'd0;
      ref_l1 = use_l1 ? current[28:26] : 3'd0;
    end
    cost_field[0] = merge_valid ? 32'(merge_cost) : 32'hffff_ffff;
    cost_field[1] = best_valid[0] ? 32'(best_cost[0]) : 32'hffff_ffff;
    cost_field[2] = best_valid[1] ? 32'(best_cost[1]) : 32'hffff_ffff;
    cost_field[3] = bi_valid ? 32'(bi_cost) : 32'hffff_ffff;
    if (status != STATUS_OK[2:0]) begin
      result_beat0 = {96'd0, current[18:3], 5'd0, status, KIND_RESULT};
      result_beat1 = 128'd0;
    end else begin
      result_beat0 = {16'd0, vector_l1, vector_l0, 5'd0, ref_l1, ref_l0, choice_mode == MODE_MERGE ? merge_candidate[2:0] : 3'd0, choice_mode, current[18:3], 8'd0, KIND_RESULT};
      result_beat1 = {cost_field[3], cost_field[2], cost_field[1], cost_field[0]};
    end
  end

  assign result_valid = final_step == 3'd5;
  assign result_error = status != STATUS_OK[2:0];
  assign result_bank = current[21:19];
  assign result_source_buffer = current[22];

  // Nothing of the next job may arrive before this one is offered, and at
  // most two jobs are queued
  logic [1:0] record_count;

  always_ff @(posedge clk) begin
    if (rst)
      record_count <= 2'd0;
    else
      record_count <= record_count + {1'b0, job_start} - {1'b0, clear};
  end

  assert property (@(posedge clk) disable iff (rst) final_step == 3'd0 || !cost_valid_l0 && !cost_valid_l1 && !centre_marker);
  assert property (@(posedge clk) disable iff (rst) !(job_pending && job_marker));
  assert property (@(posedge clk) disable iff (rst) !job_start || record_count < 2'd2 || clear);

endmodule
