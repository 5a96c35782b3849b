// ============================================================================
// bfc_ring.sv  Register ring node and configuration registers
// ============================================================================

module bfc_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [8:0]  cfg_offset,
  output logic [3:0]  cfg_gain,
  output logic        cfg_changed,
  input  logic [31:0] counters
);

  localparam logic [1:0] POS_NONE    = 2'd0;
  localparam logic [1:0] POS_COMMAND = 2'd1;
  localparam logic [1:0] POS_DATA    = 2'd2;

  localparam logic [3:0] ADDR_OFFSET_LO    = 4'd0;
  localparam logic [3:0] ADDR_OFFSET_HI    = 4'd1;
  localparam logic [3:0] ADDR_GAIN         = 4'd2;
  localparam logic [3:0] ADDR_SYMBOLS      = 4'd3;
  localparam logic [3:0] ADDR_SATURATED    = 4'd4;
  localparam logic [3:0] ADDR_DROPPED      = 4'd5;
  localparam logic [3:0] ADDR_SMP_ERRORS   = 4'd6;

  logic [1:0] position;
  logic       hop_zero;
  logic       access;
  logic       write;
  logic [3:0] address;
  logic [7:0] offset_staged;
  logic [7:0] read_value;
  logic [7:0] next_byte;
  logic       byte_hop;
  logic       byte_command;
  logic       byte_data;
  logic       command_access;
  logic       write_strobe;

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  assign byte_hop     = ring_in_valid & ring_in_first;
  assign byte_command = ring_in_valid & ~ring_in_first & (position == POS_COMMAND);
  assign byte_data    = ring_in_valid & ~ring_in_first & (position == POS_DATA);

  // A first byte always opens a new frame, which discards any open one
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= POS_NONE;
    end else if (byte_hop) begin
      position <= POS_COMMAND;
    end else if (byte_command) begin
      position <= POS_DATA;
    end else if (byte_data) begin
      position <= POS_NONE;
    end
  end

  // Frame fields
  assign command_access = hop_zero & ~ring_in[6];

  always_ff @(posedge ring_clk) begin
    if (byte_hop) begin
      hop_zero <= (ring_in == 8'd0);
    end
    if (byte_command) begin
      access  <= command_access;
      write   <= ring_in[7];
      address <= ring_in[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------

  // The done bit follows the hop count, so the hop byte leaves before done is
  // known. A non-zero hop count is therefore decremented whatever the done bit.
  // Frames that were performed carry hop count zero and pass unchanged.
  always_comb begin
    next_byte = ring_in;
    if (byte_hop && ring_in != 8'd0) begin
      next_byte = ring_in - 8'd1;
    end else if (byte_command && command_access) begin
      next_byte = ring_in | 8'h40;
    end else if (byte_data && access && !write) begin
      next_byte = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out <= next_byte;
  end

  logic out_valid_q;
  logic out_first_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
      out_first_q <= 1'b0;
    end else begin
      out_valid_q <= byte_hop | byte_command | byte_data;
      out_first_q <= byte_hop;
    end
  end

  // The flags drop in the first cycle of reset, not one cycle later, because
  // the synchronized reset is itself a flop output.
  assign ring_out_valid = out_valid_q & ring_rst_n;
  assign ring_out_first = out_first_q & ring_rst_n;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_comb begin
    case (address)
      ADDR_OFFSET_LO  : read_value = cfg_offset[7:0];
      ADDR_OFFSET_HI  : read_value = {7'd0, cfg_offset[8]};
      ADDR_GAIN       : read_value = {4'd0, cfg_gain};
      ADDR_SYMBOLS    : read_value = counters[7:0];
      ADDR_SATURATED  : read_value = counters[15:8];
      ADDR_DROPPED    : read_value = counters[23:16];
      ADDR_SMP_ERRORS : read_value = counters[31:24];
      default         : read_value = 8'd0;
    endcase
  end

  assign write_strobe = byte_data & access & write;

  // cfg_changed rises with the new register value
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      offset_staged <= 8'd0;
      cfg_offset    <= 9'd0;
      cfg_gain      <= 4'd0;
      cfg_changed   <= 1'b0;
    end else begin
      cfg_changed <= write_strobe & (address == ADDR_OFFSET_HI || address == ADDR_GAIN);
      if (write_strobe && address == ADDR_OFFSET_LO) begin
        offset_staged <= ring_in;
      end
      if (write_strobe && address == ADDR_OFFSET_HI) begin
        cfg_offset <= {ring_in[0], offset_staged};
      end
      if (write_strobe && address == ADDR_GAIN) begin
        cfg_gain <= ring_in[3:0];
      end
    end
  end

endmodule
