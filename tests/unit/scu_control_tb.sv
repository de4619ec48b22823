// Unit testbench for the qualifier slot rules, the marker count, and the
// register file with capture control and the transfer between clocks

`timescale 1ns / 1ps

module scu_control_tb;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------
  // Qualifier and marker against a slot model
  // ---------------------------------------------------------------------

  logic         qclk = 1'b0;
  logic         qrst_n = 1'b0;
  logic         st_valid = 1'b0;
  logic         st_qualify = 1'b0;
  logic         st_trigger = 1'b0;
  logic [159:0] st_data = '0;
  logic [47:0]  ts_value = '0;
  logic         staging_accept = 1'b1;
  logic         q_capture_active = 1'b0;
  logic         q_stop_request = 1'b0;
  logic         q_clear = 1'b0;
  logic [15:0]  q_interval = 16'd0;

  logic         stop_done;
  logic         slot_repeat;
  logic [15:0]  slot_repeat_count;
  logic         slot_gap;
  logic         slot_gap_trigger;
  logic [23:0]  slot_gap_count;
  logic         slot_data;
  logic         slot_trigger;
  logic [159:0] slot_vector;
  logic [47:0]  slot_timestamp;
  logic         slot_pad;
  logic         vector_taken;
  logic         vector_dropped;
  logic         q_overflow;
  logic         marker_valid;
  logic [47:0]  marker_timestamp;
`ifdef SCU_FAST
  logic [159:0] lane_vector;
  logic [159:0] lane_vector_before;
`endif

  always #5 qclk = !qclk;

  scu_qualifier u_qualifier (
    .clk               (qclk),
    .rst_n             (qrst_n),
    .st_valid          (st_valid),
    .st_qualify        (st_qualify),
    .st_trigger        (st_trigger),
    .st_data           (st_data),
    .ts_value          (ts_value),
    .staging_accept    (staging_accept),
    .capture_active    (q_capture_active),
    .stop_request      (q_stop_request),
    .clear             (q_clear),
    .stop_done         (stop_done),
    .slot_repeat       (slot_repeat),
    .slot_repeat_count (slot_repeat_count),
    .slot_gap          (slot_gap),
    .slot_gap_trigger  (slot_gap_trigger),
    .slot_gap_count    (slot_gap_count),
    .slot_data         (slot_data),
    .slot_trigger      (slot_trigger),
    .slot_vector       (slot_vector),
`ifdef SCU_FAST
    .lane_vector       (lane_vector),
`endif
    .slot_timestamp    (slot_timestamp),
    .slot_pad          (slot_pad),
    .vector_taken      (vector_taken),
    .vector_dropped    (vector_dropped),
    .overflow          (q_overflow)
  );
`ifdef SCU_FAST

  // The lanes register lane_vector themselves at E1, so it must be the vector
  // that the slot carries one edge later, in every slot
  always @(posedge qclk) begin
    lane_vector_before <= lane_vector;
    #1;
    if (qrst_n && (slot_vector !== lane_vector_before)) begin
      fail($sformatf("slot vector %h, lane vector one edge before %h", slot_vector, lane_vector_before));
    end
  end
