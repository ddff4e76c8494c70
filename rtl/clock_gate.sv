module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gclk
);

  sg13g2_slgcp_1 u_icg (
    .GCLK(gclk),
    .GATE(enable),
    .CLK(clk),
    .SCE(scan_enable)
  );

endmodule
