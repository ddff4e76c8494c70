`timescale 1ns/1ps

module xstate_tb;

  localparam real CORE_PERIOD = 8.447;
  localparam real RX_PERIOD = 46.46;
  localparam real TX_PERIOD = 46.46;
  localparam real SPI_HALF = 25.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int SEGMENT_SYMBOLS = 832;
  localparam int GROUP_SEGMENT = 3;
  localparam int OUT_DELAY = 6;
  localparam int RUN_SEGMENTS = GROUP_SEGMENT + OUT_DELAY + 3;

  logic core_clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic rx_clk;
  logic [9:0] rx_data;
  logic rx_seg_sync;
  logic rx_field_sync;
  logic rx_group_start;
  logic tx_clk;
  wire [11:0] tx_data;
  wire tx_valid;
  wire tx_seg_start;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  wire irq;

  yildun dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .rx_clk(rx_clk),
    .rx_data(rx_data),
    .rx_seg_sync(rx_seg_sync),
    .rx_field_sync(rx_field_sync),
    .rx_group_start(rx_group_start),
    .tx_clk(tx_clk),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_seg_start(tx_seg_start),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  bit checking;
  int unknown;
  int words;
  int segments;
  int irq_rises;
  bit done;

  // clocks
  initial begin
    core_clk = 1'b0;
    #(1.3);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    tx_clk = 1'b0;
    #(17.0);
    forever begin
      tx_clk = 1'b1;
      #(TX_PERIOD / 2.0);
      tx_clk = 1'b0;
      #(TX_PERIOD / 2.0);
    end
  end

  // symbols: I word then Q word, flags on the I word, new values 10 ns after the rising edge
  initial begin
    longint word;
    rx_clk = 1'b0;
    rx_data = '0;
    rx_seg_sync = 1'b0;
    rx_field_sync = 1'b0;
    rx_group_start = 1'b0;
    word = 0;
    #(31.0);
    forever begin
      longint symbol;
      int segment;
      int index;
      rx_clk = 1'b1;
      #(10.0);
      symbol = word / 2;
      segment = int'(symbol / SEGMENT_SYMBOLS);
      index = int'(symbol % SEGMENT_SYMBOLS);
      rx_data = 10'($urandom);
      rx_seg_sync = (word % 2 == 0) && (index == 0);
      rx_group_start = (word % 2 == 0) && (index == 0) && (segment == GROUP_SEGMENT);
      word++;
      #(RX_PERIOD / 2.0 - 10.0);
      rx_clk = 1'b0;
      #(RX_PERIOD / 2.0);
    end
  end

  // spi host, mode 0
  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [39:0] bits;
    bits = {1'b0, address, data};
    spi_cs_n = 1'b0;
    spi_mosi = bits[39];
    #(SPI_HALF);
    for (int i = 0; i < 40; i++) begin
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
      spi_mosi = (i < 39) ? bits[38 - i] : 1'b0;
      #(SPI_HALF);
    end
    spi_cs_n = 1'b1;
    #(2.0 * SPI_HALF);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [7:0] command;
    command = {1'b1, address};
    data = '0;
    spi_cs_n = 1'b0;
    spi_mosi = command[7];
    #(SPI_HALF);
    for (int i = 0; i < 48; i++) begin
      spi_sck = 1'b1;
      if (i >= 16) begin
        data = {data[30:0], spi_miso};
      end
      #(SPI_HALF);
      spi_sck = 1'b0;
      spi_mosi = (i < 7) ? command[6 - i] : 1'b0;
      #(SPI_HALF);
    end
    spi_cs_n = 1'b1;
    #(2.0 * SPI_HALF);
  endtask

  // no control output may be unknown once reset has acted
  task automatic look(string edge_name);
    if ($isunknown({tx_valid, tx_seg_start, tx_data, irq, spi_miso})) begin
      if (unknown < 10) begin
        $display("ERROR: at %0.1f ns (%s) tx_valid %b tx_seg_start %b tx_data %b irq %b spi_miso %b",
                 $realtime, edge_name, tx_valid, tx_seg_start, tx_data, irq, spi_miso);
      end
      unknown++;
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      look("core_clk");
    end
  end

  always @(negedge tx_clk) begin
    if (checking) begin
      look("tx_clk");
      if (tx_valid === 1'b1) begin
        words++;
      end
      if (tx_seg_start === 1'b1) begin
        segments++;
      end
    end
  end

  always @(spi_sck or spi_cs_n) begin
    if (checking) begin
      #(1.0);
      look("spi");
    end
  end

  always @(posedge irq) begin
    if (checking) begin
      irq_rises++;
    end
  end

  initial begin
    logic [31:0] value;
    checking = 1'b0;
    unknown = 0;
    words = 0;
    segments = 0;
    irq_rises = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;

    // every register starts unknown; rst_n at the specification's least length with the clocks running
    rst_n = 1'b0;
    #(100.0 + RESET_LENGTH);
    rst_n = 1'b1;
    #(RESET_LENGTH);
    checking = 1'b1;

    // spi_miso shifts a register out
    spi_read(7'h00, value);
    if (value !== 32'h5943_4503) begin
      $display("ERROR: ID reads %h", value);
      unknown++;
    end

    // sequence 0 early in the group, the others past the end of the run
    spi_write(7'h06, OUT_DELAY);
    spi_write(7'h04, 32'h3F);
    spi_write(7'h10, {6'd0, 10'd100, 16'd0});
    for (int k = 1; k < 6; k++) begin
      spi_write(7'h10 + 7'(k), {6'd0, 10'd0, 8'd0, 8'(200 + k)});
    end
    spi_write(7'h05, 32'h1);

    // sequence 0 of the table; words share their low half, so that one write of it serves all
    spi_write(7'h08, 32'd0);
    spi_write(7'h09, 32'h1357_9BDF);
    for (int w = 0; w < 64; w++) begin
      spi_write(7'h0A, $urandom);
    end
    spi_write(7'h01, 32'h1);

    // the first estimate after reset reads tap state and estimate slots that were never written
    wait (segments >= 2);
    #(20000.0);
    spi_read(7'h02, value);
    if ($isunknown(value)) begin
      $display("ERROR: STATUS reads %h", value);
      unknown++;
    end
    checking = 1'b0;

    $display("xstate: %0d output segments, %0d words, %0d interrupt rises, %0d unknown samples", segments, words, irq_rises, unknown);
    if (words < 512) begin
      $display("ERROR: the run sent no whole output segment, so the first estimate was never seen");
      unknown++;
    end
    if (irq_rises == 0) begin
      $display("ERROR: irq never rose, so the interrupt path was never seen known and set");
      unknown++;
    end
    if (unknown == 0) begin
      $display("XSTATE PASS");
    end else begin
      $error("XSTATE FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(real'(RUN_SEGMENTS + 4) * SEGMENT_SYMBOLS * 2.0 * RX_PERIOD);
    $display("ERROR: watchdog, %0d output segments seen", segments);
    $error("XSTATE FAIL");
    $finish;
  end

endmodule
