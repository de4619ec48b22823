--- a/tests/unit/scu_control_tb.sv
+++ b/tests/unit/scu_control_tb.sv
@@ -575,6 +575,7 @@
   logic        status_active;
   logic        status_busy;
   logic        status_overflow;
+  logic        status_triggered;
   logic [31:0] status_vector_count;
   logic [31:0] status_drop_count;
   logic [31:0] status_word_count;
@@ -582,6 +583,7 @@
   logic        link_reset;
   logic        rst_n;
   logic        c_overflow = 1'b0;
+  logic        c_vector_trigger = 1'b0;
   logic        c_vector_taken = 1'b0;
   logic        c_vector_dropped = 1'b0;
   logic        c_word_sent = 1'b0;
@@ -636,6 +638,7 @@
     .status_active       (status_active),
     .status_busy         (status_busy),
     .status_overflow     (status_overflow),
+    .status_triggered    (status_triggered),
     .status_vector_count (status_vector_count),
     .status_drop_count   (status_drop_count),
     .status_word_count   (status_word_count),
@@ -652,10 +655,12 @@
     .status_active       (status_active),
     .status_busy         (status_busy),
     .status_overflow     (status_overflow),
+    .status_triggered    (status_triggered),
     .status_vector_count (status_vector_count),
     .status_drop_count   (status_drop_count),
     .status_word_count   (status_word_count),
     .overflow            (c_overflow),
+    .vector_trigger      (c_vector_trigger),
     .vector_taken        (c_vector_taken),
     .vector_dropped      (c_vector_dropped),
     .word_sent           (c_word_sent),
@@ -711,10 +716,26 @@
     read_data = ahb_hrdata;
   endtask
 
+  // STATUS.TRIGGERED is left out here, because every STATUS read is
+  // compared with the model of the flag
   task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
     logic [31:0] data;
+    logic [31:0] mask;
     ahb_read(address, data);
