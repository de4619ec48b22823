// Dufftown-SCU compressed-storage block

module dufftown_scu #(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic         cap_clk,
  input  logic         cap_rst_n,

  input  logic         st_valid,
  input  logic         st_qualify,
  input  logic         st_trigger,
  input  logic [159:0] st_data,

  input  logic [47:0]  ts_value,

  output logic         mc_valid,
  output logic [127:0] mc_data,
  input  logic         mc_ready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // scan_en and scan_in reach the chains only when they are stitched after
  // synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_mode,
  output logic [15:0]  scan_out
);

  localparam int LANES = 10;

  assign scan_out = 16'd0;

  // Capture-domain reset
  logic link_reset;
  logic rst_n;

  scu_reset_sync u_reset_sync (
    .clk        (cap_clk),
    .cap_rst_n  (cap_rst_n),
    .scan_mode  (scan_mode),
    .link_reset (link_reset),
    .rst_n      (rst_n)
  );

  // Register file and control transfer
  logic        control_request;
  logic        control_enable;
  logic [15:0] control_interval;
  logic        control_acknowledge;
  logic        status_active;
  logic        status_busy;
  logic        status_overflow;
  logic [31:0] status_vector_count;
  logic [31:0] status_drop_count;
  logic [31:0] status_word_count;

  scu_ahb_regs u_ahb_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .control_request     (control_request),
    .control_enable      (control_enable),
    .control_interval    (control_interval),
    .control_acknowledge (control_acknowledge),
    .status_active       (status_active),
    .status_busy         (status_busy),
    .status_overflow     (status_overflow),
    .status_vector_count (status_vector_count),
    .status_drop_count   (status_drop_count),
    .status_word_count   (status_word_count),
    .capture_reset_n     (rst_n)
  );

  // Capture control
  logic       capture_active;
  logic       stop_request;
  logic       stop_done;
  logic       clear;
  logic       sweep;
  logic [7:0] sweep_addr;
  logic [15:0] interval;
  logic       overflow;
  logic       vector_taken;
  logic       vector_dropped;
  logic       word_sent;

  scu_capture_ctrl u_capture_ctrl (
    .clk                 (cap_clk),
    .rst_n               (rst_n),
    .control_request     (control_request),
    .control_enable      (control_enable),
    .control_interval    (control_interval),
    .control_acknowledge (control_acknowledge),
    .status_active       (status_active),
    .status_busy         (status_busy),
    .status_overflow     (status_overflow),
    .status_vector_count (status_vector_count),
    .status_drop_count   (status_drop_count),
    .status_word_count   (status_word_count),
    .overflow            (overflow),
    .vector_taken        (vector_taken),
    .vector_dropped      (vector_dropped),
    .word_sent           (word_sent),
    .stop_done           (stop_done),
    .capture_active      (capture_active),
    .stop_request        (stop_request),
    .clear               (clear),
    .sweep               (sweep),
    .sweep_addr          (sweep_addr),
    .interval            (interval)
  );

  // Qualifier
  logic         staging_accept;
  logic         slot_repeat;
  logic [15:0]  slot_repeat_count;
  logic         slot_gap;
  logic         slot_gap_trigger;
  logic [23:0]  slot_gap_count;
  logic         slot_data;
  logic         slot_trigger;
`ifdef SCU_FAST
  logic [159:0] lane_vector;
`else
  logic [159:0] slot_vector;
`endif
  logic [47:0]  slot_timestamp;
  logic         slot_pad;

  scu_qualifier u_qualifier (
    .clk               (cap_clk),
    .rst_n             (rst_n),
    .st_valid          (st_valid),
    .st_qualify        (st_qualify),
    .st_trigger        (st_trigger),
    .st_data           (st_data),
    .ts_value          (ts_value),
    .staging_accept    (staging_accept),
    .capture_active    (capture_active),
    .stop_request      (stop_request),
    .clear             (clear),
    .stop_done         (stop_done),
    .slot_repeat       (slot_repeat),
    .slot_repeat_count (slot_repeat_count),
    .slot_gap          (slot_gap),
    .slot_gap_trigger  (slot_gap_trigger),
    .slot_gap_count    (slot_gap_count),
    .slot_data         (slot_data),
    .slot_trigger      (slot_trigger),
`ifdef SCU_FAST
    // The lanes register the port register's vector themselves, so the slot's
    // copy has no reader in the chip and is left open.
    /* verilator lint_off PINCONNECTEMPTY */
    .slot_vector       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .lane_vector       (lane_vector),
