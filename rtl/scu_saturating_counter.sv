// 32-bit saturating event counter for the status registers

module scu_saturating_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  // low_full is registered one increment ahead, so the upper half never waits
  // for a 16-bit carry from the lower half
  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;
  logic        saturated;

  assign count = {high, low};
  assign saturated = low_full && (high == 16'hFFFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= 16'd0;
      high <= 16'd0;
      low_full <= 1'b0;
    end else if (clear) begin
      low <= 16'd0;
      high <= 16'd0;
      low_full <= 1'b0;
    end else if (increment && !saturated) begin
      low <= low + 16'd1;
      low_full <= (low == 16'hFFFE);
      if (low_full) begin
        high <= high + 16'd1;
      end
    end
  end

endmodule
