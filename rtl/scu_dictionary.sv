// Two-way hashed dictionary of one lane, 256 sets in one SRAM word each.
// The set of every lookup is read at E2 and compared at E3, and a value that
// missed both the window and the dictionary is written back at E4 into way 0,
// with the old way 0 moving to way 1. Write-backs stay in a three-deep pipe
// after the write port so that the reads they overtook still see them.
module scu_dictionary (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep,
  input  logic [7:0]  sweep_addr,
  input  logic        lookup_valid,
  input  logic [15:0] lookup_value,
  input  logic [15:0] probe_value,
  input  logic        insert,
  output logic [7:0]  probe_set,
  output logic        hit,
  output logic        hit_way
);

  logic [7:0]  lookup_set;
  logic        read_enable;
  logic [31:0] read_data;
  logic [31:0] stored_word;
`ifdef SCU_FAST
  logic [15:0] way0_word;
`else
  logic [31:0] set_word;
`endif
  logic        way0_hit;
  logic        way1_hit;
  logic        write_back;

  // Write-back pipe, stage 0 drives the write port
  logic        write_valid [3];
  logic [7:0]  write_set [3];
  logic [31:0] write_word [3];

  // Read at E2
  // The macro samples this read together with the write in stage 0. A read
  // and a write of the same set in one cycle are undefined in the macro, so we
  // drop the read and forward from stage 2 when the word is compared.
  assign lookup_set = lookup_value[7:0] ^ lookup_value[15:8];
  assign read_enable = lookup_valid & ~(write_valid[0] & (write_set[0] == lookup_set));

  scu_sram_256x32 u_sram (
    .clk          (clk),
    .write_enable (write_valid[0]),
    .write_addr   (write_set[0]),
    .write_data   (write_word[0]),
    .read_enable  (read_enable),
    .read_addr    (lookup_set),
    .read_data    (read_data)
  );

  // Read data at E3
  // The word arrives after the falling edge and is registered before any logic.
  always_ff @(posedge clk) begin
    stored_word <= read_data;
  end

`ifdef SCU_FAST
  // Probe set and forwarding matches, E3
  // The lookup's set is carried down from the read, and its compares with the
  // write-back stages are registered a cycle early, against what each stage
  // will hold after the edge. Stage 0's valid flag depends on the hit of the
  // vector ahead, so only the set equality is registered and the valid flags
  // are ANDed in during the compare cycle.
  logic [7:0] read_set;
  logic [2:0] stage_match;
  logic [2:0] forward;

  always_ff @(posedge clk) begin
    read_set <= lookup_set;
    probe_set <= read_set;
    stage_match[0] <= read_set == (sweep ? sweep_addr : probe_set);
    stage_match[1] <= read_set == write_set[0];
    stage_match[2] <= read_set == write_set[1];
  end

  // Forwarding and compare, E4
  // A write-back reaches the array two edges after it enters stage 0, so the
  // reads of the next three cycles miss it. Both ways are compared with the
  // read word and with every stage at once, and the youngest forwarding stage
  // picks the result.
  assign forward = {write_valid[2], write_valid[1], write_valid[0]} & stage_match;

  always_comb begin
    way0_hit = stored_word[15:0] == probe_value;
    way1_hit = stored_word[31:16] == probe_value;
    way0_word = stored_word[15:0];
    for (int stage = 2; stage >= 0; stage--) begin
      if (forward[stage]) begin
        way0_hit = write_word[stage][15:0] == probe_value;
        way1_hit = write_word[stage][31:16] == probe_value;
        way0_word = write_word[stage][15:0];
      end
    end
  end

  assign hit = way0_hit | way1_hit;
  assign hit_way = ~way0_hit;
`else
  // Forwarding
  // A write-back reaches the array two edges after it enters stage 0, so the
  // reads of the next three cycles miss it. The youngest matching stage wins.
  assign probe_set = probe_value[7:0] ^ probe_value[15:8];

  always_comb begin
    set_word = stored_word;
    for (int stage = 2; stage >= 0; stage--) begin
      if (write_valid[stage] && write_set[stage] == probe_set) begin
        set_word = write_word[stage];
      end
    end
  end

  // Compare both ways
  assign way0_hit = set_word[15:0] == probe_value;
  assign way1_hit = set_word[31:16] == probe_value;
  assign hit = way0_hit | way1_hit;
  assign hit_way = ~way0_hit;
`endif

  // Write-back at E4
  // The sweep shares the pipe, so the first lookups after it see the cleared sets.
  assign write_back = sweep | (insert & ~hit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        write_valid[stage] <= 1'b0;
      end
    end else begin
      write_valid[0] <= write_back;
      write_valid[1] <= write_valid[0];
      write_valid[2] <= write_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (sweep) begin
      write_set[0] <= sweep_addr;
      write_word[0] <= '0;
    end else begin
      write_set[0] <= probe_set;
`ifdef SCU_FAST
      write_word[0] <= {way0_word, probe_value};
`else
      write_word[0] <= {set_word[15:0], probe_value};
`endif
    end
    write_set[1] <= write_set[0];
    write_set[2] <= write_set[1];
    write_word[1] <= write_word[0];
    write_word[2] <= write_word[1];
  end

  // A sweep never meets a lookup in flight
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(sweep && (insert || lookup_valid)));
`ifdef SCU_FAST
  // The early matches are the set compares that they replace
  forward_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    insert |-> stage_match == {write_set[2] == probe_set, write_set[1] == probe_set, write_set[0] == probe_set});
`endif
  /* verilator lint_on SYNCASYNCNET */

endmodule
