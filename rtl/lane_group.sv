module lane_group (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic [79:0] samples,
  input  logic [5:0]  digits,
  input  logic        accumulate,
  input  logic        first,
  input  logic        result_load,
  input  logic        result_shift,
  input  logic [47:0] result_in,
  output logic [47:0] result_out
);

  logic        group_clk;
  logic [5:0]  digits_copy;
  logic [47:0] result [5];

  clock_gate u_cg (
    .clk(core_clk),
    .enable(clock_enable),
    .scan_enable(scan_en),
    .gclk(group_clk)
  );

  // training symbol broadcast register of this group
  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      digits_copy <= '0;
    end else begin
      digits_copy <= digits;
    end
  end

  assign result[4] = result_in;

  for (genvar j = 0; j < 4; j++) begin : lane
    corr_lane u_lane (
      .clk(group_clk),
      .rst_n(rst_n),
      .sample(samples[20*j +: 20]),
      .digits(digits_copy),
      .accumulate(accumulate),
      .first(first),
      .result_load(result_load),
      .result_shift(result_shift),
      .result_in(result[j+1]),
      .result(result[j])
    );
  end

  assign result_out = result[0];

endmodule
