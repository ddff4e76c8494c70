module rx_fifo #(
  parameter int WIDTH = 23
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_en
);

  logic [WIDTH-1:0] entry [8];
  logic [3:0] wr_binary;
  logic [3:0] wr_gray;
  logic [3:0] wr_binary_next;
  logic [3:0] rd_gray_at_wr;
  logic [3:0] rd_binary;
  logic [3:0] rd_gray;
  logic [3:0] rd_binary_next;
  logic [3:0] wr_gray_at_rd;

  // write side
  assign wr_full = (wr_gray == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]});
  assign wr_binary_next = wr_binary + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_en && !wr_full) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        entry[i] <= '0;
      end
    end else if (wr_en && !wr_full) begin
      entry[wr_binary[2:0]] <= wr_data;
    end
  end

  sync_2ff #(.WIDTH(4)) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_at_wr)
  );

  // read side
  sync_2ff #(.WIDTH(4)) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_at_rd)
  );

  assign rd_valid = (rd_gray != wr_gray_at_rd);
  assign rd_binary_next = rd_binary + 4'd1;

  // an entry is read only after its pointer has passed the synchronizer, so it is stable
  assign rd_data = entry[rd_binary[2:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_en && rd_valid) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
