// the clock gate with one needed cycle taken away: with +plant=NAME, the gate whose path ends in NAME stays closed
// in the cycle in which its enable rises for the +plant_rise=N th time (default 1), and is otherwise the kit's gate
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gclk
);

  string target;
  string path;
  bit armed;
  bit dropped;
  logic previous;
  logic open_latch;
  int rise;
  int rises;

  initial begin
    dropped = 0;
    previous = 1;
    rises = 0;
  end

  initial begin
    path = $sformatf("%m");
    if ($test$plusargs("list_gates")) begin
      $display("GATE %s", path);
    end
    armed = 0;
    rise = 1;
    void'($value$plusargs("plant_rise=%d", rise));
    if ($value$plusargs("plant=%s", target) && path.len() >= target.len()
        && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
      armed = 1;
      $display("PLANT %s: enabled cycle %0d dropped", path, rise);
    end
  end

  wire starts = enable && previous === 1'b0;
  wire drop = armed && !dropped && starts && rises == rise - 1;

  always @(posedge clk) begin
    if (drop) begin
      dropped <= 1'b1;
      $display("PLANT %s: cycle dropped at %0t", path, $time);
    end
    if (starts) begin
      rises <= rises + 1;
    end
    previous <= enable;
  end

  always_latch begin
    if (!clk) begin
      open_latch = (enable && !drop) || scan_enable;
    end
  end

  assign gclk = clk && open_latch;

endmodule
