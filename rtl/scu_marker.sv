// Data record count and marker flag, one slot behind the qualifier

module scu_marker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_data,
  input  logic [47:0] slot_timestamp,
  input  logic [15:0] interval,
  input  logic        clear,
  output logic        marker_valid,
  output logic [47:0] marker_timestamp
);

  logic [15:0] record_count;
  logic [16:0] count_after;
  logic        interval_reached;

  assign count_after = {1'b0, record_count} + 17'd1;
  assign interval_reached = (interval != 16'd0) && (count_after >= {1'b0, interval});

  // The count saturates, so an interval written while the count stood above
  // it still gives a marker at the next data record. A data record coded
  // while the interval is 0 leaves the count at 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= 16'd0;
      marker_valid <= 1'b0;
    end else if (clear) begin
      record_count <= 16'd0;
      marker_valid <= 1'b0;
    end else begin
      marker_valid <= slot_data && interval_reached;
      if (slot_data) begin
        if (interval == 16'd0) begin
          record_count <= 16'd0;
        end else if (interval_reached) begin
          record_count <= 16'd0;
        end else if (!count_after[16]) begin
          record_count <= count_after[15:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    marker_timestamp <= slot_timestamp;
  end

endmodule
