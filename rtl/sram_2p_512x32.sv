module sram_2p_512x32 (
  input  logic        a_clk,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_clk,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  logic a_write_enable;
  logic a_read_enable;
  logic b_write_enable;
  logic b_read_enable;

  assign a_write_enable = a_en & a_we;
  assign a_read_enable = a_en & ~a_we;
  assign b_write_enable = b_en & b_we;
  assign b_read_enable = b_en & ~b_we;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK(a_clk),
    .A_MEN(a_en),
    .A_WEN(a_write_enable),
    .A_REN(a_read_enable),
    .A_ADDR(a_addr),
    .A_DIN(a_wdata),
    .A_DLY(1'b1),
    .A_DOUT(a_rdata),
    .A_BM('1),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0),
    .B_CLK(b_clk),
    .B_MEN(b_en),
    .B_WEN(b_write_enable),
    .B_REN(b_read_enable),
    .B_ADDR(b_addr),
    .B_DIN(b_wdata),
    .B_DLY(1'b1),
    .B_DOUT(b_rdata),
    .B_BM('1),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN('0),
    .B_BIST_BM('0)
  );

endmodule
