--- a/rtl/scu_capture_ctrl.sv
+++ b/rtl/scu_capture_ctrl.sv
@@ -16,11 +16,13 @@
   output logic        status_active,
   output logic        status_busy,
   output logic        status_overflow,
+  output logic        status_triggered,
   output logic [31:0] status_vector_count,
   output logic [31:0] status_drop_count,
   output logic [31:0] status_word_count,
 
   input  logic        overflow,
+  input  logic        vector_trigger,
   input  logic        vector_taken,
   input  logic        vector_dropped,
   input  logic        word_sent,
@@ -73,6 +75,7 @@
 
   // Status holding register, kept through the capture reset
   logic busy;
+  logic triggered;
   logic [31:0] vector_count;
   logic [31:0] drop_count;
   logic [31:0] word_count;
@@ -82,6 +85,7 @@
       status_active <= capture_active;
       status_busy <= busy;
       status_overflow <= overflow;
+      status_triggered <= triggered;
       status_vector_count <= vector_count;
       status_drop_count <= drop_count;
       status_word_count <= word_count;
@@ -177,6 +181,17 @@
     .count     (word_count)
   );
 
+  // Trigger taken or dropped
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      triggered <= 1'b0;
+    end else if (sweep) begin
+      triggered <= 1'b0;
+    end else if (vector_trigger && (vector_taken || vector_dropped)) begin
+      triggered <= 1'b1;
+    end
+  end
+
   /* verilator lint_off SYNCASYNCNET */
   one_state: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     $onehot0({sweep, capture_active, stop_request, draining}));
--- a/rtl/scu_ahb_regs.sv
+++ b/rtl/scu_ahb_regs.sv
@@ -32,13 +32,14 @@
   input  logic        status_active,
   input  logic        status_busy,
   input  logic        status_overflow,
+  input  logic        status_triggered,
   input  logic [31:0] status_vector_count,
   input  logic [31:0] status_drop_count,
   input  logic [31:0] status_word_count,
   input  logic        capture_reset_n
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5343_5501;
+  localparam logic [31:0] ID_VALUE = 32'h5343_5502;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_CTRL = 10'h001;
@@ -94,6 +95,7 @@
   logic        active;
   logic        busy;
   logic        overflow;
+  logic        triggered;
   logic [31:0] vector_count;
   logic [31:0] drop_count;
   logic [31:0] word_count;
@@ -118,7 +120,7 @@
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CTRL: read_value = {31'd0, write_ctrl ? ahb_hwdata[0] : ctrl_enable};
       ADDR_MARKER_INTERVAL: read_value = {16'd0, write_interval ? ahb_hwdata[15:0] : marker_interval};
-      ADDR_STATUS: read_value = {28'd0, !capture_running, overflow, busy, active};
+      ADDR_STATUS: read_value = {27'd0, triggered, !capture_running, overflow, busy, active};
       ADDR_VECTOR_COUNT: read_value = vector_count;
       ADDR_DROP_COUNT: read_value = drop_count;
       ADDR_WORD_COUNT: read_value = word_count;
@@ -171,6 +173,7 @@
       active <= 1'b0;
       busy <= 1'b0;
       overflow <= 1'b0;
+      triggered <= 1'b0;
       vector_count <= 32'd0;
       drop_count <= 32'd0;
       word_count <= 32'd0;
@@ -178,6 +181,7 @@
       active <= status_active;
       busy <= status_busy;
       overflow <= status_overflow;
+      triggered <= status_triggered;
       vector_count <= status_vector_count;
       drop_count <= status_drop_count;
       word_count <= status_word_count;
--- a/rtl/dufftown_scu.sv
+++ b/rtl/dufftown_scu.sv
@@ -64,6 +64,7 @@
   logic        status_active;
   logic        status_busy;
   logic        status_overflow;
+  logic        status_triggered;
   logic [31:0] status_vector_count;
   logic [31:0] status_drop_count;
   logic [31:0] status_word_count;
@@ -88,6 +89,7 @@
     .status_active       (status_active),
     .status_busy         (status_busy),
     .status_overflow     (status_overflow),
+    .status_triggered    (status_triggered),
     .status_vector_count (status_vector_count),
     .status_drop_count   (status_drop_count),
     .status_word_count   (status_word_count),
@@ -103,6 +105,7 @@
   logic [7:0] sweep_addr;
   logic [15:0] interval;
   logic       overflow;
+  logic       slot_trigger;
   logic       vector_taken;
   logic       vector_dropped;
   logic       word_sent;
@@ -117,10 +120,12 @@
     .status_active       (status_active),
     .status_busy         (status_busy),
     .status_overflow     (status_overflow),
+    .status_triggered    (status_triggered),
     .status_vector_count (status_vector_count),
     .status_drop_count   (status_drop_count),
     .status_word_count   (status_word_count),
     .overflow            (overflow),
+    .vector_trigger      (slot_trigger),
     .vector_taken        (vector_taken),
     .vector_dropped      (vector_dropped),
     .word_sent           (word_sent),
@@ -141,7 +146,6 @@
   logic         slot_gap_trigger;
   logic [23:0]  slot_gap_count;
   logic         slot_data;
-  logic         slot_trigger;
 `ifdef SCU_FAST
   logic [159:0] lane_vector;
 `else
