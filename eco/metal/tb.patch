--- a/tb/scu_tb_pkg.sv
+++ b/tb/scu_tb_pkg.sv
@@ -222,10 +222,16 @@
     real   stop_by_ns = 0.0;
     bit [127:0] word_list[$];
 
+    // ENABLE write, pad and capture reset, for the model of TRIGGERED
+    real   enable_ns;
+    real   pad_ns = -1.0;
+    real   truncate_ns = -1.0;
+
     function new(string name, int first_low, int first_high);
       this.name = name;
       this.first_low = first_low;
       this.first_high = first_high;
+      enable_ns = $realtime;
     endfunction
   endclass
 
@@ -237,6 +243,7 @@
     interval_history intervals;
     coder_model      model;
     capture_plan     plans[$];
+    capture_plan     history[$];
     capture_plan     current;
     bit              broken = 0;
 
@@ -273,6 +280,7 @@
     bit    seen_gap_then_pad = 0;
     bit    seen_triggered_copy = 0;
     int    first_drop_index = -1;
+    int    dropped_triggers[$];
     vector_t before_gap;
     bit    before_gap_valid = 0;
 
@@ -288,6 +296,7 @@
 
     function void expect_capture(capture_plan plan);
       plans.push_back(plan);
+      history.push_back(plan);
     endfunction
 
     function bit idle();
@@ -340,6 +349,7 @@
       previous_last_cycle = -1;
       if (current != null) begin
         current.truncated = 1;
+        current.truncate_ns = $realtime;
         close_capture();
       end
       bits.delete();
@@ -347,6 +357,7 @@
       while (plans.size() > 0) begin
         capture_plan plan = plans.pop_front();
         plan.truncated = 1;
+        plan.truncate_ns = $realtime;
         plan.closed = 1;
       end
     endfunction
@@ -582,8 +593,11 @@
       end
       if (!check_start(index))
         return;
-      for (int i = index; i < index + count; i++)
+      for (int i = index; i < index + count; i++) begin
         any_trigger |= sent(i).trigger;
+        if (sent(i).trigger)
+          dropped_triggers.push_back(i);
+      end
       if (trigger != any_trigger) begin
         error($sformatf("gap of %0d from kept vector %0d has trigger bit %0d, the dropped vectors give %0d", count, index, trigger, any_trigger));
         return;
@@ -652,6 +666,7 @@
       end
       note($sformatf("pad at bit %0d, capture %s closes", position, current.name));
       current.padded = 1;
+      current.pad_ns = $realtime;
       current.pad_position = position;
       consume(rest);
       close_capture();
@@ -723,6 +738,265 @@
     endfunction
   endclass
 