-    if (data !== expected) fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, address, data, expected));
+    mask = (address[11:2] == 10'h003) ? 32'hFFFF_FFEF : 32'hFFFF_FFFF;
+    if ((data & mask) !== (expected & mask)) fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, address, data, expected));
+  endtask
+
+  task automatic expect_status(input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    ahb_read(12'h00C, data);
+    if (data !== expected) fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, data, expected));
+  endtask
+
+  task automatic expect_triggered(input logic expected, input string what);
+    logic [31:0] data;
+    ahb_read(12'h00C, data);
+    if (data[4] !== expected) fail($sformatf("%s: STATUS.TRIGGERED %b, expected %b", what, data[4], expected));
   endtask
 
   // Capture-side stand-in for the qualifier
@@ -722,6 +743,7 @@
   int dropped_pulses = 0;
   int words_pulses = 0;
   bit traffic_on = 1'b0;
+  bit directed = 1'b0;
   int stop_delay = -1;
   int pads = 0;
   int sweeps_started = 0;
@@ -739,8 +761,12 @@
         stop_delay = -1;
       end else stop_delay--;
     end
-    c_vector_taken = traffic_on && capture_active && ($urandom_range(0, 3) != 0);
-    c_vector_dropped = traffic_on && capture_active && ($urandom_range(0, 9) == 0);
+    // The directed TRIGGERED cases drive the vector flags themselves
+    if (!directed) begin
+      c_vector_taken = traffic_on && capture_active && ($urandom_range(0, 3) != 0);
+      c_vector_dropped = traffic_on && capture_active && ($urandom_range(0, 9) == 0);
+      c_vector_trigger = $urandom_range(0, 7) == 0;
+    end
     c_word_sent = traffic_on && ($urandom_range(0, 1) != 0);
     c_overflow = traffic_on && capture_active && ($urandom_range(0, 7) == 0);
   end
@@ -796,7 +822,7 @@
       fail("control holding register changed while the capture side could still take it");
   end
 
-  always @(status_active or status_busy or status_overflow or status_vector_count or status_drop_count or status_word_count) begin
+  always @(status_active or status_busy or status_overflow or status_triggered or status_vector_count or status_drop_count or status_word_count) begin
     status_hold_changed = $realtime;
     if (u_regs.control_request && (u_regs.u_acknowledge_sync.first_stage || u_regs.u_acknowledge_sync.second_stage))
       fail($sformatf("status holding register changed while the fabric side could still copy it (req %b ack %b stages %b%b rst_n %b)", u_regs.control_request, control_acknowledge, u_regs.u_acknowledge_sync.first_stage, u_regs.u_acknowledge_sync.second_stage, rst_n));
@@ -816,11 +842,12 @@
     end
   end
 
-  // Round length while neither side is reset
+  // Round length while neither side is reset. A round that starts during a
+  // capture reset waits for its end, so it is not counted either.
   always @(posedge control_request) begin
     if (round_clean && ($realtime - round_started > round_longest)) round_longest = $realtime - round_started;
     round_started = $realtime;
-    round_clean = 1'b1;
+    round_clean = hresetn && rst_n;
   end
 
   always @(negedge hresetn or negedge rst_n) round_clean = 1'b0;
@@ -835,6 +862,84 @@
     if (hresetn && ($realtime - capture_reset_changed > cap_reset_latency)) cap_reset_latency = $realtime - capture_reset_changed;
   end
 
+  // TRIGGERED model: the capture-side flag, its bit of the status holding
+  // register and the fabric-side copy. Each is updated with nonblocking
+  // assignments, so every reader at an edge sees the value before it.
+  bit m_triggered = 1'b0;
+  bit m_triggered_held = 1'b0;
+  bit m_triggered_held_valid = 1'b0;
+  bit m_triggered_copy = 1'b0;
+
+  int cover_set_taken = 0;
+  int cover_set_dropped = 0;
+  int cover_set_at_load = 0;
+  int cover_sweep_clear = 0;
+  int cover_first_sweep_trigger = 0;
+  int cover_capture_reset_clear = 0;
+  int cover_fabric_reset_clear = 0;
+  int status_reads_set = 0;
+  int status_reads_clear = 0;
+
+  always @(posedge cap_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      if (m_triggered) cover_capture_reset_clear++;
+      m_triggered <= 1'b0;
+    end else begin
+      if (u_ctrl.transfer_load) begin
+        m_triggered_held <= m_triggered;
+        m_triggered_held_valid <= 1'b1;
+      end
+      if (sweep) begin
+        if (m_triggered) cover_sweep_clear++;
+        if (clear && c_vector_trigger) cover_first_sweep_trigger++;
+        m_triggered <= 1'b0;
+      end else if (c_vector_trigger && (c_vector_taken || c_vector_dropped)) begin
+        if (!m_triggered) begin
+          if (c_vector_taken) cover_set_taken++;
+          else cover_set_dropped++;
+          if (u_ctrl.transfer_load) cover_set_at_load++;
+        end
+        m_triggered <= 1'b1;
+      end
+    end
+  end
+
+  always @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      if (m_triggered_copy) cover_fabric_reset_clear++;
+      m_triggered_copy <= 1'b0;
+    end else if (u_regs.transfer_done) begin
+      m_triggered_copy <= m_triggered_held;
+    end
+  end
+
+  always @(posedge cap_clk) begin
+    #0.2;
+    if ((rst_n !== 1'bx) && (u_ctrl.triggered !== m_triggered)) fail($sformatf("capture-side TRIGGERED %b, expected %b", u_ctrl.triggered, m_triggered));
+    if (m_triggered_held_valid && (status_triggered !== m_triggered_held)) fail($sformatf("status holding TRIGGERED %b, expected %b", status_triggered, m_triggered_held));
+  end
+
+  always @(posedge hclk) begin
+    #0.2;
+    if (u_regs.triggered !== m_triggered_copy) fail($sformatf("fabric-side TRIGGERED %b, expected %b", u_regs.triggered, m_triggered_copy));
+  end
+
+  // Every STATUS read, against the copy as it stood at the end of the
+  // address phase
+  bit status_read;
+  bit status_read_expected;
+
+  always @(posedge hclk) begin
+    status_read = hresetn && ahb_hsel && ahb_htrans[1] && ahb_hready && !ahb_hwrite && (ahb_haddr[11:2] == 10'h003);
+    status_read_expected = m_triggered_copy;
+    #0.2;
+    if (status_read && hresetn) begin
+      if (ahb_hrdata[4] !== status_read_expected) fail($sformatf("STATUS read 0x%08h, TRIGGERED expected %b", ahb_hrdata, status_read_expected));
+      if (status_read_expected) status_reads_set++;
+      else status_reads_clear++;
+    end
+  end
+
   // Control values that the fabric side ever held, so that the capture side
   // can be checked never to hold anything else
   bit interval_held [int];
@@ -899,15 +1004,15 @@
     expect_read(12'h008, 32'h0000_A5A5, "MARKER_INTERVAL written in the first cycle after hresetn");
     ahb_write_then_read(12'h008, 32'hFFFF_1234, 12'h008, data);
     if (data !== 32'h0000_1234) fail($sformatf("read after write of MARKER_INTERVAL gave 0x%08h", data));
-    expect_read(12'h000, 32'h5343_5501, "ID");
-    expect_read(12'h003, 32'h5343_5501, "ID with byte address bits");
+    expect_read(12'h000, 32'h5343_5502, "ID");
+    expect_read(12'h003, 32'h5343_5502, "ID with byte address bits");
     expect_read(12'h008, 32'h0000_1234, "MARKER_INTERVAL");
     ahb_write_then_read(12'h004, 32'hFFFF_FFFE, 12'h004, data);
     if (data !== 32'h0) fail($sformatf("read after write of CTRL gave 0x%08h", data));
     ahb_write(12'h000, 32'h1234_5678);
     ahb_write(12'h00C, 32'hFFFF_FFFF);
     ahb_write(12'h01C, 32'hFFFF_FFFF);
-    expect_read(12'h000, 32'h5343_5501, "ID after a write");
+    expect_read(12'h000, 32'h5343_5502, "ID after a write");
     expect_read(12'h01C, 32'h0, "unused address");
     expect_read(12'hFFC, 32'h0, "top address");
     ahb_write_then_read(12'h008, 32'h0000_0007, 12'h004, data);
@@ -925,7 +1030,7 @@
     if (!capture_active) fail("capture not active after the sweep");
     // OVERFLOW follows the random overflow input here, so only ACTIVE is checked
     ahb_read(12'h00C, data);
-    if ((data & 32'hFFFF_FFFB) !== 32'h1) fail($sformatf("STATUS 0x%08h while active", data));
+    if ((data & 32'hFFFF_FFEB) !== 32'h1) fail($sformatf("STATUS 0x%08h while active", data));
     wait_cap(300);
     traffic_on = 1'b0;
     wait_rounds(3);
@@ -1027,6 +1132,154 @@
     expect_read(12'h00C, 32'h0, "STATUS after capture reset");
   endtask
 
+  // TRIGGERED cases
+  task automatic pulse_vector(input logic trigger, input logic taken, input logic dropped);
+    c_vector_trigger = trigger;
+    c_vector_taken = taken;
+    c_vector_dropped = dropped;
+    @(posedge cap_clk) #0.7;
+    c_vector_trigger = 1'b0;
+    c_vector_taken = 1'b0;
+    c_vector_dropped = 1'b0;
+  endtask
+
+  task automatic wait_active(input int limit);
+    int cycles;
+    cycles = 0;
+    while (!capture_active && cycles < limit) begin
+      @(posedge cap_clk);
+      cycles++;
+    end
+    #0.7;
+    if (!capture_active) fail("capture not active after ENABLE was set");
+  endtask
+
+  task automatic start_capture();
+    ahb_write(12'h004, 32'h1);
+    wait_active(3000);
+  endtask
+
+  task automatic stop_capture();
+    ahb_write(12'h004, 32'h0);
+    wait (stop_request);
+    #0.7;
+    pulse_vector(1'b1, 1'b0, 1'b0);
+    wait_idle(1000);
+    pulse_vector(1'b1, 1'b0, 1'b0);
+  endtask
+
+  // The next edge loads the status holding register
+  task automatic wait_before_status_load();
+    do begin
+      @(posedge cap_clk) #0.7;
+    end while (!u_ctrl.transfer_load);
+  endtask
+
+  task automatic wait_status_copy();
+    forever begin
+      @(posedge hclk);
+      if (u_regs.transfer_done) break;
+    end
+    #1;
+  endtask
+
+  task automatic triggered_tests();
+    directed = 1'b1;
+    c_vector_trigger = 1'b0;
+    c_vector_taken = 1'b0;
+    c_vector_dropped = 1'b0;
+
+    // A trigger neither taken nor dropped, then a dropped one
+    start_capture();
+    pulse_vector(1'b1, 1'b0, 1'b0);
+    pulse_vector(1'b0, 1'b1, 1'b0);
+    pulse_vector(1'b0, 1'b0, 1'b1);
+    wait_rounds(2);
+    expect_status(32'h1, "active, no trigger taken or dropped");
+    pulse_vector(1'b1, 1'b0, 1'b1);
+    wait_rounds(2);
+    expect_status(32'h11, "active after a dropped trigger");
+
+    // Stop, with triggers ignored while stopping and idle
+    stop_capture();
+    wait_rounds(3);
+    expect_status(32'h10, "idle after a capture with a trigger");
+
+    // Restart. The qualifier takes no vector in the sweep, but a taken
+    // trigger in its first cycle is driven anyway to see that the sweep wins.
+    ahb_write(12'h004, 32'h1);
+    @(posedge sweep) #0.7;
+    pulse_vector(1'b1, 1'b1, 1'b0);
+    if (u_ctrl.triggered !== 1'b0) fail("TRIGGERED not cleared by the first sweep cycle");
+    wait_rounds(2);
+    expect_status(32'h2, "sweep after a restart");
+    @(posedge capture_active) #0.7;
+    pulse_vector(1'b1, 1'b1, 1'b0);
+    wait_rounds(2);
+    expect_status(32'h11, "trigger taken in the first active cycle");
+
+    // Flag set at the edge that loads the holding register: that round
+    // carries 0 and the next one 1
+    stop_capture();
+    start_capture();
+    wait_rounds(2);
+    expect_status(32'h1, "active after a restart");
+    wait_before_status_load();
+    pulse_vector(1'b1, 1'b1, 1'b0);
+    if ((u_ctrl.triggered !== 1'b1) || (status_triggered !== 1'b0)) fail("TRIGGERED set in a load cycle was taken by that load");
+    wait_status_copy();
+    expect_status(32'h1, "round loaded in the cycle that set TRIGGERED");
+    wait_status_copy();
+    expect_status(32'h11, "round after the one that set TRIGGERED");
+  endtask
+
+  // Each reset alone and both, stepped across a round, with TRIGGERED set
+  // on the capture side and in the copy
+  task automatic triggered_reset_tests();
+    int reset_runs;
+    reset_runs = 0;
+
+    for (int which = 0; which < 3; which++) begin
+      for (int offset = 0; offset < 90; offset++) begin
+        start_capture();
+        pulse_vector(1'b1, 1'b1, 1'b0);
+        wait_rounds(2);
+        expect_triggered(1'b1, "before the reset");
+
+        @(posedge control_request);
+        #(0.5 + 2.13 * offset);
+        if (which == 0) begin
+          hresetn = 1'b0;
+          wait_hclk(4);
+          release_hresetn();
+          expect_triggered(1'b0, "first read after hresetn");
+          wait_rounds(3);
+          expect_triggered(1'b1, "after hresetn, brought back from the capture side");
+        end else if (which == 1) begin
+          cap_rst_n = 1'b0;
+          wait_cap(4);
+          expect_triggered(1'b1, "during the capture reset");
+          cap_rst_n = 1'b1;
+          wait_cap(4);
+          wait_rounds(3);
+          expect_triggered(1'b0, "after the capture reset");
+        end else begin
+          hresetn = 1'b0;
+          cap_rst_n = 1'b0;
+          wait_hclk(4);
+          cap_rst_n = 1'b1;
+          release_hresetn();
+          expect_triggered(1'b0, "first read after both resets");
+          wait_cap(4);
+          wait_rounds(3);
+          expect_triggered(1'b0, "after both resets");
+        end
+        reset_runs++;
+      end
+    end
+    $display("TRIGGERED: %0d reset cases", reset_runs);
+  endtask
+
   initial begin
     qualifier_tests();
 
@@ -1035,6 +1288,17 @@
     register_tests();
     reset_tests();
     cap_reset_status_test();
+    triggered_tests();
+    triggered_reset_tests();
+
+    $display("TRIGGERED: set by a taken vector %0d, by a dropped one %0d, in a load cycle %0d; cleared by a sweep %0d (trigger in its first cycle %0d), by the capture reset %0d; copy cleared by hresetn %0d",
+             cover_set_taken, cover_set_dropped, cover_set_at_load, cover_sweep_clear, cover_first_sweep_trigger,
+             cover_capture_reset_clear, cover_fabric_reset_clear);
+    $display("STATUS reads compared with the TRIGGERED model: %0d set, %0d clear", status_reads_set, status_reads_clear);
+    if (cover_set_taken == 0 || cover_set_dropped == 0 || cover_set_at_load == 0 || cover_sweep_clear == 0 ||
+        cover_first_sweep_trigger == 0 || cover_capture_reset_clear == 0 || cover_fabric_reset_clear == 0 ||
+        status_reads_set == 0 || status_reads_clear == 0)
+      fail("a TRIGGERED case was not covered");
 
     $display("crossing: %0d loads on the capture side, %0d status copies, longest round %0.1f ns, CAP_RESET latency %0.1f ns",
              control_loads, status_copies, round_longest, cap_reset_latency);
--- a/tests/unit/README.rst
+++ b/tests/unit/README.rst
@@ -90,6 +90,15 @@
        and with one copy only
      - the repeat count and the slot of every record, against a list
        written from the run rules
+   * -
+     - ``STATUS.TRIGGERED`` of the metal revision: a trigger taken, dropped
+       or neither while active, a taken trigger in the first sweep cycle and
+       in the first active cycle, the flag set at the edge that loads the
+       status holding register, a stop and restart, and each reset alone and
+       both together, stepped across a round
+     - the flag, its holding bit and the fabric copy follow a model of their
+       own cycle by cycle, every ``STATUS`` read matches the copy, and
+       ``ID`` reads 0x5343_5502
 
 A lane or control case that fails is named in the log. An append that fails is
 named by fill, length and pad in the message of the word it wrote, and an
