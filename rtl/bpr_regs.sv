// AXI4-Lite slave and register file on the ctl clock. The address and data of
// a write are registered at the edge where both valids are first seen, both
// ready flops are set for the next cycle, and the register is written at that
// handshake edge. A read address is registered at its handshake and the read
// data one edge later. One write and one read may be outstanding.
module bpr_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         test_enable,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  output logic [767:0] table_data,
  output logic [7:0]   bank_valid,
  input  logic [31:0]  bank_busy,
  input  logic [15:0]  jobs_done,
  input  logic [15:0]  job_errors,
  input  logic [15:0]  fill_errors
);

  localparam logic [31:0] ID_VALUE = 32'h4250_5231;

  // Word addresses, byte address bits [11:2]
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_BANK_VALID = 10'h001;
  localparam logic [9:0] ADDR_BANK_BUSY = 10'h002;
  localparam logic [9:0] ADDR_JOBS_DONE = 10'h003;
  localparam logic [9:0] ADDR_JOB_ERRORS = 10'h004;
  localparam logic [9:0] ADDR_FILL_ERRORS = 10'h005;
  localparam logic [4:0] TABLE_PAGE = 5'b00010;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Write handshake
  logic write_ready;
  logic write_seen;

  assign write_seen = s_axil_awvalid && s_axil_wvalid && !write_ready && (!s_axil_bvalid || s_axil_bready);

  always_ff @(posedge clk) begin
    if (rst_port || rst)
      write_ready <= 1'b0;
    else
      write_ready <= write_seen;
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;

  always_ff @(posedge clk) begin
    if (rst_port || rst)
      s_axil_bvalid <= 1'b0;
    else if (write_ready)
      s_axil_bvalid <= 1'b1;
    else if (s_axil_bready)
      s_axil_bvalid <= 1'b0;
  end

  // Write address and data, held from the edge both are seen
  logic        write_clk;
  logic [9:0]  write_addr;
  logic [23:0] write_data;

  bpr_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_seen),
    .test_enable(test_enable),
    .gclk       (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= s_axil_awaddr[11:2];
    write_data <= s_axil_wdata[23:0];
  end

  // Bank valid bits
  always_ff @(posedge clk) begin
    if (rst)
      bank_valid <= '0;
    else if (write_ready && write_addr == ADDR_BANK_VALID)
      bank_valid <= write_data[7:0];
  end

  // Scaling table, entry 4b + e
  logic table_write;

  assign table_write = write_ready && write_addr[9:5] == TABLE_PAGE;

  for (genvar entry = 0; entry < 32; entry++) begin : g_table
    logic        entry_clk;
    logic [23:0] value;

    bpr_clock_gate u_gate (
      .clk        (clk),
      .enable     (table_write && write_addr[4:0] == entry[4:0] || rst),
      .test_enable(test_enable),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst)
        value <= '0;
      else
        value <= write_data;
    end

    assign table_data[24 * entry +: 24] = value;
  end

  // Read handshake
  logic       read_load;
  logic [9:0] read_addr;

  always_ff @(posedge clk) begin
    if (rst_port || rst)
      s_axil_arready <= 1'b0;
    else
      s_axil_arready <= !(s_axil_arvalid && s_axil_arready) && !read_load && !(s_axil_rvalid && !s_axil_rready);
  end

  always_ff @(posedge clk) begin
    if (s_axil_arvalid && s_axil_arready)
      read_addr <= s_axil_araddr[11:2];
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_load <= 1'b0;
    else
      read_load <= s_axil_arvalid && s_axil_arready;
  end

  always_ff @(posedge clk) begin
    if (rst_port || rst)
      s_axil_rvalid <= 1'b0;
    else if (read_load)
      s_axil_rvalid <= 1'b1;
    else if (s_axil_rready)
      s_axil_rvalid <= 1'b0;
  end

  // Read data
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    read_value = '0;
    if (read_addr[9:5] == TABLE_PAGE)
      read_value = {8'h00, table_data[24 * read_addr[4:0] +: 24]};
    else begin
      case (read_addr)
        ADDR_ID:          read_value = ID_VALUE;
        ADDR_BANK_VALID:  read_value = {24'h000000, bank_valid};
        ADDR_BANK_BUSY:   read_value = bank_busy;
        ADDR_JOBS_DONE:   read_value = {16'h0000, jobs_done};
        ADDR_JOB_ERRORS:  read_value = {16'h0000, job_errors};
        ADDR_FILL_ERRORS: read_value = {16'h0000, fill_errors};
        default:          read_value = '0;
      endcase
    end
  end

  bpr_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_load),
    .test_enable(test_enable),
    .gclk       (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axil_rdata <= read_value;
  end

  // The master holds both valids until the handshake
  assert property (@(posedge clk) disable iff (rst || rst_port) !write_ready || s_axil_awvalid && s_axil_wvalid);

endmodule
