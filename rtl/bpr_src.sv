// Source store, one 128x64 SRAM for each buffer
module bpr_src (
  input  logic        clk,
  input  logic        rst,

  input  logic        wr_en,
  input  logic        wr_buffer,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_en,
  input  logic        rd_buffer,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [63:0] ram_rdata [2];
  logic        select;

  // SRAM pair
  for (genvar i = 0; i < 2; i++) begin : g_ram
    logic write_hit;
    logic read_hit;

    assign write_hit = wr_en && wr_buffer == i[0];
    assign read_hit = rd_en && rd_buffer == i[0];

    bpr_sram_128x64 u_sram (
      .clk  (clk),
      .ce   (write_hit | read_hit),
      .we   (write_hit),
      .addr (write_hit ? wr_addr : rd_addr),
      .wdata(wr_data),
      .rdata(ram_rdata[i])
    );

    // Reads go to the job's buffer and writes to a filling one
    assert property (@(posedge clk) disable iff (rst) !(write_hit && read_hit));
  end

  // Read select
  always_ff @(posedge clk) begin
    if (rst)
      select <= 1'b0;
    else if (rd_en)
      select <= rd_buffer;
  end

  assign rd_data = select ? ram_rdata[1] : ram_rdata[0];

endmodule
