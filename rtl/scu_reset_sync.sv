// Capture-domain reset synchronizer with the link reset one stage ahead

module scu_reset_sync (
  input  logic clk,
  input  logic cap_rst_n,
  input  logic scan_mode,
  output logic link_reset,
  output logic rst_n
);

  // Assertion and release both pass through the stages, so the capture
  // domain sees a reset that is synchronous to clk in both directions.
  logic first_stage;
  logic second_stage;
  logic third_stage;

  always_ff @(posedge clk) begin
    first_stage <= cap_rst_n;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  // Scan bypass
  assign link_reset = scan_mode ? !cap_rst_n : !second_stage;
  assign rst_n = scan_mode ? cap_rst_n : third_stage;

endmodule
