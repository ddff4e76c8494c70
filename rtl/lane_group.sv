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
  logic        accumulator_clk;
  logic        result_clk;
  logic        result_enable;
  logic [5:0]  digits_copy;
  logic [47:0] result [5];

  // broadcast register and products
  clock_gate u_cg (
    .clk(core_clk),
    .enable(clock_enable),
    .scan_enable(scan_en),
    .gclk(group_clk)
  );

  // accumulators
  clock_gate u_cg_accumulator (
    .clk(core_clk),
    .enable(accumulate),
    .scan_enable(scan_en),
    .gclk(accumulator_clk)
  );

  // results and unload chain
  assign result_enable = result_load || result_shift;

  clock_gate u_cg_result (
    .clk(core_clk),
    .enable(result_enable),
    .scan_enable(scan_en),
    .gclk(result_clk)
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
      .accumulator_clk(accumulator_clk),
      .result_clk(result_clk),
      .rst_n(rst_n),
      .sample(samples[20*j +: 20]),
      .digits(digits_copy),
      .first(first),
      .result_load(result_load),
      .result_in(result[j+1]),
      .result(result[j])
    );
  end

  assign result_out = result[0];

endmodule
