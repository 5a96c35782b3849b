// ============================================================================
// bfc_ibuf.sv  Sample port, framing and input banks
// ============================================================================

module bfc_ibuf (
  input  logic         clk,
  input  logic         rst_n,

  // Sample port
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [95:0]  smp_data,
  input  logic         smp_first,

  // Weight sets
  input  logic         set_valid,
  input  logic         swap_armed,
  input  logic         swap_apply,

  // Sequencer
  output logic [1:0]   smp_full,
  output logic [9:0]   smp_prb,
  output logic [1:0]   smp_tag,
  output logic         smp_empty,
  output logic         smp_error,
  input  logic [1:0]   smp_release,
  input  logic         smp_rd,
  input  logic [6:0]   smp_index,
  input  logic [2:0]   smp_rot,

  // Lanes
  output logic [383:0] op_smp_word
);

  // ===========================================================================
  // Framing
  // ===========================================================================

  logic        ready;
  logic        accept;
  logic        set_active;
  logic        framed;
  logic [4:0]  prb;
  logic [5:0]  antenna;
  logic [1:0]  quarter;
  logic        write_half;
  logic [1:0]  full;
  logic        fill_tag;
  logic        bound;
  logic        symbol_start;
  logic        take_first;
  logic        take_next;
  logic        miss_first;
  logic        error;
  logic        tag_bind;

  // Without an active set nothing is held, so an armed swap is applied in
  // this cycle and its set already counts as active.
  assign set_active   = set_valid | swap_armed;
  assign accept       = smp_valid & ready;
  assign symbol_start = (prb == 5'd0) & (antenna == 6'd0) & (quarter == 2'd0);

  // A first beat always opens a symbol. Any other beat continues a framed
  // symbol, except at its first position, where it breaks the framing.
  assign take_first = accept & set_active & smp_first;
  assign take_next  = accept & set_active & ~smp_first & framed & ~symbol_start;
  assign miss_first = accept & set_active & ~smp_first & framed & symbol_start;
  assign error      = miss_first | (take_first & framed & ~symbol_start);
  assign tag_bind   = take_first & swap_armed & ~bound & ~swap_apply;

  // Position after the current one
  logic [4:0]  step_prb;
  logic [5:0]  step_antenna;
  logic [1:0]  step_quarter;
  logic        step_prb_done;

  assign step_prb_done = (antenna == 6'd63) & (quarter == 2'd2);
  assign step_quarter  = (quarter == 2'd2) ? 2'd0 : quarter + 2'd1;
  assign step_antenna  = (quarter == 2'd2) ? antenna + 6'd1 : antenna;
  assign step_prb      = ~step_prb_done ? prb : (prb == 5'd17) ? 5'd0 : prb + 5'd1;

  // Next state
  logic [1:0]  full_next;
  logic        write_half_next;
  logic        prb_done;
  logic        framed_next;
  logic [4:0]  prb_next;
  logic [5:0]  antenna_next;
  logic [1:0]  quarter_next;

  assign prb_done        = take_next & step_prb_done;
  assign write_half_next = write_half ^ prb_done;

  always_comb begin
    full_next = full & ~smp_release;
    if (prb_done) begin
      full_next[write_half] = 1'b1;
    end
  end

  always_comb begin
    framed_next  = framed;
    prb_next     = prb;
    antenna_next = antenna;
    quarter_next = quarter;
    if (take_first) begin
      framed_next  = 1'b1;
      prb_next     = 5'd0;
      antenna_next = 6'd0;
      quarter_next = 2'd1;
    end else if (take_next) begin
      prb_next     = step_prb;
      antenna_next = step_antenna;
      quarter_next = step_quarter;
    end else if (miss_first) begin
      framed_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b1;
      framed     <= 1'b0;
      prb        <= 5'd0;
      antenna    <= 6'd0;
      quarter    <= 2'd0;
      write_half <= 1'b0;
      full       <= 2'b00;
      fill_tag   <= 1'b0;
      bound      <= 1'b0;
      smp_tag    <= 2'b00;
      smp_empty  <= 1'b1;
      smp_error  <= 1'b0;
    end else begin
      ready      <= ~full_next[write_half_next];
      framed     <= framed_next;
      prb        <= prb_next;
      antenna    <= antenna_next;
      quarter    <= quarter_next;
      write_half <= write_half_next;
      full       <= full_next;
      smp_empty  <= ~(|full_next) & (antenna_next == 6'd0) & (quarter_next == 2'd0);
      smp_error  <= error;

      // The tag of a discarded first PRB passes to the symbol that replaces it
      if (take_first) begin
        fill_tag <= fill_tag | tag_bind;
      end else if (prb_done) begin
        fill_tag <= 1'b0;
      end

      if (swap_apply) begin
        bound <= 1'b0;
      end else if (tag_bind) begin
        bound <= 1'b1;
      end

      if (prb_done) begin
        smp_tag[write_half] <= fill_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prb_done) begin
      if (write_half) begin
        smp_prb[9:5] <= prb;
      end else begin
        smp_prb[4:0] <= prb;
      end
    end
  end

  assign smp_ready = ready & rst_n;
  assign smp_full  = full;

  // ===========================================================================
  // Write rotation
  // ===========================================================================

  // Pair 2k of antenna a goes to bank (a + 2k) mod 8 and pair 2k+1 to the
  // next bank, in rows 6 (a div 8) + 2k and 6 (a div 8) + 2k + 1 of the half
  // being filled.
  logic [2:0]  next_bank;
  logic [7:0]  next_low;
  logic [4:0]  next_pair_row;
  logic        write_valid;
  logic [7:0]  write_low;
  logic [7:0]  write_high;
  logic [5:0]  write_pair_row;
  logic [95:0] write_data;

  assign next_bank     = antenna[2:0] + {quarter, 1'b0};
  assign next_pair_row = {1'b0, antenna[5:3], 1'b0} + {2'd0, antenna[5:3]} + {3'd0, quarter};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      next_low[j] = (next_bank == j[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take_first | take_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      write_low      <= 8'b0000_0001;
      write_high     <= 8'b0000_0010;
      write_pair_row <= {write_half, 5'd0};
    end else begin
      write_low      <= next_low;
      write_high     <= {next_low[6:0], next_low[7]};
      write_pair_row <= {write_half, next_pair_row};
    end
  end

  // Port data is clocked by clk itself, because a gated clock that samples
  // a primary input races with the testbench in cycle-based simulation.
  always_ff @(posedge clk) begin
    if (accept) begin
      write_data <= smp_data;
    end
  end

  // ===========================================================================
  // Banks
  // ===========================================================================

  logic        read_enable;
  logic [6:0]  read_row;
  logic [2:0]  rotate_stage1;
  logic [2:0]  rotate_stage2;
  logic [63:0] bank_rdata [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= smp_rd;
    end
  end

  always_ff @(posedge clk) begin
    read_row      <= smp_index;
    rotate_stage1 <= smp_rot;
    rotate_stage2 <= rotate_stage1;
  end

  for (genvar j = 0; j < 8; j++) begin : g_bank
    logic [63:0] bank_wdata;

    assign bank_wdata = write_high[j] ? {16'd0, write_data[95:48]} : {16'd0, write_data[47:0]};

    bfc_sram_128x64 u_bank (
      .clk   (clk),
      .ren   (read_enable),
      .raddr (read_row),
      .rdata (bank_rdata[j]),
      .wen   (write_valid & (write_low[j] | write_high[j])),
      .waddr ({write_pair_row, write_high[j]}),
      .wdata (bank_wdata)
    );
  end

  // ===========================================================================
  // Read rotation
  // ===========================================================================

  // Lane l takes bank (l + pair) mod 8
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [2:0] source;

    assign source = rotate_stage2 + 3'(l);
    assign op_smp_word[48*l+47:48*l] = bank_rdata[source][47:0];
  end

endmodule
