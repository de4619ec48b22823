// Unit testbench of the record packer and staging together
//
// We play the qualifier, the marker and the lanes at their own pipeline edges, write the expected
// bit stream from the record formats as each slot is made, and compare every word taken from the
// link with it. The qualifier model drops vectors while staging_accept is low and writes a gap
// record when it rises again. Run with +seed=N and optionally +cycles=N for the random phase.
`timescale 1ns / 1ps

module scu_packer_staging_tb;

  localparam int WINDOW_DEPTH = 48;
  localparam int IW = $clog2(WINDOW_DEPTH);
  localparam real PERIOD = 9.259;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = !clk;

  logic         rst_n;
  logic         link_reset;
  logic         slot_repeat;
  logic [15:0]  slot_repeat_count;
  logic         slot_gap;
  logic         slot_gap_trigger;
  logic [23:0]  slot_gap_count;
  logic         slot_data;
  logic         slot_trigger;
  logic         slot_pad;
  logic         marker_valid;
  logic [47:0]  marker_timestamp;
  logic [19:0]  lane_code;
  logic [159:0] lane_payload;
  logic         lane_valid;
  logic         chunk_valid;
  logic [262:0] chunk_bits;
  logic [8:0]   chunk_length;
  logic         chunk_close;
  logic         mc_ready;
  logic         mc_valid;
  logic [127:0] mc_data;
  logic         staging_accept;
  logic         word_sent;

  scu_record_packer #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_packer (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_repeat       (slot_repeat),
    .slot_repeat_count (slot_repeat_count),
    .slot_gap          (slot_gap),
    .slot_gap_trigger  (slot_gap_trigger),
    .slot_gap_count    (slot_gap_count),
    .slot_data         (slot_data),
    .slot_trigger      (slot_trigger),
    .slot_pad          (slot_pad),
    .marker_valid      (marker_valid),
    .marker_timestamp  (marker_timestamp),
    .lane_code         (lane_code),
    .lane_payload      (lane_payload),
    .lane_valid        (lane_valid),
    .chunk_valid       (chunk_valid),
    .chunk_bits        (chunk_bits),
    .chunk_length      (chunk_length),
    .chunk_close       (chunk_close)
  );

  scu_staging u_staging (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_reset     (link_reset),
    .chunk_valid    (chunk_valid),
    .chunk_bits     (chunk_bits),
    .chunk_length   (chunk_length),
    .chunk_close    (chunk_close),
    .mc_ready       (mc_ready),
    .mc_valid       (mc_valid),
    .mc_data        (mc_data),
    .staging_accept (staging_accept),
    .word_sent      (word_sent)
  );

  // One slot as the qualifier, marker and lanes see it
  typedef struct {
    bit        repeat_record;
    bit [15:0] repeat_count;
    bit        gap;
    bit        gap_trigger;
    bit [23:0] gap_count;
    bit        data;
    bit        trigger;
    bit        pad;
    bit        marker;
    bit [47:0] timestamp;
    bit [19:0] code;
    bit [159:0] payload;
  } slot_t;

  slot_t empty_slot;
  slot_t history [5];
  slot_t directed [$];

  // Expected stream
  bit      expected [$];
  longint  stream_bits;

  task automatic push_bits(input bit [63:0] value, input int count);
    for (int i = 0; i < count; i++) begin
      expected.push_back(value[i]);
    end
    stream_bits += longint'(count);
  endtask

  function automatic int field_length(input bit [1:0] code);
    case (code)
      2'd1: return IW;
      2'd2: return 9;
      2'd3: return 16;
      default: return 0;
    endcase
  endfunction

  task automatic push_slot(input slot_t s, output int length);
    longint start;
    start = stream_bits;
    if (s.repeat_record) begin
      push_bits(64'b101, 3);
      push_bits(64'(s.repeat_count), 16);
    end
    if (s.gap) begin
      push_bits(64'b111, 3);
      push_bits(64'(s.gap_trigger), 1);
      push_bits(64'(s.gap_count), 24);
    end
    if (s.data) begin
      push_bits(64'b001, 3);
      push_bits(64'(s.trigger), 1);
      push_bits(64'(s.code), 20);
      for (int k = 0; k < 10; k++) begin
        push_bits(64'(s.payload[16*k +: 16]), field_length(s.code[2*k +: 2]));
      end
    end
    if (s.marker) begin
      push_bits(64'b011, 3);
      push_bits(64'(s.timestamp), 48);
    end
    length = int'(stream_bits - start);
    if (s.pad) begin
      push_bits(64'd0, 1);
      length++;
      while (stream_bits % 128 != 0) begin
        push_bits(64'd0, 1);
      end
    end
  endtask

  // Traffic settings
  typedef enum int {
    MIX,
    LARGE,
    SMALL,
    QUIET
  } traffic_t;

  traffic_t traffic;
  int       data_percent;
  int       ready_percent;
  int       stall_left;
  int       idle_left;
  bit       in_reset;

  // Qualifier model
  bit       pad_request;
  int       drop_count;
  bit       drop_trigger;
  longint   cycle;

  function automatic bit [15:0] random_payload(input bit [1:0] code);
    bit [15:0] value;
    value = 16'($urandom);
    if (code == 2'd1) begin
      bit [IW-1:0] position;
      position = IW'(1 + ($urandom % (WINDOW_DEPTH - 1)));
      value[IW-1:0] = position;
    end
    return value;
  endfunction

  function automatic bit [1:0] random_code(input traffic_t kind);
    int pick;
    pick = $urandom % 100;
    if (kind == LARGE) begin
      return 2'd3;
    end
    if (kind == SMALL) begin
      return pick < 60 ? 2'd0 : pick < 85 ? 2'd1 : pick < 95 ? 2'd2 : 2'd3;
    end
    return 2'(pick % 4);
  endfunction

  function automatic slot_t make_slot();
    slot_t s;
    bit    vector;
    int    phase;
    s = empty_slot;
    // Lanes and markers hold garbage when they carry nothing, to show that it is masked.
    s.code = 20'($urandom);
    s.payload = {$urandom, $urandom, $urandom, $urandom, $urandom};
    s.timestamp = {16'($urandom), $urandom};
    s.trigger = 1'($urandom);
    s.repeat_count = 16'($urandom);
    s.gap_count = 24'($urandom);
    s.gap_trigger = 1'($urandom);
    s.trigger = 1'b0;
    if (!in_reset && directed.size() != 0) begin
      return directed.pop_front();
    end
    if (in_reset || idle_left > 0) begin
      return s;
    end
    if (pad_request) begin
      s.pad = 1'b1;
      pad_request = 1'b0;
      return s;
    end
    if (traffic == QUIET) begin
      return s;
    end
    s.trigger = 1'($urandom);

    vector = ($urandom % 100) < data_percent;
    if (!staging_accept) begin
      if (vector) begin
        drop_count++;
        drop_trigger |= s.trigger;
      end
      return s;
    end

    if (drop_count > 0 || traffic == LARGE) begin
      s.gap = 1'b1;
      s.gap_count = drop_count > 0 ? 24'(drop_count) : 24'($urandom);
      s.gap_trigger = drop_count > 0 ? drop_trigger : 1'($urandom);
      drop_count = 0;
      drop_trigger = 1'b0;
    end else if (($urandom % 100) < 8) begin
      s.repeat_record = 1'b1;
      s.repeat_count = 16'(1 + $urandom % 5);
    end

    if (vector) begin
      s.data = 1'b1;
      for (int k = 0; k < 10; k++) begin
        s.code[2*k +: 2] = random_code(traffic);
        s.payload[16*k +: 16] = random_payload(s.code[2*k +: 2]);
      end
      s.marker = traffic == LARGE || ($urandom % 100) < 15;
    end

    // Stop capture now and then, and more often next to a word boundary
    phase = int'(stream_bits % 128);
    if (traffic == MIX && !(s.gap && s.data && s.marker)) begin
      if (($urandom % 1000) < 3) begin
        s.pad = 1'b1;
      end
      if (!s.repeat_record && !s.gap && !s.data && (phase == 0 || phase >= 126) && ($urandom % 4) == 0) begin
        s.pad = 1'b1;
      end
    end
    if (!s.data) begin
      s.trigger = 1'b0;
    end
    return s;
  endfunction

  // Coverage
  int words_checked;
  int pads_total;
  int pads_at_boundary;
  int pads_at_127;
  int pads_at_126;
  int full_chunks;
  int accept_falls_queue;
  int accept_falls_fifo;
  int max_queue;
  int max_fifo;
  int gaps;
  int errors;
  int transfers;
  int sent_pulses;
  int longest_run;
  int current_run;
  bit previous_valid;
  bit previous_stalled;
  bit [127:0] previous_data;

  // Directed appends
  // Each append is queued as a slot of an exact length behind a pad and a
  // slot that bring the open word to the wanted fill. Lengths and fills are
  // chosen so that the fill and the chunk's remainder carry into the next
  // word or not, end inside a word or on its end, and close it or not.
  int directed_fill;
  bit appended [int];

  function automatic int append_key(input int fill, input int length, input bit close);
    return fill * 1024 + length * 2 + int'(close);
  endfunction

  // Counts of literals, dictionary ways and window indices for a payload
  function automatic bit payload_split(input int bits, output int literals, output int ways, output int indices);
    for (literals = 10; literals >= 0; literals--) begin
      for (ways = 0; literals + ways <= 10; ways++) begin
        for (indices = 0; literals + ways + indices <= 10; indices++) begin
          if (16 * literals + 9 * ways + IW * indices == bits) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic slot_t slot_of_length(input int length, input bit close);
    slot_t s;
    int    rest;
    int    literals;
    int    ways;
    int    indices;
    s = empty_slot;
    s.code = 20'($urandom);
    s.payload = {$urandom, $urandom, $urandom, $urandom, $urandom};
    s.timestamp = {16'($urandom), $urandom};
    s.repeat_count = 16'(1 + $urandom % 5);
    s.gap_count = 24'($urandom);
    s.gap_trigger = 1'($urandom);
    s.pad = close;
    rest = length - int'(close);
    if (rest == 19) begin
      s.repeat_record = 1'b1;
      return s;
    end
    if (rest == 28) begin
      s.gap = 1'b1;
      return s;
    end
    if (rest == 0) begin
      return s;
    end
    // A data record, after a gap record and before a marker where needed
    for (int front = 0; front < 2; front++) begin
      for (int marker = 0; marker < 2; marker++) begin
        int data_bits;
        data_bits = rest - 28 * front - 51 * marker;
        if (data_bits >= 24 && payload_split(data_bits - 24, literals, ways, indices)) begin
          s.gap = front == 1;
          s.marker = marker == 1;
          s.data = 1'b1;
          s.trigger = 1'($urandom);
          for (int k = 0; k < 10; k++) begin
            s.code[2*k +: 2] = k < literals ? 2'd3 : k < literals + ways ? 2'd2 : k < literals + ways + indices ? 2'd1 : 2'd0;
            s.payload[16*k +: 16] = random_payload(s.code[2*k +: 2]);
          end
          return s;
        end
      end
    end
    $fatal(1, "no slot of %0d bits", length);
  endfunction

  task automatic queue_slot(input int length, input bit close);
    directed.push_back(slot_of_length(length, close));
    directed_fill = close ? 0 : (directed_fill + length) % 128;
  endtask

  task automatic queue_append(input int fill, input int length, input bit close);
    if (directed_fill != fill && directed_fill != 0) begin
      queue_slot(1, 1'b1);
    end
    if (directed_fill != fill) begin
      queue_slot(fill, 1'b0);
    end
    queue_slot(length, close);
    for (int i = 0; i < 4; i++) begin
      directed.push_back(empty_slot);
    end
  endtask

  // The appends that wrote each word, named by fill, length and close
  bit    directed_phase;
  string word_appends [int];

  task automatic label_words(input int fill, input int length, input bit close);
    int    last;
    string name;
    name = $sformatf(" %0d+%0d", fill, length);
    if (close) begin
      name = {name, " close"};
    end
    last = int'((stream_bits - 1) / 128);
    for (int w = last - (fill + length - 1) / 128; w <= last; w++) begin
      word_appends[w] = {word_appends[w], name};
    end
  endtask

  // Every append below must have reached staging at its fill
  int directed_list [$];

  task automatic directed_appends();
    int fills [2] = '{100, 127};
    int lengths [8] = '{263, 128, 128, 127, 127, 1, 20, 29};
    bit closes [8] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
    int errors_before;
    int words_before;

    errors_before = errors;
    words_before = words_checked;
    directed_phase = 1'b1;
    directed_fill = int'(stream_bits % 128);
    foreach (fills[f]) begin
      foreach (lengths[l]) begin
        queue_append(fills[f], lengths[l], closes[l]);
        directed_list.push_back(append_key(fills[f], lengths[l], closes[l]));
      end
    end
    // Word ends without a carry and with one, from an empty or a full remainder
    queue_append(0, 128, 1'b0);
    queue_append(0, 256, 1'b0);
    queue_append(0, 1, 1'b1);
    queue_append(100, 28, 1'b0);
    queue_append(100, 156, 1'b0);
    directed_list.push_back(append_key(0, 128, 1'b0));
    directed_list.push_back(append_key(0, 256, 1'b0));
    directed_list.push_back(append_key(0, 1, 1'b1));
    directed_list.push_back(append_key(100, 28, 1'b0));
    directed_list.push_back(append_key(100, 156, 1'b0));

    wait (directed.size() == 0);
    run_cycles(12);
    directed_phase = 1'b0;
    drain(200);
    if (expected.size() >= 128) begin
      $error("%0d complete words of the directed appends never left staging", expected.size() / 128);
      errors++;
    end

    foreach (directed_list[i]) begin
      if (!appended.exists(directed_list[i])) begin
        $error("append of %0d bits at fill %0d (close %0d) not reached", (directed_list[i] % 1024) / 2,
               directed_list[i] / 1024, directed_list[i] % 2);
        errors++;
      end
    end
    $display("directed appends     %0d, %0d words, %0d errors", directed_list.size(), words_checked - words_before,
             errors - errors_before);
  endtask

  // Slot pipeline: qualifier at E1, marker at E2, lanes at E4
  always @(posedge clk) begin
    slot_t s;
    int    length;
    int    phase;
    cycle++;
    phase = int'(stream_bits % 128);
    s = make_slot();
    if (idle_left > 0) begin
      idle_left--;
    end
    if (s.repeat_record || s.gap || s.data || s.pad) begin
      push_slot(s, length);
      appended[append_key(phase, length, s.pad)] = 1'b1;
      if (directed_phase) begin
        label_words(phase, length, s.pad);
      end
      if (length == 263) begin
        full_chunks++;
      end
      if (s.gap) begin
        gaps++;
      end
      if (s.pad) begin
        pads_total++;
        idle_left = 5 + $urandom % 20;
        if (length == 1 && phase == 0) begin
          pads_at_boundary++;
        end
        if (length == 1 && phase == 127) begin
          pads_at_127++;
        end
        if (length == 1 && phase == 126) begin
          pads_at_126++;
        end
      end
    end
    history[4] = history[3];
    history[3] = history[2];
    history[2] = history[1];
    history[1] = s;

    slot_repeat <= s.repeat_record;
    slot_repeat_count <= s.repeat_count;
    slot_gap <= s.gap;
    slot_gap_trigger <= s.gap_trigger;
    slot_gap_count <= s.gap_count;
    slot_data <= s.data;
    slot_trigger <= s.trigger;
    slot_pad <= s.pad;
    marker_valid <= history[2].marker;
    marker_timestamp <= history[2].timestamp;
    lane_code <= history[4].code;
    lane_payload <= history[4].payload;
    lane_valid <= history[4].data;
  end

  // Link side
  always @(posedge clk) begin
    if (!in_reset) begin
      if (previous_stalled && (!mc_valid || mc_data !== previous_data)) begin
        $error("word withdrawn or changed while stalled at cycle %0d", cycle);
        errors++;
      end
      if (mc_valid && mc_ready) begin
        bit [127:0] word;
        transfers++;
        current_run++;
        if (current_run > longest_run) begin
          longest_run = current_run;
        end
        if (expected.size() < 128) begin
          $error("word %0d offered with only %0d expected bits left", words_checked, expected.size());
          errors++;
        end else begin
          for (int i = 0; i < 128; i++) begin
            word[i] = expected.pop_front();
          end
          if (mc_data !== word) begin
            if (word_appends.exists(words_checked)) begin
              $display("word %0d holds the appends%s", words_checked, word_appends[words_checked]);
            end
            $error("word %0d: got %h, expected %h", words_checked, mc_data, word);
            errors++;
          end
        end
        words_checked++;
      end else begin
        current_run = 0;
      end
      if (word_sent) begin
        sent_pulses++;
      end
    end
    previous_stalled = mc_valid && !mc_ready && !link_reset;
    previous_data = mc_data;

    // Stalls
    if (stall_left > 0) begin
      stall_left--;
      mc_ready <= 1'b0;
    end else begin
      mc_ready <= ($urandom % 100) < ready_percent;
    end
  end

  // Staging monitors
  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(u_staging.complete_count) + 1 > max_queue) begin
        max_queue = int'(u_staging.complete_count) + 1;
      end
      if (int'(u_staging.fifo_used) > max_fifo) begin
        max_fifo = int'(u_staging.fifo_used);
      end
      if (staging_accept && u_staging.queue_full) begin
        accept_falls_queue++;
      end
      if (staging_accept && u_staging.fifo_full) begin
        accept_falls_fifo++;
      end
    end
  end

  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() >= 128 || u_staging.fifo_used != 0 || mc_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  initial begin
    int seed;
    int cycles;
    int throughput_run;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 40000;
    end
    void'($urandom(seed));
    $display("seed %0d, random phase %0d cycles", seed, cycles);

    empty_slot = '{default: '0};
    for (int i = 0; i < 5; i++) begin
      history[i] = empty_slot;
    end
    stream_bits = 0;
    traffic = QUIET;
    data_percent = 0;
    ready_percent = 100;
    in_reset = 1'b1;
    rst_n = 1'b0;
    link_reset = 1'b1;
    mc_ready = 1'b0;
    run_cycles(4);
    @(negedge clk);
    link_reset = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;

    // Directed appends with the link always ready
    ready_percent = 100;
    directed_appends();

    // Random mix with random link stalls
    traffic = MIX;
    data_percent = 80;
    ready_percent = 75;
    run_cycles(cycles / 2);

    // Largest slots back to back, link always ready: the queue threshold is reached
    traffic = LARGE;
    data_percent = 100;
    ready_percent = 100;
    run_cycles(3000);

    // Long refresh stalls: the SRAM FIFO fills and accept falls on free space
    traffic = MIX;
    data_percent = 90;
    ready_percent = 90;
    for (int i = 0; i < 4; i++) begin
      stall_left = 700 + $urandom % 900;
      run_cycles(2500);
    end

    // Throughput: fill the FIFO behind a stall, then read with mc_ready high
    traffic = SMALL;
    data_percent = 100;
    stall_left = 600;
    run_cycles(450);
    traffic = QUIET;
    run_cycles(200);
    ready_percent = 100;
    current_run = 0;
    longest_run = 0;
    run_cycles(600);
    throughput_run = longest_run;
    $display("throughput: %0d words back to back after the stall (FIFO held %0d)", throughput_run, max_fifo);
    if (throughput_run < 300) begin
      $error("link did not sustain one word a cycle: longest run %0d", throughput_run);
      errors++;
    end

    // Sustained small records with the link always ready: accept must stay high
    begin
      int falls_before;
      falls_before = accept_falls_queue + accept_falls_fifo;
      traffic = SMALL;
      data_percent = 100;
      ready_percent = 100;
      run_cycles(5000);
      if (accept_falls_queue + accept_falls_fifo != falls_before) begin
        $error("accept fell under sustained traffic of under one word a slot");
        errors++;
      end
    end

    // Random mix again
    traffic = MIX;
    data_percent = 70;
    ready_percent = 60;
    run_cycles(cycles / 2);

    // Stop with a pad and drain
    traffic = QUIET;
    run_cycles(30);
    pad_request = 1'b1;
    ready_percent = 100;
    drain(5000);
    run_cycles(20);

    if (expected.size() != 0) begin
      $error("%0d expected bits never came out of the link", expected.size());
      errors++;
    end
    if (sent_pulses != transfers) begin
      $error("word_sent pulsed %0d times for %0d transfers", sent_pulses, transfers);
      errors++;
    end
    if (full_chunks == 0 || accept_falls_queue == 0 || accept_falls_fifo == 0 || pads_at_boundary == 0
        || pads_at_127 == 0) begin
      $error("a case was not reached");
      errors++;
    end

    $display("words checked        %0d", words_checked);
    $display("263-bit chunks       %0d", full_chunks);
    $display("gap records          %0d", gaps);
    $display("pads                 %0d (at a boundary %0d, at bit 127 %0d, at bit 126 %0d)", pads_total,
             pads_at_boundary, pads_at_127, pads_at_126);
    $display("accept falls         %0d on the queue, %0d on the FIFO", accept_falls_queue, accept_falls_fifo);
    $display("largest queue        %0d words of 16, open one included", max_queue);
    $display("largest FIFO         %0d words of 512", max_fifo);
    if (errors == 0) begin
      $display("PASS scu_packer_staging_tb");
    end else begin
      $display("FAIL scu_packer_staging_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
