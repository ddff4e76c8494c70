module multiplier #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 17,
  parameter int LOW_WIDTH = 9
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        advance,
  input  logic [A_WIDTH-1:0]          a,
  input  logic [B_WIDTH-1:0]          b,
  output logic [A_WIDTH+B_WIDTH-1:0]  product
);

  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH+LOW_WIDTH:0]    low_product;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;

  // b is signed, split into an unsigned low part and a signed high part
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_product <= '0;
      high_product <= '0;
      product <= '0;
    end else if (advance) begin
      low_product <= $signed(a) * $signed({1'b0, b[LOW_WIDTH-1:0]});
      high_product <= $signed(a) * $signed(b[B_WIDTH-1:LOW_WIDTH]);
      product <= WIDTH'(low_product) + (WIDTH'(high_product) <<< LOW_WIDTH);
    end
  end

endmodule
