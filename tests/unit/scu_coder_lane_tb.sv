// Coder lane against a behavioural model of its window and dictionary
module scu_coder_lane_tb;

  parameter int WINDOW_DEPTH = 48;
`ifdef SCU_FAST
  parameter bit OWN_INPUT_REGISTER = 1'b1;
`else
  localparam bit OWN_INPUT_REGISTER = 1'b0;
`endif

  localparam int INDEX_WIDTH = $clog2(WINDOW_DEPTH);
  localparam int CONFLICT_SETS = 4;
  localparam int CONFLICT_VALUES = 6;
  localparam int FILLER_VALUES = 160;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_enable = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_value = '0;
  logic        clear = 1'b0;
  logic        sweep = 1'b0;
  logic [7:0]  sweep_addr = '0;
  logic        out_valid;
  logic [1:0]  out_code;
  logic [15:0] out_payload;

  always #5 clk = ~clk;

  // Lane inputs
  // A lane with its own input register takes the value from the port register
  // a cycle ahead of its valid flag, as in the chip. The flag, the clear and
  // the sweep then pass a register of ours, so that the lane sees them in the
  // same order as without it.
  logic        lane_valid;
  logic        lane_clear;
  logic        lane_sweep;
  logic [7:0]  lane_sweep_addr;

  if (OWN_INPUT_REGISTER) begin : g_port_stage
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_valid <= 1'b0;
        lane_clear <= 1'b0;
        lane_sweep <= 1'b0;
        lane_sweep_addr <= '0;
      end else begin
        lane_valid <= in_valid;
        lane_clear <= clear;
        lane_sweep <= sweep;
        lane_sweep_addr <= sweep_addr;
      end
    end
  end else begin : g_slot_stage
    assign lane_valid = in_valid;
    assign lane_clear = clear;
    assign lane_sweep = sweep;
    assign lane_sweep_addr = sweep_addr;
  end

  scu_coder_lane #(
`ifdef SCU_FAST
    .WINDOW_DEPTH       (WINDOW_DEPTH),
    .OWN_INPUT_REGISTER (OWN_INPUT_REGISTER)