`else
    .slot_vector       (slot_vector),
`endif
    .slot_timestamp    (slot_timestamp),
    .slot_pad          (slot_pad),
    .vector_taken      (vector_taken),
    .vector_dropped    (vector_dropped),
    .overflow          (overflow)
  );

  // Marker
  logic        marker_valid;
  logic [47:0] marker_timestamp;

  scu_marker u_marker (
    .clk              (cap_clk),
    .rst_n            (rst_n),
    .slot_data        (slot_data),
    .slot_timestamp   (slot_timestamp),
    .interval         (interval),
    .clear            (clear),
    .marker_valid     (marker_valid),
    .marker_timestamp (marker_timestamp)
  );

  // Coder lanes
  logic [LANES-1:0]    lane_valid;
  logic [2*LANES-1:0]  lane_code;
  logic [16*LANES-1:0] lane_payload;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    scu_coder_lane #(
`ifdef SCU_FAST
      .WINDOW_DEPTH       (WINDOW_DEPTH),
      .OWN_INPUT_REGISTER (1'b1)
`else
      .WINDOW_DEPTH (WINDOW_DEPTH)
`endif
    ) u_lane (
      .clk         (cap_clk),
      .rst_n       (rst_n),
      .test_enable (scan_mode),
      .in_valid    (slot_data),
`ifdef SCU_FAST
      .in_value    (lane_vector[16*lane +: 16]),
`else
      .in_value    (slot_vector[16*lane +: 16]),
`endif
      .clear       (clear),
      .sweep       (sweep),
      .sweep_addr  (sweep_addr),
      .out_valid   (lane_valid[lane]),
      .out_code    (lane_code[2*lane +: 2]),
      .out_payload (lane_payload[16*lane +: 16])
    );
  end

  // Record packer
  logic         chunk_valid;
  logic [262:0] chunk_bits;
  logic [8:0]   chunk_length;
  logic         chunk_close;

  // Every lane carries the same valid flag, so lane 0 stands for all of them
  scu_record_packer #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_packer (
    .clk               (cap_clk),
    .rst_n             (rst_n),
    .slot_repeat       (slot_repeat),
    .slot_repeat_count (slot_repeat_count),
    .slot_gap          (slot_gap),
    .slot_gap_trigger  (slot_gap_trigger),
    .slot_gap_count    (slot_gap_count),
    .slot_data         (slot_data),
    .slot_trigger      (slot_trigger),
    .slot_pad          (slot_pad),
    .marker_valid      (marker_valid),
    .marker_timestamp  (marker_timestamp),
    .lane_code         (lane_code),
    .lane_payload      (lane_payload),
    .lane_valid        (lane_valid[0]),
    .chunk_valid       (chunk_valid),
    .chunk_bits        (chunk_bits),
    .chunk_length      (chunk_length),
    .chunk_close       (chunk_close)
  );

  // Staging and link
  scu_staging u_staging (
    .clk            (cap_clk),
    .rst_n          (rst_n),
    .link_reset     (link_reset),
    .chunk_valid    (chunk_valid),
    .chunk_bits     (chunk_bits),
    .chunk_length   (chunk_length),
    .chunk_close    (chunk_close),
    .mc_valid       (mc_valid),
    .mc_data        (mc_data),
    .mc_ready       (mc_ready),
    .staging_accept (staging_accept),
    .word_sent      (word_sent)
  );

  /* verilator lint_off SYNCASYNCNET */
  lanes_agree: assert property (@(posedge cap_clk) disable iff (rst_n !== 1'b1)
    (lane_valid == '0) || (lane_valid == '1));
  /* verilator lint_on SYNCASYNCNET */

endmodule
