// The qualifier registers the state and timestamp ports and turns each cycle
// into a slot of records. A kept vector that equals the last coded one is
// folded into the open run, and the run is closed by a coded vector, by its
// oldest copy reaching four slots, by overflow or by the stop. While staging
// refuses, kept vectors are dropped and counted, and the gap record goes out
// in the slot where staging accepts again.

module scu_qualifier (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         st_valid,
  input  logic         st_qualify,
  input  logic         st_trigger,
  input  logic [159:0] st_data,
  input  logic [47:0]  ts_value,

  input  logic         staging_accept,
  input  logic         capture_active,
  input  logic         stop_request,
  input  logic         clear,
  output logic         stop_done,

  output logic         slot_repeat,
  output logic [15:0]  slot_repeat_count,
  output logic         slot_gap,
  output logic         slot_gap_trigger,
  output logic [23:0]  slot_gap_count,
  output logic         slot_data,
  output logic         slot_trigger,
  output logic [159:0] slot_vector,
`ifdef SCU_FAST
  output logic [159:0] lane_vector,
`endif
  output logic [47:0]  slot_timestamp,
  output logic         slot_pad,

  output logic         vector_taken,
  output logic         vector_dropped,
  output logic         overflow
);

  // Port registers
  logic         in_valid;
  logic         in_qualify;
  logic         in_trigger;
  logic [159:0] in_data;
  logic [47:0]  in_timestamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_qualify <= 1'b0;
      in_trigger <= 1'b0;
    end else begin
      in_valid <= st_valid;
      in_qualify <= st_qualify;
      in_trigger <= st_trigger;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= st_data;
    in_timestamp <= ts_value;
  end

  // Slot state
  logic [159:0] last_vector;
  logic         last_valid;
  logic [2:0]   run_count;
  logic [2:0]   run_age;
  logic [23:0]  drop_count;
  logic         drop_trigger;

  // Keep, fold or drop
  logic kept;
  logic dropping;
  logic take;
  logic fold;
  logic code;
  logic drop;

  assign kept = in_valid && (in_qualify || in_trigger);
  assign dropping = capture_active && !staging_accept;
  assign take = capture_active && staging_accept && kept;
`ifdef SCU_FAST
  // The compare is ten group equalities joined at the end, and fold is the
  // last signal of the slot logic: each result below is built for both
  // outcomes and fold picks one.
  logic [9:0] group_equal;
  logic       fold_allowed;

  for (genvar group = 0; group < 10; group++) begin : g_group_equal
    assign group_equal[group] = in_data[16*group +: 16] == last_vector[16*group +: 16];
  end

  assign fold_allowed = take && !in_trigger && last_valid;
  assign fold = fold_allowed && (&group_equal);
`else
  assign fold = take && !in_trigger && last_valid && (in_data == last_vector);
`endif
  assign code = take && !fold;
  assign drop = dropping && kept;

  // Run closing
  logic run_open;
  logic run_full;
  logic run_close;

  assign run_open = (run_count != 3'd0);
  assign run_full = (run_age == 3'd4);
`ifdef SCU_FAST
  logic       close_unfolded;
  logic       close_folded;
  logic [2:0] count_unfolded;
  logic [2:0] count_folded;
  logic [2:0] repeat_count_folded;

  assign close_unfolded = run_open && (take || run_full || dropping || stop_request);
  assign close_folded = run_open && (run_full || dropping || stop_request);
  assign run_close = fold ? close_folded : close_unfolded;

  assign count_unfolded = close_unfolded ? 3'd0 : run_count;
  assign count_folded = close_folded ? 3'd0 : run_count + 3'd1;
  assign repeat_count_folded = run_count + {2'd0, run_full};
`else
  assign run_close = run_open && (code || run_full || dropping || stop_request);
`endif

  // Gap and pad
  logic overflow_start;
  logic overflow_end;
  logic pad;

  logic gap_pending;

  assign overflow_start = dropping && !overflow;
  assign gap_pending = (drop_count != 24'd0);
  assign overflow_end = overflow && staging_accept;
  assign pad = stop_request && !slot_pad && !(overflow && !staging_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      run_count <= 3'd0;
      run_age <= 3'd0;
      overflow <= 1'b0;
      drop_count <= 24'd0;
      drop_trigger <= 1'b0;
    end else if (clear) begin
      last_valid <= 1'b0;
      run_count <= 3'd0;
      run_age <= 3'd0;
      overflow <= 1'b0;
      drop_count <= 24'd0;
      drop_trigger <= 1'b0;
    end else begin
`ifdef SCU_FAST
      // A folded vector is taken as well and finds last_valid at 1, so take
      // stands in for code here and keeps fold out of this flag.
      if (take) begin
`else
      if (code) begin
`endif
        last_valid <= 1'b1;
      end else if (drop) begin
        last_valid <= 1'b0;
      end

`ifdef SCU_FAST
      run_count <= fold ? count_folded : count_unfolded;
`else
      if (run_close) begin
        run_count <= 3'd0;
      end else begin
        run_count <= run_count + {2'd0, fold};
      end
`endif

      if (!run_open) begin
        run_age <= 3'd1;
      end else begin
        run_age <= run_age + 3'd1;
      end

      if (overflow_start) begin
        overflow <= 1'b1;
      end else if (overflow_end) begin
        overflow <= 1'b0;
      end

      if (overflow_end) begin
        drop_count <= 24'd0;
        drop_trigger <= 1'b0;
      end else if (drop) begin
        if (drop_count != 24'hFF_FFFF) begin
          drop_count <= drop_count + 24'd1;
        end
        drop_trigger <= drop_trigger || in_trigger;
      end
    end
  end

  // Loaded on every taken vector, because a folded one equals the stored
  // vector. The enable then skips the 160-bit compare.
  always_ff @(posedge clk) begin
    if (take) begin
      last_vector <= in_data;
    end
  end

  // Slot outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_repeat <= 1'b0;
      slot_gap <= 1'b0;
      slot_data <= 1'b0;
      slot_pad <= 1'b0;
      vector_taken <= 1'b0;
      vector_dropped <= 1'b0;
    end else begin
      slot_repeat <= run_close;
      slot_gap <= overflow_end && gap_pending;
      slot_data <= code;
      slot_pad <= pad;
      vector_taken <= take;
      vector_dropped <= drop;
    end
  end

  always_ff @(posedge clk) begin
`ifdef SCU_FAST
    slot_repeat_count <= {13'd0, fold ? repeat_count_folded : run_count};
`else
    slot_repeat_count <= {13'd0, run_count + {2'd0, fold && run_full}};
`endif
    slot_gap_trigger <= drop_trigger;
    slot_gap_count <= drop_count;
    slot_trigger <= in_trigger;
    slot_vector <= in_data;
    slot_timestamp <= in_timestamp;
  end

  assign stop_done = slot_pad;
`ifdef SCU_FAST

  // Each lane registers its own copy of the vector at E1, so the port
  // register goes to the lanes in place of slot_vector.
  assign lane_vector = in_data;
`endif

  // A folded copy must reach a repeat record within four slots, which is
  // four of the twelve cycles allowed from E0 to staging.
  /* verilator lint_off SYNCASYNCNET */
  run_age_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    run_open |-> (run_age >= 3'd1) && (run_age <= 3'd4));
  run_full_closes: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (run_open && run_full && !clear) |=> slot_repeat);
  repeat_not_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    slot_repeat |-> (slot_repeat_count != 16'd0) && (slot_repeat_count <= 16'd5));
  repeat_apart_from_gap: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(slot_repeat && slot_gap));
  /* verilator lint_on SYNCASYNCNET */

endmodule