+  // One stretch of the capture side's TRIGGERED: a clear somewhere in
+  // [low, high], then the first trigger that its capture took or dropped.
+  // A capture cut short by a capture reset may have taken a trigger whose
+  // words were lost (first_maybe).
+  class flag_epoch;
+    real low;
+    real high;
+    real first_set = 1.0e30;
+    real first_maybe = 1.0e30;
+
+    function new(real low, real high);
+      this.low = low;
+      this.high = (high < low) ? low : high;
+    endfunction
+  endclass
+
+  // STATUS.TRIGGERED as the fabric side may show it. Once every capture has
+  // closed, the capture side's flag is rebuilt from the decoded records, and
+  // each STATUS read must show a value that the flag held at a load of the
+  // status holding register that the read can see.
+  class triggered_model;
+    vector_log     log;
+    stream_checker stream;
+    real           period = 9.259;
+    real           hclk_period = 20.0;
+    real           lag = 500.0;
+
+    real reset_fall[$];
+    real reset_edge[$];
+    real reset_leave[$];
+    real fabric_fall[$];
+    real fabric_release[$];
+    real read_ns[$];
+    bit  read_flag[$];
+
+    flag_epoch epochs[$];
+    real       changes[$];
+    int        exact_reads = 0;
+
+    // power-on reset
+    function new(vector_log log, stream_checker stream);
+      this.log = log;
+      this.stream = stream;
+      capture_reset_fall(0.0);
+    endfunction
+
+    // capture reset: cap_rst_n falls, the domain resets at the third edge
+    // and leaves reset three edges after the release
+    function void capture_reset_fall(real when);
+      int last = reset_fall.size() - 1;
+      if (last >= 0 && reset_leave[last] > 1.0e29)
+        return;
+      reset_fall.push_back(when);
+      reset_edge.push_back(1.0e30);
+      reset_leave.push_back(1.0e30);
+    endfunction
+
+    function void capture_reset_edge(real when);
+      if (reset_edge.size() > 0)
+        reset_edge[reset_edge.size() - 1] = when;
+    endfunction
+
+    function void capture_reset_leave(real when);
+      if (reset_leave.size() > 0)
+        reset_leave[reset_leave.size() - 1] = when;
+    endfunction
+
+    function void fabric_reset(real fall, real released);
+      fabric_fall.push_back(fall);
+      fabric_release.push_back(released);
+    endfunction
+
+    function void add_read(real when, bit flag);
+      read_ns.push_back(when);
+      read_flag.push_back(flag);
+    endfunction
+
+    function void add_epoch(flag_epoch epoch);
+      int at = epochs.size();
+      while (at > 0 && epochs[at - 1].low > epoch.low)
+        at--;
+      epochs.insert(at, epoch);
+    endfunction
+
+    // Epochs in order of their earliest clear. A sweep starts no earlier
+    // than its ENABLE write and ends before the capture's first vector, or
+    // before its pad when it took none.
+    function void build();
+      epochs.delete();
+      foreach (reset_edge[i])
+        if (reset_edge[i] < 1.0e29) begin
+          flag_epoch epoch = new(reset_edge[i], reset_edge[i]);
+          add_epoch(epoch);
+        end
+      foreach (stream.history[p]) begin
+        capture_plan plan = stream.history[p];
+        flag_epoch epoch;
+        real high = 1.0e30;
+        int start;
+        if (plan.first_index >= 0 && plan.first_index < log.size())
+          high = log.entries[plan.first_index].time_ns - 250.0 * period;
+        else if (plan.pad_ns >= 0.0)
+          high = plan.pad_ns;
+        epoch = new(plan.enable_ns, high);
+        if (plan.first_index >= 0)
+          for (int i = plan.first_index; i < plan.next_index && i < log.size(); i++)
+            if (log.entries[i].trigger) begin
+              epoch.first_set = log.entries[i].time_ns + 2.0 * period;
+              break;
+            end
+        if (plan.truncated) begin
+          start = (plan.next_index >= 0) ? plan.next_index : plan.first_low;
+          for (int i = start; i >= 0 && i < log.size() && log.entries[i].time_ns < plan.truncate_ns; i++)
+            if (log.entries[i].trigger) begin
+              epoch.first_maybe = log.entries[i].time_ns + 2.0 * period;
+              break;
+            end
+        end
+        add_epoch(epoch);
+      end
+      changes.delete();
+      foreach (epochs[k]) begin
+        changes.push_back(epochs[k].low);
+        changes.push_back(epochs[k].high);
+        changes.push_back(epochs[k].first_set);
+        changes.push_back(epochs[k].first_maybe);
+      end
+      foreach (reset_edge[i]) begin
+        changes.push_back(reset_edge[i]);
+        changes.push_back(reset_leave[i] + period + 0.001);
+      end
+      changes.sort();
+    endfunction
+
+    // values the capture side's flag may have at a time: bit 0 for 0, bit 1 for 1
+    function bit [1:0] flag_at(real when);
+      bit [1:0] values = 2'b00;
+      int k = last_at_or_before(when);
+      while (k >= 0) begin
+        bit set = epochs[k].first_set <= when;
+        bit maybe = epochs[k].first_maybe <= when;
+        if (when >= epochs[k].high)
+          return values | (set ? 2'b10 : maybe ? 2'b11 : 2'b01);
+        values |= (set || maybe) ? 2'b11 : 2'b01;
+        k--;
+      end
+      return values | 2'b01;
+    endfunction
+
+    // last epoch that may have begun by a time
+    function int last_at_or_before(real when);
+      int low = 0;
+      int high = epochs.size() - 1;
+      int found = -1;
+      while (low <= high) begin
+        int middle = (low + high) / 2;
+        if (epochs[middle].low <= when) begin
+          found = middle;
+          low = middle + 1;
+        end else begin
+          high = middle - 1;
+        end
+      end
+      return found;
+    endfunction
+
+    // first change at or after a time
+    function int first_change(real when);
+      int low = 0;
+      int high = changes.size();
+      while (low < high) begin
+        int middle = (low + high) / 2;
+        if (changes[middle] < when)
+          low = middle + 1;
+        else
+          high = middle;
+      end
+      return low;
+    endfunction
+
+    // No load of the holding register from the third edge of a capture
+    // reset to one cycle after the domain leaves it
+    function bit no_load(real when);
+      foreach (reset_edge[i])
+        if (when > reset_edge[i] && when < reset_leave[i] + period)
+          return 1;
+      return 0;
+    endfunction
+
+    function bit [1:0] load_values(real when);
+      return no_load(when) ? 2'b00 : flag_at(when);
+    endfunction
+
+    // values a read at this time may show
+    function bit [1:0] allowed(real when);
+      real low = when - lag;
+      real release_ns = -1.0;
+      bit [1:0] values = 2'b00;
+
+      // a capture reset holds back the next load, so a read may still show one from before it
+      foreach (reset_fall[i])
+        if (reset_fall[i] <= when && when - lag <= reset_leave[i] + period && reset_fall[i] - lag < low)
+          low = reset_fall[i] - lag;
+
+      // After hresetn the register reads 0 until a round started after the
+      // release has landed, which cannot happen within its first cycle.
+      foreach (fabric_release[i])
+        if (fabric_fall[i] <= when)
+          release_ns = fabric_release[i];
+      if (release_ns >= 0.0) begin
+        real zero_until = release_ns + lag;
+        if (when < release_ns + hclk_period)
+          return 2'b01;
+        if (release_ns > low)
+          low = release_ns;
+        foreach (reset_fall[i])
+          if (reset_fall[i] < zero_until && reset_leave[i] + lag > zero_until)
+            zero_until = reset_leave[i] + lag;
+        if (when < zero_until)
+          values = 2'b01;
+      end
+
+      // the flag is constant between changes
+      values |= load_values(low) | load_values(when);
+      for (int i = first_change(low); i < changes.size() && changes[i] <= when; i++) begin
+        values |= load_values(changes[i]);
+        if (changes[i] - 0.001 >= low)
+          values |= load_values(changes[i] - 0.001);
+      end
+      return values;
+    endfunction
+
+    function void check();
+      if (stream.broken)
+        return;
+      build();
+      foreach (read_ns[i]) begin
+        bit [1:0] values = allowed(read_ns[i]);
+        if (values == 2'b01 || values == 2'b10)
+          exact_reads++;
+        if (values == 2'b00)
+          fail($sformatf("STATUS read at %0.1f ns: no load of the holding register can be seen then", read_ns[i]));
+        else if (!values[read_flag[i]])
+          fail($sformatf("STATUS read at %0.1f ns shows TRIGGERED %0d, the captures allow only %0d",
+                         read_ns[i], read_flag[i], values[1]));
+      end
+      $display("TRIGGERED: %0d STATUS reads checked, %0d of them exact", read_ns.size(), exact_reads);
+    endfunction
+  endclass
+
+  // A trigger placed at one cycle of a transfer round, with the snapshots
+  // read around it (VECTOR_COUNT and STATUS landed in the same round)
+  class load_trial;
+    capture_plan plan;
+    int          index;
+    int          counts[$];
+    bit          flags[$];
+  endclass
+
   // Stimulus
   typedef enum int {MixPools, MixRuns, MixLiteral, MixWarmUp, MixWorkload, MixUnique} traffic_mix_t;
 
--- a/tb/scu_tb.sv
+++ b/tb/scu_tb.sv
@@ -12,10 +12,12 @@
   localparam bit [11:0] AddressVectors = 12'h010;
   localparam bit [11:0] AddressDrops = 12'h014;
   localparam bit [11:0] AddressWords = 12'h018;
-  localparam bit [31:0] IdValue = 32'h5343_5501;
+  localparam bit [31:0] IdValue = 32'h5343_5502;
+  localparam bit [31:0] Triggered = 32'h0000_0010;
 
   localparam real HclkPeriod = 20.0;
   localparam real CrossingBound = 530.0;
+  localparam real StatusBound = 500.0;
 
   // Inputs change this long after a rising edge and outputs are sampled on
   // the falling edge. Verilator lets a task's write right at the edge reach
@@ -85,6 +87,7 @@
   interval_history intervals = new();
   stream_checker   stream = new(log, intervals);
   vector_source    source = new();
+  triggered_model  triggered = new(log, stream);
 
   // clocks
   initial begin
@@ -111,6 +114,11 @@
     forever #(HclkPeriod / 2.0) hclk = ~hclk;
   end
 
+  // longest round of the transfer, in capture cycles and in time with a
+  // read's worth of margin
+  int  round_cycles;
+  real round_ns;
+
   // capture-side bookkeeping
   longint cap_cycle = 0;
   real    last_cap_edge = -1.0;
@@ -119,6 +127,7 @@
   int reset_edges = 0;
   int release_edges = 1000;
   longint leave_reset_cycle = 0;
+  real leave_reset_ns = 0.0;
 
   always @(posedge cap_clk) begin
     last_cap_edge = $realtime;
@@ -128,15 +137,23 @@
     if (!cap_rst_n) begin
       reset_edges++;
       release_edges = 0;
+      if (reset_edges == 3)
+        triggered.capture_reset_edge($realtime);
     end else begin
       reset_edges = 0;
       if (release_edges < 1000)
         release_edges++;
-      if (release_edges == 3)
+      if (release_edges == 3) begin
         leave_reset_cycle = cap_cycle;
+        leave_reset_ns = $realtime;
+        triggered.capture_reset_leave($realtime);
+      end
     end
   end
 
+  always @(negedge cap_rst_n)
+    triggered.capture_reset_fall($realtime);
+
   always begin
     @(posedge cap_clk);
     #(DriveDelay);
@@ -230,6 +247,13 @@
 
   bit [31:0] fabric_interval = 0;
 
+  // when each transfer of the last sequence ended, in time and capture
+  // cycles, and the last VECTOR_COUNT read
+  real    transfer_times[$];
+  longint transfer_cycles[$];
+  int unsigned vectors_reads = 0;
+  bit [31:0]   vectors_read;
+
   function automatic ahb_op_t op(bit write, bit [11:0] address, bit [31:0] data = 0);
     return '{write: write, address: address, data: data, select: 1'b1, trans: 2'b10, size: 3'b010, waits: 0, interval: 0};
   endfunction
@@ -241,6 +265,8 @@
   // Runs transfers back to back. With aligned set it starts at once, which
   // must be just after a rising edge of hclk.
   task automatic ahb_sequence(ref ahb_op_t ops[$], input bit aligned = 1'b0);
+    transfer_times.delete();
+    transfer_cycles.delete();
     if (!aligned) begin
       @(posedge hclk);
       #(DriveDelay);
@@ -271,6 +297,10 @@
       end
       ahb_hready = 1'b1;
       @(posedge hclk);
+      if (i > 0) begin
+        transfer_times.push_back($realtime);
+        transfer_cycles.push_back(cap_cycle);
+      end
 
       if (i > 0 && takes(ops[i - 1])) begin
         if (!ops[i - 1].write) begin
@@ -278,6 +308,12 @@
             fail($sformatf("AHB read of %h returned unknown bits %h", ops[i - 1].address, hrdata_sample));
           ops[i - 1].data = hrdata_sample;
           ops[i - 1].interval = fabric_interval;
+          if (ops[i - 1].address[11:2] == AddressStatus[11:2])
+            triggered.add_read($realtime - HclkPeriod / 2.0, hrdata_sample[4]);
+          if (ops[i - 1].address[11:2] == AddressVectors[11:2]) begin
+            vectors_read = hrdata_sample;
+            vectors_reads++;
+          end
           note($sformatf("read %h from %h", hrdata_sample, ops[i - 1].address));
         end else begin
           note_write(ops[i - 1].address, ops[i - 1].data);
@@ -389,14 +425,25 @@
   endtask
 
   // Writes ENABLE and waits for ACTIVE after a sweep was seen as BUSY.
+  // Only the round loaded in the first cycle of the sweep may show BUSY
+  // with the old TRIGGERED, and the next round clears it.
   task automatic enable_and_wait(string name);
     bit [31:0] status;
     bit busy_seen = 1'b0;
+    bit cleared = 1'b0;
+    real first_busy = 0.0;
     real limit;
     reg_write(AddressCtrl, 32'h1);
     limit = $realtime + 8000.0;
     forever begin
       reg_read(AddressStatus, status);
+      if (status[1] && !status[0]) begin
+        if (!busy_seen)
+          first_busy = $realtime;
+        if (status[4] && (cleared || $realtime > first_busy + round_ns))
+          fail($sformatf("capture %s: STATUS %h, TRIGGERED 1 in the sweep after its first round", name, status));
+        cleared |= !status[4];
+      end
       if (status[1])
         busy_seen = 1'b1;
       if (busy_seen && status[0] && !status[1])
@@ -409,8 +456,10 @@
   endtask
 
   task automatic start_capture(string name, output capture_plan plan);
+    real written = $realtime;
     enable_and_wait(name);
     plan = new(name, log.size(), log.size());
+    plan.enable_ns = written;
     stream.expect_capture(plan);
     source.restart();
   endtask
@@ -421,6 +470,29 @@
       fail(what);
   endfunction
 
+  // TRIGGERED after a capture has closed: a trigger among the vectors it
+  // took or dropped
+  function automatic bit plan_triggered(capture_plan plan);
+    if (plan.first_index < 0)
+      return 1'b0;
+    for (int i = plan.first_index; i < plan.next_index && i < log.size(); i++)
+      if (log.entries[i].trigger)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // STATUS with TRIGGERED as the capture left it. A lost stream leaves the
+  // flag unknown, and that capture has failed already.
+  task automatic status_expect(bit [31:0] expected, capture_plan plan, string what);
+    bit [31:0] data;
+    bit [31:0] mask = stream.broken ? ~Triggered : 32'hFFFF_FFFF;
+    if (!stream.broken && plan_triggered(plan))
+      expected |= Triggered;
+    reg_read(AddressStatus, data);
+    if ((data & mask) !== (expected & mask))
+      fail($sformatf("%s: STATUS reads %h, expected %h", what, data, expected));
+  endtask
+
   task automatic check_counts(capture_plan plan, bit check_words = 1'b1);
     if (stream.broken)
       return;
@@ -436,7 +508,7 @@
     plan.stop_by_ns = $realtime + CrossingBound;
     wait_closed(plan, 20000.0);
     #1000;
-    reg_expect(AddressStatus, 32'h0, {"STATUS after ", plan.name});
+    status_expect(32'h0, plan, {"STATUS after ", plan.name});
     check_counts(plan, check_words);
   endtask
 
@@ -451,6 +523,7 @@
     @(posedge hclk);
     #(DriveDelay);
     hresetn = 1'b1;
+    triggered.fabric_reset(0.0, $realtime);
     repeat (300)
       @(posedge cap_clk);
     checks_on = 1'b1;
@@ -486,6 +559,7 @@
     ahb_htrans = 2'b00;
     hresetn = 1'b1;
     intervals.add(16'h0, asserted, $realtime + CrossingBound);
+    triggered.fabric_reset(asserted, $realtime);
   endtask
 
   // First transfers after hresetn rises, from the release edge on: either
@@ -523,6 +597,7 @@
   function automatic capture_plan plan_after(string name, longint earliest_cycle);
     capture_plan plan = new(name, log.size(), -1);
     plan.earliest_cycle = earliest_cycle;
+    plan.enable_ns = $realtime - real'(cap_cycle + 256 - earliest_cycle) * cap_period;
     stream.expect_capture(plan);
     return plan;
   endfunction
@@ -797,7 +872,7 @@
     ready_hold_low = 1'b0;
     wait_closed(plan, 20000.0);
     #1000;
-    reg_expect(AddressStatus, 32'h0, "STATUS after a stop in overflow");
+    status_expect(32'h0, plan, "STATUS after a stop in overflow");
     check_counts(plan);
     require(stream.seen_gap_then_pad, "capture stopped in overflow did not end with a gap and a pad");
 
@@ -1331,7 +1406,7 @@
             10'h000: if (data !== IdValue) fail($sformatf("ID reads %h", data));
             10'h001: if (data !== 32'h1) fail($sformatf("CTRL reads %h during a capture", data));
             10'h002: if (data !== ops[j].interval) fail($sformatf("MARKER_INTERVAL reads %h, %h was written", data, ops[j].interval));
-            10'h003: if (data[31:3] != 0 || !data[0]) fail($sformatf("STATUS reads %h during a capture", data));
+            10'h003: if (data[31:5] != 0 || data[3] || !data[0]) fail($sformatf("STATUS reads %h during a capture", data));
             10'h004, 10'h005, 10'h006: begin
               int index = ops[j].address[3:2];
               if (data < last_counts[index])
@@ -1349,6 +1424,604 @@
     stop_capture(plan);
   endtask
 
+  // STATUS.TRIGGERED of the metal revision
+
+  // A round lands a snapshot, and each trial starts this many cycles after
+  // one, so that a burst of reads that saw it has ended.
+  localparam int RoundLead = 20;
+
+  // A kept vector every cycle, with the trigger on those of cycles
+  // trigger_from to trigger_to - 1. Only the top lane changes, so every
+  // record is 40 bits and staging never overflows, whatever the coder holds.
+  bit     feed_on = 1'b0;
+  bit     feed_running = 1'b0;
+  longint trigger_from = 0;
+  longint trigger_to = 0;
+
+  task automatic feed_start();
+    feed_on = 1'b1;
+    feed_running = 1'b1;
+    fork
+      begin
+        while (feed_on) begin
+          source.sequence_number++;
+          send({source.sequence_number, 144'h0}, 1'b1, cap_cycle >= trigger_from && cap_cycle < trigger_to);
+        end
+        feed_running = 1'b0;
+      end
+    join_none
+  endtask
+
+  task automatic feed_stop();
+    feed_on = 1'b0;
+    while (feed_running)
+      @(posedge cap_clk);
+    idle(1);
+  endtask
+
+  function automatic void trigger_at(longint cycle, longint count = 1);
+    trigger_from = cycle;
+    trigger_to = cycle + count;
+  endfunction
+
+  function automatic int sent_in(longint cycle);
+    for (int i = log.size() - 1; i >= 0 && log.entries[i].cycle >= cycle; i--)
+      if (log.entries[i].cycle == cycle)
+        return i;
+    return -1;
+  endfunction
+
+  // back-to-back reads, one a cycle
+  task automatic read_burst(bit [11:0] addresses[$], output bit [31:0] values[$], output real times[$],
+                            output longint cycles[$]);
+    ahb_op_t ops[$];
+    foreach (addresses[i])
+      ops.push_back(op(1'b0, addresses[i]));
+    ahb_sequence(ops);
+    values.delete();
+    foreach (ops[i])
+      values.push_back(ops[i].data);
+    times = transfer_times;
+    cycles = transfer_cycles;
+  endtask
+
+  // A round has landed when VECTOR_COUNT changes, as it does every round
+  // while a vector is taken every cycle.
+  task automatic wait_round(output longint landed, output int count);
+    bit [11:0] addresses[$];
+    bit [31:0] values[$];
+    real times[$];
+    longint cycles[$];
+    bit [31:0] previous;
+    bit first = 1'b1;
+    repeat (4)
+      addresses.push_back(AddressVectors);
+    for (int burst = 0; burst < 20; burst++) begin
+      read_burst(addresses, values, times, cycles);
+      foreach (values[i]) begin
+        if (!first && values[i] != previous) begin
+          landed = cycles[i];
+          count = int'(values[i]);
+          return;
+        end
+        previous = values[i];
+        first = 1'b0;
+      end
+    end
+    fail("VECTOR_COUNT stood still for 80 reads while a vector came every cycle");
+    landed = cap_cycle;
+    count = 0;
+  endtask
+
+  task automatic at_round_cycle(int offset);
+    longint landed;
+    int count;
+    wait_round(landed, count);
+    while (cap_cycle < landed + RoundLead + offset)
+      @(posedge cap_clk);
+    #(cap_period * 0.3);
+  endtask
+
+  task automatic wait_first_vector(capture_plan plan);
+    real limit = $realtime + 8000.0;
+    while (plan.first_index < 0 && $realtime < limit && !stream.broken)
+      @(posedge cap_clk);
+    require(plan.first_index >= 0, $sformatf("capture %s: no vector on the link within 8 us of the start", plan.name));
+  endtask
+
+  // Reads VECTOR_COUNT and STATUS in turn from an ENABLE write until the
+  // capture is active. The sweep clears the flag and the counts at the end
+  // of its first cycle, so a round that shows BUSY carries either the old
+  // pair (loaded in that first cycle) or 0 and 0.
+  int first_cycle_loads = 0;
+
+  task automatic watch_sweep(string name, bit old_flag, bit [31:0] old_count, bit stop_triggers = 1'b0);
+    bit [11:0] addresses[$];
+    bit [31:0] values[$];
+    real times[$];
+    longint cycles[$];
+    bit busy_seen = 1'b0;
+    bit active_seen = 1'b0;
+    real limit = $realtime + 8000.0;
+    repeat (4) begin
+      addresses.push_back(AddressVectors);
+      addresses.push_back(AddressStatus);
+    end
+    addresses.push_back(AddressVectors);
+    while (!active_seen && $realtime < limit) begin
+      read_burst(addresses, values, times, cycles);
+      for (int i = 1; i + 1 < values.size(); i += 2) begin
+        bit [31:0] count = values[i - 1];
+        bit [31:0] status = values[i];
+        if (values[i + 1] != count)
+          continue;
+        if (status[1] && !status[0]) begin
+          busy_seen = 1'b1;
+          if (stop_triggers)
+            trigger_at(0, 0);
+          if (status[4] == old_flag && count == old_count && count != 0)
+            first_cycle_loads++;
+          else if (status[4] || count != 0)
+            fail($sformatf("%s: STATUS %h with VECTOR_COUNT %0d in the sweep, expected TRIGGERED %0d with %0d or 0 with 0",
+                           name, status, count, old_flag, old_count));
+        end else if (!busy_seen && (status !== {27'h0, old_flag, 4'h0} || count != old_count)) begin
+          fail($sformatf("%s: STATUS %h with VECTOR_COUNT %0d before the sweep, expected %h with %0d",
+                         name, status, count, {27'h0, old_flag, 4'h0}, old_count));
+        end else if (busy_seen && status[0] && !status[1]) begin
+          active_seen = 1'b1;
+        end
+      end
+    end
+    if (!active_seen)
+      fail($sformatf("%s: STATUS never showed BUSY and then ACTIVE", name));
+  endtask
+
+  task automatic restart_fed(string name, output capture_plan plan, input bit stop_triggers = 1'b0);
+    bit [31:0] old_count;
+    bit [31:0] old_status;
+    reg_read(AddressVectors, old_count);
+    reg_read(AddressStatus, old_status);
+    reg_write(AddressCtrl, 32'h1);
+    plan = plan_after(name, cap_cycle + 256);
+    watch_sweep(name, old_status[4], old_count, stop_triggers);
+    wait_first_vector(plan);
+  endtask
+
+  // One trigger placed against the rounds, with VECTOR_COUNT and STATUS
+  // read in turn until the flag has certainly landed. A STATUS read between
+  // two equal counts comes from the same round as they do. The count grows
+  // by one a cycle, so two landings give the count that the next round will
+  // load, and shift 0 puts the trigger where its own count is one more.
+  load_trial load_trials[$];
+
+  task automatic trigger_in_round(capture_plan plan, int shift);
+    load_trial trial = new();
+    longint first_cycle;
+    bit [11:0] addresses[$];
+    bit [31:0] values[$];
+    real times[$];
+    longint cycles[$];
+    if (plan.first_index < 0) begin
+      require(1'b0, $sformatf("capture %s not aligned before a trigger trial", plan.name));
+      return;
+    end
+    first_cycle = log.entries[plan.first_index].cycle;
+    repeat (36) begin
+      addresses.push_back(AddressVectors);
+      addresses.push_back(AddressStatus);
+    end
+    addresses.push_back(AddressVectors);
+    fork
+      read_burst(addresses, values, times, cycles);
+      begin
+        int unsigned seen = vectors_reads;
+        bit [31:0] last;
+        int loads[$];
+        longint cycle;
+        while (vectors_reads == seen)
+          @(negedge hclk);
+        last = vectors_read;
+        while (loads.size() < 2) begin
+          @(negedge hclk);
+          if (vectors_read != last) begin
+            last = vectors_read;
+            loads.push_back(int'(last));
+          end
+        end
+        cycle = first_cycle + 2 * loads[1] - loads[0] + shift;
+        while (cycle <= cap_cycle + 1)
+          cycle += loads[1] - loads[0];
+        trigger_at(cycle);
+        note($sformatf("trigger trial: rounds loaded counts %0d and %0d, trigger at count %0d, now at %0d",
+                       loads[0], loads[1], cycle - first_cycle + 1, cap_cycle - first_cycle + 1));
+      end
+    join
+    trial.plan = plan;
+    trial.index = sent_in(trigger_from);
+    for (int i = 1; i + 1 < values.size(); i += 2)
+      if (values[i - 1] == values[i + 1]) begin
+        trial.counts.push_back(int'(values[i - 1]));
+        trial.flags.push_back(values[i][4]);
+      end
+    load_trials.push_back(trial);
+  endtask
+
+  // The flag must rise at one VECTOR_COUNT past the trigger vector in every
+  // trial (0 or 1, as the count takes a vector in the cycle of the flag or
+  // the one before). Returns that rise, -1 while the trials leave it open
+  // and -2 with a problem, and counts the trials whose round was loaded in
+  // the cycle of the rise (0 just before the rise, 1 in the next round).
+  function automatic int load_rise(output int hits, output string problem);
+    int low = -1000;
+    int high = 1000;
+    int low_trial = -1;
+    int high_trial = -1;
+    int rise;
+    hits = 0;
+    problem = "";
+    foreach (load_trials[t]) begin
+      load_trial trial = load_trials[t];
+      int position;
+      int last_clear = -1000000;
+      int first_set = 1000000;
+      if (trial.index < 0 || trial.plan.first_index < 0 || trial.plan.dropped != 0) begin
+        problem = $sformatf("trigger trial %0d: the trigger, its capture or every vector of it before the trigger was not seen", t);
+        return -2;
+      end
+      position = trial.index - trial.plan.first_index + 1;
+      foreach (trial.counts[i])
+        if (trial.flags[i] && trial.counts[i] < first_set)
+          first_set = trial.counts[i];
+        else if (!trial.flags[i] && trial.counts[i] > last_clear)
+          last_clear = trial.counts[i];
+      if (first_set == 1000000 || first_set <= last_clear) begin
+        problem = $sformatf("trigger trial %0d: TRIGGERED 1 from VECTOR_COUNT %0d and 0 up to %0d, trigger counted at %0d",
+                            t, first_set, last_clear, position);
+        return -2;
+      end
+      if (last_clear - position + 1 > low) begin
+        low = last_clear - position + 1;
+        low_trial = t;
+      end
+      if (first_set - position < high) begin
+        high = first_set - position;
+        high_trial = t;
+      end
+    end
+    if (low > high || high < 0 || low > 1) begin
+      problem = $sformatf("TRIGGERED rose %0d counts or more after the trigger vector in trial %0d, %0d or fewer in trial %0d",
+                          low, low_trial, high, high_trial);
+      return -2;
+    end
+    if (low <= 0 && high >= 1)
+      return -1;
+    rise = (low > 0) ? low : high;
+    foreach (load_trials[t]) begin
+      load_trial trial = load_trials[t];
+      int position = trial.index - trial.plan.first_index + 1;
+      bit hit = 1'b0;
+      foreach (trial.counts[i])
+        hit |= !trial.flags[i] && trial.counts[i] == position + rise - 1;
+      hits += hit;
+    end
+    return rise;
+  endfunction
+
+  function automatic void check_load_trials();
+    int hits;
+    string problem;
+    int rise = load_rise(hits, problem);
+    foreach (load_trials[t]) begin
+      load_trial trial = load_trials[t];
+      string seen = "";
+      foreach (trial.counts[i])
+        seen = {seen, $sformatf(" %0d:%0d", trial.counts[i], trial.flags[i])};
+      note($sformatf("trigger trial %0d: trigger counted at %0d, snapshots%s", t,
+                     trial.index - trial.plan.first_index + 1, seen));
+    end
+    if (rise == -2)
+      fail(problem);
+    else if (rise == -1)
+      fail("no snapshot fell within a cycle of the rise of TRIGGERED in any trial");
+    else if (hits == 0)
+      fail("no trigger set TRIGGERED in the cycle of a holding register load");
+    if (rise >= 0)
+      $display("TRIGGERED: rises at VECTOR_COUNT %0d past the trigger vector, %0d of %0d trials loaded in the cycle of the rise",
+               rise, hits, load_trials.size());
+  endfunction
+
+  // cap_rst_n for four cycles at a cycle of a round, with TRIGGERED 1 for
+  // over two rounds. The register keeps the 1 until the domain has left
+  // reset, and the first round after that carries 0.
+  task automatic capture_reset_in_round(int offset, output capture_plan plan);
+    bit [11:0] addresses[$];
+    bit [31:0] values[$];
+    real times[$];
+    longint cycles[$];
+    real fall;
+    at_round_cycle(offset);
+    fall = $realtime;
+    for (int i = 0; i < 40; i++)
+      addresses.push_back(i == 8 ? AddressId : AddressStatus);
+    fork
+      begin
+        cap_rst_n = 1'b0;
+        #(cap_period * 4);
+        cap_rst_n = 1'b1;
+      end
+      read_burst(addresses, values, times, cycles);
+    join
+    foreach (values[i]) begin
+      if (addresses[i] == AddressId) begin
+        if (values[i] !== IdValue)
+          fail($sformatf("ID reads %h right after a capture reset", values[i]));
+        continue;
+      end
+      if (times[i] <= leave_reset_ns && !values[i][4])
+        fail($sformatf("capture reset at round cycle %0d: TRIGGERED 0 %0.1f ns after cap_rst_n fell, before the domain left reset",
+                       offset, times[i] - fall));
+      if (times[i] - HclkPeriod / 2.0 >= leave_reset_ns + StatusBound && values[i][4])
+        fail($sformatf("capture reset at round cycle %0d: TRIGGERED still 1 %0.1f ns after the domain left reset",
+                       offset, times[i] - leave_reset_ns));
+      if (i > 0 && addresses[i - 1] == AddressStatus && values[i][4] && !values[i - 1][4])
+        fail($sformatf("capture reset at round cycle %0d: TRIGGERED rose again after the reset", offset));
+    end
+    plan = plan_after($sformatf("after capture reset %0d", offset), leave_reset_cycle + 256);
+    wait_first_vector(plan);
+  endtask
+
+  // Both resets at one instant at a cycle of a round: STATUS reads 0 from
+  // the first cycle after hresetn, and every round after carries 0.
+  task automatic both_resets_in_round(int offset);
+    ahb_op_t ops[$];
+    at_round_cycle(offset);
+    fork
+      begin
+        cap_rst_n = 1'b0;
+        #(cap_period * 4);
+        cap_rst_n = 1'b1;
+      end
+      begin
+        fabric_reset_pulse();
+        ops.push_back(op(1'b0, AddressStatus));
+        ops.push_back(op(1'b0, AddressId));
+        repeat (30)
+          ops.push_back(op(1'b0, AddressStatus));
+        ahb_sequence(ops, 1'b1);
+      end
+    join
+    if ((ops[0].data & ~32'h8) !== 32'h0)
+      fail($sformatf("both resets at round cycle %0d: STATUS %h in the first cycle after hresetn", offset, ops[0].data));
+    if (ops[1].data !== IdValue)
+      fail($sformatf("ID reads %h right after both resets", ops[1].data));
+    for (int i = 2; i < ops.size(); i++)
+      if (ops[i].data[4]) begin
+        fail($sformatf("both resets at round cycle %0d: STATUS %h, TRIGGERED 1 after the resets", offset, ops[i].data));
+        break;
+      end
+  endtask
+
+  // hresetn with the capture side's flag at 1: STATUS reads 0 in the first
+  // cycle after the release, and the 1 returns within two rounds.
+  task automatic fabric_reset_with_flag(string what, output real returned, input capture_plan plan = null);
+    ahb_op_t ops[$];
+    real released;
+    fabric_reset_pulse();
+    released = $realtime;
+    if (plan != null)
+      plan.stop_by_ns = released + CrossingBound;
+    ops.push_back(op(1'b0, AddressStatus));
+    ops.push_back(op(1'b0, AddressId));
+    ahb_sequence(ops, 1'b1);
+    if (ops[0].data !== 32'h0)
+      fail($sformatf("%s: STATUS %h in the first cycle after hresetn", what, ops[0].data));
+    if (ops[1].data !== IdValue)
+      fail($sformatf("%s: ID reads %h right after hresetn", what, ops[1].data));
+    returned = -1.0;
+    while (returned < 0.0 && $realtime < released + StatusBound + 100.0) begin
+      ops.delete();
+      repeat (2)
+        ops.push_back(op(1'b0, AddressStatus));
+      ahb_sequence(ops);
+      foreach (ops[i])
+        if (returned < 0.0 && ops[i].data[4])
+          returned = transfer_times[i];
+    end
+    if (returned < 0.0 || returned - HclkPeriod / 2.0 > released + StatusBound)
+      fail($sformatf("%s: TRIGGERED not back 1 within %0.0f ns of the release of hresetn", what, StatusBound));
+  endtask
+
+  // Stops a capture with the trigger on every vector from some cycles after
+  // the write on. Returns the cycles from the write to the slot where ENABLE
+  // was seen to fall, and whether that slot held the first trigger.
+  task automatic stop_with_triggers(capture_plan plan, longint delay, output longint seen, output bit hit);
+    longint written;
+    int fall;
+    at_round_cycle(0);
+    plan.min_end = log.size();
+    reg_write(AddressCtrl, 32'h0);
+    written = cap_cycle;
+    plan.stop_by_ns = $realtime + CrossingBound;
+    trigger_at(written + delay, 40);
+    wait_closed(plan, 5000.0);
+    fall = plan.next_index;
+    seen = -1;
+    hit = 1'b0;
+    if (fall > 0 && fall < log.size()) begin
+      seen = log.entries[fall].cycle - written;
+      hit = log.entries[fall].trigger && !log.entries[fall - 1].trigger;
+    end
+    note($sformatf("stop: ENABLE seen to fall %0d cycles after the write, triggers from %0d", seen, delay));
+    #(CrossingBound + 100.0);
+    status_expect(32'h0, plan, {"STATUS after ", plan.name});
+  endtask
+
+  task automatic test_triggered();
+    capture_plan plan;
+    longint delay;
+    int delays_seen[longint];
+    int stops;
+    int sweep_start = 0;
+    int offsets[3];
+    bit hit;
+    int dropped;
+    real returned;
+    int adjust[16] = '{0, 0, 1, -1, 0, 2, -2, 1, -1, 0, 3, -3, 2, -2, 4, -4};
+    ready_percent = 100;
+    reg_write(AddressInterval, 32'd0);
+
+    // trigger vectors while idle after power-on
+    reg_expect(AddressId, IdValue, "ID");
+    trigger_at(0, 64'h7FFF_FFFF_FFFF);
+    feed_start();
+    #(CrossingBound + 200.0);
+    reg_expect(AddressStatus, 32'h0, "STATUS after trigger vectors while idle");
+
+    // A trigger in every cycle of the sweep, its first included. None may
+    // set the flag, and the first active cycle takes one.
+    restart_fed("trigger in every cycle", plan);
+    trigger_at(0, 0);
+    #(CrossingBound + 200.0);
+    reg_expect(AddressStatus, 32'h1 | Triggered, "STATUS after triggers through the sweep");
+    require(plan.first_index >= 0 && log.entries[plan.first_index].trigger,
+            "the first vector after a sweep with a trigger in every cycle had none");
+    stop_capture(plan);
+
+    // idle with the flag set
+    trigger_at(0, 64'h7FFF_FFFF_FFFF);
+    #(CrossingBound + 200.0);
+    status_expect(32'h0, plan, "STATUS after trigger vectors while idle with TRIGGERED set");
+
+    // restart with a trigger in every cycle until the sweep shows
+    restart_fed("restart after a trigger", plan, 1'b1);
+    #(CrossingBound + 200.0);
+    reg_expect(AddressStatus, 32'h1, "STATUS after a restart, no trigger taken since the sweep");
+
+    // Long capture resets, after which the capture side takes the waiting
+    // request one cycle out of reset, so that the sweep starts a fixed number
+    // of cycles after it. The first run finds that number, then one trigger
+    // goes to the first sweep cycle, the last sweep cycle and the first active one.
+    offsets = '{0, -256, -1};
+    for (int target = -1; target < 4; target++)
+      for (int attempt = 0; attempt < 3; attempt++) begin
+        int position;
+        @(posedge cap_clk);
+        #(cap_period * 0.4);
+        cap_rst_n = 1'b0;
+        #(cap_period * 40);
+        cap_rst_n = 1'b1;
+        if (target >= 0 && target < 3)
+          trigger_at(cap_cycle + 3 + sweep_start + 256 + offsets[target]);
+        else
+          trigger_at(0, 0);
+        repeat (4)
+          @(posedge cap_clk);
+        plan = plan_after($sformatf("long capture reset %0d", target), leave_reset_cycle + 256);
+        wait_first_vector(plan);
+        if (plan.first_index < 0)
+          break;
+        position = int'(trigger_from - log.entries[plan.first_index].cycle);
+        sweep_start = int'(log.entries[plan.first_index].cycle - leave_reset_cycle) - 256;
+        #(CrossingBound + 200.0);
+        if (target < 0 || target == 3) begin
+          reg_expect(AddressStatus, 32'h1, "STATUS after a long capture reset");
+          break;
+        end
+        reg_expect(AddressStatus, (position >= 0) ? 32'h1 | Triggered : 32'h1,
+                   $sformatf("STATUS after a trigger %0d cycles from the first active one", position));
+        if (position == offsets[target])
+          break;
+        require(attempt < 2, $sformatf("no trigger %0d cycles from the first active one in three tries", offsets[target]));
+      end
+
+    // A trigger at every cycle of a round, then cap_rst_n at every cycle
+    for (int offset = 0; offset < round_cycles + 2; offset++) begin
+      trigger_in_round(plan, offset - round_cycles / 2);
+      capture_reset_in_round(round_cycles + 1 - offset, plan);
+    end
+
+    // more triggers aimed at a load until one sets the flag in its cycle
+    for (int extra = 0; extra < $size(adjust); extra++) begin
+      int hits;
+      string problem;
+      int rise = load_rise(hits, problem);
+      if (rise < -1 || hits > 0)
+        break;
+      trigger_in_round(plan, ((rise < 0) ? 0 : -rise) + adjust[extra]);
+      capture_reset_in_round(extra % (round_cycles + 2), plan);
+    end
+
+    // The stop slot. The first stop finds the delay from the write, and the
+    // next ones put the first trigger at the delay seen most often so far.
+    delay = 1000;
+    hit = 1'b0;
+    stops = 0;
+    for (int attempt = 0; attempt < 16 && !hit; attempt++) begin
+      longint seen;
+      stops++;
+      stop_with_triggers(plan, delay, seen, hit);
+      if (seen > 0) begin
+        delays_seen[seen] = delays_seen.exists(seen) ? delays_seen[seen] + 1 : 1;
+        foreach (delays_seen[d])
+          if (!delays_seen.exists(delay) || delays_seen[d] > delays_seen[delay])
+            delay = d;
+      end
+      trigger_at(0, 0);
+      restart_fed($sformatf("after stop %0d", attempt), plan);
+    end
+    require(hit, "no trigger fell in the slot where ENABLE was seen to fall");
+
+    // a trigger dropped in overflow
+    feed_stop();
+    ready_hold_low = 1'b1;
+    traffic(900, MixPools, 100, 100, 0, 10);
+    reg_expect(AddressStatus, 32'h5, "STATUS in overflow before a trigger");
+    send(source.next(MixPools), 1'b0, 1'b1);
+    dropped = log.size() - 1;
+    traffic(60, MixPools, 100, 100, 0, 0);
+    reg_expect(AddressStatus, 32'h5 | Triggered, "STATUS after a trigger dropped in overflow");
+    ready_hold_low = 1'b0;
+    traffic(300, MixPools, 90, 100, 0, 10);
+    wait_gap(plan, 10000.0);
+    stop_capture(plan);
+    hit = 1'b0;
+    foreach (stream.dropped_triggers[i])
+      hit |= stream.dropped_triggers[i] == dropped;
+    require(hit, "the trigger sent in overflow was not dropped");
+
+    // a trigger at every cycle of a round, then both resets at every cycle
+    feed_start();
+    for (int offset = 0; offset < round_cycles + 2; offset++) begin
+      restart_fed($sformatf("before both resets %0d", offset), plan);
+      trigger_in_round(plan, (offset * 7) % (round_cycles + 2) - round_cycles / 2);
+      both_resets_in_round(offset);
+    end
+
+    // hresetn during a capture that took a trigger: it stops with its pad
+    // and keeps the flag
+    restart_fed("before a fabric reset", plan);
+    trigger_in_round(plan, 0);
+    at_round_cycle(0);
+    plan.min_end = log.size();
+    fabric_reset_with_flag("hresetn during a capture", returned, plan);
+    wait_closed(plan, 6000.0);
+    feed_stop();
+
+    // hresetn while idle at every cycle of a round, counted from the landing
+    // of the round that brought the flag back after the last one
+    for (int offset = 0; offset < round_cycles + 2 && returned > 0.0; offset++) begin
+      if ($realtime < returned + real'(8 + offset) * cap_period)
+        #(returned + real'(8 + offset) * cap_period - $realtime);
+      fabric_reset_with_flag($sformatf("hresetn while idle at round cycle %0d", offset), returned);
+    end
+    #(CrossingBound);
+    reg_expect(AddressStatus, Triggered, "STATUS while idle after the fabric resets");
+
+    check_load_trials();
+    $display("TRIGGERED: first trigger in the stop slot after %0d stops, %0d rounds loaded in the first cycle of a sweep",
+             stops, first_cycle_loads);
+  endtask
+
   // run
   initial begin
     real watchdog_ns;
@@ -1357,6 +2030,11 @@
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     trace = $test$plusargs("trace");
+    triggered.period = cap_period;
+    triggered.hclk_period = HclkPeriod;
+    triggered.lag = StatusBound;
+    round_cycles = 8 + int'($ceil(8.0 * HclkPeriod / cap_period));
+    round_ns = 8.0 * HclkPeriod + 8.0 * cap_period + HclkPeriod;
     source.sequence_number = 16'($urandom_range(16'h7FFF, 16'h0100));
     intervals.add(16'h0, 0.0, 0.0);
     fork
@@ -1380,6 +2058,7 @@
       "both_resets":   test_both_resets();
       "workload":      test_workload();
       "protocol":      test_protocol();
+      "triggered":     test_triggered();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1389,6 +2068,7 @@
       fail("the link stream ends inside a capture");
     foreach (stream.plans[i])
       fail($sformatf("capture %s never appeared on the link", stream.plans[i].name));
+    triggered.check();
     $display("%s: %0d vectors coded, %0d folded, %0d dropped, %0d words", test_name,
              stream.total_coded, stream.total_folded, stream.total_dropped, stream.total_words);
     $display("FIGURE cycles %0d", cap_cycle);
