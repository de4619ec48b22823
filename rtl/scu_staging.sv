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

`ifdef SCU_FAST
  // Append
  // The chunk length splits into whole words (bits 8:7) and a remainder, so
  // the only late part is the 7-bit sum of the fill and the remainder. Its
  // carry and whether it ends inside a word pick among counts and write
  // enables that were worked out from registers alone.
  logic [2:0]   chunk_words;
  logic [7:0]   rest_sum;
  logic [6:0]   rest_half;
  logic [5:0]   rest_any;
  logic         rest_carry;
  logic         end_inside;
  logic [2:0]   words_touched;
  logic         close_open;
  logic [1:0]   extra_words;
  logic [511:0] aligned;

  assign chunk_words = chunk_valid ? 3'(chunk_length[8:7]) : 3'd0;
  assign rest_sum = 8'(open_fill) + 8'(chunk_length[6:0]);
  assign rest_carry = chunk_valid && rest_sum[7];

  // The sum is 0 modulo 128 exactly when each carry into bit i equals bit i
  // of fill ^ remainder, and that carry is then the OR of the two bits below,
  // so the word end needs no carry chain.
  assign rest_half = open_fill ^ chunk_length[6:0];
  assign rest_any = open_fill[5:0] | chunk_length[5:0];
  assign end_inside = chunk_valid && (rest_half != {rest_any, 1'b0});

  assign words_touched = chunk_words + 3'(rest_carry) + 3'(end_inside);
  assign close_open = end_inside && chunk_close;
  assign extra_words = 2'(rest_carry) + 2'(close_open);

  // Alignment shift
  // Each 128 bits of the shifter's output take their shift from their own
  // copy of the fill, so that no flop drives more than 128 multiplexers and
  // open_fill keeps a light load in its own loop.
  logic [6:0]   shift_fill [4];
  logic [511:0] shift_stage [8];

  always_comb begin
    shift_stage[0] = {249'd0, chunk_bits};
    for (int level = 0; level < 7; level++) begin
      logic [511:0] shifted;
      shifted = shift_stage[level] << (1 << level);
      for (int part = 0; part < 4; part++) begin
        if (shift_fill[part][level]) begin
          shift_stage[level+1][128*part +: 128] = shifted[128*part +: 128];
        end else begin
          shift_stage[level+1][128*part +: 128] = shift_stage[level][128*part +: 128];
        end
      end
    end
  end

  assign aligned = shift_stage[7];

  // Entry e is written when it lies inside the chunk's words. The test for
  // no, one and two words beyond the chunk's whole words is made from
  // registers, and the late carry and word end pick one.
  logic [3:0]             entry_position [QUEUE_WORDS];
  logic [QUEUE_WORDS-1:0] entry_touched;

  always_comb begin
    for (int e = 0; e < QUEUE_WORDS; e++) begin
      entry_position[e] = 4'(e) - queue_tail;
      case (2'(rest_carry) + 2'(end_inside))
        2'd0: entry_touched[e] = entry_position[e] < 4'(chunk_words);
        2'd1: entry_touched[e] = entry_position[e] < 4'(chunk_words) + 4'd1;
        default: entry_touched[e] = entry_position[e] < 4'(chunk_words) + 4'd2;
      endcase
    end
  end

  // A fresh open word may hold a stale entry, so its old bits are kept only when the fill is
  // not zero. Entries past the chunk's last word are free and are left alone.
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_WORDS; e++) begin
      if (entry_touched[e]) begin
        if (entry_position[e] == 4'd0 && open_fill != 7'd0) begin
          queue_word[e] <= queue_word[e] | aligned[127:0];
        end else begin
          queue_word[e] <= aligned[128*entry_position[e][1:0] +: 128];
        end
      end
    end
  end
`else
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
`endif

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
`ifdef SCU_FAST

  // Queue counts for no, one and two words beyond the chunk's whole words
  logic [4:0] complete_base;
  logic [4:0] complete_next;
  logic [3:0] tail_base;
  logic [3:0] tail_next;

  assign complete_base = complete_count + 5'(chunk_words) - 5'(move);
  assign tail_base = queue_tail + 4'(chunk_words);

  always_comb begin
    case (extra_words)
      2'd0: begin
        complete_next = complete_base;
        tail_next = tail_base;
      end
      2'd1: begin
        complete_next = complete_base + 5'd1;
        tail_next = tail_base + 4'd1;
      end
      default: begin
        complete_next = complete_base + 5'd2;
        tail_next = tail_base + 4'd2;
      end
    endcase
  end
`endif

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
`ifdef SCU_FAST
      if (chunk_valid) begin
        queue_tail <= tail_next;
        open_fill <= close_open ? 7'd0 : rest_sum[6:0];
      end
`else
      if (chunk_valid) begin
        queue_tail <= queue_tail + 4'(words_completed);
        open_fill <= close_open ? 7'd0 : stream_end[6:0];
      end
`endif
      if (move) begin
        queue_head <= queue_head + 4'd1;
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_request) begin
        read_pointer <= read_pointer + 9'd1;
      end
`ifdef SCU_FAST
      complete_count <= complete_next;
`else
      complete_count <= complete_count + 5'(words_completed) - 5'(move);
`endif
      fifo_used <= fifo_used + 10'(move) - 10'(read_request);
      write_valid <= move;
      read_valid <= read_request;
    end
  end
`ifdef SCU_FAST

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int part = 0; part < 4; part++) begin
        shift_fill[part] <= 7'd0;
      end
    end else if (chunk_valid) begin
      for (int part = 0; part < 4; part++) begin
        shift_fill[part] <= close_open ? 7'd0 : rest_sum[6:0];
      end
    end
  end
`endif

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
`ifdef SCU_FAST
  shift_fill_copies: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (shift_fill[0] == open_fill) && (shift_fill[1] == open_fill) && (shift_fill[2] == open_fill) && (shift_fill[3] == open_fill));
  word_end_without_carry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    chunk_valid |-> end_inside == (rest_sum[6:0] != 7'd0));
`endif

endmodule