`else
    .WINDOW_DEPTH (WINDOW_DEPTH)
`endif
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (lane_valid),
    .in_value    (in_value),
    .clear       (lane_clear),
    .sweep       (lane_sweep),
    .sweep_addr  (lane_sweep_addr),
    .out_valid   (out_valid),
    .out_code    (out_code),
    .out_payload (out_payload)
  );

  // Model state
  logic [15:0] window [WINDOW_DEPTH];
  logic [15:0] way0 [256];
  logic [15:0] way1 [256];
  longint      last_write [256];
  longint      cycle = 0;

  logic [17:0] expected [$];
  logic [2:0]  valid_history = '0;

  // Stimulus pools
  logic [15:0] conflict_pool [CONFLICT_SETS][CONFLICT_VALUES];
  logic [7:0]  conflict_set [CONFLICT_SETS];
  logic [15:0] filler_pool [FILLER_VALUES];

  // Coverage
  int vectors = 0;
  int errors = 0;
  int code_count [4];
  int way1_hits = 0;
  int replacements = 0;
  int forwarded [4];
  int forwarded_hits [4];
  int back_to_back_misses = 0;
  int suppressed_reads = 0;

  function automatic logic [7:0] set_of(logic [15:0] value);
    return value[7:0] ^ value[15:8];
  endfunction

  function automatic void model_clear();
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      window[i] = 16'(i);
    end
  endfunction

  // One vector through the model, in order
  function automatic logic [17:0] model_code(logic [15:0] value);
    int          position = -1;
    int          distance;
    logic [7:0]  set;
    logic [17:0] result;

    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (window[i] == value) begin
        position = i;
      end
    end

    if (position >= 0) begin
      result = {(position == 0) ? 2'd0 : 2'd1, 16'(position)};
      for (int i = position; i > 0; i--) begin
        window[i] = window[i-1];
      end
      window[0] = value;
      return result;
    end

    for (int i = WINDOW_DEPTH - 1; i > 0; i--) begin
      window[i] = window[i-1];
    end
    window[0] = value;

    set = set_of(value);
    distance = int'(cycle - last_write[set]);
    if (distance >= 1 && distance <= 3) begin
      forwarded[distance]++;
    end

    if (way0[set] == value) begin
      result = {2'd2, 7'd0, 1'b0, set};
    end else if (way1[set] == value) begin
      result = {2'd2, 7'd0, 1'b1, set};
      way1_hits++;
    end else begin
      result = {2'd3, value};
      if (way0[set] != 16'd0 && way1[set] != 16'd0) begin
        replacements++;
      end
      if (distance >= 1 && distance <= 3) begin
        back_to_back_misses++;
      end
      if (distance == 3) begin
        suppressed_reads++;
      end
      way1[set] = way0[set];
      way0[set] = value;
      last_write[set] = cycle;
    end

    if (result[17:16] == 2'd2 && distance >= 1 && distance <= 3) begin
      forwarded_hits[distance]++;
    end
    return result;
  endfunction

  // Drive one cycle, optionally with a vector
  // Inputs change 1 ns after the edge, as from a register, to keep clear of
  // the simulator's ordering at the edge itself.
  task automatic drive(input logic valid, input logic [15:0] value);
    @(posedge clk);
    #1;
    cycle++;
    in_valid = valid;
    in_value = value;
    clear = 1'b0;
    sweep = 1'b0;
    if (valid) begin
      expected.push_back(model_code(value));
      vectors++;
    end
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      drive(1'b0, 16'($urandom));
    end
  endtask

  // Capture-start sweep with the window clear in its first cycle
  // Without the idle cycle at its end, the first vector follows the sweep's
  // last write (set 0xFF) at once, which is the closest that the lane allows.
  task automatic run_sweep(input bit idle_after = 1'b1);
    for (int address = 0; address < 256; address++) begin
      @(posedge clk);
      #1;
      cycle++;
      in_valid = 1'b0;
      clear = (address == 0);
      sweep = 1'b1;
      sweep_addr = 8'(address);
      way0[address] = '0;
      way1[address] = '0;
      // A sweep write enters the pipe two edges before a vector write-back does
      last_write[address] = cycle - 2;
    end
    model_clear();
    if (idle_after) begin
      drive(1'b0, 16'($urandom));
    end
  endtask

  function automatic logic [15:0] in_set(logic [7:0] set);
    logic [7:0] high;
    high = 8'($urandom);
    return {high, high ^ set};
  endfunction

  function automatic logic [15:0] pick_value();
    int choice;
    int group;
    choice = $urandom_range(99);
    if (choice < 25) begin
      return window[($urandom_range(1) == 1) ? $urandom_range(3) : $urandom_range(WINDOW_DEPTH - 1)];
    end else if (choice < 40) begin
      return in_set(conflict_set[$urandom_range(CONFLICT_SETS - 1)]);
    end else if (choice < 50) begin
      return 16'($urandom);
    end else if (choice < 75) begin
      group = $urandom_range(CONFLICT_SETS - 1);
      return conflict_pool[group][$urandom_range(CONFLICT_VALUES - 1)];
    end else begin
      return filler_pool[$urandom_range(FILLER_VALUES - 1)];
    end
  endfunction

  function automatic bit in_window(logic [15:0] value);
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      if (window[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A literal into a set, then a probe of a value that the set held, one to
  // three cycles later so that its result depends on forwarding
  task automatic forwarding_pair();
    logic [15:0] value;
    logic [7:0]  set;
    int          distance;
    int          start;
    start = $urandom_range(FILLER_VALUES - 1);
    for (int i = 0; i < FILLER_VALUES; i++) begin
      value = filler_pool[(start + i) % FILLER_VALUES];
      set = set_of(value);
      if (!in_window(value) && (way0[set] == value || way1[set] == value)) begin
        drive(1'b1, in_set(set));
        distance = $urandom_range(1, 3);
        for (int gap = 1; gap < distance; gap++) begin
          if ($urandom_range(1) == 1) begin
            drive(1'b0, 16'($urandom));
          end else begin
            drive(1'b1, window[$urandom_range(3)]);
          end
        end
        drive(1'b1, value);
        return;
      end
    end
  endtask

  // Traffic in bursts, some back to back and some with gaps
  task automatic traffic(input int count);
    int sent = 0;
    int density;
    while (sent < count) begin
      density = ($urandom_range(1) == 1) ? 100 : $urandom_range(40, 90);
      for (int i = 0; i < 64 && sent < count; i++) begin
        if ($urandom_range(99) < 3) begin
          forwarding_pair();
        end else if ($urandom_range(99) < density) begin
          drive(1'b1, pick_value());
          sent++;
        end else begin
          drive(1'b0, 16'($urandom));
        end
      end
    end
  endtask

  // Directed cases
  // The sets are chosen apart from the flush sets, and every case ends with
  // an empty write-back pipe and a compare of the whole array with the model.
  localparam logic [7:0] SET_X = 8'h5A;
  localparam logic [7:0] SET_Y = 8'hA5;
  localparam logic [7:0] SET_Z = 8'h3C;
  localparam logic [7:0] FLUSH_SET = 8'hC0;

  int directed_cases = 0;
  int directed_failures = 0;

  function automatic logic [15:0] fresh(logic [7:0] set);
    logic [15:0] value;
    value = in_set(set);
    while (value == 16'd0 || in_window(value) || value == way0[set] || value == way1[set]) begin
      value = in_set(set);
    end
    return value;
  endfunction

  function automatic logic [17:0] literal(logic [15:0] value);
    return {2'd3, value};
  endfunction

  function automatic logic [17:0] way_hit(logic [15:0] value, logic way);
    return {2'd2, 7'd0, way, set_of(value)};
  endfunction

  // A vector whose code the case depends on, so the model must agree
  task automatic drive_as(input logic [15:0] value, input logic [17:0] intended);
    drive(1'b1, value);
    if (expected[$] !== intended) begin
      $display("ERROR cycle %0d: the model codes %h as %h where the case needs %h", cycle, value, expected[$], intended);
      errors++;
    end
  endtask

  task automatic drive_literal(output logic [15:0] value, input logic [7:0] set);
    value = fresh(set);
    drive_as(value, literal(value));
  endtask

  // Way 0 of the set holds p and way 1 holds q
  task automatic fill_set(input logic [7:0] set, output logic [15:0] p, output logic [15:0] q);
    drive_literal(q, set);
    drive_literal(p, set);
  endtask

  // Every value coded so far leaves the window, and the pipe empties
  task automatic flush_window();
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      drive(1'b1, fresh(FLUSH_SET + 8'(i % 4)));
    end
    idle(4);
  endtask

  task automatic check_dictionary(input string name);
    logic [31:0] word;
    idle(8);
    for (int set = 0; set < 256; set++) begin
      word = dut.u_dictionary.u_sram.u_macro.mem[set];
      if (word !== {way1[set], way0[set]}) begin
        $display("ERROR %s: set %02h holds %h, expected %h", name, set, word, {way1[set], way0[set]});
        errors++;
      end
    end
  endtask

  task automatic case_end(input string name, input int errors_before);
    check_dictionary(name);
    directed_cases++;
    if (errors == errors_before) begin
      $display("case %s: pass", name);
    end else begin
      $display("case %s: FAIL, %0d errors", name, errors - errors_before);
      directed_failures++;
    end
  endtask

  // Sets X and Y hold p, q and py, qy, and none of them is in the window
  task automatic case_start(output int errors_before, output logic [15:0] p, output logic [15:0] q,
                            output logic [15:0] py, output logic [15:0] qy);
    errors_before = errors;
    fill_set(SET_X, p, q);
    fill_set(SET_Y, py, qy);
    flush_window();
    if (in_window(p) || in_window(q) || in_window(py) || in_window(qy)) begin
      $display("ERROR cycle %0d: a prepared value is still in the window", cycle);
      errors++;
    end
  endtask

  task automatic forwarding_cases();
    int          start_errors;
    logic [15:0] p;
    logic [15:0] q;
    logic [15:0] py;
    logic [15:0] qy;
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] c;
    logic [15:0] d;

    // Misses of one set in consecutive cycles, each on the word of the one before
    case_start(start_errors, p, q, py, qy);
    drive_literal(a, SET_X);
    drive_literal(b, SET_X);
    drive_literal(c, SET_X);
    case_end("three misses of one set", start_errors);

    case_start(start_errors, p, q, py, qy);
    drive_literal(a, SET_X);
    drive_literal(b, SET_X);
    drive_literal(c, SET_X);
    drive_as(p, literal(p));
    case_end("three misses of one set, then its old way 0", start_errors);

    case_start(start_errors, p, q, py, qy);
    drive_literal(a, SET_X);
    drive_literal(b, SET_X);
    drive_literal(c, SET_X);
    drive_literal(d, SET_X);
    case_end("four misses of one set", start_errors);

    // The word in write-back stage 0 holds the old way 0 in way 1
    case_start(start_errors, p, q, py, qy);
    drive_literal(a, SET_X);
    drive_as(p, way_hit(p, 1'b1));
    drive_as(q, literal(q));
    case_end("hit on way 1 of the word in stage 0", start_errors);

    // Two and three cycles after the miss, with misses of other sets between
    case_start(start_errors, p, q, py, qy);
    drive_literal(a, SET_X);
    drive_literal(b, SET_Y);
    drive_as(p, way_hit(p, 1'b1));
    case_end("same set two cycles after a miss, way 1 hit", start_errors);

    case_start(start_errors, p, q, py, qy);
    drive_literal(a, SET_X);
    drive_literal(b, SET_Y);
    drive_as(q, literal(q));
    case_end("same set two cycles after a miss, old way 1 gone", start_errors);

    case_start(start_errors, p, q, py, qy);
    drive_literal(a, SET_X);
    drive_literal(b, SET_Y);
    drive_literal(c, SET_Z);
    drive_as(p, way_hit(p, 1'b1));
    case_end("same set three cycles after a miss, way 1 hit", start_errors);

    case_start(start_errors, p, q, py, qy);
    drive_literal(a, SET_X);
    drive_literal(b, SET_Y);
    drive_literal(c, SET_Z);
    drive_as(q, literal(q));
    case_end("same set three cycles after a miss, old way 1 gone", start_errors);

    // Stages 1 and 2 both hold the set, and only the younger one is right
    case_start(start_errors, p, q, py, qy);
    drive_literal(a, SET_X);
    drive_literal(b, SET_X);
    drive_literal(c, SET_Y);
    drive_as(p, literal(p));
    case_end("two misses of one set, another set, then its old way 0", start_errors);

    // Slots that write nothing but hash to the set of a write in flight. The
    // empty slots carry values of that set, q among them, so a stage taken
    // without its valid flag would turn the last lookup into a hit.
    case_start(start_errors, p, q, py, qy);
    drive_literal(a, SET_X);
    drive(1'b0, q);
    drive_as(q, literal(q));
    case_end("empty slot of the same set between, old way 1 gone", start_errors);

    case_start(start_errors, p, q, py, qy);
    drive_literal(a, SET_X);
    drive(1'b0, fresh(SET_X));
    drive_as(p, way_hit(p, 1'b1));
    case_end("empty slot of the same set between, way 1 hit", start_errors);

    case_start(start_errors, p, q, py, qy);
    drive_literal(a, SET_X);
    drive(1'b0, q);
    drive(1'b0, fresh(SET_X));
    drive_as(q, literal(q));
    case_end("two empty slots of the same set between, old way 1 gone", start_errors);

    // A window hit carries way 0 of the word it was compared with, which a
    // miss right behind it must not take for the set's way 0
    case_start(start_errors, p, q, py, qy);
    drive_literal(a, SET_X);
    drive_literal(b, SET_X);
    drive_as(a, {2'd1, 16'd1});
    drive_literal(c, SET_X);
    case_end("window hit of the same set between two misses", start_errors);
  endtask

  // The sweep's last writes are still in the pipe for the first lookups. The
  // read port last read set 0xFF with its old contents, so a lookup that
  // misses the cleared word finds them.
  task automatic sweep_cases(input bit idle_after, input string name);
    int          start_errors;
    logic [15:0] old0 [3];
    logic [15:0] old1 [3];
    logic [15:0] value;

    start_errors = errors;
    for (int i = 2; i >= 0; i--) begin
      fill_set(8'hFF - 8'(i), old0[i], old1[i]);
    end
    idle(4);
    drive_as(old0[0], 18'd0);
    idle(4);
    run_sweep(idle_after);
    for (int i = 0; i < 3; i++) begin
      drive_as(old0[i], literal(old0[i]));
    end
    drive_as(old1[0], literal(old1[0]));
    value = fresh(8'hFF);
    drive_as(value, literal(value));
    case_end(name, start_errors);
  endtask

  // Output check, a fixed three cycles after the input
  always @(negedge clk) begin
    if (rst_n) begin
      if (out_valid !== valid_history[2]) begin
        $display("ERROR cycle %0d: out_valid %b, expected %b", cycle, out_valid, valid_history[2]);
        errors++;
      end
      if (out_valid) begin
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: output with no vector pending", cycle);
          errors++;
        end else if ({out_code, out_payload} !== expected[0]) begin
          $display("ERROR cycle %0d: code %0d payload %h, expected code %0d payload %h",
                 cycle, out_code, out_payload, expected[0][17:16], expected[0][15:0]);
          errors++;
          void'(expected.pop_front());
        end else begin
          code_count[out_code]++;
          void'(expected.pop_front());
        end
      end
      valid_history <= {valid_history[1:0], lane_valid};
    end else begin
      valid_history <= '0;
    end
  end

  initial begin
    int seed;
    logic [15:0] victim;
    string setting;

    setting = $sformatf("depth %0d", WINDOW_DEPTH);
    if (OWN_INPUT_REGISTER) begin
      setting = {setting, ", own input register"};
    end

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    for (int set = 0; set < 256; set++) begin
      last_write[set] = -100;
    end
    for (int group = 0; group < CONFLICT_SETS; group++) begin
      conflict_set[group] = 8'($urandom);
      for (int i = 0; i < CONFLICT_VALUES; i++) begin
        conflict_pool[group][i] = in_set(conflict_set[group]);
      end
    end
    for (int i = 0; i < FILLER_VALUES; i++) begin
      filler_pool[i] = 16'($urandom);
    end

    // Reset, then window hits on the reset values alone
    // The reset starts high so that its fall is an event for the flops.
    model_clear();
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int i = 0; i < 40; i++) begin
      drive(1'b1, 16'($urandom_range(WINDOW_DEPTH - 1)));
    end
    idle(6);
    expected.delete();

    run_sweep();
    forwarding_cases();
    sweep_cases(1'b0, "first lookups right after a sweep");
    sweep_cases(1'b1, "first lookups one cycle after a sweep");
    traffic(20000);

    // A set written just before a sweep must read as cleared right after it
    victim = in_set(8'd255);
    drive(1'b1, victim);
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      drive(1'b1, in_set(8'd7));
    end
    idle(4);
    run_sweep();
    drive(1'b1, victim);
    drive(1'b1, 16'd300);
    drive(1'b1, 16'd0);
    traffic(20000);

    // Reset in mid-traffic, then a new capture
    // Vectors in flight are lost and the window returns to its reset values.
    traffic(300);
    drive(1'b1, pick_value());
    #1 rst_n = 1'b0;
    in_valid = 1'b0;
    expected.delete();
    model_clear();
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int i = 0; i < 40; i++) begin
      drive(1'b1, 16'($urandom_range(WINDOW_DEPTH - 1)));
    end
    idle(4);
    run_sweep();
    traffic(20000);
    check_dictionary("end of traffic");

    $display("directed cases %0d, failed %0d", directed_cases, directed_failures);
    $display("vectors %0d, codes %0d %0d %0d %0d, way 1 hits %0d, replacements %0d",
             vectors, code_count[0], code_count[1], code_count[2], code_count[3],
             way1_hits, replacements);
    $display("forwarded probes at distance 1/2/3: %0d %0d %0d, of them dictionary hits %0d %0d %0d",
             forwarded[1], forwarded[2], forwarded[3],
             forwarded_hits[1], forwarded_hits[2], forwarded_hits[3]);
    $display("back-to-back same-set misses %0d, reads dropped for a write %0d",
             back_to_back_misses, suppressed_reads);

    if (expected.size() != 0) begin
      $display("ERROR %0d vectors without output", expected.size());
      errors++;
    end
    if (code_count[0] == 0 || code_count[1] == 0 || code_count[2] == 0 || code_count[3] == 0
        || way1_hits == 0 || replacements == 0 || back_to_back_misses == 0 || suppressed_reads == 0
        || forwarded_hits[1] == 0 || forwarded_hits[2] == 0 || forwarded_hits[3] == 0) begin
      $display("ERROR a case was not covered");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS %s", setting);
    end else begin
      $error("FAIL %s, %0d errors", setting, errors);
    end
    $finish;
  end

endmodule
