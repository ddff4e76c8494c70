`timescale 1ns/1ps

package scan_watch;
  bit armed;
  int resets;
  string first;
endpackage

// any flop whose reset falls while the chains shift has been reset by its own domain
module scan_reset_watch (
  input RESET_B
);

  always @(negedge RESET_B) begin
    if (scan_watch::armed) begin
      if (scan_watch::resets == 0) begin
        scan_watch::first = $sformatf("%m");
      end
      scan_watch::resets++;
    end
  end

endmodule

bind sg13g2_sdfrbpq_1 scan_reset_watch u_reset_watch (.RESET_B(RESET_B));
bind sg13g2_sdfrbpq_2 scan_reset_watch u_reset_watch (.RESET_B(RESET_B));
bind sg13g2_sdfrbp_1 scan_reset_watch u_reset_watch (.RESET_B(RESET_B));
bind sg13g2_sdfrbp_2 scan_reset_watch u_reset_watch (.RESET_B(RESET_B));

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD = 40.0;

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

  int length [CHAINS];
  int inverted [CHAINS];
  int longest;
  int alternating;
  int total;
  bit pattern [CHAINS][$];
  bit observed [CHAINS][$];
  int errors;

  // the offset at which the chain's output matches the random part of its pattern, or -1
  function automatic int found_offset(int c);
    for (int offset = 0; offset <= 2 * longest; offset++) begin
      bit same;
      same = 1'b1;
      for (int m = alternating + offset; m < total && m - offset < pattern[c].size(); m++) begin
        if (observed[c][m] !== (pattern[c][m - offset] ^ 1'(inverted[c]))) begin
          same = 1'b0;
          break;
        end
      end
      if (same) begin
        return offset;
      end
    end
    return -1;
  endfunction

  initial begin
    int unsigned seed;
    errors = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] <= 0) begin
        $display("SCAN FAIL: no length for chain %0d", c);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", c), inverted[c])) begin
        inverted[c] = 0;
      end
      longest = (length[c] > longest) ? length[c] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // alternating ones and zeros through the whole chain, then random bits through it once more
    alternating = longest + 16;
    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 0; n < alternating; n++) begin
        pattern[c].push_back(1'((n + c) % 2));
      end
      for (int n = 0; n < 2 * longest; n++) begin
        pattern[c].push_back(1'($urandom));
      end
    end
    total = pattern[0].size() + longest + 4;

    // shift mode from the start, with the chip reset never asserted
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    core_clk = 1'b0;
    rx_clk = 1'b0;
    tx_clk = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    rx_data = '0;
    rx_seg_sync = 1'b0;
    rx_field_sync = 1'b0;
    rx_group_start = 1'b0;

    // bit k goes in half a period before rising edge k, and output m is read just before rising edge m
    for (int k = 0; k < total; k++) begin
      core_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        rx_data[c] = (k < pattern[c].size()) ? pattern[c][k] : 1'b0;
      end
      if (k == 2) begin
        scan_watch::armed = 1'b1;
      end
      #(PERIOD / 2.0 - 5.0);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c].push_back(tx_data[c]);
      end
      #(5.0);
      core_clk = 1'b1;
      #(PERIOD / 2.0);
    end
    scan_watch::armed = 1'b0;

    for (int c = 0; c < CHAINS; c++) begin
      int wrong;
      int wrong_alternating;
      int first_wrong;
      wrong = 0;
      wrong_alternating = 0;
      first_wrong = -1;
      for (int m = length[c]; m < length[c] + pattern[c].size(); m++) begin
        if (observed[c][m] !== (pattern[c][m - length[c]] ^ 1'(inverted[c]))) begin
          wrong++;
          if (m - length[c] < alternating) begin
            wrong_alternating++;
          end
          if (first_wrong < 0) begin
            first_wrong = m;
          end
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d bits out after exactly %0d cycles (%0d alternating, %0d random)",
                 c, pattern[c].size(), length[c], alternating, pattern[c].size() - alternating);
      end else begin
        int offset;
        offset = found_offset(c);
        $display("chain %0d: %0d of %0d bits wrong (%0d of them alternating), first at output cycle %0d; %s",
                 c, wrong, pattern[c].size(), wrong_alternating, first_wrong,
                 (offset < 0) ? "the random part never comes out whole" : $sformatf("the random part comes out after %0d cycles, not %0d", offset, length[c]));
        errors++;
      end
    end

    if (scan_watch::resets != 0) begin
      $display("%0d flop resets during shift, the first at %s", scan_watch::resets, scan_watch::first);
      errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
