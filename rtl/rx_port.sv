module rx_port (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [9:0]  rx_data,
  input  logic        rx_seg_sync,
  input  logic        rx_field_sync,
  input  logic        rx_group_start,
  input  logic        core_clk,
  input  logic        fifo_rst_n,
  output logic        fifo_valid,
  output logic [22:0] fifo_data,
  input  logic        fifo_read,
  output logic        overflow_pulse
);

  logic [9:0] word;
  logic       word_seg_sync;
  logic       word_field_sync;
  logic       word_group_start;
  logic       aligned;
  logic       have_i;
  logic [9:0] i_word;
  logic [2:0] i_flags;
  logic       push;
  logic       fifo_full;
  logic       overflow;

  // pad registers
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      word <= '0;
      word_seg_sync <= 1'b0;
      word_field_sync <= 1'b0;
      word_group_start <= 1'b0;
    end else begin
      word <= rx_data;
      word_seg_sync <= rx_seg_sync;
      word_field_sync <= rx_field_sync;
      word_group_start <= rx_group_start;
    end
  end

  // I and Q pairing
  assign push = aligned && have_i && !word_seg_sync;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      aligned <= 1'b0;
      have_i <= 1'b0;
      i_word <= '0;
      i_flags <= '0;
    end else if (word_seg_sync || (aligned && !have_i)) begin
      aligned <= 1'b1;
      have_i <= 1'b1;
      i_word <= word;
      i_flags <= {word_group_start, word_field_sync, word_seg_sync};
    end else if (push) begin
      have_i <= 1'b0;
    end
  end

  rx_fifo #(.WIDTH(23)) u_fifo (
    .wr_clk(rx_clk),
    .wr_rst_n(rx_rst_n),
    .wr_en(push),
    .wr_data({i_flags, word, i_word}),
    .wr_full(fifo_full),
    .rd_clk(core_clk),
    .rd_rst_n(fifo_rst_n),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .rd_en(fifo_read)
  );

  // lost symbols
  assign overflow = push && fifo_full;

  pulse_sync u_overflow_sync (
    .src_clk(rx_clk),
    .src_rst_n(rx_rst_n),
    .pulse(overflow),
    .dst_clk(core_clk),
    .dst_rst_n(fifo_rst_n),
    .dst_pulse(overflow_pulse)
  );

endmodule
