// Frames fill items at the port and writes them into the window and source
// stores. fill_ready is registered, so ahead of a first payload beat it is
// computed from the header's kind and buffer straight off the port. Two window
// beats make one 256-bit bank word and a source beat makes one word, and a
// buffer turns full with its tag one edge after its last word is written,
// because the window store registers the L1 writes once more.
module bpr_fill
  import bpr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         test_enable,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  output logic         win_wr_en,
  output logic         win_wr_buffer,
  output logic [1:0]   win_wr_field,
  output logic         win_wr_bank,
  output logic [5:0]   win_wr_row,
  output logic [255:0] win_wr_data,

  output logic         src_wr_en,
  output logic         src_wr_buffer,
  output logic [6:0]   src_wr_addr,
  output logic [63:0]  src_wr_data,

  output logic [1:0]   win_full,
  output logic [15:0]  win_tag_0,
  output logic [15:0]  win_tag_1,
  output logic [1:0]   win_waiting,
  input  logic [1:0]   win_release,
  output logic [1:0]   src_full,
  output logic [1:0]   src_empty,
  output logic [15:0]  src_tag_0,
  output logic [15:0]  src_tag_1,
  input  logic [1:0]   src_release,

  output logic [15:0]  fill_errors
);

  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_FIRST,
    PHASE_PAYLOAD
  } phase_t;

  phase_t       phase;
  logic         item_window;
  logic         item_source;
  logic         item_buffer;
  logic [9:0]   beat;
  logic [1:0]   win_empty;

  logic         transfer;
  logic         take_header;
  logic         take_first;
  logic         take_payload;
  logic         header_window;
  logic         header_source;
  logic         header_free;
  logic         item_free;
  logic         last_payload;
  logic         ready_next;
  logic [1:0]   win_open;
  logic [1:0]   src_open;

  // Port framing
  assign transfer = fill_valid && fill_ready;
  assign take_header = transfer && phase == PHASE_HEADER;
  assign take_first = transfer && phase == PHASE_FIRST;
  assign take_payload = transfer && phase == PHASE_PAYLOAD;

  assign header_window = fill_data[7:0] == KIND_WINDOW;
  assign header_source = fill_data[7:0] == KIND_SOURCE;

  assign win_open = win_empty | win_release;
  assign src_open = src_empty | src_release;

  assign header_free = !(header_window && !win_open[fill_data[8]]) && !(header_source && !src_open[fill_data[8]]);
  assign item_free = item_window ? win_open[item_buffer] : src_open[item_buffer];
  assign last_payload = item_window ? beat == 10'd1022 : beat[6:0] == 7'd126;

  always_comb begin
    if (take_header)
      ready_next = header_free;
    else if (phase == PHASE_FIRST && !take_first)
      ready_next = item_free;
    else
      ready_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_port || rst)
      fill_ready <= 1'b0;
    else
      fill_ready <= ready_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      phase <= PHASE_HEADER;
    else if (take_header && (header_window || header_source))
      phase <= PHASE_FIRST;
    else if (take_first)
      phase <= PHASE_PAYLOAD;
    else if (take_payload && last_payload)
      phase <= PHASE_HEADER;
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      item_window <= header_window;
      item_source <= header_source;
      item_buffer <= fill_data[8];
    end
  end

  always_ff @(posedge clk) begin
    if (take_first)
      beat <= '0;
    else if (take_payload)
      beat <= beat + 10'd1;
  end

  // Input register
  logic         in_clk;
  logic         in_valid;
  logic         in_header;
  logic [127:0] in_data;

  bpr_clock_gate u_in_gate (
    .clk        (clk),
    .enable     (transfer),
    .test_enable(test_enable),
    .gclk       (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_header <= 1'b0;
    end else begin
      in_valid <= transfer;
      in_header <= take_header;
    end
  end

  // Beat decode
  logic payload_now;
  logic window_now;
  logic source_now;
  logic error_now;
  logic low_load;
  logic high_load;
  logic tag_load;

  assign payload_now = in_valid && !in_header;
  assign window_now = payload_now && item_window;
  assign source_now = payload_now && item_source;
  assign error_now = in_valid && in_header && !item_window && !item_source;
  assign low_load = window_now && !beat[0] || source_now;
  assign high_load = window_now && beat[0];
  assign tag_load = in_valid && in_header && (item_window || item_source);

  // Write data. The low half collects the even window beat and is written
  // with the odd one. It may take the next even beat at the write edge itself.
  logic         low_clk;
  logic         high_clk;
  logic [127:0] data_low;
  logic [127:0] data_high;

  bpr_clock_gate u_low_gate (
    .clk        (clk),
    .enable     (low_load),
    .test_enable(test_enable),
    .gclk       (low_clk)
  );

  bpr_clock_gate u_high_gate (
    .clk        (clk),
    .enable     (high_load),
    .test_enable(test_enable),
    .gclk       (high_clk)
  );

  always_ff @(posedge low_clk) begin
    data_low <= in_data;
  end

  always_ff @(posedge high_clk) begin
    data_high <= in_data;
  end

  assign win_wr_data = {data_high, data_low};
  assign src_wr_data = data_low[63:0];

  // Write address and strobes
  logic write_buffer;
  logic win_last;
  logic src_last;

  always_ff @(posedge clk) begin
    write_buffer <= item_buffer;
    win_wr_field <= beat[9:8];
    win_wr_row <= beat[7:2];
    win_wr_bank <= beat[1];
    src_wr_addr <= beat[6:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_wr_en <= 1'b0;
      win_last <= 1'b0;
      src_wr_en <= 1'b0;
      src_last <= 1'b0;
    end else begin
      win_wr_en <= high_load;
      win_last <= high_load && beat == 10'd1023;
      src_wr_en <= source_now;
      src_last <= source_now && beat[6:0] == 7'd127;
    end
  end

  assign win_wr_buffer = write_buffer;
  assign src_wr_buffer = write_buffer;

  // Item tag, kept until the item's last word is written. The next header
  // can reload it at that same edge at the earliest, so the buffer tag still
  // takes the old value.
  logic        item_tag_clk;
  logic [15:0] item_tag;

  bpr_clock_gate u_item_tag_gate (
    .clk        (clk),
    .enable     (tag_load),
    .test_enable(test_enable),
    .gclk       (item_tag_clk)
  );

  always_ff @(posedge item_tag_clk) begin
    item_tag <= in_data[31:16];
  end

  // Window completion, one edge after the last word to cover the window
  // store's L1 write stage
  logic        win_done_late;
  logic        done_buffer;
  logic [15:0] done_tag;

  always_ff @(posedge clk) begin
    if (rst)
      win_done_late <= 1'b0;
    else
      win_done_late <= win_last;
  end

  always_ff @(posedge clk) begin
    done_buffer <= write_buffer;
    done_tag <= item_tag;
  end

  // Buffer state
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic win_take;
    logic src_take;
    logic win_done;
    logic src_done;

    assign win_take = take_first && item_window && item_buffer == b[0];
    assign src_take = take_first && item_source && item_buffer == b[0];
    assign win_done = win_done_late && done_buffer == b[0];
    assign src_done = src_last && write_buffer == b[0];

    always_ff @(posedge clk) begin
      if (rst) begin
        win_empty[b] <= 1'b1;
        src_empty[b] <= 1'b1;
      end else begin
        if (win_take)
          win_empty[b] <= 1'b0;
        else if (win_release[b])
          win_empty[b] <= 1'b1;
        if (src_take)
          src_empty[b] <= 1'b0;
        else if (src_release[b])
          src_empty[b] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        win_full[b] <= 1'b0;
        src_full[b] <= 1'b0;
      end else begin
        if (win_release[b])
          win_full[b] <= 1'b0;
        else if (win_done)
          win_full[b] <= 1'b1;
        if (src_release[b])
          src_full[b] <= 1'b0;
        else if (src_done)
          src_full[b] <= 1'b1;
      end
    end

    // Buffer tags
    logic        win_tag_clk;
    logic        src_tag_clk;
    logic [15:0] win_tag;
    logic [15:0] src_tag;

    bpr_clock_gate u_win_tag_gate (
      .clk        (clk),
      .enable     (win_done),
      .test_enable(test_enable),
      .gclk       (win_tag_clk)
    );

    bpr_clock_gate u_src_tag_gate (
      .clk        (clk),
      .enable     (src_done),
      .test_enable(test_enable),
      .gclk       (src_tag_clk)
    );

    always_ff @(posedge win_tag_clk) begin
      win_tag <= done_tag;
    end

    always_ff @(posedge src_tag_clk) begin
      src_tag <= item_tag;
    end
  end

  // Window set header taken, first payload beat not yet
  assign win_waiting = {2{phase == PHASE_FIRST && item_window}} & (item_buffer ? 2'b10 : 2'b01);

  assign win_tag_0 = g_buffer[0].win_tag;
  assign win_tag_1 = g_buffer[1].win_tag;
  assign src_tag_0 = g_buffer[0].src_tag;
  assign src_tag_1 = g_buffer[1].src_tag;

  // Unknown header count
  logic error_clk;

  bpr_clock_gate u_error_gate (
    .clk        (clk),
    .enable     (error_now || rst),
    .test_enable(test_enable),
    .gclk       (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst)
      fill_errors <= '0;
    else
      fill_errors <= fill_errors + 16'd1;
  end

  // A first payload beat only enters a buffer that is free
  assert property (@(posedge clk) disable iff (rst) !take_first || item_free);

endmodule
