// Link buffer and output register next to the memory-controller pins
//
// Reads return two edges after they are issued, so we keep four words of credit: two reads in
// flight, one landed word ready for the output register, and one spare that lets a read be
// issued without looking at mc_ready. The output register is loaded whenever it is empty or its
// word is being taken.
module scu_link_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_reset,
  input  logic         word_available,
  output logic         read_request,
  input  logic         read_issued,
  input  logic [127:0] read_data,
  input  logic         mc_ready,
  output logic         mc_valid,
  output logic [127:0] mc_data,
  output logic         word_sent
);

  localparam int BUFFER_WORDS = 4;

  logic [127:0] buffer_word [BUFFER_WORDS];
  logic [1:0]   buffer_write;
  logic [1:0]   buffer_read;
  logic [2:0]   buffer_count;
  logic [2:0]   credit_used;
  logic         read_landing;
  logic         output_load;
  logic         pop;

  assign read_request = word_available && (credit_used != 3'(BUFFER_WORDS));
  assign output_load = !mc_valid || mc_ready;
  assign pop = output_load && (buffer_count != 3'd0);

  // Credit and buffer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_landing <= 1'b0;
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffer_count <= 3'd0;
      credit_used <= 3'd0;
      word_sent <= 1'b0;
    end else begin
      read_landing <= read_issued;
      if (read_landing) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + 3'(read_landing) - 3'(pop);
      credit_used <= credit_used + 3'(read_request) - 3'(pop);
      word_sent <= mc_valid && mc_ready;
    end
  end

  // The SRAM data arrives after the falling edge, so it goes straight into the buffer.
  always_ff @(posedge clk) begin
    if (read_landing) begin
      buffer_word[buffer_write] <= read_data;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (link_reset) begin
      mc_valid <= 1'b0;
    end else if (output_load) begin
      mc_valid <= buffer_count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      mc_data <= buffer_word[buffer_read];
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_used <= 3'(BUFFER_WORDS));
  buffer_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) buffer_count <= credit_used);
  offer_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) mc_valid && !mc_ready |=> $stable(mc_data));

endmodule
