module corr_lane (
  input  logic        clk,
  input  logic        accumulator_clk,
  input  logic        result_clk,
  input  logic        rst_n,
  input  logic [19:0] sample,
  input  logic [5:0]  digits,
  input  logic        first,
  input  logic        result_load,
  input  logic [47:0] result_in,
  output logic [47:0] result
);

  logic signed [13:0] sample_i;
  logic signed [13:0] sample_q;
  logic signed [13:0] part_i [2];
  logic signed [13:0] part_q [2];
  logic signed [13:0] product_i;
  logic signed [13:0] product_q;
  logic [23:0] addend_i;
  logic [23:0] addend_q;
  logic [11:0] low_i;
  logic [11:0] low_q;
  logic [11:0] high_i;
  logic [11:0] high_q;
  logic        carry_i;
  logic        carry_q;
  logic [12:0] low_sum_i;
  logic [12:0] low_sum_q;
  logic [11:0] high_sum_i;
  logic [11:0] high_sum_q;

  // products from two radix-4 digits, each {negate, two, one}
  assign sample_i = 14'($signed(sample[9:0]));
  assign sample_q = 14'($signed(sample[19:10]));

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      part_i[d] = '0;
      part_q[d] = '0;
      if (digits[3*d]) begin
        part_i[d] = sample_i;
        part_q[d] = sample_q;
      end else if (digits[3*d+1]) begin
        part_i[d] = sample_i <<< 1;
        part_q[d] = sample_q <<< 1;
      end
      if (digits[3*d+2]) begin
        part_i[d] = -part_i[d];
        part_q[d] = -part_q[d];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= part_i[0] + (part_i[1] <<< 2);
      product_q <= part_q[0] + (part_q[1] <<< 2);
    end
  end

  // accumulators in two 12-bit halves
  // the low half's carry is registered and enters the high half a cycle later, so no add is longer than
  // 12 bits whatever synthesis makes of it. the last carry is added when the result is loaded.
  assign addend_i = 24'(product_i);
  assign addend_q = 24'(product_q);
  assign low_sum_i = {1'b0, low_i} + {1'b0, addend_i[11:0]};
  assign low_sum_q = {1'b0, low_q} + {1'b0, addend_q[11:0]};
  assign high_sum_i = high_i + addend_i[23:12] + {11'd0, carry_i};
  assign high_sum_q = high_q + addend_q[23:12] + {11'd0, carry_q};

  // the accumulator clock runs only in accumulate cycles
  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_i <= '0;
      low_q <= '0;
      high_i <= '0;
      high_q <= '0;
      carry_i <= 1'b0;
      carry_q <= 1'b0;
    end else if (first) begin
      low_i <= addend_i[11:0];
      low_q <= addend_q[11:0];
      high_i <= addend_i[23:12];
      high_q <= addend_q[23:12];
      carry_i <= 1'b0;
      carry_q <= 1'b0;
    end else begin
      low_i <= low_sum_i[11:0];
      low_q <= low_sum_q[11:0];
      high_i <= high_sum_i;
      high_q <= high_sum_q;
      carry_i <= low_sum_i[12];
      carry_q <= low_sum_q[12];
    end
  end

  // result, part of the unload chain, clocked only to load or shift
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (result_load) begin
      result <= {high_q + {11'd0, carry_q}, low_q, high_i + {11'd0, carry_i}, low_i};
    end else begin
      result <= result_in;
    end
  end

endmodule
