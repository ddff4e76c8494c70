module sample_buffer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [10:0] wr_addr,
  input  logic [19:0] wr_data,
  input  logic        rd_en,
  input  logic [10:0] rd_addr,
  output logic [19:0] rd_data,
  output logic        rd_valid
);

  logic [3:0]  bank_enable;
  logic        write;
  logic [8:0]  row;
  logic [19:0] write_data;
  logic        read;
  logic [1:0]  read_bank;
  logic        sram_valid;
  logic [1:0]  sram_bank;
  logic        captured_valid;
  logic [1:0]  captured_bank;
  logic [31:0] bank_rdata [4];
  logic [19:0] captured [4];

  // read address register, also taking writes
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      write <= 1'b0;
      row <= '0;
      write_data <= '0;
      read <= 1'b0;
      read_bank <= '0;
    end else begin
      write <= wr_en;
      read <= rd_en && !wr_en;
      if (wr_en) begin
        bank_enable <= 4'b0001 << wr_addr[10:9];
        row <= wr_addr[8:0];
        write_data <= wr_data;
      end else if (rd_en) begin
        bank_enable <= 4'b0001 << rd_addr[10:9];
        row <= rd_addr[8:0];
        read_bank <= rd_addr[10:9];
      end else begin
        bank_enable <= '0;
      end
    end
  end

  // banks
  sram_1p_512x32 u_sb0 (
    .clk(core_clk),
    .en(bank_enable[0]),
    .we(write),
    .addr(row),
    .wdata({12'd0, write_data}),
    .wmask(32'hffffffff),
    .rdata(bank_rdata[0])
  );

  sram_1p_512x32 u_sb1 (
    .clk(core_clk),
    .en(bank_enable[1]),
    .we(write),
    .addr(row),
    .wdata({12'd0, write_data}),
    .wmask(32'hffffffff),
    .rdata(bank_rdata[1])
  );

  sram_1p_512x32 u_sb2 (
    .clk(core_clk),
    .en(bank_enable[2]),
    .we(write),
    .addr(row),
    .wdata({12'd0, write_data}),
    .wmask(32'hffffffff),
    .rdata(bank_rdata[2])
  );

  sram_1p_512x32 u_sb3 (
    .clk(core_clk),
    .en(bank_enable[3]),
    .we(write),
    .addr(row),
    .wdata({12'd0, write_data}),
    .wmask(32'hffffffff),
    .rdata(bank_rdata[3])
  );

  // capture banks at the macro pins, then the bank mux
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      sram_bank <= '0;
      captured_valid <= 1'b0;
      captured_bank <= '0;
      for (int b = 0; b < 4; b++) begin
        captured[b] <= '0;
      end
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      sram_valid <= read;
      sram_bank <= read_bank;
      captured_valid <= sram_valid;
      captured_bank <= sram_bank;
      for (int b = 0; b < 4; b++) begin
        captured[b] <= bank_rdata[b][19:0];
      end
      rd_valid <= captured_valid;
      rd_data <= captured[captured_bank];
    end
  end

endmodule
