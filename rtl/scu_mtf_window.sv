// Move-to-front window of recent lane values, held in flops on one gated clock.
// Every lookup compares its value with all entries and updates the list in the
// same cycle, so the next lookup already sees the new order. The value goes to
// entry 0, the entries in front of the hit (or all of them on a miss) move down
// by one, and the one-hot hit vector is registered alongside.
module scu_mtf_window #(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    clear,
  input  logic                    lookup_valid,
`ifdef SCU_FAST
  input  logic [15:0]             lookup_value [(WINDOW_DEPTH + 15) / 16],
`else
  input  logic [15:0]             lookup_value,
`endif
  output logic [WINDOW_DEPTH-1:0] hit
);

  logic                    clk_window;
  logic [15:0]             entry [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] match;
  logic [WINDOW_DEPTH-1:0] shift;

  scu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lookup_valid | clear),
    .test_enable (test_enable),
    .clk_gated   (clk_window)
  );

  // Compare
  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
`ifdef SCU_FAST
      // Each group of 16 entries has its own copy of the value
      match[i] = entry[i] == lookup_value[i / 16];
`else
      match[i] = entry[i] == lookup_value;
`endif
    end
  end

  // Shift enables
  // Entry i takes entry i-1 unless the value was found below i. Each enable is
  // its own OR over the lower matches, so synthesis can build it as a tree.
  assign shift[0] = 1'b1;

  for (genvar i = 1; i < WINDOW_DEPTH; i++) begin : g_shift
    assign shift[i] = ~|match[i-1:0];
  end

  // Entries
  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        entry[i] <= 16'(i);
      end
    end else if (clear) begin
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        entry[i] <= 16'(i);
      end
    end else begin
`ifdef SCU_FAST
      entry[0] <= lookup_value[0];
`else
      entry[0] <= lookup_value;
`endif
      for (int i = 1; i < WINDOW_DEPTH; i++) begin
        if (shift[i]) begin
          entry[i] <= entry[i-1];
        end
      end
    end
  end

  // Hit vector
  always_ff @(posedge clk_window) begin
    hit <= match;
  end

  // Entries are distinct, so a lookup matches at most one of them. Only
  // lookups are checked, because a simulation that starts with the reset low
  // gives the entries no reset edge and no gated clock until the first sweep.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lookup_valid |-> $onehot0(match));
  /* verilator lint_on SYNCASYNCNET */

endmodule
