// Coder lane for one 16-bit group of the coded vector.
// A value is looked up in the move-to-front window at E2 and, in parallel, its
// dictionary set is read. At E4 the lane gives the window index if the window
// hit, else the dictionary way if the set holds the value, else the literal,
// which is then written into the set.
module scu_coder_lane #(
`ifdef SCU_FAST
  parameter int WINDOW_DEPTH = 64,
  parameter bit OWN_INPUT_REGISTER = 1'b0
`else
  parameter int WINDOW_DEPTH = 64
`endif
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [15:0] in_value,
  input  logic        clear,
  input  logic        sweep,
  input  logic [7:0]  sweep_addr,
  output logic        out_valid,
  output logic [1:0]  out_code,
  output logic [15:0] out_payload
);

  localparam int INDEX_WIDTH = $clog2(WINDOW_DEPTH);

  localparam logic [1:0] CODE_LAST = 2'd0;
  localparam logic [1:0] CODE_WINDOW = 2'd1;
  localparam logic [1:0] CODE_DICTIONARY = 2'd2;
  localparam logic [1:0] CODE_LITERAL = 2'd3;

  logic                    valid_e2;
  logic [15:0]             value_e2;
  logic [WINDOW_DEPTH-1:0] hit_e2;
  logic [INDEX_WIDTH-1:0]  position;

  logic                    valid_e3;
  logic [15:0]             value_e3;
  logic                    window_hit_e3;
  logic [INDEX_WIDTH-1:0]  position_e3;

  logic [7:0]              set_e3;
  logic                    dictionary_hit;
  logic                    dictionary_way;
`ifdef SCU_FAST

  // Lane input register, E1
  // In the chip in_value is the qualifier's port register (E0), and every lane
  // registers it here, once for each 16 window entries and once for the
  // dictionary. No flop then drives more than 16 comparators, and the long
  // wire from the qualifier ends at a flop. A lane tested on its own keeps
  // OWN_INPUT_REGISTER at 0 and takes the slot's value (E1) straight through.
  localparam int WINDOW_GROUPS = (WINDOW_DEPTH + 15) / 16;

  logic [15:0] lane_value_q_window [WINDOW_GROUPS];
  logic [15:0] lane_value_q_dictionary;

  if (OWN_INPUT_REGISTER) begin : g_input_register
    always_ff @(posedge clk) begin
      for (int group = 0; group < WINDOW_GROUPS; group++) begin
        lane_value_q_window[group] <= in_value;
      end
      lane_value_q_dictionary <= in_value;
    end
  end else begin : g_input_wires
    always_comb begin
      for (int group = 0; group < WINDOW_GROUPS; group++) begin
        lane_value_q_window[group] = in_value;
      end
      lane_value_q_dictionary = in_value;
    end
  end
`endif

  // Window, E2
  scu_mtf_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .clear        (clear),
    .lookup_valid (in_valid),
`ifdef SCU_FAST
    .lookup_value (lane_value_q_window),
`else
    .lookup_value (in_value),
`endif
    .hit          (hit_e2)
  );

  // Dictionary, read at E2, compared at E3, written back at E4
  scu_dictionary u_dictionary (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep        (sweep),
    .sweep_addr   (sweep_addr),
    .lookup_valid (in_valid),
`ifdef SCU_FAST
    .lookup_value (lane_value_q_dictionary),
`else
    .lookup_value (in_value),
`endif
    .probe_value  (value_e3),
    .insert       (valid_e3 & ~window_hit_e3),
    .probe_set    (set_e3),
    .hit          (dictionary_hit),
    .hit_way      (dictionary_way)
  );

  // Stage registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
    end else begin
      valid_e2 <= in_valid;
      valid_e3 <= valid_e2;
    end
  end

  always_ff @(posedge clk) begin
`ifdef SCU_FAST
    value_e2 <= lane_value_q_dictionary;
`else
    value_e2 <= in_value;
`endif
    value_e3 <= value_e2;
  end

  // Hit position, E3
  always_comb begin
    position = '0;
    for (int i = 1; i < WINDOW_DEPTH; i++) begin
      if (hit_e2[i]) begin
        position = position | INDEX_WIDTH'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    window_hit_e3 <= |hit_e2;
    position_e3 <= position;
  end

  // Code and payload, E4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_e3;
    end
  end

  always_ff @(posedge clk) begin
    if (window_hit_e3) begin
      out_code <= (position_e3 == '0) ? CODE_LAST : CODE_WINDOW;
      out_payload <= 16'(position_e3);
    end else if (dictionary_hit) begin
      out_code <= CODE_DICTIONARY;
      out_payload <= {7'd0, dictionary_way, set_e3};
    end else begin
      out_code <= CODE_LITERAL;
      out_payload <= value_e3;
    end
  end

endmodule
