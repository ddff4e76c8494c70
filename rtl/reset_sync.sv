module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan shifts through both stages, so the domain takes the pad reset directly
  // a kit mux keeps the raw reset off the released one, which synthesis would otherwise merge with it
  sg13g2_mux2_1 u_bypass (
    .A0(stage2),
    .A1(rst_n_in),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule
