// The register file is a zero-wait AHB-Lite slave on hclk. Writes land in the
// data phase, and read data is registered at the end of the address phase,
// with the data-phase write forwarded to a read of the same register. Its side
// of the control transfer loads a holding register, raises the request and,
// when the acknowledge comes back, copies the capture side's status.

module scu_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,

  // Only word accesses are defined and every writable bit is in 15:0, so the
  // size, the byte address, the upper write data and the sequential flag are
  // not looked at
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        control_request,
  output logic        control_enable,
  output logic [15:0] control_interval,
  input  logic        control_acknowledge,

  input  logic        status_active,
  input  logic        status_busy,
  input  logic        status_overflow,
  input  logic [31:0] status_vector_count,
  input  logic [31:0] status_drop_count,
  input  logic [31:0] status_word_count,
  input  logic        capture_reset_n
);

  localparam logic [31:0] ID_VALUE = 32'h5343_5501;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_MARKER_INTERVAL = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_VECTOR_COUNT = 10'h004;
  localparam logic [9:0] ADDR_DROP_COUNT = 10'h005;
  localparam logic [9:0] ADDR_WORD_COUNT = 10'h006;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // Address phase
  logic       address_phase;
  logic [9:0] word_address;
  logic       write_ctrl;
  logic       write_interval;

  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word_address = ahb_haddr[11:2];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_ctrl <= 1'b0;
      write_interval <= 1'b0;
    end else begin
      write_ctrl <= address_phase && ahb_hwrite && (word_address == ADDR_CTRL);
      write_interval <= address_phase && ahb_hwrite && (word_address == ADDR_MARKER_INTERVAL);
    end
  end

  // Control registers
  logic        ctrl_enable;
  logic [15:0] marker_interval;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
      marker_interval <= 16'd0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= ahb_hwdata[0];
      end
      if (write_interval) begin
        marker_interval <= ahb_hwdata[15:0];
      end
    end
  end

  // Status copies
  logic        acknowledge_seen;
  logic        capture_running;
  logic        active;
  logic        busy;
  logic        overflow;
  logic [31:0] vector_count;
  logic [31:0] drop_count;
  logic [31:0] word_count;

  scu_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (control_acknowledge),
    .q   (acknowledge_seen)
  );

  scu_sync u_capture_reset_sync (
    .clk (hclk),
    .d   (capture_reset_n),
    .q   (capture_running)
  );

  // Read mux
  logic [31:0] read_value;

  always_comb begin
    case (word_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, write_ctrl ? ahb_hwdata[0] : ctrl_enable};
      ADDR_MARKER_INTERVAL: read_value = {16'd0, write_interval ? ahb_hwdata[15:0] : marker_interval};
      ADDR_STATUS: read_value = {28'd0, !capture_running, overflow, busy, active};
      ADDR_VECTOR_COUNT: read_value = vector_count;
      ADDR_DROP_COUNT: read_value = drop_count;
      ADDR_WORD_COUNT: read_value = word_count;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (address_phase && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // Fabric side of the control transfer
  logic transfer_ready;
  logic transfer_load;
  logic transfer_done;

  assign transfer_load = transfer_ready && !control_request && !acknowledge_seen;
  assign transfer_done = control_request && acknowledge_seen;

  // transfer_ready holds the holding register still for the whole of
  // hresetn and one cycle after, because the capture side may still be
  // taking the request that the reset just withdrew.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      transfer_ready <= 1'b0;
      control_request <= 1'b0;
    end else begin
      transfer_ready <= 1'b1;
      if (transfer_load) begin
        control_request <= 1'b1;
      end else if (transfer_done) begin
        control_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer_load) begin
      control_enable <= ctrl_enable;
      control_interval <= marker_interval;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      active <= 1'b0;
      busy <= 1'b0;
      overflow <= 1'b0;
      vector_count <= 32'd0;
      drop_count <= 32'd0;
      word_count <= 32'd0;
    end else if (transfer_done) begin
      active <= status_active;
      busy <= status_busy;
      overflow <= status_overflow;
      vector_count <= status_vector_count;
      drop_count <= status_drop_count;
      word_count <= status_word_count;
    end
  end

endmodule
