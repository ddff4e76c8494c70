diff --git a/rtl/doppler.sv b/rtl/doppler.sv
index 9648891..b50dbdc 100644
--- a/rtl/doppler.sv
+++ b/rtl/doppler.sv
@@ -33,6 +33,7 @@ module doppler (
   output logic [2:0]       ent_done_slot,
   output logic             ev_estimate_done,
   output logic             ev_group_done,
+  output logic             queue_overflow,
   output logic             st_primed
 );
 
@@ -302,8 +303,9 @@ module doppler (
 
   // descriptor queue
   // an estimate is filtered with the ratio and reciprocal of the bracket that ends at it, so each descriptor takes those of the sequence before
-  // a sequence that finds eight descriptors waiting is lost, and as its ring slot is still in use the interpolator raises schedule error
+  // a sequence that finds eight descriptors waiting is lost, and raises queue overflow
   assign queue_push = seq_valid && (queue_count != 4'd8);
+  assign queue_overflow = seq_valid && !queue_push;
 
   for (genvar k = 0; k < 8; k++) begin : g_descriptor
     always_ff @(posedge queue_clk[k] or negedge rst_n) begin
diff --git a/rtl/regfile.sv b/rtl/regfile.sv
index f8b5f21..39f59cc 100644
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -32,6 +32,7 @@ module regfile (
   input  logic          ev_schedule_error,
   input  logic          ev_late_estimate,
   input  logic          ev_output_underrun,
+  input  logic          ev_queue_overflow,
   input  logic          ev_field_sync,
   input  logic          st_primed,
   input  logic          st_buffer_hold,
@@ -60,8 +61,9 @@ module regfile (
   localparam logic [3:0] GROUP_RATIO = 4'h5;
 
   logic [3:0]  ctrl;
-  logic [5:0]  irq_status;
+  logic [6:0]  irq_status;
   logic [5:0]  irq_enable;
+  logic        queue_overflow_enable;
   logic        commit;
   logic        cfg_dropped;
   logic [9:0]  out_delay_reg;
@@ -99,8 +101,8 @@ module regfile (
   logic        write_pending;
   logic        pending_index_ok;
   logic        take_commit;
-  logic [5:0]  events;
-  logic [5:0]  irq_clear;
+  logic [6:0]  events;
+  logic [6:0]  irq_clear;
   logic [3:0]  errors;
   logic [8:0]  error_difference [4];
   logic [8:0]  error_step [4];
@@ -390,8 +392,8 @@ module regfile (
   end
 
   // interrupts
-  assign events = {ev_output_underrun, ev_late_estimate, ev_schedule_error, ev_fifo_overflow, ev_group_done, ev_estimate_done};
-  assign irq_clear = write_irq_status ? wr_data[5:0] : 6'd0;
+  assign events = {ev_queue_overflow, ev_output_underrun, ev_late_estimate, ev_schedule_error, ev_fifo_overflow, ev_group_done, ev_estimate_done};
+  assign irq_clear = write_irq_status ? wr_data[6:0] : 7'd0;
 
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -399,7 +401,17 @@ module regfile (
       irq <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | events;
-      irq <= |(irq_status & irq_enable);
+      irq <= |(irq_status & {queue_overflow_enable, irq_enable});
+    end
+  end
+
+  // bit 6 of IRQ_ENABLE stays off the gated clock of the other five and holds through a multiplexer, because
+  // the metal change builds it from a spare flop on the ungated tree
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      queue_overflow_enable <= 1'b0;
+    end else if (write_irq_enable) begin
+      queue_overflow_enable <= wr_data[6];
     end
   end
 
@@ -546,8 +558,8 @@ module regfile (
       ADDR_ID: rd_data = {CHIP_ID, revision_value};
       ADDR_CTRL: rd_data = {28'd0, ctrl};
       ADDR_STATUS: rd_data = status;
-      ADDR_IRQ_STATUS: rd_data = {26'd0, irq_status};
-      ADDR_IRQ_ENABLE: rd_data = {26'd0, irq_enable};
+      ADDR_IRQ_STATUS: rd_data = {25'd0, irq_status};
+      ADDR_IRQ_ENABLE: rd_data = {25'd0, queue_overflow_enable, irq_enable};
       ADDR_COMMIT: rd_data = {31'd0, commit};
       ADDR_OUT_DELAY: rd_data = {22'd0, out_delay_reg};
       ADDR_FILTER: rd_data = {21'd0, filter};
diff --git a/rtl/revision.sv b/rtl/revision.sv
index 92f6958..5ecfb03 100644
--- a/rtl/revision.sv
+++ b/rtl/revision.sv
@@ -2,7 +2,7 @@ module revision (
   output logic [7:0] value
 );
 
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   // one tie cell of each pair is connected, so a metal change can flip any bit
   for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
diff --git a/rtl/yildun.sv b/rtl/yildun.sv
index 4dbe2c6..56501be 100644
--- a/rtl/yildun.sv
+++ b/rtl/yildun.sv
@@ -90,6 +90,7 @@ module yildun #(
   logic        ev_schedule_error;
   logic        ev_late_estimate;
   logic        ev_output_underrun;
+  logic        ev_queue_overflow;
   logic        st_primed;
 
   logic        fifo_valid;
@@ -552,6 +553,7 @@ module yildun #(
     .ev_schedule_error(ev_schedule_error),
     .ev_late_estimate(ev_late_estimate),
     .ev_output_underrun(ev_output_underrun),
+    .ev_queue_overflow(ev_queue_overflow),
     .ev_field_sync(field_sync_pulse),
     .st_primed(st_primed),
     .st_buffer_hold(buffer_hold),
@@ -679,6 +681,7 @@ module yildun #(
     .ent_done_slot(ent_done_slot),
     .ev_estimate_done(ev_estimate_done),
     .ev_group_done(ev_group_done),
+    .queue_overflow(ev_queue_overflow),
     .st_primed(st_primed)
   );
 
