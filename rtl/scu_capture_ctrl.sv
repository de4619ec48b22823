// Capture control takes CTRL.ENABLE and MARKER_INTERVAL from the fabric side
// and hands back the status, both through a repeating request and acknowledge
// handshake. An enable seen while idle runs the 256-cycle dictionary sweep and
// then makes capture active. Disabling asks the qualifier to stop, and after
// its pad we wait until the pad is in staging before going idle.

module scu_capture_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        control_request,
  input  logic        control_enable,
  input  logic [15:0] control_interval,
  output logic        control_acknowledge,

  output logic        status_active,
  output logic        status_busy,
  output logic        status_overflow,
  output logic [31:0] status_vector_count,
  output logic [31:0] status_drop_count,
  output logic [31:0] status_word_count,

  input  logic        overflow,
  input  logic        vector_taken,
  input  logic        vector_dropped,
  input  logic        word_sent,
  input  logic        stop_done,

  output logic        capture_active,
  output logic        stop_request,
  output logic        clear,
  output logic        sweep,
  output logic [7:0]  sweep_addr,
  output logic [15:0] interval
);

  // Control transfer
  logic request_seen;
  logic transfer_load;
  logic enable;

  scu_sync u_request_sync (
    .clk (clk),
    .d   (control_request),
    .q   (request_seen)
  );

  // The handshake is not cleared by the capture reset, because an acknowledge
  // pulse cut short by it could let the fabric side copy the status holding
  // register while we reload it. In reset the acknowledge can still fall but
  // never rises, so no value is taken until the reset is over.
  logic running;

  assign transfer_load = request_seen && !control_acknowledge && running;

  always_ff @(posedge clk) begin
    control_acknowledge <= request_seen && (control_acknowledge || running);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      enable <= 1'b0;
      interval <= 16'd0;
    end else begin
      running <= 1'b1;
      if (transfer_load) begin
        enable <= control_enable;
        interval <= control_interval;
      end
    end
  end

  // Status holding register, kept through the capture reset
  logic busy;
  logic [31:0] vector_count;
  logic [31:0] drop_count;
  logic [31:0] word_count;

  always_ff @(posedge clk) begin
    if (transfer_load) begin
      status_active <= capture_active;
      status_busy <= busy;
      status_overflow <= overflow;
      status_vector_count <= vector_count;
      status_drop_count <= drop_count;
      status_word_count <= word_count;
    end
  end

  // Sweep, active, stop and drain
  logic draining;
  logic stop_after_sweep;
  logic [2:0] drain_count;
  logic idle;

  assign idle = !sweep && !capture_active && !stop_request && !draining;
  assign busy = sweep || stop_request || draining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= 1'b0;
      sweep_addr <= 8'd0;
      clear <= 1'b0;
      stop_after_sweep <= 1'b0;
      capture_active <= 1'b0;
      stop_request <= 1'b0;
      draining <= 1'b0;
      drain_count <= 3'd0;
    end else begin
      clear <= idle && enable;

      if (idle && enable) begin
        sweep <= 1'b1;
        stop_after_sweep <= 1'b0;
      end

      // sweep_addr wraps to 0 on the last sweep cycle
      if (sweep) begin
        sweep_addr <= sweep_addr + 8'd1;
        if (!enable) begin
          stop_after_sweep <= 1'b1;
        end
        if (sweep_addr == 8'hFF) begin
          sweep <= 1'b0;
          if (stop_after_sweep || !enable) begin
            stop_request <= 1'b1;
          end else begin
            capture_active <= 1'b1;
          end
        end
      end

      if (capture_active && !enable) begin
        capture_active <= 1'b0;
        stop_request <= 1'b1;
      end

      // The pad leaves the qualifier at E1 and is in staging at E8
      if (stop_request && stop_done) begin
        stop_request <= 1'b0;
        draining <= 1'b1;
        drain_count <= 3'd5;
      end

      if (draining) begin
        drain_count <= drain_count - 3'd1;
        if (drain_count == 3'd0) begin
          draining <= 1'b0;
        end
      end
    end
  end

  // Status counts
  scu_saturating_counter u_vector_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (sweep),
    .increment (vector_taken),
    .count     (vector_count)
  );

  scu_saturating_counter u_drop_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (sweep),
    .increment (vector_dropped),
    .count     (drop_count)
  );

  scu_saturating_counter u_word_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (sweep),
    .increment (word_sent),
    .count     (word_count)
  );

  /* verilator lint_off SYNCASYNCNET */
  one_state: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({sweep, capture_active, stop_request, draining}));
  /* verilator lint_on SYNCASYNCNET */

endmodule
