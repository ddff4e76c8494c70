module sample_buffer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [10:0] wr_addr,
  input  logic [19:0] wr_data,
  input  logic        rd_en,
  input  logic [10:0] rd_addr,
  output logic [19:0] rd_data,
  output logic        rd_valid
);

  logic        address_clk;
  logic        control_clk;
  logic [3:0]  capture_clk;
  logic        output_clk;
  logic [3:0]  capture;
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

  // clock gates
  // each is open during reset, so a simulation that starts with the reset already low still clears the registers behind it
  // the banks stay on core_clk, since a macro draws no clock power in a cycle without an access
  clock_gate u_cg_address (
    .clk(core_clk),
    .enable(!rst_n || wr_en || rd_en),
    .scan_enable(scan_en),
    .gclk(address_clk)
  );

  clock_gate u_cg_control (
    .clk(core_clk),
    .enable(!rst_n || wr_en || rd_en || write || read || sram_valid || captured_valid || rd_valid),
    .scan_enable(scan_en),
    .gclk(control_clk)
  );

  assign capture[0] = sram_valid && (sram_bank == 2'd0);
  assign capture[1] = sram_valid && (sram_bank == 2'd1);
  assign capture[2] = sram_valid && (sram_bank == 2'd2);
  assign capture[3] = sram_valid && (sram_bank == 2'd3);

  clock_gate u_cg_capture0 (
    .clk(core_clk),
    .enable(!rst_n || capture[0]),
    .scan_enable(scan_en),
    .gclk(capture_clk[0])
  );

  clock_gate u_cg_capture1 (
    .clk(core_clk),
    .enable(!rst_n || capture[1]),
    .scan_enable(scan_en),
    .gclk(capture_clk[1])
  );

  clock_gate u_cg_capture2 (
    .clk(core_clk),
    .enable(!rst_n || capture[2]),
    .scan_enable(scan_en),
    .gclk(capture_clk[2])
  );

  clock_gate u_cg_capture3 (
    .clk(core_clk),
    .enable(!rst_n || capture[3]),
    .scan_enable(scan_en),
    .gclk(capture_clk[3])
  );

  clock_gate u_cg_output (
    .clk(core_clk),
    .enable(!rst_n || captured_valid),
    .scan_enable(scan_en),
    .gclk(output_clk)
  );

  // read address register, also taking writes
  // write data and read bank are used only with their own access, so both load on every request
  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      write_data <= '0;
      read_bank <= '0;
    end else begin
      row <= wr_en ? wr_addr[8:0] : rd_addr[8:0];
      write_data <= wr_data;
      read_bank <= rd_addr[10:9];
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      write <= 1'b0;
      read <= 1'b0;
    end else begin
      write <= wr_en;
      read <= rd_en && !wr_en;
      if (wr_en) begin
        bank_enable <= 4'b0001 << wr_addr[10:9];
      end else if (rd_en) begin
        bank_enable <= 4'b0001 << rd_addr[10:9];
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

  // read pipeline
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      sram_bank <= '0;
      captured_valid <= 1'b0;
      captured_bank <= '0;
      rd_valid <= 1'b0;
    end else begin
      sram_valid <= read;
      sram_bank <= read_bank;
      captured_valid <= sram_valid;
      captured_bank <= sram_bank;
      rd_valid <= captured_valid;
    end
  end

  // capture banks at the macro pins, each clocked only in the cycle after its own bank is read
  always_ff @(posedge capture_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      captured[0] <= '0;
    end else begin
      captured[0] <= bank_rdata[0][19:0];
    end
  end

  always_ff @(posedge capture_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      captured[1] <= '0;
    end else begin
      captured[1] <= bank_rdata[1][19:0];
    end
  end

  always_ff @(posedge capture_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      captured[2] <= '0;
    end else begin
      captured[2] <= bank_rdata[2][19:0];
    end
  end

  always_ff @(posedge capture_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      captured[3] <= '0;
    end else begin
      captured[3] <= bank_rdata[3][19:0];
    end
  end

  // bank mux
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= captured[captured_bank];
    end
  end

endmodule
