// Bursts of large records against the throughput requirement
//
// The requirements take one vector a cycle, sustained while records average
// at most one 128-bit word. This bench drives kept vectors one a cycle with
// mc_ready at 1 (after an optional stall that leaves words in the SRAMs),
// MARKER_INTERVAL at 0 and no trigger, and reads VECTOR_COUNT and DROP_COUNT
// once the capture is idle. Two kinds of vector set the record size:
//
//   literal  every 16-bit group takes a value never seen in the capture, so
//            every lane codes a literal: a data record of 184 bits
//   short    one group takes a new value and the other nine repeat the
//            vector before: a data record of 40 bits
//
// It prints a FIGURE line for each measured figure, a MISS line for each
// pattern that averages at most one word a record and still loses vectors,
// and ends with BURST CHECK PASSED or BURST CHECK FAILED. Anything that is
// not a measured drop (a register that reads X, a capture that does not
// start or stop, drops in a pattern within the stated burst limit) is an
// ERROR and ends the run with $fatal.
module scu_burst_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [11:0] AddressCtrl = 12'h004;
  localparam bit [11:0] AddressStatus = 12'h00C;
  localparam bit [11:0] AddressVectors = 12'h010;
  localparam bit [11:0] AddressDrops = 12'h014;
  localparam bit [11:0] AddressWords = 12'h018;

  localparam real HclkPeriod = 20.0;
  localparam real DriveDelay = 1.0;

  // Record sizes of the two kinds of vector, from the interface's record
  // formats
  localparam int LiteralBits = 184;
  localparam int ShortBits = 40;

  // The burst limit that the interface states: all-literal vectors in a row
  // that are coded before the first drop, from an empty queue at a word
  // boundary and from any fill of the open word, and the longest all-literal
  // burst that loses nothing when 40-bit records follow it at one a cycle,
  // from a word boundary and from any fill of the open word
  localparam int StatedLiteralRun = 20;
  localparam int StatedLiteralRunAnyFill = 18;
  localparam int StatedAbsorbedBoundary = 11;
  localparam int StatedAbsorbedAnyFill = 9;

  logic         cap_clk = 1'b0;
  logic         cap_rst_n = 1'b0;
  logic         st_valid = 1'b0;
  logic         st_qualify = 1'b0;
  logic         st_trigger = 1'b0;
  logic [159:0] st_data = '0;
  logic [47:0]  ts_value = '0;
  logic         mc_valid;
  logic [127:0] mc_data;
  logic         mc_ready = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [15:0]  scan_out;

  dufftown_scu dut (
    .cap_clk       (cap_clk),
    .cap_rst_n     (cap_rst_n),
    .st_valid      (st_valid),
    .st_qualify    (st_qualify),
    .st_trigger    (st_trigger),
    .st_data       (st_data),
    .ts_value      (ts_value),
    .mc_valid      (mc_valid),
    .mc_data       (mc_data),
    .mc_ready      (mc_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  real cap_period = 9.259;
  int  misses = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", cap_period));
    forever #(cap_period / 2.0) cap_clk = ~cap_clk;
  end

  initial begin
    #3.3;
    forever #(HclkPeriod / 2.0) hclk = ~hclk;
  end

  task automatic error(string text);
    $display("ERROR %s", text);
    $display("BURST CHECK FAILED");
    $fatal(1, text);
  endtask

  // AHB-Lite: one transfer, address phase then data phase
  task automatic reg_access(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata);
    @(posedge hclk);
    #(DriveDelay);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    #(DriveDelay);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    @(negedge hclk);
    rdata = ahb_hrdata;
    if (!write && $isunknown(ahb_hrdata))
      error($sformatf("register %h reads %h", address, ahb_hrdata));
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  // STATUS bit 0 ACTIVE, bit 1 BUSY
  task automatic wait_status(bit [1:0] wanted, string what);
    bit [31:0] status;
    for (int i = 0; i < 400; i++) begin
      reg_read(AddressStatus, status);
      if (status[1:0] == wanted)
        return;
    end
    error($sformatf("STATUS never showed %s", what));
  endtask

  // kept vectors, one a cycle
  logic [15:0] next_value [10];
  logic [159:0] last_vector;
  int shift_lane = 0;

  function automatic logic [15:0] fresh(int lane);
    fresh = next_value[lane];
    next_value[lane] = next_value[lane] + 16'd1;
  endfunction

  task automatic drive(logic [159:0] vector);
    @(posedge cap_clk);
    #(DriveDelay);
    st_valid = 1'b1;
    st_qualify = 1'b1;
    st_trigger = 1'b0;
    st_data = vector;
    ts_value = ts_value + 48'd1;
    last_vector = vector;
  endtask

  task automatic literal_vector();
    logic [159:0] vector;
    for (int lane = 0; lane < 10; lane++)
      vector[16 * lane +: 16] = fresh(lane);
    drive(vector);
  endtask

  task automatic short_vector();
    logic [159:0] vector;
    vector = last_vector;
    vector[16 * shift_lane +: 16] = fresh(shift_lane);
    shift_lane = (shift_lane + 1) % 10;
    drive(vector);
  endtask

  task automatic gap_cycle();
    @(posedge cap_clk);
    #(DriveDelay);
    st_valid = 1'b0;
    st_qualify = 1'b0;
  endtask

  task automatic idle_cycles(int cycles);
    repeat (cycles)
      gap_cycle();
  endtask

  // Starts a capture. With stalled_words > 0 (a multiple of 23) the link is
  // held off while literal vectors, one every other cycle, leave that many
  // words in staging (the SRAMs, the link buffer and the output register);
  // then mc_ready returns to 1 as the pattern starts.
  int taken_before;

  task automatic start_capture(int stalled_words);
    bit [31:0] drops;
    bit [31:0] taken;
    for (int lane = 0; lane < 10; lane++)
      next_value[lane] = 16'h0100 + 16'(lane * 16'h1000);
    last_vector = '0;
    shift_lane = 0;
    reg_write(AddressCtrl, 32'h1);
    wait_status(2'b01, "ACTIVE alone after the sweep");
    taken_before = 0;
    if (stalled_words > 0) begin
      int vectors;
      // 16 literal records fill 23 words exactly, so the stream stands at a
      // word boundary when the pattern starts
      if (stalled_words % 23 != 0)
        error($sformatf("a stall of %0d words is not a multiple of 23", stalled_words));
      vectors = 16 * (stalled_words / 23);
      @(posedge cap_clk);
      #(DriveDelay);
      mc_ready = 1'b0;
      repeat (vectors) begin
        literal_vector();
        gap_cycle();
      end
      // the counts' copies lag by up to two transfer rounds
      idle_cycles(200);
      reg_read(AddressVectors, taken);
      reg_read(AddressDrops, drops);
      if (taken != vectors || drops != 0)
        error($sformatf("stall of %0d words: %0d taken and %0d dropped of %0d", stalled_words, taken, drops, vectors));
      taken_before = vectors;
    end
    @(posedge cap_clk);
    #(DriveDelay);
    mc_ready = 1'b1;
  endtask

  // Ends the capture and returns what the pattern's vectors gave
  task automatic finish_capture(output int taken, output int dropped);
    bit [31:0] vectors;
    bit [31:0] drops;
    idle_cycles(1200);
    reg_read(AddressVectors, vectors);
    reg_read(AddressDrops, drops);
    taken = int'(vectors) - taken_before;
    dropped = int'(drops);
    reg_write(AddressCtrl, 32'h0);
    wait_status(2'b00, "idle after the stop");
    idle_cycles(600);
  endtask

  // short vectors that set the open word's fill, then literal vectors in a
  // row, then short ones
  task automatic burst(int prefix, int literals, int shorts, int stalled_words, output int taken, output int dropped);
    start_capture(stalled_words);
    repeat (prefix)
      short_vector();
    repeat (literals)
      literal_vector();
    repeat (shorts)
      short_vector();
    gap_cycle();
    finish_capture(taken, dropped);
    taken = taken - prefix;
  endtask

  // A period of literal vectors and then short ones, repeated
  task automatic periods(int literals, int shorts, int count, int stalled_words, output int taken, output int dropped);
    start_capture(stalled_words);
    repeat (count) begin
      repeat (literals)
        literal_vector();
      repeat (shorts)
        short_vector();
    end
    gap_cycle();
    finish_capture(taken, dropped);
  endtask

  // The longest burst that loses nothing
  task automatic longest(int prefix, int shorts, int stalled_words, int from, int to, output int best);
    int taken;
    int dropped;
    best = -1;
    for (int n = from; n <= to; n++) begin
      burst(prefix, n, shorts, stalled_words, taken, dropped);
      $display("burst of %0d literal vectors after %0d short, %0d short after, %0d words stalled: %0d taken, %0d dropped",
               n, prefix, shorts, stalled_words, taken, dropped);
      if (taken + dropped != n + shorts)
        error($sformatf("%0d vectors sent, %0d taken and %0d dropped", n + shorts, taken, dropped));
      if (dropped == 0)
        best = n;
      else
        break;
    end
    if (best < from || best == to)
      error($sformatf("the longest burst without a drop is outside %0d to %0d", from, to));
  endtask

  task automatic figure(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // A pattern whose records average at most one word; the requirement takes
  // every vector of it
  task automatic sustained(string name, int literals, int shorts, int count, int stalled_words, bit within_limit);
    int taken;
    int dropped;
    int average;
    int sent;
    sent = (literals + shorts) * count;
    average = (literals * LiteralBits + shorts * ShortBits) / (literals + shorts);
    periods(literals, shorts, count, stalled_words, taken, dropped);
    $display("%s: %0d literal then %0d short, %0d times, records of %0d bits on average, %0d words stalled: %0d taken, %0d dropped",
             name, literals, shorts, count, average, stalled_words, taken, dropped);
    if (taken + dropped != sent)
      error($sformatf("%s: %0d vectors sent, %0d taken and %0d dropped", name, sent, taken, dropped));
    figure({name, "_dropped"}, dropped);
    if (dropped != 0) begin
      if (within_limit)
        error($sformatf("%s: the burst is within the stated limit and still loses %0d vectors", name, dropped));
      $display("MISS bursts %s: %0d of %0d vectors dropped (%0d%%) although records average %0d bits",
               name, dropped, sent, (100 * dropped + sent / 2) / sent, average);
      misses++;
    end
  endtask

  initial begin
    int run_empty;
    int run_stalled;
    int run_full;
    int fill_run;
    int worst_run;
    int absorbed;
    int fill_absorbed;
    int worst_absorbed;

    repeat (5)
      @(posedge hclk);
    #(DriveDelay);
    hresetn = 1'b1;
    cap_rst_n = 1'b1;
    repeat (20)
      @(posedge hclk);

    // an all-literal run with nothing behind it: coded before the first
    // drop, from a word boundary with staging empty and behind 299 and 460
    // stalled words, and from each open-word fill that j short records leave
    longest(0, 0, 0, StatedLiteralRun - 3, StatedLiteralRun + 6, run_empty);
    figure("literal_run_empty", run_empty);
    longest(0, 0, 299, StatedLiteralRun - 3, StatedLiteralRun + 6, run_stalled);
    figure("literal_run_299_words", run_stalled);
    longest(0, 0, 460, StatedLiteralRun - 3, StatedLiteralRun + 6, run_full);
    figure("literal_run_460_words", run_full);
    worst_run = run_empty;
    for (int j = 1; j < 16; j++) begin
      longest(j, 0, 0, 14, 26, fill_run);
      $display("open word %0d bits full: %0d literal vectors coded before the first drop", (ShortBits * j) % 128, fill_run);
      if (fill_run < worst_run)
        worst_run = fill_run;
    end
    figure("literal_run_any_fill", worst_run);

    // an all-literal burst with short records behind it at one a cycle,
    // from each open-word fill that j short records leave (40 j bits
    // modulo 128: every multiple of 8 up to 120)
    worst_absorbed = 1000;
    for (int j = 0; j < 16; j++) begin
      longest(j, 200, 0, 6, 16, fill_absorbed);
      $display("open word %0d bits full: %0d literal vectors absorbed", (ShortBits * j) % 128, fill_absorbed);
      if (j == 0)
        absorbed = fill_absorbed;
      if (fill_absorbed < worst_absorbed)
        worst_absorbed = fill_absorbed;
    end
    figure("literal_burst_absorbed_word_boundary", absorbed);
    figure("literal_burst_absorbed_any_fill", worst_absorbed);

    if (run_empty != StatedLiteralRun || run_stalled != StatedLiteralRun || run_full != StatedLiteralRun)
      error($sformatf("coded before the first drop: %0d from empty, %0d with 299 words, %0d with 460, the interface states %0d",
                      run_empty, run_stalled, run_full, StatedLiteralRun));
    if (worst_run != StatedLiteralRunAnyFill)
      error($sformatf("coded before the first drop from any fill: %0d, the interface states %0d",
                      worst_run, StatedLiteralRunAnyFill));
    if (absorbed != StatedAbsorbedBoundary || worst_absorbed != StatedAbsorbedAnyFill)
      error($sformatf("longest absorbed burst %0d from a word boundary and %0d from any fill, the interface states %0d and %0d",
                      absorbed, worst_absorbed, StatedAbsorbedBoundary, StatedAbsorbedAnyFill));

    // bursts within the stated limit, repeated: every vector must be taken
    sustained("limit_empty", worst_absorbed, 64 - worst_absorbed, 20, 0, 1'b1);
    sustained("limit_299_words", worst_absorbed, 64 - worst_absorbed, 20, 299, 1'b1);

    // 24 literal and 40 short, 94 bits on average, from empty and behind 299
    // stalled words
    sustained("period_24_40_empty", 24, 40, 20, 0, 1'b0);
    sustained("period_24_40_299_words", 24, 40, 20, 299, 1'b0);

    // one burst of 24 literal vectors in a period of 256, 53 bits on
    // average
    sustained("period_24_232", 24, 232, 5, 0, 1'b0);

    if (misses != 0)
      $display("BURST CHECK FAILED");
    else
      $display("BURST CHECK PASSED");
    $finish;
  end

  // a run that hangs ends as a failure
  initial begin
    #20ms;
    error("watchdog: the run did not end");
  end
endmodule
