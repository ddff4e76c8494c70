module cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        start,
  input  logic        rotate,
  input  logic [21:0] x_in,
  input  logic [21:0] y_in,
  input  logic [15:0] z_in,
  output logic [21:0] x_out,
  output logic [21:0] y_out,
  output logic [15:0] angle
);

  logic signed [21:0] x;
  logic signed [21:0] y;
  logic signed [17:0] z;
  logic [3:0]         iteration;
  logic               busy;
  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;
  logic signed [17:0] step_angle;
  logic               plus;
  logic               flip;
  logic [15:0]        z_start;

  // angle table
  always_comb begin
    case (iteration)
      4'd0:    step_angle = 18'sd8192;
      4'd1:    step_angle = 18'sd4836;
      4'd2:    step_angle = 18'sd2555;
      4'd3:    step_angle = 18'sd1297;
      4'd4:    step_angle = 18'sd651;
      4'd5:    step_angle = 18'sd326;
      4'd6:    step_angle = 18'sd163;
      4'd7:    step_angle = 18'sd81;
      4'd8:    step_angle = 18'sd41;
      4'd9:    step_angle = 18'sd20;
      4'd10:   step_angle = 18'sd10;
      4'd11:   step_angle = 18'sd5;
      4'd12:   step_angle = 18'sd3;
      4'd13:   step_angle = 18'sd1;
      4'd14:   step_angle = 18'sd1;
      default: step_angle = 18'sd0;
    endcase
  end

  // start quadrant
  assign flip = rotate ? (z_in[15] ^ z_in[14]) : x_in[21];
  assign z_start = {z_in[15] ^ flip, z_in[14:0]};

  // one micro-rotation
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign plus = rotate ? z[17] : !y[21];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
      iteration <= '0;
      busy <= 1'b0;
    end else if (advance) begin
      if (start) begin
        x <= flip ? -$signed(x_in) : $signed(x_in);
        y <= flip ? -$signed(y_in) : $signed(y_in);
        if (rotate) begin
          z <= {{2{z_start[15]}}, z_start};
        end else begin
          z <= flip ? 18'sd32768 : 18'sd0;
        end
        iteration <= '0;
        busy <= 1'b1;
      end else if (busy) begin
        x <= plus ? x + y_shifted : x - y_shifted;
        y <= plus ? y - x_shifted : y + x_shifted;
        z <= plus ? z + step_angle : z - step_angle;
        iteration <= iteration + 4'd1;
        busy <= (iteration != 4'd15);
      end
    end
  end

  assign x_out = x;
  assign y_out = y;
  assign angle = z[15:0];

endmodule
