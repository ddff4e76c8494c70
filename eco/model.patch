--- a/model/yildun_model.sv	2026-12-25 02:02:12.329531588 +0000
+++ b/model/yildun_model.sv	2026-12-25 02:02:17.884620870 +0000
@@ -310,4 +310,57 @@
 
   endclass
 
+  // error counts, release 1.3: one saturating field per error event of IRQ_STATUS, bits 2 to 5
+
+  localparam int ERROR_FIELDS = 4;
+  localparam int ERROR_FIELD_MAX = 255;
+
+  // one core_clk cycle: a write subtracts first, then the cycle's events count
+  function automatic logic [31:0] error_count_next(logic [31:0] count, bit write, logic [31:0] data, logic [ERROR_FIELDS-1:0] events);
+    logic [31:0] next;
+    for (int f = 0; f < ERROR_FIELDS; f++) begin
+      int value;
+      value = int'(count[8 * f +: 8]);
+      if (write) value = (value > int'(data[8 * f +: 8])) ? value - int'(data[8 * f +: 8]) : 0;
+      if (events[f] && value < ERROR_FIELD_MAX) value++;
+      next[8 * f +: 8] = 8'(value);
+    end
+    return next;
+  endfunction
+
+  class error_counter;
+
+    logic [31:0] count;
+
+    function new();
+      clear();
+    endfunction
+
+    function void clear();
+      count = '0;
+    endfunction
+
+    // n events of field f, each in a cycle of its own
+    function void add(int f, int n);
+      logic [ERROR_FIELDS-1:0] events;
+      events = '0;
+      events[f] = 1'b1;
+      for (int i = 0; i < n; i++) count = error_count_next(count, 1'b0, '0, events);
+    endfunction
+
+    function void subtract(logic [31:0] data);
+      count = error_count_next(count, 1'b1, data, '0);
+    endfunction
+
+    // a write and the events of the same cycle
+    function void write_with_events(logic [31:0] data, logic [ERROR_FIELDS-1:0] events);
+      count = error_count_next(count, 1'b1, data, events);
+    endfunction
+
+    function int field(int f);
+      return int'(count[8 * f +: 8]);
+    endfunction
+
+  endclass
+
 endpackage
