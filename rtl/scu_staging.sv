// Staging buffer between the record packer and the memory-controller link
//
// Each chunk is shifted to the fill level of the open word and written at E8 into a 16-word
// flip-flop queue, touching up to four words, so no chunk ever waits. Complete words leave the
// queue one a cycle into the four 512x32 SRAMs, which we run as one 512 x 128-bit FIFO, and the
// link output reads them back. The accept flag tells the qualifier to drop vectors before either
// store can fill.
module scu_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_reset,
  input  logic         chunk_valid,
  input  logic [262:0] chunk_bits,
  input  logic [8:0]   chunk_length,
  input  logic         chunk_close,
  input  logic         mc_ready,
  output logic         mc_valid,
  output logic [127:0] mc_data,
  output logic         staging_accept,
  output logic         word_sent
);

  localparam int QUEUE_WORDS = 16;
  localparam int FIFO_WORDS = 512;
  localparam int QUEUE_HIGH = 6;
  localparam int QUEUE_LOW = 3;
  localparam int FREE_LOW = 24;
  localparam int FREE_HIGH = 48;

  // Entrance queue
  logic [127:0] queue_word [QUEUE_WORDS];
  logic [3:0]   queue_head;
  logic [3:0]   queue_tail;
  logic [6:0]   open_fill;
  logic [4:0]   complete_count;

  // Append
  logic [8:0]   stream_end;
  logic [2:0]   words_touched;
  logic         close_open;
  logic [2:0]   words_completed;
  logic [511:0] aligned;

  assign stream_end = 9'(open_fill) + chunk_length;
  assign words_touched = chunk_valid ? 3'((10'(stream_end) + 10'd127) >> 7) : 3'd0;
  assign close_open = chunk_valid && chunk_close && (stream_end[6:0] != 7'd0);
  assign words_completed = chunk_valid ? 3'(stream_end[8:7]) + 3'(close_open) : 3'd0;
  assign aligned = {249'd0, chunk_bits} << open_fill;

  // A fresh open word may hold a stale entry, so its old bits are kept only when the fill is
  // not zero. Entries past the chunk's last word are free and are left alone.
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_WORDS; e++) begin
      logic [3:0] position;
      position = 4'(e) - queue_tail;
      if (4'(words_touched) > position) begin
        if (position == 4'd0 && open_fill != 7'd0) begin
          queue_word[e] <= queue_word[e] | aligned[127:0];
        end else begin
          queue_word[e] <= aligned[128*position[1:0] +: 128];
        end
      end
    end
  end

  // Move to the SRAM FIFO
  logic [9:0]   fifo_used;
  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic         move;
  logic         write_valid;
  logic [8:0]   write_address;
  logic [127:0] write_data;
  logic         read_request;
  logic         read_valid;
  logic [8:0]   read_address;

  assign move = (complete_count != 5'd0) && (fifo_used != 10'(FIFO_WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      open_fill <= 7'd0;
      complete_count <= 5'd0;
      fifo_used <= 10'd0;
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      write_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (chunk_valid) begin
        queue_tail <= queue_tail + 4'(words_completed);
        open_fill <= close_open ? 7'd0 : stream_end[6:0];
      end
      if (move) begin
        queue_head <= queue_head + 4'd1;
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_request) begin
        read_pointer <= read_pointer + 9'd1;
      end
      complete_count <= complete_count + 5'(words_completed) - 5'(move);
      fifo_used <= fifo_used + 10'(move) - 10'(read_request);
      write_valid <= move;
      read_valid <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      write_address <= write_pointer;
      write_data <= queue_word[queue_head];
    end
    if (read_request) begin
      read_address <= read_pointer;
    end
  end

  // Accept with hysteresis
  logic queue_full;
  logic queue_low;
  logic fifo_full;
  logic fifo_low;

  assign queue_full = 6'(complete_count) + 6'd1 > 6'(QUEUE_HIGH);
  assign queue_low = 6'(complete_count) + 6'd1 <= 6'(QUEUE_LOW);
  assign fifo_full = 10'(FIFO_WORDS) - fifo_used < 10'(FREE_LOW);
  assign fifo_low = 10'(FIFO_WORDS) - fifo_used >= 10'(FREE_HIGH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_accept <= 1'b1;
    end else if (queue_full || fifo_full) begin
      staging_accept <= 1'b0;
    end else if (queue_low && fifo_low) begin
      staging_accept <= 1'b1;
    end
  end

  // SRAM slices
  logic [127:0] read_data;

  for (genvar i = 0; i < 4; i++) begin : g_slice
    scu_sram_512x32 u_sram (
      .clk          (clk),
      .write_enable (write_valid),
      .write_addr   (write_address),
      .write_data   (write_data[32*i +: 32]),
      .read_enable  (read_valid),
      .read_addr    (read_address),
      .read_data    (read_data[32*i +: 32])
    );
  end

  scu_link_output u_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_reset     (link_reset),
    .word_available (fifo_used != 10'd0),
    .read_request   (read_request),
    .read_issued    (read_valid),
    .read_data      (read_data),
    .mc_ready       (mc_ready),
    .mc_valid       (mc_valid),
    .mc_data        (mc_data),
    .word_sent      (word_sent)
  );

  // Queue and FIFO bounds. The head word may be overwritten at the edge that moves it out.
  /* verilator lint_off SYNCASYNCNET */
  queue_no_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    5'(words_touched) + complete_count <= 5'(QUEUE_WORDS) + 5'(move));
  queue_open_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) complete_count < 5'(QUEUE_WORDS));
  fifo_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fifo_used <= 10'(FIFO_WORDS));
  no_read_of_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_valid && read_valid && write_address == read_address));

endmodule
