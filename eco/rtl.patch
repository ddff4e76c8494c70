--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -50,6 +50,7 @@
   localparam logic [6:0] ADDR_TABLE_ADDR = 7'h08;
   localparam logic [6:0] ADDR_TABLE_DATA_LO = 7'h09;
   localparam logic [6:0] ADDR_TABLE_DATA_HI = 7'h0A;
+  localparam logic [6:0] ADDR_ERROR_COUNT = 7'h0B;
 
   // pending groups of six: 0x10 SEQ_POS, 0x18 BRACKET_W0, 0x20 BRACKET_STEP, 0x28 BRACKET_RATIO
   localparam logic [3:0] GROUP_SEQ_POS = 4'h2;
@@ -68,6 +69,7 @@
   logic [31:0] table_data_lo;
   logic [7:0]  estimate_count;
   logic [15:0] field_count;
+  logic [7:0]  error_count [4];
 
   logic [7:0]  pend_segment [6];
   logic [9:0]  pend_symbol [6];
@@ -92,11 +94,16 @@
   logic        write_table_addr;
   logic        write_table_lo;
   logic        write_table_hi;
+  logic        write_error_count;
   logic        write_pending;
   logic        pending_index_ok;
   logic        take_commit;
   logic [5:0]  events;
   logic [5:0]  irq_clear;
+  logic [3:0]  errors;
+  logic [8:0]  error_difference [4];
+  logic [8:0]  error_step [4];
+  logic [7:0]  error_next [4];
   logic [2:0]  wr_index;
   logic [2:0]  rd_index;
   logic [31:0] status;
@@ -111,6 +118,7 @@
   assign write_table_addr = wr_valid & (wr_addr == ADDR_TABLE_ADDR);
   assign write_table_lo = wr_valid & (wr_addr == ADDR_TABLE_DATA_LO);
   assign write_table_hi = wr_valid & (wr_addr == ADDR_TABLE_DATA_HI);
+  assign write_error_count = wr_valid & (wr_addr == ADDR_ERROR_COUNT);
 
   assign wr_index = wr_addr[2:0];
   assign pending_index_ok = wr_index < 3'd6;
@@ -269,6 +277,43 @@
 
   assign status = {field_count, estimate_count, 4'd0, st_buffer_hold, cfg_dropped, commit, st_primed};
 
+  // error counters: a write subtracts before the cycle's event is counted, so both sums with and without the
+  // event are formed beside each other from the register, and the write data meets only one subtractor
+  assign errors = events[5:2];
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      error_difference[k] = {1'b0, error_count[k]} - {1'b0, wr_data[k*8 +: 8]};
+      error_step[k] = {1'b0, error_count[k]} + 9'd1 - {1'b0, wr_data[k*8 +: 8]};
+      if (!write_error_count) begin
+        error_next[k] = error_count[k];
+        if (errors[k] && error_count[k] != 8'hFF) begin
+          error_next[k] = error_count[k] + 8'd1;
+        end
+      end else if (error_difference[k][8]) begin
+        error_next[k] = {7'd0, errors[k]};
+      end else if (!errors[k]) begin
+        error_next[k] = error_difference[k][7:0];
+      end else if (error_step[k][8]) begin
+        error_next[k] = 8'hFF;
+      end else begin
+        error_next[k] = error_step[k][7:0];
+      end
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int k = 0; k < 4; k++) begin
+        error_count[k] <= '0;
+      end
+    end else begin
+      for (int k = 0; k < 4; k++) begin
+        error_count[k] <= error_next[k];
+      end
+    end
+  end
+
   // table load, the request keeps its own word until the correlator takes it
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -308,6 +353,7 @@
       ADDR_FILTER: rd_data = {21'd0, filter};
       ADDR_TABLE_ADDR: rd_data = {23'd0, table_addr};
       ADDR_TABLE_DATA_LO: rd_data = table_data_lo;
+      ADDR_ERROR_COUNT: rd_data = {error_count[3], error_count[2], error_count[1], error_count[0]};
       default: rd_data = '0;
     endcase
     for (int k = 0; k < 6; k++) begin
