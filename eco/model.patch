diff --git a/model/yildun_model.sv b/model/yildun_model.sv
index ca138e8..0922fef 100644
--- a/model/yildun_model.sv
+++ b/model/yildun_model.sv
@@ -371,4 +371,92 @@ package yildun_model;
 
   endclass
 
+  // descriptor queue and estimate ring, release 2.1.1
+
+  localparam int QUEUE_DEPTH = 8;
+
+  // the tracker runs one job and holds up to eight descriptors waiting. the model counts no cycles, so the
+  // caller gives detections and job ends in the order in which they occur, which it must know with a margin
+  class descriptor_queue;
+
+    int waiting;
+    bit running;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      waiting = 0;
+      running = 0;
+    endfunction
+
+    // 1 when the sequence finds eight descriptors waiting and is lost
+    function bit detect();
+      if (waiting == QUEUE_DEPTH) return 1;
+      if (running) begin
+        waiting++;
+      end else begin
+        running = 1;
+      end
+      return 0;
+    endfunction
+
+    function void job_end();
+      running = 0;
+      if (waiting > 0) begin
+        waiting--;
+        running = 1;
+      end
+    endfunction
+
+  endclass
+
+  // ring slots of the estimates, one per detected sequence, lost ones included. a slot stays in use until the
+  // output has passed the estimate's bracket, which the interpolator finds at each segment start
+  class estimate_ring;
+
+    bit known [ESTIMATE_SLOTS];
+    int segment [ESTIMATE_SLOTS];
+    int base;
+    int next_slot;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      foreach (known[i]) known[i] = 0;
+      base = 0;
+      next_slot = 0;
+    endfunction
+
+    function void segment_start(int out_segment);
+      int next;
+      next = (base + 1) % ESTIMATE_SLOTS;
+      while (known[next] && out_segment >= segment[next]) begin
+        known[base] = 0;
+        base = next;
+        next = (base + 1) % ESTIMATE_SLOTS;
+      end
+    endfunction
+
+    // 1 when the slot that the sequence takes still holds an estimate that the output needs
+    function bit detect(int number);
+      bit in_use;
+      in_use = known[next_slot];
+      known[next_slot] = 1;
+      segment[next_slot] = number;
+      next_slot = (next_slot + 1) % ESTIMATE_SLOTS;
+      return in_use;
+    endfunction
+
+  endclass
+
+  // schedule_error events of one detected sequence, each in a cycle of its own: the framer's when it drops the
+  // sequence, and the interpolator's when its slot is still in use. losing it in the queue adds none
+  function automatic int schedule_error_events(bit dropped, bit slot_in_use);
+    return int'(dropped) + int'(slot_in_use);
+  endfunction
+
 endpackage
