// ============================================================================
// bfc_cdc.sv  Configuration and counter crossings between ring_clk and clk
// ============================================================================

module bfc_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        cfg_valid,
  output logic [8:0]  cfg_offset,
  output logic [3:0]  cfg_gain,
  input  logic [31:0] counters,
  input  logic [8:0]  ring_cfg_offset,
  input  logic [3:0]  ring_cfg_gain,
  input  logic        ring_cfg_changed,
  output logic [31:0] ring_counters
);

  logic        cfg_req;
  logic        cfg_req_core;
  logic        cfg_ack;
  logic        cfg_ack_ring;
  logic        cfg_valid_ring;
  logic        cfg_pending;
  logic        cfg_start;
  logic [8:0]  cfg_offset_held;
  logic [3:0]  cfg_gain_held;

  logic        cnt_req;
  logic        cnt_req_ring;
  logic        cnt_ack;
  logic        cnt_ack_core;
  logic        cnt_start;
  logic [3:0]  cnt_settle;
  logic        cnt_settled;
  logic [31:0] counters_held;

  // ===========================================================================
  // Configuration, ring_clk to clk
  // ===========================================================================

  bfc_sync u_cfg_ack_sync (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_ring)
  );

  bfc_sync u_cfg_valid_sync (
    .clk (ring_clk),
    .d   (cfg_valid),
    .q   (cfg_valid_ring)
  );

  bfc_sync u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_core)
  );

  // Ring side sender
  // A core without a configuration asks for one through cfg_valid. A change
  // that arrives while a bundle is in flight is sent again afterwards.
  assign cfg_start = ~cfg_req & ~cfg_ack_ring & (cfg_pending | ~cfg_valid_ring);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cfg_req     <= 1'b0;
      cfg_pending <= 1'b0;
    end else begin
      cfg_pending <= ring_cfg_changed | (cfg_pending & ~cfg_start);
      if (cfg_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_ring) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // Held while cfg_req is high
  always_ff @(posedge ring_clk) begin
    if (cfg_start) begin
      cfg_offset_held <= ring_cfg_offset;
      cfg_gain_held   <= ring_cfg_gain;
    end
  end

  // Core side receiver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack    <= 1'b0;
      cfg_valid  <= 1'b0;
      cfg_offset <= 9'd0;
      cfg_gain   <= 4'd0;
    end else begin
      cfg_ack <= cfg_req_core;
      if (cfg_req_core && !cfg_ack) begin
        cfg_valid  <= 1'b1;
        cfg_offset <= cfg_offset_held;
        cfg_gain   <= cfg_gain_held;
      end
    end
  end

  // ===========================================================================
  // Counters, clk to ring_clk
  // ===========================================================================

  bfc_sync u_cnt_ack_sync (
    .clk (clk),
    .d   (cnt_ack),
    .q   (cnt_ack_core)
  );

  bfc_sync u_cnt_req_sync (
    .clk (ring_clk),
    .d   (cnt_req),
    .q   (cnt_req_ring)
  );

  // Core side sender
  // A core reset drops cnt_req without an acknowledge, and the ring may still
  // answer the old request. The sender waits 15 cycles after reset, so that
  // no late acknowledge meets a new request while the held word changes.
  assign cnt_settled = &cnt_settle;
  assign cnt_start   = ~cnt_req & ~cnt_ack_core & cnt_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_settle <= 4'd0;
      cnt_req    <= 1'b0;
    end else begin
      if (!cnt_settled) begin
        cnt_settle <= cnt_settle + 4'd1;
      end
      if (cnt_start) begin
        cnt_req <= 1'b1;
      end else if (cnt_ack_core) begin
        cnt_req <= 1'b0;
      end
    end
  end

  // Held while cnt_req is high
  always_ff @(posedge clk) begin
    if (cnt_start) begin
      counters_held <= counters;
    end
  end

  // Ring side receiver
  // No ring reset here, so that the copies keep refreshing through a ring
  // reset. The acknowledge follows the synchronized request and settles by
  // itself once the core has been reset.
  always_ff @(posedge ring_clk) begin
    cnt_ack <= cnt_req_ring;
    if (cnt_req_ring && !cnt_ack) begin
      ring_counters <= counters_held;
    end
  end

endmodule
