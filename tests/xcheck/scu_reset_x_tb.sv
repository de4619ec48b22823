// Four-state check that no control output is unknown once the resets have acted

`timescale 1ns/1ps

module scu_reset_x_tb;

  logic         cap_clk = 1'b0;
  logic         cap_rst_n = 1'b1;
  logic         st_valid = 1'b0;
  logic         st_qualify = 1'b0;
  logic         st_trigger = 1'b0;
  logic [159:0] st_data = '0;
  logic [47:0]  ts_value = '0;
  logic         mc_valid;
  logic [127:0] mc_data;
  logic         mc_ready = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_out;

  dufftown_scu dut (.*);

  always #4.6295 cap_clk = ~cap_clk;
  always #10.0 hclk = ~hclk;

  int errors = 0;
  bit checking = 1'b0;
  int words = 0;

  // control outputs, sampled on their own clocks
  always @(posedge cap_clk) begin
    if (checking && $isunknown(mc_valid)) begin
      errors++;
      if (errors < 10) $display("unknown mc_valid at %0t", $time);
    end
    if (checking && (mc_valid === 1'b1) && $isunknown(mc_data)) begin
      errors++;
      if (errors < 10) $display("unknown mc_data with mc_valid at %0t", $time);
    end
    if (mc_valid === 1'b1) words++;
  end

  always @(posedge hclk) begin
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      errors++;
      if (errors < 10) $display("unknown AHB response at %0t", $time);
    end
  end

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge hclk);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    data = ahb_hrdata;
  endtask

  logic [31:0] value;

  initial begin
    // both resets at their minimum lengths
    #3;
    cap_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    cap_rst_n = 1'b1;
    repeat (4) @(posedge cap_clk);
    checking = 1'b1;

    // registers read back known
    bus_read(12'h000, value);
    if ($isunknown(value)) begin
      errors++;
      $display("unknown ID read");
    end
    bus_read(12'h00C, value);
    if ($isunknown(value)) begin
      errors++;
      $display("unknown STATUS read");
    end

    // The controller is not ready at first, so a valid flag that the reset
    // left unknown stays unknown here.
    repeat (20) @(posedge cap_clk);
    mc_ready = 1'b1;

    // a short capture
    bus_write(12'h008, 32'd3);
    bus_write(12'h004, 32'd1);
    do begin
      bus_read(12'h00C, value);
    end while (value[0] !== 1'b1);
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge cap_clk);
      st_valid = 1'b1;
      st_qualify = (cycle % 7) != 3;
      st_trigger = (cycle == 200);
      st_data = {5{32'(cycle / 3 * 32'h9E37_79B9)}};
      ts_value = 48'(cycle);
      mc_ready = (cycle % 11) != 0;
    end
    @(negedge cap_clk);
    st_valid = 1'b0;
    bus_write(12'h004, 32'd0);
    repeat (200) @(posedge cap_clk);
    bus_read(12'h010, value);
    if ($isunknown(value)) begin
      errors++;
      $display("unknown VECTOR_COUNT read");
    end

    if (words == 0) begin
      errors++;
      $display("no word came out");
    end
    if (errors == 0) $display("PASS scu_reset_x_tb, %0d words", words);
    else $display("FAIL scu_reset_x_tb, %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL scu_reset_x_tb, watchdog");
    $finish;
  end

endmodule
