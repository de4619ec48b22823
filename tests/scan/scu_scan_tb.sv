// Scan shift through every chain of the stitched netlist

`timescale 1ns/1ps

module scu_scan_tb;

  localparam int CHAINS = 16;
  localparam int CYCLES = 3000;
  localparam int LONGEST = 2500;

  logic         cap_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         mc_valid;
  logic [127:0] mc_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // Functional inputs rest, and the resets stay released so every flop shifts
  dufftown_scu dut (
    .cap_clk       (cap_clk),
    .cap_rst_n     (1'b1),
    .st_valid      (1'b0),
    .st_qualify    (1'b0),
    .st_trigger    (1'b0),
    .st_data       (160'd0),
    .ts_value      (48'd0),
    .mc_valid      (mc_valid),
    .mc_data       (mc_data),
    .mc_ready      (1'b0),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_mode     (scan_mode),
    .scan_out      (scan_out)
  );

  // Both clocks at 25 MHz in shift
  always #20 cap_clk = ~cap_clk;
  always #20 hclk = ~hclk;

  logic [15:0] sent [CYCLES];
  logic [15:0] seen [CYCLES];

  initial begin
    int errors;
    int total;
    errors = 0;
    total = 0;

    // shift a random pattern and record what comes out
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge cap_clk);
      seen[cycle] = scan_out;
      scan_in = 16'($urandom);
      sent[cycle] = scan_in;
    end

    // each chain's output must be its input, delayed by its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = 0;
      for (int delay = 1; delay < LONGEST && length == 0; delay++) begin
        bit same;
        same = 1'b1;
        for (int cycle = delay + 1; cycle < CYCLES && same; cycle++) begin
          if (seen[cycle][chain] !== sent[cycle - delay][chain]) same = 1'b0;
        end
        if (same) length = delay;
      end
      if (length == 0) begin
        errors++;
        $display("chain %0d: output never matches its input", chain);
      end else begin
        $display("chain %0d: %0d flops", chain, length);
        total += length;
      end
    end

    $display("CHAIN FLOPS %0d", total);
    if (errors == 0) $display("PASS scu_scan_tb");
    else $display("FAIL scu_scan_tb, %0d chains broken", errors);
    $finish;
  end

endmodule
