module tx_port (
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        out_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  half_give,
  output logic [1:0]  half_return,
  output logic        ob_b_en,
  output logic [8:0]  ob_b_addr,
  input  logic [31:0] ob_b_rdata,
  output logic [11:0] tx_data,
  output logic        tx_valid,
  output logic        tx_seg_start
);

  logic        port_clk;
  logic        port_enable;
  logic [1:0]  given;
  logic [1:0]  finished;
  logic [1:0]  ready;
  logic [1:0]  handed;
  logic        first_half;
  logic        first_half_sync;
  logic        sending;
  logic        send_half;
  logic        start;
  logic        start_half;
  logic [8:0]  word;
  logic [3:1]  tag_valid;
  logic [3:1]  tag_odd;
  logic [3:1]  tag_first;
  logic [3:1]  tag_last;
  logic [3:1]  tag_half;
  logic [31:0] captured;
  logic [15:0] tap_value;
  logic [12:0] rounded;

  // hand-over, half_give and half_return are core_clk pulses
  for (genvar h = 0; h < 2; h++) begin : g_half
    pulse_sync u_give (
      .src_clk(core_clk),
      .src_rst_n(core_rst_n),
      .pulse(half_give[h]),
      .dst_clk(tx_clk),
      .dst_rst_n(tx_rst_n),
      .dst_pulse(given[h])
    );

    pulse_sync u_return (
      .src_clk(tx_clk),
      .src_rst_n(tx_rst_n),
      .pulse(finished[h]),
      .dst_clk(core_clk),
      .dst_rst_n(core_rst_n),
      .dst_pulse(half_return[h])
    );
  end

  // unit clock gate
  // open during reset, so a simulation that starts with the reset already low still clears the registers behind it
  assign port_enable = !tx_rst_n || (given != 2'b00) || (ready != 2'b00) || sending || (tag_valid != '0) || tx_valid || (finished != 2'b00);

  clock_gate u_cg (
    .clk(tx_clk),
    .enable(port_enable),
    .scan_enable(scan_en),
    .gclk(port_clk)
  );

  // order of the halves
  // with tx_clk stopped both give toggles can reach the tx side in one cycle, so the order is kept on the
  // core side. first_half is read only while both halves wait, when it holds still because a half is given
  // again only after it has been sent, and its synchronizer is at most a cycle behind the later toggle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      handed <= 2'b00;
      first_half <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (half_give[h]) begin
          handed[h] <= 1'b1;
          first_half <= handed[1 - h] ? 1'(1 - h) : 1'(h);
        end
        if (half_return[h]) begin
          handed[h] <= 1'b0;
        end
      end
    end
  end

  sync_2ff u_first_half_sync (
    .clk(tx_clk),
    .rst_n(tx_rst_n),
    .d(first_half),
    .q(first_half_sync)
  );

  // halves waiting to be sent, oldest first
  assign start = !sending && (ready != 2'b00);
  assign start_half = (ready == 2'b11) ? first_half_sync : ready[1];

  always_ff @(posedge port_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      ready <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (given[h]) begin
          ready[h] <= 1'b1;
        end
      end
      if (start) begin
        ready[start_half] <= 1'b0;
      end
    end
  end

  // word sequencer, each buffer word read once for I and once for Q
  always_ff @(posedge port_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      sending <= 1'b0;
      send_half <= 1'b0;
      word <= '0;
      ob_b_en <= 1'b0;
      ob_b_addr <= '0;
      tag_valid[1] <= 1'b0;
      tag_odd[1] <= 1'b0;
      tag_first[1] <= 1'b0;
      tag_last[1] <= 1'b0;
      tag_half[1] <= 1'b0;
    end else begin
      if (start) begin
        sending <= 1'b1;
        send_half <= start_half;
        word <= '0;
      end else if (sending) begin
        word <= word + 9'd1;
        if (word == 9'd511) begin
          sending <= 1'b0;
        end
      end
      ob_b_en <= sending;
      tag_valid[1] <= sending;
      if (sending) begin
        ob_b_addr <= {send_half, word[8:1]};
        tag_odd[1] <= word[0];
        tag_first[1] <= (word == 9'd0);
        tag_last[1] <= (word == 9'd511);
        tag_half[1] <= send_half;
      end
    end
  end

  // sram, capture bank, output register
  always_ff @(posedge port_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tag_valid[3:2] <= '0;
      tag_odd[3:2] <= '0;
      tag_first[3:2] <= '0;
      tag_last[3:2] <= '0;
      tag_half[3:2] <= '0;
      captured <= '0;
    end else begin
      tag_valid[3:2] <= tag_valid[2:1];
      tag_odd[3:2] <= tag_odd[2:1];
      tag_first[3:2] <= tag_first[2:1];
      tag_last[3:2] <= tag_last[2:1];
      tag_half[3:2] <= tag_half[2:1];
      captured <= ob_b_rdata;
    end
  end

  assign tap_value = tag_odd[3] ? captured[31:16] : captured[15:0];
  assign rounded = 13'(($signed(tap_value) + 17'sd8) >>> 4);

  // output registers
  // only rst_n clears them directly. a soft reset clears the stage before them, and they follow it at the
  // next edge, so the pads never change between tx_clk edges
  always_ff @(posedge port_clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      tx_data <= '0;
      tx_valid <= 1'b0;
      tx_seg_start <= 1'b0;
    end else begin
      tx_valid <= tag_valid[3];
      tx_seg_start <= tag_valid[3] && tag_first[3];
      if (!tag_valid[3]) begin
        tx_data <= '0;
      end else if ($signed(rounded) > 13'sd2047) begin
        tx_data <= 12'h7ff;
      end else if ($signed(rounded) < -13'sd2048) begin
        tx_data <= 12'h800;
      end else begin
        tx_data <= rounded[11:0];
      end
    end
  end

  // halves sent
  always_ff @(posedge port_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      finished <= 2'b00;
    end else begin
      finished <= 2'b00;
      if (tag_valid[3] && tag_last[3]) begin
        finished[tag_half[3]] <= 1'b1;
      end
    end
  end

endmodule