`endif

  scu_marker u_marker (
    .clk              (qclk),
    .rst_n            (qrst_n),
    .slot_data        (slot_data),
    .slot_timestamp   (slot_timestamp),
    .interval         (q_interval),
    .clear            (q_clear),
    .marker_valid     (marker_valid),
    .marker_timestamp (marker_timestamp)
  );

  // Slot model, written from the rules rather than from the RTL
  logic         m_valid;
  logic         m_qualify;
  logic         m_trigger;
  logic [159:0] m_data;
  logic [47:0]  m_timestamp;
  bit           m_has_last;
  logic [159:0] m_last;
  int           m_run;
  int           m_oldest;
  bit           m_overflow;
  int           m_drops;
  bit           m_drop_trigger;
  bit           m_padded;
  int           m_slot;
  int           m_marker_count;

  bit           e_repeat;
  int           e_repeat_count;
  bit           e_gap;
  int           e_gap_count;
  bit           e_gap_trigger;
  bit           e_data;
  bit           e_trigger;
  logic [159:0] e_vector;
  logic [47:0]  e_timestamp;
  bit           e_pad;
  bit           e_taken;
  bit           e_dropped;
  bit           e_marker;
  logic [47:0]  e_marker_timestamp;
  bit           e_marker_pending;
  logic [47:0]  e_marker_pending_timestamp;

  // Coverage of the slot rules
  int cover_repeat_by_code;
  int cover_repeat_by_age;
  int cover_repeat_by_overflow;
  int cover_repeat_by_stop;
  int cover_gap;
  int cover_gap_empty;
  int cover_gap_trigger;
  int cover_gap_then_copy;
  int cover_gap_and_pad;
  int cover_repeat_and_pad;
  int cover_trigger_in_run;
  int cover_marker;
  int cover_marker_after_gap;

  task automatic model_close_run(inout int reason_counter);
    if (m_run != 0) begin
      e_repeat = 1'b1;
      e_repeat_count = m_run;
      m_run = 0;
      reason_counter++;
    end
  endtask

  task automatic model_write_gap();
    e_gap = (m_drops != 0);
    e_gap_count = m_drops;
    e_gap_trigger = m_drop_trigger;
    cover_gap++;
    if (m_drops == 0) cover_gap_empty++;
    if (m_drop_trigger) cover_gap_trigger++;
    m_drops = 0;
    m_drop_trigger = 1'b0;
    m_overflow = 1'b0;
  endtask

  task automatic model_slot();
    bit kept;
    kept = m_valid && (m_qualify || m_trigger);
    e_repeat = 1'b0;
    e_gap = 1'b0;
    e_data = 1'b0;
    e_pad = 1'b0;
    e_taken = 1'b0;
    e_dropped = 1'b0;
    e_marker = e_marker_pending;
    e_marker_timestamp = e_marker_pending_timestamp;
    e_marker_pending = 1'b0;
    if (q_clear) begin
      m_has_last = 1'b0;
      m_run = 0;
      m_overflow = 1'b0;
      m_drops = 0;
      m_drop_trigger = 1'b0;
      m_marker_count = 0;
    end else begin
      if (q_capture_active && !staging_accept) begin
        if (!m_overflow) begin
          model_close_run(cover_repeat_by_overflow);
          m_overflow = 1'b1;
        end
        if (kept) begin
          e_dropped = 1'b1;
          m_has_last = 1'b0;
          if (m_drops < 24'hFF_FFFF) m_drops++;
          m_drop_trigger = m_drop_trigger || m_trigger;
        end
      end else if (q_capture_active) begin
        if (m_overflow) model_write_gap();
        if (kept) begin
          e_taken = 1'b1;
          if (!m_trigger && m_has_last && (m_data == m_last)) begin
            if (m_run == 0) m_oldest = m_slot;
            m_run++;
          end else begin
            if (m_trigger && m_has_last && (m_data == m_last)) cover_trigger_in_run++;
            if (e_gap && m_has_last == 1'b0 && m_data == m_last) cover_gap_then_copy++;
            model_close_run(cover_repeat_by_code);
            e_data = 1'b1;
            e_trigger = m_trigger;
            e_vector = m_data;
            e_timestamp = m_timestamp;
            m_last = m_data;
            m_has_last = 1'b1;
            if (q_interval == 0) begin
              m_marker_count = 0;
            end else if (m_marker_count + 1 >= q_interval) begin
              m_marker_count = 0;
              e_marker_pending = 1'b1;
              e_marker_pending_timestamp = m_timestamp;
              cover_marker++;
              if (e_gap) cover_marker_after_gap++;
            end else if (m_marker_count < 65535) begin
              m_marker_count++;
            end
          end
        end
        if ((m_run != 0) && (m_slot - m_oldest >= 4)) model_close_run(cover_repeat_by_age);
      end
      if (q_stop_request) begin
        model_close_run(cover_repeat_by_stop);
        if (!(m_overflow && !staging_accept) && !m_padded) begin
          if (m_overflow) begin
            model_write_gap();
            cover_gap_and_pad++;
          end
          if (e_repeat) cover_repeat_and_pad++;
          e_pad = 1'b1;
          m_padded = 1'b1;
        end
      end else begin
        m_padded = 1'b0;
      end
    end
    m_slot++;
  endtask

  bit model_running = 1'b0;

  always @(posedge qclk) begin
    if (model_running) begin
      model_slot();
      #1;
      if (slot_repeat !== e_repeat) fail($sformatf("slot %0d repeat %b, expected %b", m_slot - 1, slot_repeat, e_repeat));
      else if (e_repeat && (slot_repeat_count !== 16'(e_repeat_count))) fail($sformatf("slot %0d repeat count %0d, expected %0d", m_slot - 1, slot_repeat_count, e_repeat_count));
      if (slot_gap !== e_gap) fail($sformatf("slot %0d gap %b, expected %b", m_slot - 1, slot_gap, e_gap));
      else if (e_gap && ((slot_gap_count !== 24'(e_gap_count)) || (slot_gap_trigger !== e_gap_trigger))) fail($sformatf("slot %0d gap fields %0d/%b, expected %0d/%b", m_slot - 1, slot_gap_count, slot_gap_trigger, e_gap_count, e_gap_trigger));
      if (slot_data !== e_data) fail($sformatf("slot %0d data %b, expected %b", m_slot - 1, slot_data, e_data));
      else if (e_data && ((slot_vector !== e_vector) || (slot_trigger !== e_trigger) || (slot_timestamp !== e_timestamp))) fail($sformatf("slot %0d data fields differ", m_slot - 1));
      if (slot_pad !== e_pad) fail($sformatf("slot %0d pad %b, expected %b", m_slot - 1, slot_pad, e_pad));
      if (vector_taken !== e_taken) fail($sformatf("slot %0d taken %b, expected %b", m_slot - 1, vector_taken, e_taken));
      if (vector_dropped !== e_dropped) fail($sformatf("slot %0d dropped %b, expected %b", m_slot - 1, vector_dropped, e_dropped));
      if (q_overflow !== m_overflow) fail($sformatf("slot %0d overflow %b, expected %b", m_slot - 1, q_overflow, m_overflow));
      if (marker_valid !== e_marker) fail($sformatf("slot %0d marker %b, expected %b", m_slot - 1, marker_valid, e_marker));
      else if (e_marker && (marker_timestamp !== e_marker_timestamp)) fail($sformatf("slot %0d marker timestamp differs", m_slot - 1));
    end
    m_valid <= st_valid;
    m_qualify <= st_qualify;
    m_trigger <= st_trigger;
    m_data <= st_data;
    m_timestamp <= ts_value;
  end

  // Repeat record counts for the run example of the specification
  int example_records[$];

  // Stimulus
  logic [159:0] pool [4];
  int           accept_hold = 0;

  task automatic drive_vector(input int copy_percent);
    int pick;
    st_valid = ($urandom_range(0, 99) < 85);
    st_qualify = ($urandom_range(0, 99) < 80);
    st_trigger = ($urandom_range(0, 99) < 3);
    if ($urandom_range(0, 99) >= copy_percent) begin
      pick = $urandom_range(0, 3);
      st_data = pool[pick];
    end
    ts_value = ts_value + 48'd1;
  endtask

  task automatic drive_accept(input int refuse_percent);
    if (accept_hold > 0) begin
      accept_hold--;
    end else if ($urandom_range(0, 999) < refuse_percent) begin
      staging_accept = !staging_accept;
      accept_hold = $urandom_range(0, 12);
    end
  endtask

  task automatic run_capture(input int cycles, input int copy_percent, input int refuse_percent, input bit refuse_at_stop);
    @(posedge qclk) #2;
    q_clear = 1'b1;
    @(posedge qclk) #2;
    q_clear = 1'b0;
    repeat (3) @(posedge qclk);
    #2;
    q_capture_active = 1'b1;
    repeat (cycles) begin
      drive_vector(copy_percent);
      drive_accept(refuse_percent);
      @(posedge qclk) #2;
    end
    q_capture_active = 1'b0;
    q_stop_request = 1'b1;
    if (refuse_at_stop) begin
      staging_accept = 1'b0;
      accept_hold = $urandom_range(1, 8);
    end
    while (1) begin
      drive_vector(copy_percent);
      if (accept_hold > 0) accept_hold--;
      else staging_accept = 1'b1;
      @(posedge qclk) #2;
      if (stop_done) break;
    end
    q_stop_request = 1'b0;
    st_valid = 1'b0;
    repeat (4) @(posedge qclk);
  endtask

  // Fold cycle cases
  // A run of copies is met, one to four slots after its first copy, by one
  // more copy, a copy with the trigger, a dropped copy or the stop. Four slots
  // after its first copy the run closes whatever comes. Records are kept as
  // slot * 1000 + kind * 100 + count.
  localparam int FOLD = 0;
  localparam int TRIGGER = 1;
  localparam int DROP = 2;
  localparam int STOP = 3;

  int fold_cases = 0;
  int fold_failures = 0;

  function automatic int record_entry(input int slot, input int kind, input int count);
    return slot * 1000 + kind * 100 + count;
  endfunction

  function automatic string record_text(input int records [$]);
    string text;
    text = "";
    foreach (records[i]) begin
      int slot;
      int count;
      slot = records[i] / 1000;
      count = records[i] % 100;
      case ((records[i] / 100) % 10)
        1: begin
          text = {text, $sformatf(" %0d:data", slot)};
          if (count != 0) text = {text, "+trigger"};
        end
        2: text = {text, $sformatf(" %0d:repeat(%0d)", slot, count)};
        3: text = {text, $sformatf(" %0d:gap(%0d)", slot, count)};
        default: text = {text, $sformatf(" %0d:pad", slot)};
      endcase
    end
    return text;
  endfunction

  task automatic record_slot(input int slot, inout int records [$]);
    if (slot_repeat) records.push_back(record_entry(slot, 2, int'(slot_repeat_count)));
    if (slot_gap) records.push_back(record_entry(slot, 3, int'(slot_gap_count)));
    if (slot_data) records.push_back(record_entry(slot, 1, int'(slot_trigger)));
    if (slot_pad) records.push_back(record_entry(slot, 4, 0));
  endtask

  task automatic fold_case(input int kind, input int age, input bit sparse);
    string        name;
    logic [159:0] vector;
    int           event_slot;
    int           stop_slot;
    int           copies;
    int           records [$];
    int           wanted [$];
    int           errors_before;

    case (kind)
      FOLD: name = "copy";
      TRIGGER: name = "copy with trigger";
      DROP: name = "dropped copy";
      default: name = "stop";
    endcase
    name = $sformatf("%s at run age %0d", name, age);
    if (sparse) begin
      name = {name, " after a single copy"};
    end
    errors_before = errors;
    vector = {$urandom, $urandom, $urandom, $urandom, $urandom};
    event_slot = age + 1;
    stop_slot = (kind == STOP) ? event_slot : event_slot + 6;
    copies = sparse ? 1 : age;

    wanted.push_back(record_entry(0, 1, 0));
    case (kind)
      FOLD: wanted.push_back(record_entry(age == 4 ? event_slot : 5, 2, copies + 1));
      TRIGGER: begin
        wanted.push_back(record_entry(event_slot, 2, copies));
        wanted.push_back(record_entry(event_slot, 1, 1));
      end
      DROP: begin
        wanted.push_back(record_entry(event_slot, 2, copies));
        wanted.push_back(record_entry(event_slot + 1, 3, 1));
        wanted.push_back(record_entry(event_slot + 1, 1, 0));
      end
      default: wanted.push_back(record_entry(event_slot, 2, copies));
    endcase
    wanted.push_back(record_entry(stop_slot, 4, 0));

    @(posedge qclk) #2;
    q_clear = 1'b1;
    @(posedge qclk) #2;
    q_clear = 1'b0;
    repeat (2) @(posedge qclk);
    #2;

    // The port takes slot s + 1 while the slot controls act on slot s
    for (int slot = -1; slot <= stop_slot; slot++) begin
      if (slot >= 0) begin
        q_capture_active = slot < stop_slot;
        q_stop_request = slot == stop_slot;
        staging_accept = !(kind == DROP && slot == event_slot);
      end
      st_valid = 1'b1;
      st_qualify = (slot + 1 == 0) || (slot + 1 == event_slot) || (slot + 1 < event_slot && (!sparse || slot + 1 == 1))
                   || (kind == DROP && slot + 1 == event_slot + 1);
      st_trigger = kind == TRIGGER && slot + 1 == event_slot;
      st_data = vector;
      ts_value = ts_value + 48'd1;
      @(posedge qclk) #2;
      if (slot >= 0) record_slot(slot, records);
    end
    q_capture_active = 1'b0;
    q_stop_request = 1'b0;
    staging_accept = 1'b1;
    st_valid = 1'b0;
    repeat (3) @(posedge qclk);
    #2;

    fold_cases++;
    if (records != wanted) fail($sformatf("%s: records%s, expected%s", name, record_text(records), record_text(wanted)));
    if (errors != errors_before) begin
      fold_failures++;
      $display("case %s: FAIL", name);
    end
  endtask

  task automatic fold_cycle_cases();
    q_interval = 16'd0;
    for (int kind = FOLD; kind <= STOP; kind++) begin
      for (int age = 1; age <= 4; age++) begin
        fold_case(kind, age, 1'b0);
      end
      fold_case(kind, 4, 1'b1);
    end
    $display("fold cycle cases %0d, failed %0d", fold_cases, fold_failures);
  endtask

  task automatic qualifier_tests();
    foreach (pool[i]) pool[i] = {$urandom, $urandom, $urandom, $urandom, $urandom};
    pool[3] = pool[2] ^ 160'd1;
    repeat (3) @(posedge qclk);
    #2;
    qrst_n = 1'b1;
    model_running = 1'b1;

    // One vector every cycle, repeating: data in slot 0, repeat(5) every five
    q_interval = 16'd0;
    @(posedge qclk) #2;
    q_clear = 1'b1;
    @(posedge qclk) #2;
    q_clear = 1'b0;
    q_capture_active = 1'b1;
    st_valid = 1'b1;
    st_qualify = 1'b1;
    st_trigger = 1'b0;
    st_data = pool[0];
    fork
      begin
        repeat (17) begin
          @(posedge qclk) #1;
          if (slot_data) example_records.push_back(-1);
          if (slot_repeat) example_records.push_back(int'(slot_repeat_count));
        end
      end
      begin
        repeat (16) @(posedge qclk);
        #2;
        st_valid = 1'b0;
      end
    join
    if (example_records.size() != 4 || example_records[0] != -1 || example_records[1] != 5 || example_records[2] != 5 || example_records[3] != 5)
      fail($sformatf("repeating vector gave %p, expected data then repeat(5) three times", example_records));
    q_capture_active = 1'b0;
    q_stop_request = 1'b1;
    @(posedge qclk) #2;
    while (!stop_done) @(posedge qclk) #2;
    q_stop_request = 1'b0;
    repeat (3) @(posedge qclk);

    fold_cycle_cases();

    // Random captures with markers, overflow and stops during overflow
    for (int capture = 0; capture < 60; capture++) begin
      q_interval = 16'($urandom_range(0, 6));
      run_capture($urandom_range(20, 600), $urandom_range(30, 90), $urandom_range(5, 60), capture % 3 == 0);
    end

    // Saturation of the drop count is not reachable in a short run
    model_running = 1'b0;
    $display("qualifier: %0d slots compared", m_slot);
    $display("  repeat closed by code %0d, age %0d, overflow %0d, stop %0d",
             cover_repeat_by_code, cover_repeat_by_age, cover_repeat_by_overflow, cover_repeat_by_stop);
    $display("  gap %0d (empty %0d, trigger %0d, then a copy %0d, with pad %0d), repeat with pad %0d",
             cover_gap, cover_gap_empty, cover_gap_trigger, cover_gap_then_copy, cover_gap_and_pad, cover_repeat_and_pad);
    $display("  trigger on a copy %0d, marker %0d, marker after gap %0d",
             cover_trigger_in_run, cover_marker, cover_marker_after_gap);
    if (cover_repeat_by_code == 0 || cover_repeat_by_age == 0 || cover_repeat_by_overflow == 0 || cover_repeat_by_stop == 0 ||
        cover_gap_trigger == 0 || cover_gap_then_copy == 0 || cover_gap_and_pad == 0 || cover_repeat_and_pad == 0 ||
        cover_trigger_in_run == 0 || cover_marker_after_gap == 0)
      fail("a slot rule was not covered");
  endtask

  // ---------------------------------------------------------------------
  // Register file, capture control and the transfer between clocks
  // ---------------------------------------------------------------------

  localparam real HCLK_PERIOD = 20.0;
  localparam real CAP_PERIOD = 9.259;

  logic        hclk = 1'b0;
  logic        cap_clk = 1'b0;
  logic        hresetn = 1'b0;
  logic        cap_rst_n = 1'b0;
  logic        clocks_on = 1'b0;
  real         cap_phase = 3.1;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        control_request;
  logic        control_enable;
  logic [15:0] control_interval;
  logic        control_acknowledge;
  logic        status_active;
  logic        status_busy;
  logic        status_overflow;
  logic [31:0] status_vector_count;
  logic [31:0] status_drop_count;
  logic [31:0] status_word_count;

  logic        link_reset;
  logic        rst_n;
  logic        c_overflow = 1'b0;
  logic        c_vector_taken = 1'b0;
  logic        c_vector_dropped = 1'b0;
  logic        c_word_sent = 1'b0;
  logic        c_stop_done = 1'b0;
  logic        capture_active;
  logic        stop_request;
  logic        clear;
  logic        sweep;
  logic [7:0]  sweep_addr;
  logic [15:0] interval;

  assign ahb_hready = ahb_hreadyout;

  always begin
    #(HCLK_PERIOD / 2.0);
    if (clocks_on) hclk = !hclk;
  end

  initial begin
    #(cap_phase);
    forever begin
      #(CAP_PERIOD / 2.0);
      cap_clk = !cap_clk;
    end
  end

  scu_reset_sync u_reset_sync (
    .clk        (cap_clk),
    .cap_rst_n  (cap_rst_n),
    .scan_mode  (1'b0),
    .link_reset (link_reset),
    .rst_n      (rst_n)
  );

  scu_ahb_regs u_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .control_request     (control_request),
    .control_enable      (control_enable),
    .control_interval    (control_interval),
    .control_acknowledge (control_acknowledge),
    .status_active       (status_active),
    .status_busy         (status_busy),
    .status_overflow     (status_overflow),
    .status_vector_count (status_vector_count),
    .status_drop_count   (status_drop_count),
    .status_word_count   (status_word_count),
    .capture_reset_n     (rst_n)
  );

  scu_capture_ctrl u_ctrl (
    .clk                 (cap_clk),
    .rst_n               (rst_n),
    .control_request     (control_request),
    .control_enable      (control_enable),
    .control_interval    (control_interval),
    .control_acknowledge (control_acknowledge),
    .status_active       (status_active),
    .status_busy         (status_busy),
    .status_overflow     (status_overflow),
    .status_vector_count (status_vector_count),
    .status_drop_count   (status_drop_count),
    .status_word_count   (status_word_count),
    .overflow            (c_overflow),
    .vector_taken        (c_vector_taken),
    .vector_dropped      (c_vector_dropped),
    .word_sent           (c_word_sent),
    .stop_done           (c_stop_done),
    .capture_active      (capture_active),
    .stop_request        (stop_request),
    .clear               (clear),
    .sweep               (sweep),
    .sweep_addr          (sweep_addr),
    .interval            (interval)
  );

  // AHB master
  task automatic ahb_address(input logic [11:0] address, input logic write);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
  endtask

  task automatic ahb_no_address();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk) #1;
    ahb_address(address, 1'b1);
    @(posedge hclk) #1;
    ahb_no_address();
    ahb_hwdata = data;
    @(posedge hclk) #1;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk) #1;
    ahb_address(address, 1'b0);
    @(posedge hclk) #1;
    ahb_no_address();
    data = ahb_hrdata;
  endtask

  task automatic ahb_write_then_read(input logic [11:0] address, input logic [31:0] data,
                                     input logic [11:0] read_address, output logic [31:0] read_data);
    @(posedge hclk) #1;
    ahb_address(address, 1'b1);
    @(posedge hclk) #1;
    ahb_address(read_address, 1'b0);
    ahb_hwdata = data;
    @(posedge hclk) #1;
    ahb_no_address();
    read_data = ahb_hrdata;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Capture-side stand-in for the qualifier
  int taken_pulses = 0;
  int dropped_pulses = 0;
  int words_pulses = 0;
  bit traffic_on = 1'b0;
  int stop_delay = -1;
  int pads = 0;
  int sweeps_started = 0;

  always @(posedge cap_clk) begin
    #0.5;
    c_stop_done = 1'b0;
    if (!rst_n) begin
      stop_delay = -1;
    end else if (stop_request && !c_stop_done) begin
      if (stop_delay < 0) stop_delay = $urandom_range(0, 4);
      else if (stop_delay == 0) begin
        c_stop_done = 1'b1;
        pads++;
        stop_delay = -1;
      end else stop_delay--;
    end
    c_vector_taken = traffic_on && capture_active && ($urandom_range(0, 3) != 0);
    c_vector_dropped = traffic_on && capture_active && ($urandom_range(0, 9) == 0);
    c_word_sent = traffic_on && ($urandom_range(0, 1) != 0);
    c_overflow = traffic_on && capture_active && ($urandom_range(0, 7) == 0);
  end

  always @(posedge cap_clk) begin
    if (rst_n && !sweep) begin
      if (c_vector_taken) taken_pulses++;
      if (c_vector_dropped) dropped_pulses++;
      if (c_word_sent) words_pulses++;
    end
    if (!rst_n || sweep) begin
      taken_pulses = 0;
      dropped_pulses = 0;
      words_pulses = 0;
    end
  end

  // Sweep shape: clear in the first cycle, addresses 0 to 255, then active or stop
  int sweep_cycles = 0;

  always @(posedge cap_clk) begin
    #0.1;
    if (rst_n) begin
      if (sweep) begin
        if (sweep_cycles == 0) sweeps_started++;
        if (sweep_addr !== 8'(sweep_cycles)) fail($sformatf("sweep address %0d in sweep cycle %0d", sweep_addr, sweep_cycles));
        if (clear !== (sweep_cycles == 0)) fail($sformatf("clear %b in sweep cycle %0d", clear, sweep_cycles));
        sweep_cycles++;
      end else begin
        if (sweep_cycles != 0 && sweep_cycles != 256) fail($sformatf("sweep lasted %0d cycles", sweep_cycles));
        if (clear) fail("clear outside the sweep");
        sweep_cycles = 0;
      end
    end else begin
      sweep_cycles = 0;
    end
  end

  // Crossing monitors. A holding register must not change while the other
  // side may still take it, and the side that takes it must see it stable for
  // at least one of its own cycles.
  realtime control_hold_changed = 0;
  realtime status_hold_changed = 0;
  int      control_loads = 0;
  int      status_copies = 0;
  realtime round_started = 0;
  realtime round_longest = 0;
  bit      round_clean = 1'b0;

  always @(control_enable or control_interval) begin
    control_hold_changed = $realtime;
    if (!u_ctrl.control_acknowledge && (u_ctrl.u_request_sync.first_stage || u_ctrl.u_request_sync.second_stage))
      fail("control holding register changed while the capture side could still take it");
  end

  always @(status_active or status_busy or status_overflow or status_vector_count or status_drop_count or status_word_count) begin
    status_hold_changed = $realtime;
    if (u_regs.control_request && (u_regs.u_acknowledge_sync.first_stage || u_regs.u_acknowledge_sync.second_stage))
      fail($sformatf("status holding register changed while the fabric side could still copy it (req %b ack %b stages %b%b rst_n %b)", u_regs.control_request, control_acknowledge, u_regs.u_acknowledge_sync.first_stage, u_regs.u_acknowledge_sync.second_stage, rst_n));
  end

  always @(posedge cap_clk) begin
    if (rst_n && u_ctrl.transfer_load) begin
      control_loads++;
      if ($realtime - control_hold_changed < CAP_PERIOD) fail("capture side took the control values less than a cycle after they changed");
    end
  end

  always @(posedge hclk) begin
    if (hresetn && u_regs.transfer_done) begin
      status_copies++;
      if ($realtime - status_hold_changed < HCLK_PERIOD) fail("fabric side copied the status less than a cycle after it changed");
    end
  end

  // Round length while neither side is reset
  always @(posedge control_request) begin
    if (round_clean && ($realtime - round_started > round_longest)) round_longest = $realtime - round_started;
    round_started = $realtime;
    round_clean = 1'b1;
  end

  always @(negedge hresetn or negedge rst_n) round_clean = 1'b0;

  // CAP_RESET follows the capture-domain reset within three hclk cycles
  realtime capture_reset_changed = 0;
  realtime cap_reset_latency = 0;

  always @(posedge rst_n or negedge rst_n) capture_reset_changed = $realtime;

  always @(u_regs.capture_running) begin
    if (hresetn && ($realtime - capture_reset_changed > cap_reset_latency)) cap_reset_latency = $realtime - capture_reset_changed;
  end

  // Control values that the fabric side ever held, so that the capture side
  // can be checked never to hold anything else
  bit interval_held [int];

  initial interval_held[0] = 1'b1;

  always @(control_interval) interval_held[int'(control_interval)] = 1'b1;

  always @(interval) begin
    if (rst_n && !interval_held.exists(int'(interval))) fail($sformatf("capture side holds interval 0x%04h, never sent", interval));
  end

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
    #1;
  endtask

  task automatic wait_cap(input int cycles);
    repeat (cycles) @(posedge cap_clk);
    #1;
  endtask

  task automatic wait_rounds(input int rounds);
    repeat (rounds) begin
      @(posedge control_request);
    end
    wait_hclk(1);
  endtask

  task automatic release_hresetn();
    @(posedge hclk) #1;
    hresetn = 1'b1;
  endtask

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    while ((sweep || capture_active || stop_request || u_ctrl.draining) && cycles < limit) begin
      @(posedge cap_clk);
      cycles++;
    end
    #1;
  endtask

  task automatic register_tests();
    logic [31:0] data;

    // Reset values and the first transfer after hresetn
    hresetn = 1'b0;
    cap_rst_n = 1'b0;
    wait_cap(6);
    cap_rst_n = 1'b1;
    @(posedge hclk) #1;
    ahb_address(12'h008, 1'b1);
    hresetn = 1'b1;
    @(posedge hclk) #1;
    ahb_address(12'h008, 1'b0);
    ahb_hwdata = 32'h0000_A5A5;
    @(posedge hclk) #1;
    ahb_no_address();
    if (ahb_hrdata !== 32'h0000_A5A5) fail($sformatf("first write after hresetn read back as 0x%08h", ahb_hrdata));
    expect_read(12'h008, 32'h0000_A5A5, "MARKER_INTERVAL written in the first cycle after hresetn");
    ahb_write_then_read(12'h008, 32'hFFFF_1234, 12'h008, data);
    if (data !== 32'h0000_1234) fail($sformatf("read after write of MARKER_INTERVAL gave 0x%08h", data));
    expect_read(12'h000, 32'h5343_5501, "ID");
    expect_read(12'h003, 32'h5343_5501, "ID with byte address bits");
    expect_read(12'h008, 32'h0000_1234, "MARKER_INTERVAL");
    ahb_write_then_read(12'h004, 32'hFFFF_FFFE, 12'h004, data);
    if (data !== 32'h0) fail($sformatf("read after write of CTRL gave 0x%08h", data));
    ahb_write(12'h000, 32'h1234_5678);
    ahb_write(12'h00C, 32'hFFFF_FFFF);
    ahb_write(12'h01C, 32'hFFFF_FFFF);
    expect_read(12'h000, 32'h5343_5501, "ID after a write");
    expect_read(12'h01C, 32'h0, "unused address");
    expect_read(12'hFFC, 32'h0, "top address");
    ahb_write_then_read(12'h008, 32'h0000_0007, 12'h004, data);
    if (data !== 32'h0) fail("read of CTRL after a write of MARKER_INTERVAL forwarded the wrong register");
    wait_rounds(3);
    expect_read(12'h00C, 32'h0, "STATUS idle");
    if (interval !== 16'h0007) fail($sformatf("capture side interval 0x%04h after two rounds", interval));
    if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1) fail("response not OKAY with no wait");

    // Capture start, sweep, counts and stop
    traffic_on = 1'b1;
    ahb_write_then_read(12'h004, 32'h1, 12'h004, data);
    if (data !== 32'h1) fail($sformatf("read after write of CTRL gave 0x%08h", data));
    wait_cap(600);
    if (!capture_active) fail("capture not active after the sweep");
    // OVERFLOW follows the random overflow input here, so only ACTIVE is checked
    ahb_read(12'h00C, data);
    if ((data & 32'hFFFF_FFFB) !== 32'h1) fail($sformatf("STATUS 0x%08h while active", data));
    wait_cap(300);
    traffic_on = 1'b0;
    wait_rounds(3);
    expect_read(12'h010, 32'(taken_pulses), "VECTOR_COUNT");
    expect_read(12'h014, 32'(dropped_pulses), "DROP_COUNT");
    expect_read(12'h018, 32'(words_pulses), "WORD_COUNT");
    pads = 0;
    ahb_write_then_read(12'h004, 32'h0, 12'h004, data);
    if (data !== 32'h0) fail($sformatf("read after write of CTRL gave 0x%08h", data));
    wait_rounds(2);
    wait_idle(100);
    wait_rounds(3);
    expect_read(12'h00C, 32'h0, "STATUS after stop");
    if (pads != 1) fail($sformatf("%0d pads after a stop", pads));

    // A stop seen during the sweep lets the sweep finish and then pads
    pads = 0;
    ahb_write(12'h004, 32'h1);
    @(posedge sweep);
    ahb_write(12'h004, 32'h0);
    wait_idle(1000);
    if (pads != 1) fail($sformatf("%0d pads after a stop during the sweep", pads));
    if (capture_active) fail("capture active after a stop during the sweep");
  endtask

  // Reset of either side, or both, at every cycle of a transfer
  task automatic reset_tests();
    logic [31:0] data;
    int offset;
    int reset_runs;
    reset_runs = 0;

    for (int which = 0; which < 3; which++) begin
      for (offset = 0; offset < 80; offset++) begin
        logic [15:0] value;
        value = 16'($urandom_range(1, 65535));
        ahb_write(12'h008, {16'd0, value});
        ahb_write(12'h004, 32'h1);
        // Step the reset across a whole round, from the request rising
        @(posedge control_request);
        #(0.5 + 2.13 * offset);
        if (which == 0 || which == 2) hresetn = 1'b0;
        if (which == 1 || which == 2) cap_rst_n = 1'b0;
        if (which == 2) begin
          wait_hclk(4);
          cap_rst_n = 1'b1;
          release_hresetn();
        end else if (which == 0) begin
          wait_hclk(4);
          release_hresetn();
        end else begin
          wait_cap(4);
          #0.7;
          cap_rst_n = 1'b1;
        end
        reset_runs++;

        // The interval register must be back in the state the resets leave
        wait_cap(4);
        wait_rounds(3);
        if (which == 1) begin
          expect_read(12'h008, {16'd0, value}, "MARKER_INTERVAL after capture reset");
          if (interval !== value) fail($sformatf("capture side interval 0x%04h after capture reset, expected 0x%04h", interval, value));
          wait_cap(300);
          if (!capture_active) fail("capture did not restart after capture reset with ENABLE set");
        end else begin
          expect_read(12'h004, 32'h0, "CTRL after hresetn");
          if (interval !== 16'h0) fail($sformatf("capture side interval 0x%04h after hresetn, expected 0", interval));
        end
        ahb_write(12'h004, 32'h0);
        wait_rounds(2);
        wait_idle(2000);
        wait_rounds(2);
        expect_read(12'h00C, 32'h0, "STATUS idle after reset test");
      end
    end
    $display("register file: %0d reset cases", reset_runs);
  endtask

  // Capture reset seen at STATUS
  task automatic cap_reset_status_test();
    logic [31:0] data;
    cap_rst_n = 1'b0;
    wait_cap(3);
    wait_hclk(3);
    expect_read(12'h00C, 32'h8, "STATUS during capture reset");
    // Both in reset: the first read after hresetn already sees CAP_RESET
    hresetn = 1'b0;
    wait_hclk(4);
    @(posedge hclk) #1;
    ahb_address(12'h00C, 1'b0);
    hresetn = 1'b1;
    @(posedge hclk) #1;
    ahb_no_address();
    if (ahb_hrdata !== 32'h8) fail($sformatf("STATUS 0x%08h in the first cycle after hresetn with the capture domain in reset", ahb_hrdata));
    cap_rst_n = 1'b1;
    wait_cap(3);
    wait_hclk(3);
    expect_read(12'h00C, 32'h0, "STATUS after capture reset");
  endtask

  initial begin
    qualifier_tests();

    cap_phase = 3.1;
    clocks_on = 1'b1;
    register_tests();
    reset_tests();
    cap_reset_status_test();

    $display("crossing: %0d loads on the capture side, %0d status copies, longest round %0.1f ns, CAP_RESET latency %0.1f ns",
             control_loads, status_copies, round_longest, cap_reset_latency);
    if (round_longest > 8.0 * HCLK_PERIOD + 8.0 * CAP_PERIOD) fail("a round took more than 8 hclk and 8 cap_clk cycles");
    if (cap_reset_latency > 3.0 * HCLK_PERIOD) fail("CAP_RESET took more than three hclk cycles");

    if (errors == 0) $display("PASS scu_control_tb");
    else $error("FAIL scu_control_tb: %0d errors", errors);
    $finish;
  end

endmodule
