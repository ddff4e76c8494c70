module estimate_store (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_en0,
  input  logic [8:0]  rd_addr0,
  input  logic        rd_en1,
  input  logic [8:0]  rd_addr1,
  output logic [63:0] rd_data0,
  output logic [63:0] rd_data1,
  input  logic        wr_req,
  input  logic        wr_bank,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  output logic        wr_grant
);

  logic        store_clk;
  logic        store_enable;
  logic        read_pending;
  logic        write0;
  logic        write1;
  logic [63:0] rdata0;
  logic [63:0] rdata1;

  // unit clock gate
  // open during reset, so a simulation that starts with the reset already low still clears the registers behind it
  assign store_enable = !rst_n || rd_en0 || rd_en1 || wr_req || read_pending;

  clock_gate u_cg (
    .clk(core_clk),
    .enable(store_enable),
    .scan_enable(scan_en),
    .gclk(store_clk)
  );

  // reads first, a write waits while its bank is read
  assign write0 = wr_req && !wr_bank && !rd_en0;
  assign write1 = wr_req && wr_bank && !rd_en1;
  assign wr_grant = write0 || write1;

  sram_1p_512x64 u_es0 (
    .clk(store_clk),
    .en(rd_en0 || write0),
    .we(write0),
    .addr(rd_en0 ? rd_addr0 : wr_addr),
    .wdata(wr_data),
    .wmask(wr_mask),
    .rdata(rdata0)
  );

  sram_1p_512x64 u_es1 (
    .clk(store_clk),
    .en(rd_en1 || write1),
    .we(write1),
    .addr(rd_en1 ? rd_addr1 : wr_addr),
    .wdata(wr_data),
    .wmask(wr_mask),
    .rdata(rdata1)
  );

  // capture banks at the macro pins
  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rd_data0 <= '0;
      rd_data1 <= '0;
    end else begin
      read_pending <= rd_en0 || rd_en1;
      rd_data0 <= rdata0;
      rd_data1 <= rdata1;
    end
  end

endmodule
