diff -ruN a/model/yildun_model.sv b/model/yildun_model.sv
--- a/model/yildun_model.sv	2026-12-25 09:59:16.491997921 +0000
+++ b/model/yildun_model.sv	2026-12-25 10:00:56.281272757 +0000
@@ -310,4 +310,65 @@
 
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
+  // what one segment start raises, as {output_underrun, late_estimate}: a missing first estimate is late
+  // alone, and full buffer halves are an underrun alone even when the second estimate is not ready either
+  function automatic logic [1:0] segment_start_events(bit first_complete, bit second_ready, bit halves_full);
+    if (!first_complete) return 2'b01;
+    if (halves_full) return 2'b10;
+    return {1'b0, !second_ready};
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
