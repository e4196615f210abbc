// Sixteen 64x256 SRAMs hold both window buffers, one bank of one field in
// each, a row a word. Each list reads both banks of one field a cycle. The
// pair that was read is kept in a one-hot select register, and it drives a
// plain AND-OR of the list's four pairs, because the SRAM read leaves little
// of the cycle before the interpolator's capture register. Writes to the L1
// columns, on the far side of the die from the fill pins, take one more
// register stage in the centre.
module bpr_win (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         wr_en,
  input  logic         wr_buffer,
  input  logic [1:0]   wr_field,
  input  logic         wr_bank,
  input  logic [5:0]   wr_row,
  input  logic [255:0] wr_data,

  input  logic [1:0]   rd_en,
  input  logic [1:0]   rd_buffer,
  input  logic [1:0]   rd_parity,
  input  logic [5:0]   rd_row_l0,
  input  logic [5:0]   rd_row_l1,
  output logic [511:0] rd_data_l0,
  output logic [511:0] rd_data_l1
);

  logic [255:0] ram_rdata [16];

  // L1 write stage
  logic         l1_wr_en;
  logic         l1_wr_buffer;
  logic         l1_wr_parity;
  logic         l1_wr_bank;
  logic [5:0]   l1_wr_row;
  logic [255:0] l1_wr_data;
  logic         l1_wr_clk;

  always_ff @(posedge clk) begin
    if (rst)
      l1_wr_en <= 1'b0;
    else
      l1_wr_en <= wr_en && wr_field[1];
  end

  bpr_clock_gate u_l1_write_gate (
    .clk        (clk),
    .enable     (wr_en && wr_field[1]),
    .test_enable(test_enable),
    .gclk       (l1_wr_clk)
  );

  always_ff @(posedge l1_wr_clk) begin
    l1_wr_buffer <= wr_buffer;
    l1_wr_parity <= wr_field[0];
    l1_wr_bank <= wr_bank;
    l1_wr_row <= wr_row;
    l1_wr_data <= wr_data;
  end
  logic [3:0]   select_l0;
  logic [3:0]   select_l1;

  // SRAM array
  for (genvar i = 0; i < 16; i++) begin : g_ram
    localparam logic       BUFFER = i[3];
    localparam logic [1:0] FIELD = i[2:1];
    localparam logic       BANK = i[0];
    localparam int         LIST = i / 4 % 2;
    localparam logic       PARITY = i[1];

    logic         write_hit;
    logic         read_hit;
    logic [5:0]   read_row;
    logic [5:0]   write_row;
    logic [255:0] write_data;

    if (LIST == 0) begin : g_l0_write
      assign write_hit = wr_en && wr_buffer == BUFFER && wr_field == FIELD && wr_bank == BANK;
      assign write_row = wr_row;
      assign write_data = wr_data;
    end else begin : g_l1_write
      assign write_hit = l1_wr_en && l1_wr_buffer == BUFFER && l1_wr_parity == PARITY && l1_wr_bank == BANK;
      assign write_row = l1_wr_row;
      assign write_data = l1_wr_data;
    end

    assign read_hit = rd_en[LIST] && rd_buffer[LIST] == BUFFER && rd_parity[LIST] == PARITY;
    assign read_row = LIST == 0 ? rd_row_l0 : rd_row_l1;

    bpr_sram_64x256 u_sram (
      .clk  (clk),
      .ce   (write_hit | read_hit),
      .we   (write_hit),
      .addr (write_hit ? write_row : read_row),
      .wdata(write_data),
      .rdata(ram_rdata[i])
    );

    // Reads go to the current buffer and writes to a filling one
    assert property (@(posedge clk) disable iff (rst) !(write_hit && read_hit));
  end

  // Read select, one-hot over {buffer, parity}
  always_ff @(posedge clk) begin
    if (rst)
      select_l0 <= '0;
    else if (rd_en[0])
      select_l0 <= 4'b0001 << {rd_buffer[0], rd_parity[0]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      select_l1 <= '0;
    else if (rd_en[1])
      select_l1 <= 4'b0001 << {rd_buffer[1], rd_parity[1]};
  end

  // Read data, {bank1, bank0}, pair index {buffer, parity}
  logic [511:0] pair_l0 [4];
  logic [511:0] pair_l1 [4];

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    localparam int BASE = 8 * (pair / 2) + 2 * (pair % 2);

    assign pair_l0[pair] = {ram_rdata[BASE + 1], ram_rdata[BASE]};
    assign pair_l1[pair] = {ram_rdata[BASE + 5], ram_rdata[BASE + 4]};
  end

  always_comb begin
    rd_data_l0 = '0;
    rd_data_l1 = '0;
    for (int pair = 0; pair < 4; pair++) begin
      rd_data_l0 |= {512{select_l0[pair]}} & pair_l0[pair];
      rd_data_l1 |= {512{select_l1[pair]}} & pair_l1[pair];
    end
  end

endmodule
