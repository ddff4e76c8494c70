module spi_slave (
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        wr_valid,
  output logic [6:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [6:0]  rd_addr,
  input  logic [31:0] rd_data
);

  logic        clear_n;
  logic        select_high;
  logic        armed;
  logic [5:0]  bit_count;
  logic [30:0] shift_in;
  logic [7:0]  command;
  logic [31:0] shift_out;
  logic [7:0]  command_next;
  logic [31:0] data_next;
  logic        read_command;
  logic        data_phase;
  logic        reply_ready;
  logic        write_toggle;
  logic [6:0]  write_address;
  logic [31:0] write_data;
  logic        read_toggle;
  logic [6:0]  read_address;
  logic        reply_toggle_spi;
  logic        write_toggle_core;
  logic        write_toggle_seen;
  logic        read_toggle_core;
  logic        read_toggle_seen;
  logic        read_pulse;
  logic        reply_toggle;
  logic [31:0] reply;

  // spi_cs_n seen high since rst_n
  sync_2ff u_select_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(spi_cs_n),
    .q(select_high)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (select_high) begin
      armed <= 1'b1;
    end
  end

  // transaction state clears while the host deselects, and never during scan. after rst_n it stays clear
  // until armed, so the rest of a transaction cut by rst_n is ignored and the clear lifts only as spi_cs_n
  // falls. with spi_cs_n high before armed sets, the clear lifts while spi_sck idles and falls again, which
  // simulation needs to clear these flops where spi_cs_n stays high from power-up. armed sets within three
  // core_clk cycles, inside the 50 ns that spi_cs_n stays high, so the xor inputs never move together.
  assign clear_n = rst_n & ((spi_cs_n ^ armed) | test_mode);

  assign command_next = {shift_in[6:0], spi_mosi};
  assign data_next = {shift_in[30:0], spi_mosi};
  assign read_command = command[7];
  assign data_phase = read_command & (bit_count >= 6'd16) & (bit_count < 6'd48);
  assign reply_ready = reply_toggle_spi == read_toggle;

  // bit counter and shifters
  always_ff @(posedge spi_clk or negedge clear_n) begin
    if (!clear_n) begin
      bit_count <= '0;
      shift_in <= '0;
      command <= '0;
      shift_out <= '0;
    end else begin
      if (bit_count != 6'd48) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= data_next[30:0];
      if (bit_count == 6'd7) begin
        command <= command_next;
      end
      if (bit_count == 6'd15 && read_command && reply_ready) begin
        shift_out <= reply;
      end else begin
        shift_out <= {shift_out[30:0], 1'b0};
      end
    end
  end

  always_ff @(negedge spi_clk or negedge clear_n) begin
    if (!clear_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= data_phase & shift_out[31];
    end
  end

  // requests to the core, held until the next transaction
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      read_toggle <= 1'b0;
      read_address <= '0;
    end else begin
      if (bit_count == 6'd39 && !read_command) begin
        write_toggle <= ~write_toggle;
        write_address <= command[6:0];
        write_data <= data_next;
      end
      if (bit_count == 6'd7 && command_next[7]) begin
        read_toggle <= ~read_toggle;
        read_address <= command_next[6:0];
      end
    end
  end

  // the reply toggle is back by the 11th rising edge and the reply loads at the 16th
  sync_2ff u_reply_sync (
    .clk(spi_clk),
    .rst_n(rst_n),
    .d(reply_toggle),
    .q(reply_toggle_spi)
  );

  // core side
  sync_2ff u_write_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(write_toggle),
    .q(write_toggle_core)
  );

  sync_2ff u_read_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(read_toggle),
    .q(read_toggle_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_toggle_seen <= 1'b0;
      read_toggle_seen <= 1'b0;
    end else begin
      write_toggle_seen <= write_toggle_core;
      read_toggle_seen <= read_toggle_core;
    end
  end

  // reply, clocked only by a read
  logic reply_clk;

  clock_gate u_cg_reply (
    .clk(core_clk),
    .enable(read_pulse),
    .scan_enable(scan_en),
    .gclk(reply_clk)
  );

  always_ff @(posedge reply_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reply_toggle <= 1'b0;
      reply <= '0;
    end else begin
      reply_toggle <= ~reply_toggle;
      reply <= rd_data;
    end
  end

  assign read_pulse = read_toggle_core ^ read_toggle_seen;
  assign wr_valid = write_toggle_core ^ write_toggle_seen;
  assign wr_addr = write_address;
  assign wr_data = write_data;
  assign rd_addr = read_address;

endmodule
