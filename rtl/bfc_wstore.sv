// ============================================================================
// bfc_wstore.sv  Weight port, weight sets and bank select
// ============================================================================

module bfc_wstore (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Weight port
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [63:0]  wgt_data,
  input  logic         wgt_first,
  input  logic         wgt_swap,

  // Swap
  input  logic         swap_apply,
  output logic         swap_armed,
  output logic         swap_dropped,
  output logic         set_valid,
  output logic         active_set,

  // Sequencer
  input  logic [8:0]   wgt_rd_bank,
  input  logic [7:0]   wgt_row,
  input  logic         wgt_write_slot,

  // Lanes
  output logic [255:0] op_wgt_word
);

  localparam logic [1:0]  EMPTY    = 2'd0;
  localparam logic [1:0]  LOADING  = 2'd1;
  localparam logic [1:0]  COMPLETE = 2'd2;
  localparam logic [12:0] SET_LAST = 13'd4607;

  // ===========================================================================
  // Port register
  // ===========================================================================

  // A beat accepted with an arming strobe stays here until the swap is
  // applied, and wgt_ready is low meanwhile. It then goes to the new
  // inactive set in the cycle after the swap, beside the next port beat.
  logic        ready;
  logic        accept;
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic        take;

  assign accept = wgt_valid & ready;
  assign take   = beat_valid & ~swap_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else if (accept) begin
      beat_valid <= 1'b1;
      beat_first <= wgt_first;
    end else if (take) begin
      beat_valid <= 1'b0;
    end
  end

  // Port data is clocked by clk itself, because a gated clock that samples
  // a primary input races with the testbench in cycle-based simulation.
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= wgt_data;
    end
  end

  // ===========================================================================
  // Inactive set
  // ===========================================================================

  logic [1:0]  state;
  logic [12:0] count;
  logic [12:0] beat_index;
  logic        counted;
  logic        set_done;
  logic        complete_after;
  logic [1:0]  state_next;
  logic        arm;

  assign beat_index = beat_first ? 13'd0 : count;
  assign counted    = take & (beat_first | (state == LOADING));
  assign set_done   = counted & (beat_index == SET_LAST);

  // The strobe sees the set after the beat already in the port register
  // and before the beat on the port in the same cycle.
  assign complete_after = set_done | ((state == COMPLETE) & ~(take & beat_first));
  assign arm            = wgt_swap & ~swap_armed & complete_after;

  // An applied swap empties the new inactive set
  always_comb begin
    state_next = state;
    if (swap_apply) begin
      state_next = EMPTY;
    end else if (counted) begin
      state_next = set_done ? COMPLETE : LOADING;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= EMPTY;
      count        <= 13'd0;
      swap_armed   <= 1'b0;
      swap_dropped <= 1'b0;
      ready        <= 1'b1;
      set_valid    <= 1'b0;
      active_set   <= 1'b1;
    end else begin
      state        <= state_next;
      swap_dropped <= wgt_swap & ~arm;
      swap_armed   <= arm | (swap_armed & ~swap_apply);
      ready        <= ~(arm | (swap_armed & ~swap_apply));
      if (counted) begin
        count <= beat_index + 13'd1;
      end
      if (swap_apply) begin
        set_valid  <= 1'b1;
        active_set <= ~active_set;
      end
    end
  end

  assign wgt_ready = ready & rst_n;

  // ===========================================================================
  // Gather and write buffer
  // ===========================================================================

  // Beat n of a set is PRB n div 256, beam (n div 16) mod 16, antenna pair
  // (n div 4) mod 4 and quarter n mod 4 of the 256-bit word.
  logic [5:0]   word_slot;
  logic [8:0]   word_bank;
  logic [7:0]   word_row;
  logic         word_done;
  logic [255:0] buffer_data;
  logic [8:0]   buffer_bank;
  logic [7:0]   buffer_row;
  logic         buffer_valid;
  logic         buffer_clock;

  assign word_done = counted & (beat_index[1:0] == 2'd3);
  assign word_slot = active_set ? {1'b0, beat_index[12:8]} : {1'b0, beat_index[12:8]} + 6'd18;
  assign word_row  = {word_slot[1:0], beat_index[7:2]};

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      word_bank[k] = (word_slot[5:2] == k[3:0]);
    end
  end

  // The word address is kept with quarter 0, which starts every word
  logic [8:0]   gather_bank;
  logic [7:0]   gather_row;

  for (genvar n = 0; n < 3; n++) begin : g_gather
    logic        gather_clock;
    logic [63:0] gather;

    bfc_clock_gate u_gather_gate (
      .clk     (clk),
      .enable  ((counted & (beat_index[1:0] == 2'(n))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (gather_clock)
    );

    always_ff @(posedge gather_clock) begin
      gather <= beat_data;
    end

    if (n == 0) begin : g_address
      always_ff @(posedge gather_clock) begin
        gather_bank <= word_bank;
        gather_row  <= word_row;
      end
    end
  end

  bfc_clock_gate u_buffer_gate (
    .clk     (clk),
    .enable  (word_done | ~rst_n),
    .scan_en (scan_en),
    .gclk    (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_data <= {beat_data, g_gather[2].gather, g_gather[1].gather, g_gather[0].gather};
    buffer_bank <= gather_bank;
    buffer_row  <= gather_row;
  end

  // Words complete at least four cycles apart and every frame has one write
  // slot, so a word waits at most until the next slot. A word that completes
  // in a slot takes it directly and the bank writes it one cycle later from
  // the buffer.
  logic       write_go;
  logic [8:0] write_bank;
  logic [7:0] write_row;

  assign write_go   = wgt_write_slot & (buffer_valid | word_done);
  assign write_bank = buffer_valid ? buffer_bank : gather_bank;
  assign write_row  = buffer_valid ? buffer_row : gather_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (wgt_write_slot) begin
      buffer_valid <= 1'b0;
    end else if (word_done) begin
      buffer_valid <= 1'b1;
    end
  end

  // ===========================================================================
  // Banks
  // ===========================================================================

  logic [8:0]   bank_ce;
  logic [8:0]   bank_we;
  logic [8:0]   bank_select;
  logic [7:0]   bank_addr [9];
  logic [255:0] bank_rdata [9];
  logic [255:0] bank_gated [9];

  for (genvar k = 0; k < 9; k++) begin : g_bank
    logic read;
    logic write;

    assign read  = wgt_rd_bank[k];
    assign write = write_go & write_bank[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce[k]     <= 1'b0;
        bank_we[k]     <= 1'b0;
        bank_select[k] <= 1'b0;
      end else begin
        bank_ce[k]     <= read | write;
        bank_we[k]     <= write;
        bank_select[k] <= bank_ce[k] & ~bank_we[k];
      end
    end

    always_ff @(posedge clk) begin
      if (read) begin
        bank_addr[k] <= wgt_row;
      end else if (write) begin
        bank_addr[k] <= write_row;
      end
    end

    bfc_sram_256x256 u_bank (
      .clk   (clk),
      .ce    (bank_ce[k]),
      .we    (bank_we[k]),
      .addr  (bank_addr[k]),
      .wdata (buffer_data),
      .rdata (bank_rdata[k])
    );

    // Gated beside the bank's read pins
    assign bank_gated[k] = bank_rdata[k] & {256{bank_select[k]}};
  end

  // ===========================================================================
  // Bank select
  // ===========================================================================

  // One OR per column of two banks, then the final OR beside the lanes
  logic [255:0] column_word [5];

  assign column_word[0] = bank_gated[0] | bank_gated[1];
  assign column_word[1] = bank_gated[2] | bank_gated[3];
  assign column_word[2] = bank_gated[4] | bank_gated[5];
  assign column_word[3] = bank_gated[6] | bank_gated[7];
  assign column_word[4] = bank_gated[8];

  assign op_wgt_word = column_word[0] | column_word[1] | column_word[2] | column_word[3] | column_word[4];

endmodule
