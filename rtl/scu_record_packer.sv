// Record packer, one chunk of up to 263 bits a slot
//
// We carry the qualifier's and the marker's fields down to E4, where they meet the lane codes,
// and then spend three stages on the wide shifts. E5 masks each payload to its length and merges
// the lanes in pairs, E6 places the pairs and the marker behind the data header, and E7 puts the
// repeat or gap record in front and adds up the chunk length.
module scu_record_packer #(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slot_repeat,
  input  logic [15:0]  slot_repeat_count,
  input  logic         slot_gap,
  input  logic         slot_gap_trigger,
  input  logic [23:0]  slot_gap_count,
  input  logic         slot_data,
  input  logic         slot_trigger,
  input  logic         slot_pad,
  input  logic         marker_valid,
  input  logic [47:0]  marker_timestamp,
  input  logic [19:0]  lane_code,
  input  logic [159:0] lane_payload,
  input  logic         lane_valid,
  output logic         chunk_valid,
  output logic [262:0] chunk_bits,
  output logic [8:0]   chunk_length,
  output logic         chunk_close
);

  localparam int IW = $clog2(WINDOW_DEPTH);
  localparam int BODY_WIDTH = 235;

  // Slot flags, E2 to E6
  logic repeat_e2;
  logic repeat_e3;
  logic repeat_e4;
  logic repeat_e5;
  logic repeat_e6;
  logic gap_e2;
  logic gap_e3;
  logic gap_e4;
  logic gap_e5;
  logic gap_e6;
  logic data_e2;
  logic data_e3;
  logic data_e4;
  logic data_e5;
  logic data_e6;
  logic pad_e2;
  logic pad_e3;
  logic pad_e4;
  logic pad_e5;
  logic pad_e6;
  logic marker_e3;
  logic marker_e4;
  logic marker_e5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_e2 <= 1'b0;
      repeat_e3 <= 1'b0;
      repeat_e4 <= 1'b0;
      repeat_e5 <= 1'b0;
      repeat_e6 <= 1'b0;
      gap_e2 <= 1'b0;
      gap_e3 <= 1'b0;
      gap_e4 <= 1'b0;
      gap_e5 <= 1'b0;
      gap_e6 <= 1'b0;
      data_e2 <= 1'b0;
      data_e3 <= 1'b0;
      data_e4 <= 1'b0;
      data_e5 <= 1'b0;
      data_e6 <= 1'b0;
      pad_e2 <= 1'b0;
      pad_e3 <= 1'b0;
      pad_e4 <= 1'b0;
      pad_e5 <= 1'b0;
      pad_e6 <= 1'b0;
      marker_e3 <= 1'b0;
      marker_e4 <= 1'b0;
      marker_e5 <= 1'b0;
    end else begin
      repeat_e2 <= slot_repeat;
      repeat_e3 <= repeat_e2;
      repeat_e4 <= repeat_e3;
      repeat_e5 <= repeat_e4;
      repeat_e6 <= repeat_e5;
      gap_e2 <= slot_gap;
      gap_e3 <= gap_e2;
      gap_e4 <= gap_e3;
      gap_e5 <= gap_e4;
      gap_e6 <= gap_e5;
      data_e2 <= slot_data;
      data_e3 <= data_e2;
      data_e4 <= data_e3;
      data_e5 <= data_e4;
      data_e6 <= data_e5;
      pad_e2 <= slot_pad;
      pad_e3 <= pad_e2;
      pad_e4 <= pad_e3;
      pad_e5 <= pad_e4;
      pad_e6 <= pad_e5;
      marker_e3 <= marker_valid;
      marker_e4 <= marker_e3;
      marker_e5 <= marker_e4;
    end
  end

  // Repeat or gap fields, behind the kind
  logic [24:0] prefix_field;
  logic [24:0] prefix_e2;
  logic [24:0] prefix_e3;
  logic [24:0] prefix_e4;
  logic [24:0] prefix_e5;
  logic [24:0] prefix_e6;

  always_comb begin
    prefix_field = 25'd0;
    if (slot_gap) begin
      prefix_field = {slot_gap_count, slot_gap_trigger};
    end else if (slot_repeat) begin
      prefix_field = {9'd0, slot_repeat_count};
    end
  end

  // Timestamp and trigger
  logic [47:0] timestamp_e3;
  logic [47:0] timestamp_e4;

  logic trigger_e2;
  logic trigger_e3;
  logic trigger_e4;

  always_ff @(posedge clk) begin
    prefix_e2 <= prefix_field;
    prefix_e3 <= prefix_e2;
    prefix_e4 <= prefix_e3;
    prefix_e5 <= prefix_e4;
    prefix_e6 <= prefix_e5;
    trigger_e2 <= slot_trigger;
    trigger_e3 <= trigger_e2;
    trigger_e4 <= trigger_e3;
    timestamp_e3 <= marker_timestamp;
    timestamp_e4 <= timestamp_e3;
  end

  // E5: field lengths and lane pairs
  logic [4:0]  field_length [10];
  logic [15:0] field_value  [10];
  logic [5:0]  pair_length  [5];
  logic [31:0] pair_value   [5];
  logic [50:0] marker_record;
  logic [82:0] marker_partial;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      field_length[k] = 5'd0;
      field_value[k] = 16'd0;
      if (data_e4) begin
        case (lane_code[2*k +: 2])
          2'd1: begin
            field_length[k] = 5'(IW);
            field_value[k] = {{(16-IW){1'b0}}, lane_payload[16*k +: IW]};
          end
          2'd2: begin
            field_length[k] = 5'd9;
            field_value[k] = {7'd0, lane_payload[16*k +: 9]};
          end
          2'd3: begin
            field_length[k] = 5'd16;
            field_value[k] = lane_payload[16*k +: 16];
          end
          default: begin
            field_length[k] = 5'd0;
          end
        endcase
      end
    end

    for (int g = 0; g < 5; g++) begin
      pair_length[g] = 6'(field_length[2*g]) + 6'(field_length[2*g+1]);
      pair_value[g] = {16'd0, field_value[2*g]} | ({16'd0, field_value[2*g+1]} << field_length[2*g]);
    end

    marker_record = marker_e4 ? {timestamp_e4, 3'b011} : 51'd0;
    marker_partial = {32'd0, marker_record} << pair_length[4];
  end

  logic [31:0] pair_value_e5 [5];
  logic [5:0]  pair_offset1_e5;
  logic [6:0]  pair_offset2_e5;
  logic [6:0]  pair_offset3_e5;
  logic [7:0]  pair_offset4_e5;
  logic [5:0]  pair_length4_e5;
  logic [82:0] marker_partial_e5;
  logic [20:0] header_e5;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 5; g++) begin
      pair_value_e5[g] <= pair_value[g];
    end
    pair_offset1_e5 <= pair_length[0];
    pair_offset2_e5 <= 7'(pair_length[0]) + 7'(pair_length[1]);
    pair_offset3_e5 <= 7'(pair_length[0]) + 7'(pair_length[1]) + 7'(pair_length[2]);
    pair_offset4_e5 <= 8'(pair_length[0]) + 8'(pair_length[1]) + 8'(pair_length[2]) + 8'(pair_length[3]);
    pair_length4_e5 <= pair_length[4];
    marker_partial_e5 <= marker_partial;
    header_e5 <= data_e4 ? {lane_code, trigger_e4} : 21'd0;
  end

  // E6: pairs and marker placed behind the header. The marker took its shift by the last pair's
  // length in E5, which keeps the ten-way length sum out of this stage.
  logic [63:0]            placed_pair1;
  logic [95:0]            placed_pair2;
  logic [127:0]           placed_pair3;
  logic [159:0]           placed_pair4;
  logic [159:0]           payload;
  logic [210:0]           placed_marker;
  logic [BODY_WIDTH-1:3]  body_upper;
  logic [7:0]             body_length;

  always_comb begin
    placed_pair1 = {32'd0, pair_value_e5[1]} << pair_offset1_e5;
    placed_pair2 = {64'd0, pair_value_e5[2]} << pair_offset2_e5;
    placed_pair3 = {96'd0, pair_value_e5[3]} << pair_offset3_e5;
    placed_pair4 = {128'd0, pair_value_e5[4]} << pair_offset4_e5;
    payload = {128'd0, pair_value_e5[0]};
    payload = payload | {96'd0, placed_pair1};
    payload = payload | {64'd0, placed_pair2};
    payload = payload | {32'd0, placed_pair3};
    payload = payload | placed_pair4;
    placed_marker = {128'd0, marker_partial_e5} << pair_offset4_e5;
    body_upper = {51'd0, payload, header_e5} | {placed_marker, 21'd0};
    body_length = 8'd0;
    if (data_e5) begin
      body_length = 8'd24 + pair_offset4_e5 + 8'(pair_length4_e5);
    end
    if (marker_e5) begin
      body_length = body_length + 8'd51;
    end
  end

  // The data kind is 3'b001, so only its first bit needs a register.
  logic [BODY_WIDTH-1:3] body_upper_e6;
  logic [7:0]            body_length_e6;
  logic [BODY_WIDTH-1:0] body_e6;

  always_ff @(posedge clk) begin
    body_upper_e6 <= body_upper;
    body_length_e6 <= body_length;
  end

  assign body_e6 = {body_upper_e6, 2'b00, data_e6};

  // E7: prefix in front, chunk length
  logic [262:0] chunk_bits_next;
  logic [8:0]   chunk_length_next;

  always_comb begin
    chunk_bits_next = {235'd0, prefix_e6, repeat_e6 || gap_e6, gap_e6, repeat_e6 || gap_e6};
    chunk_length_next = 9'(body_length_e6) + 9'(pad_e6);
    if (gap_e6) begin
      chunk_bits_next = chunk_bits_next | {body_e6, 28'd0};
      chunk_length_next = chunk_length_next + 9'd28;
    end else if (repeat_e6) begin
      chunk_bits_next = chunk_bits_next | {9'd0, body_e6, 19'd0};
      chunk_length_next = chunk_length_next + 9'd19;
    end else begin
      chunk_bits_next = chunk_bits_next | {28'd0, body_e6};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      chunk_close <= 1'b0;
    end else begin
      chunk_valid <= chunk_length_next != 9'd0;
      chunk_close <= pad_e6;
    end
  end

  always_ff @(posedge clk) begin
    chunk_bits <= chunk_bits_next;
    chunk_length <= chunk_length_next;
  end

  // Slot invariants
  /* verilator lint_off SYNCASYNCNET */
  repeat_or_gap: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(slot_repeat && slot_gap));
  marker_with_data: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) marker_valid |-> data_e2);
  lanes_in_step: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lane_valid == data_e4);
  chunk_fits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) chunk_length_next <= 9'd263);

endmodule
