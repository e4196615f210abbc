// Job intake. Descriptor beats are registered at the port and sorted into the
// incoming context, which copies the table bank after beat 1 and checks each
// spatial merge candidate's support and repeats as its beat comes in. Beat 7
// waits for the hand-over, whose edge moves the buffers, and two edges later
// the incoming context becomes the running one.
module bpr_job
  import bpr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         test_enable,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [127:0] job_data,

  input  logic [767:0] table_data,
  input  logic [7:0]   bank_valid,

  input  logic [1:0]   win_full,
  input  logic [15:0]  win_tag_0,
  input  logic [15:0]  win_tag_1,
  input  logic [1:0]   win_waiting,
  output logic [1:0]   win_release,
  input  logic [1:0]   src_full,
  input  logic [1:0]   src_empty,
  input  logic [15:0]  src_tag_0,
  input  logic [15:0]  src_tag_1,

  input  logic         seq_free,
  input  logic         bank_done,
  input  logic [2:0]   bank_done_bank,
  output logic [31:0]  bank_busy,

  output logic         scale_load,
  output logic [31:0]  scale_collocated,
  output logic [7:0]   scale_select,
  output logic [63:0]  scale_predictor,
  output logic [95:0]  scale_entries,
  input  logic [63:0]  scale_temporal,

  output logic         job_start,
  output logic [2:0]   run_status,
  output logic [15:0]  run_tag,
  output logic [2:0]   run_bank,
  output logic         run_window_buffer,
  output logic         run_source_buffer,
  output logic [1:0]   run_width,
  output logic [1:0]   run_height,
  output logic [15:0]  run_lambda,
  output logic [35:0]  run_base,
  output logic [5:0]   run_ref,
  output logic [55:0]  run_centre,
  output logic [31:0]  run_map,
  output logic         run_temporal_present,
  output logic [74:0]  run_temporal,
  output logic [299:0] run_spatial,
  output logic [139:0] run_check
);

  // Port registers
  logic         transfer;
  logic         take;
  logic         beat_clock;
  logic [127:0] beat_data;
  logic [2:0]   beat;
  logic [2:0]   offered;
  logic [7:0]   at;

  assign take = job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (rst)
      transfer <= 1'b0;
    else
      transfer <= take;
  end

  bpr_clock_gate beat_gate (
    .clk        (clk),
    .enable     (job_ready),
    .test_enable(test_enable),
    .gclk       (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= job_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      beat <= 3'd0;
    else if (transfer)
      beat <= beat + 3'd1;
  end

  assign offered = beat + {2'd0, transfer};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      at[k] = transfer && beat == 3'(k);
    end
  end

  // Beat 7 waits for the hand-over conditions. The ready flop looks at
  // job_valid directly, because beat 6 must not wait while beat 7 must.
  logic current_valid;
  logic current;
  logic current_match;
  logic source_next;
  logic window_present;
  logic handover_allowed;
  logic ready_next;

  // A source buffer that a job has taken stays full until that job's result
  // is sent, so it only counts again once it has been emptied and refilled.
  logic [1:0] source_taken;
  logic       source_present;

  // A window_tag that neither buffer holds waits for the other buffer to fill,
  // since its set may still be on its way. Once the next job's source block is
  // in, the set would have come ahead of it, so the tag is wrong and waits no more.
  logic other_holds;
  logic later_source;
  logic later_source_started;
  logic tag_missed;
  logic skip_sets;
  logic release_sets;

  assign later_source = src_full[!source_next] && !source_taken[!source_next];
  assign later_source_started = !src_empty[!source_next] && !source_taken[!source_next];
  assign window_present = current_valid ? current_match || later_source || win_full[!current] && !skip_sets : win_full != 2'd0;
  assign source_present = src_full[source_next] && !source_taken[source_next];
  assign handover_allowed = seq_free && window_present && source_present;

  always_comb begin
    if (offered == 3'd6)
      ready_next = take ? handover_allowed : 1'b1;
    else if (offered == 3'd7)
      ready_next = take || handover_allowed;
    else
      ready_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_port || rst)
      job_ready <= 1'b0;
    else
      job_ready <= ready_next;
  end

  // Beat 0, header
  logic        header_clock;
  logic [15:0] in_tag;
  logic [15:0] in_window_tag;
  logic [15:0] in_source_tag;
  logic        in_format_ok;

  bpr_clock_gate header_gate (
    .clk        (clk),
    .enable     (at[0]),
    .test_enable(test_enable),
    .gclk       (header_clock)
  );

  always_ff @(posedge header_clock) begin
    in_tag <= beat_data[31:16];
    in_window_tag <= beat_data[47:32];
    in_source_tag <= beat_data[63:48];
    in_format_ok <= beat_data[7:0] == KIND_JOB;
  end

  // Beat 1, bank copy and temporal candidate. The bank is copied at the edge
  // after the beat's transfer, while the scaler takes the beat itself.
  logic       bank_clock;
  logic [2:0] in_bank;
  logic       in_bank_ok;
  logic       in_temporal_present;
  logic [2:0] in_temporal_index;
  logic [1:0] in_temporal_dir;

  bpr_clock_gate bank_gate (
    .clk        (clk),
    .enable     (at[1]),
    .test_enable(test_enable),
    .gclk       (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    in_bank <= beat_data[2:0];
    in_bank_ok <= bank_valid[beat_data[2:0]];
    scale_entries <= table_data[96*beat_data[2:0] +: 96];
    in_temporal_present <= beat_data[3] && beat_data[8:7] != 2'd0;
    in_temporal_index <= beat_data[6:4];
    in_temporal_dir <= beat_data[3] ? beat_data[8:7] : 2'd0;
  end

  assign scale_load = at[1];
  assign scale_collocated = beat_data[47:16];
  assign scale_select = beat_data[55:48];
  assign scale_predictor = beat_data[127:64];

  // Beat 2, block, window and lambda
  logic        block_clock;
  logic [35:0] in_base;
  logic [1:0]  in_width;
  logic [1:0]  in_height;
  logic        in_shape_ok;
  logic [15:0] in_lambda;
  logic [5:0]  in_ref;

  function automatic logic size_ok(input logic [5:0] size);
    return size[2:0] == 3'd0 && size[5:3] != 3'd0 && size[5:3] <= 3'd4;
  endfunction

  bpr_clock_gate block_gate (
    .clk        (clk),
    .enable     (at[2]),
    .test_enable(test_enable),
    .gclk       (block_clock)
  );

  always_ff @(posedge block_clock) begin
    in_base[17:0] <= {2'b00, beat_data[15:0]} - {{2{beat_data[79]}}, beat_data[79:64]};
    in_base[35:18] <= {2'b00, beat_data[31:16]} - {{2{beat_data[95]}}, beat_data[95:80]};
    in_width <= beat_data[36:35] - 2'd1;
    in_height <= beat_data[44:43] - 2'd1;
    in_shape_ok <= size_ok(beat_data[37:32]) && size_ok(beat_data[45:40]);
    in_lambda <= beat_data[63:48];
    in_ref <= {beat_data[102:100], beat_data[98:96]};
  end

  // Beat 3, upstream centres and reference maps
  logic        centre_clock;
  logic [55:0] in_centre;
  logic [31:0] in_map;

  bpr_clock_gate centre_gate (
    .clk        (clk),
    .enable     (at[3]),
    .test_enable(test_enable),
    .gclk       (centre_clock)
  );

  always_ff @(posedge centre_clock) begin
    in_centre <= {beat_data[63:50], beat_data[47:34], beat_data[31:18], beat_data[15:2]};
    in_map <= beat_data[95:64];
  end

  // Beats 4 to 7, spatial candidates. Fields of a list that the direction
  // does not use are stored as zero, so that repeats compare whole words.
  logic [1:0]  incoming_dir;
  logic [74:0] incoming_candidate;
  logic [74:0] in_spatial [4];
  logic [2:0]  earlier_equal;

  assign incoming_dir = beat_data[0] ? beat_data[5:4] : 2'd0;
  assign incoming_candidate = {
    incoming_dir[1] ? beat_data[79:48] : 32'd0,
    incoming_dir[0] ? beat_data[47:16] : 32'd0,
    incoming_dir[1] ? beat_data[11:9] : 3'd0,
    incoming_dir[0] ? beat_data[8:6] : 3'd0,
    incoming_dir,
    beat_data[3:1]
  };

  for (genvar s = 0; s < 4; s++) begin : g_spatial
    logic        spatial_clock;
    logic [74:0] candidate;

    bpr_clock_gate spatial_gate (
      .clk        (clk),
      .enable     (at[4 + s]),
      .test_enable(test_enable),
      .gclk       (spatial_clock)
    );

    always_ff @(posedge spatial_clock) begin
      candidate <= incoming_candidate;
    end

    assign in_spatial[s] = candidate;
  end

  for (genvar k = 0; k < 3; k++) begin : g_earlier
    assign earlier_equal[k] = beat > 3'(4 + k) && incoming_candidate[74:3] == in_spatial[k][74:3];
  end

  // Support check of the candidate that just came in
  logic        check_load;
  logic        check_valid;
  logic [1:0]  check_slot;
  logic [1:0]  check_dir;
  logic [5:0]  check_ref;
  logic        check_repeat;
  logic [1:0]  check_inside;
  logic [31:0] check_position;

  assign check_load = transfer && beat[2];

  for (genvar x = 0; x < 2; x++) begin : g_support
    bpr_seq_support support (
      .clk        (clk),
      .test_enable(test_enable),
      .load       (check_load),
      .base       (in_base),
      .vector     (beat_data[16 + 32*x +: 32]),
      .width      (in_width),
      .height     (in_height),
      .fits       (check_inside[x]),
      .position   (check_position[16*x +: 16])
    );
  end

  always_ff @(posedge clk) begin
    if (rst)
      check_valid <= 1'b0;
    else
      check_valid <= check_load;
  end

  always_ff @(posedge clk) begin
    if (check_load) begin
      check_slot <= beat[1:0];
      check_dir <= incoming_dir;
      check_ref <= {beat_data[11:9], beat_data[8:6]};
      check_repeat <= earlier_equal != 3'd0;
    end
  end

  // Candidate check word: available, repeat, parity L1 and L0, position L1 and L0
  logic [1:0]  check_in_window;
  logic [1:0]  check_parity;
  logic        check_available;
  logic [35:0] check_word;
  logic [35:0] in_check [3];

  assign check_in_window[0] = in_map[2 * check_ref[2:0]];
  assign check_parity[0] = in_map[2 * check_ref[2:0] + 1];
  assign check_in_window[1] = in_map[16 + 2 * check_ref[5:3]];
  assign check_parity[1] = in_map[17 + 2 * check_ref[5:3]];
  assign check_available = check_dir != 2'd0 && (!check_dir[0] || check_in_window[0] && check_inside[0]) && (!check_dir[1] || check_in_window[1] && check_inside[1]);
  assign check_word = {check_available, check_repeat, check_parity, check_position};

  for (genvar s = 0; s < 3; s++) begin : g_check
    logic        check_clock;
    logic [35:0] word;

    bpr_clock_gate check_gate (
      .clk        (clk),
      .enable     (check_valid && check_slot == 2'(s)),
      .test_enable(test_enable),
      .gclk       (check_clock)
    );

    always_ff @(posedge check_clock) begin
      word <= check_word;
    end

    assign in_check[s] = word;
  end

  // Hand-over: the window and source buffers move at the transfer of beat 7.
  // A job moves only to an other buffer that holds its window_tag. Any other
  // mismatch gets WINDOW_TAG on the current buffer, so that a stray tag never
  // releases a set that later jobs still need.
  logic        handover;
  logic        handover_late;
  logic        switch_window;
  logic        new_current;
  logic [15:0] new_window_tag;
  logic        in_window_buffer;
  logic        in_source_buffer;
  logic        in_window_error;
  logic        in_source_error;

  assign handover = at[7];
  assign other_holds = win_full[!current] && (current ? win_tag_0 : win_tag_1) == in_window_tag;
  assign switch_window = current_valid && !current_match && other_holds;
  assign new_current = current_valid ? current ^ switch_window : !win_full[0];
  assign new_window_tag = new_current ? win_tag_1 : win_tag_0;

  // After a WINDOW_TAG, a descriptor whose window_tag neither full buffer holds
  // waits. If the next set's header then waits at the fill port for the
  // current buffer, that set was sent ahead of this job's successor, so this
  // job names it or a later one and both buffers are released. If the next
  // job's source block comes first, this tag is wrong too and nothing moves.
  // That block turns full two edges after its last beat, and the header can
  // follow that beat at once, so the block counts from its first beat here.
  assign skip_sets = tag_missed && win_full[current] && win_full[!current] && !current_match && !other_holds && !later_source;
  assign release_sets = skip_sets && win_waiting[current] && !later_source_started && seq_free && beat == 3'd7 && !transfer;
  assign win_release = {2{handover && switch_window}} & (current ? 2'b10 : 2'b01) | {2{release_sets}};

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current <= 1'b0;
      source_next <= 1'b0;
      current_match <= 1'b0;
      handover_late <= 1'b0;
    end else begin
      if (handover) begin
        current_valid <= 1'b1;
        current <= new_current;
        source_next <= !source_next;
      end
      current_match <= current_valid && win_full[current] && (current ? win_tag_1 : win_tag_0) == in_window_tag;
      handover_late <= handover;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      tag_missed <= 1'b0;
    else if (handover)
      tag_missed <= !win_full[new_current] || new_window_tag != in_window_tag;
    else if (release_sets)
      tag_missed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      source_taken <= 2'b00;
    else
      source_taken <= src_full & (source_taken | {2{handover}} & (source_next ? 2'b10 : 2'b01));
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      in_window_buffer <= new_current;
      in_source_buffer <= source_next;
      in_window_error <= !win_full[new_current] || new_window_tag != in_window_tag;
      in_source_error <= (source_next ? src_tag_1 : src_tag_0) != in_source_tag;
    end
  end

  // Temporal repeats, checked once the scaled temporal vectors are in
  logic [74:0] temporal_candidate;
  logic [3:0]  temporal_equal;
  logic [3:0]  eligible;

  assign temporal_candidate = {
    in_temporal_dir[1] ? scale_temporal[63:32] : 32'd0,
    in_temporal_dir[0] ? scale_temporal[31:0] : 32'd0,
    6'd0,
    in_temporal_dir,
    in_temporal_index
  };

  logic [35:0] final_check [4];

  assign final_check[0] = in_check[0];
  assign final_check[1] = in_check[1];
  assign final_check[2] = in_check[2];
  assign final_check[3] = check_word;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      temporal_equal[s] = in_temporal_present && temporal_candidate[74:3] == in_spatial[s][74:3];
      eligible[s] = final_check[s][35] && !final_check[s][34] && !temporal_equal[s];
    end
  end

  // Status, lowest code first
  logic [2:0] in_status;

  always_comb begin
    if (!in_format_ok)
      in_status = STATUS_FORMAT[2:0];
    else if (!in_shape_ok)
      in_status = STATUS_SHAPE[2:0];
    else if (!in_bank_ok)
      in_status = STATUS_BANK[2:0];
    else if (in_window_error)
      in_status = STATUS_WINDOW_TAG[2:0];
    else if (in_source_error)
      in_status = STATUS_SOURCE_TAG[2:0];
    else
      in_status = STATUS_OK[2:0];
  end

  // Running context
  logic run_clock;

  bpr_clock_gate run_gate (
    .clk        (clk),
    .enable     (handover_late),
    .test_enable(test_enable),
    .gclk       (run_clock)
  );

  always_ff @(posedge run_clock) begin
    run_status <= in_status;
    run_tag <= in_tag;
    run_bank <= in_bank;
    run_window_buffer <= in_window_buffer;
    run_source_buffer <= in_source_buffer;
    run_width <= in_width;
    run_height <= in_height;
    run_lambda <= in_lambda;
    run_base <= in_base;
    run_ref <= in_ref;
    run_centre <= in_centre;
    run_map <= in_map;
    run_temporal_present <= in_temporal_present;
    run_temporal <= temporal_candidate;
    for (int s = 0; s < 4; s++) begin
      run_spatial[75*s +: 75] <= in_spatial[s];
      run_check[35*s +: 35] <= {eligible[s], final_check[s][33:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      job_start <= 1'b0;
    else
      job_start <= handover_late;
  end

  // Jobs in flight for each bank, from beat 1 to the last result beat
  for (genvar b = 0; b < 8; b++) begin : g_busy
    logic up;
    logic down;

    assign up = at[1] && beat_data[2:0] == 3'(b);
    assign down = bank_done && bank_done_bank == 3'(b);

    always_ff @(posedge clk) begin
      if (rst)
        bank_busy[4*b +: 4] <= 4'd0;
      else if (up && !down)
        bank_busy[4*b +: 4] <= bank_busy[4*b +: 4] + 4'd1;
      else if (down && !up)
        bank_busy[4*b +: 4] <= bank_busy[4*b +: 4] - 4'd1;
    end
  end

endmodule
