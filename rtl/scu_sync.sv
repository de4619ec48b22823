// Two-flop synchronizer for a single-bit level

module scu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The stages have no reset. They keep sampling while the receiving domain is
  // in reset, so q is already exact when that reset ends.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
