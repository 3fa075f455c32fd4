diff -ru a/rtl/btb_filter.sv b/rtl/btb_filter.sv
--- a/rtl/btb_filter.sv
+++ b/rtl/btb_filter.sv
@@ -24,6 +24,8 @@
   output logic          read_request_valid,
   output logic [35:0]   read_request_region,
   output logic [1:0]    event_miss_dropped,
+  output logic          event_learn_lost,
+  output logic          event_region_replaced,
   output logic          filter_idle
 );
 
@@ -83,6 +85,8 @@
   logic         answer_clk;
   logic         learn_busy;
   logic         miss_busy;
+  logic         learn_lost;
+  logic         region_replaced;
 
   assign clear = reset | init_busy;
 
@@ -401,6 +405,22 @@
     end
   end
 
+  // Stage the learn events beside the filter
+  // A learn write in the first cycle of a clear walk is dropped, so it
+  // replaces nothing and is not counted.
+  assign learn_lost = learn_valid & learn_count[2];
+  assign region_replaced = learn_write & ~filter_clear_valid & ~(|way_empty);
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      event_learn_lost <= 1'b0;
+      event_region_replaced <= 1'b0;
+    end else begin
+      event_learn_lost <= learn_lost;
+      event_region_replaced <= region_replaced;
+    end
+  end
+
   // Report idle
   // Misses count only while fill is enabled, since no read can follow
   // otherwise and a stream of misses must not hold off a base change.
diff -ru a/rtl/btb_regs.sv b/rtl/btb_regs.sv
--- a/rtl/btb_regs.sv
+++ b/rtl/btb_regs.sv
@@ -20,6 +20,8 @@
   input  logic              filter_idle,
   input  logic              filter_clear_busy,
   input  logic [13:0][3:0]  event_count,
+  input  logic              event_learn_lost,
+  input  logic              event_region_replaced,
   output logic              spill_enable,
   output logic              fill_enable,
   output logic [47:14]      base,
@@ -27,12 +29,14 @@
 );
 
   localparam int COUNTERS = 14;
+  localparam int LEARN_COUNTERS = 2;
 
   localparam logic [5:0] ADDRESS_CTRL = 6'h00;
   localparam logic [5:0] ADDRESS_STATUS = 6'h01;
   localparam logic [5:0] ADDRESS_BASE_LO = 6'h02;
   localparam logic [5:0] ADDRESS_BASE_HI = 6'h03;
   localparam logic [5:0] ADDRESS_COUNTER = 6'h10;
+  localparam logic [5:0] ADDRESS_LEARN_COUNTER = 6'h1E;
 
   // Request side on cfg_clk
   logic        request;
@@ -135,6 +139,8 @@
   logic [COUNTERS-1:0] counter_clear;
   logic [13:0][3:0]    event_hold;
   logic [31:0]         counter [COUNTERS];
+  logic [LEARN_COUNTERS-1:0] learn_event_hold;
+  logic [31:0]         learn_counter [LEARN_COUNTERS];
 
   btb_sync u_request_sync (
     .clk      (clk),
@@ -294,6 +300,56 @@
     assign counter[index] = count;
   end
 
+  // Register the learn events
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      learn_event_hold <= '0;
+    end else begin
+      learn_event_hold <= {event_region_replaced, event_learn_lost};
+    end
+  end
+
+  // Count learns lost and regions replaced
+  for (genvar index = 0; index < LEARN_COUNTERS; index++) begin : g_learn_counter
+    logic        learn_clear;
+    logic        counter_enable;
+    logic        counter_clk;
+    logic [31:0] count;
+
+    assign learn_clear = write_start & (request_address == ADDRESS_LEARN_COUNTER + 6'(index));
+    assign counter_enable = reset | learn_clear | learn_event_hold[index];
+
+    btb_clock_gate u_counter_gate (
+      .clk         (clk),
+      .enable      (counter_enable),
+      .test_enable (scan_en),
+      .gated_clk   (counter_clk)
+    );
+
+    logic [31:0] count_next;
+
+    // Carry into each bit from its own AND of the bits below
+    // The counter is added to a routed layout, where a carry chain of 31 gates misses the clock.
+    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
+      if (bit_index == 0) begin : g_first
+        assign count_next[bit_index] = ~count[bit_index];
+      end else begin : g_next
+        assign count_next[bit_index] = count[bit_index] ^ (&count[bit_index-1:0]);
+      end
+    end
+
+    // Let a write win over the event of its cycle
+    always_ff @(posedge counter_clk) begin
+      if (reset | learn_clear) begin
+        count <= 32'd0;
+      end else begin
+        count <= count_next;
+      end
+    end
+
+    assign learn_counter[index] = count;
+  end
+
   // Select read data
   always_comb begin
     read_value = 32'd0;
@@ -309,6 +365,11 @@
         read_value = counter[index];
       end
     end
+    for (int index = 0; index < LEARN_COUNTERS; index++) begin
+      if (request_address == ADDRESS_LEARN_COUNTER + 6'(index)) begin
+        read_value = learn_counter[index];
+      end
+    end
   end
 
 endmodule
diff -ru a/rtl/ruff_btb.sv b/rtl/ruff_btb.sv
--- a/rtl/ruff_btb.sv
+++ b/rtl/ruff_btb.sv
@@ -127,6 +127,8 @@
   logic event_line_merged;
   logic event_merge_rejected;
   logic [1:0] event_miss_dropped;
+  logic       event_learn_lost;
+  logic       event_region_replaced;
   logic event_line_rejected;
   logic [7:0] bank_install;
   logic [7:0] bank_install_drop;
@@ -499,7 +501,9 @@
     .read_request_valid   (read_request_valid),
     .read_request_region  (read_request_region),
     .filter_idle          (filter_idle),
-    .event_miss_dropped   (event_miss_dropped)
+    .event_miss_dropped   (event_miss_dropped),
+    .event_learn_lost     (event_learn_lost),
+    .event_region_replaced (event_region_replaced)
   );
 
   // LLC request and response
@@ -616,6 +620,8 @@
     .filter_idle          (filter_idle),
     .filter_clear_busy    (filter_clear_busy),
     .event_count          (event_count),
+    .event_learn_lost     (event_learn_lost),
+    .event_region_replaced (event_region_replaced),
     .spill_enable         (spill_enable),
     .fill_enable          (fill_enable),
     .base                 (base),
