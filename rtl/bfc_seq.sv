// ============================================================================
// bfc_seq.sv  Product-cycle sequencer, swap point and counters
// ============================================================================

module bfc_seq #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Input buffer
  input  logic [1:0]   smp_full,
  input  logic [9:0]   smp_prb,
  input  logic [1:0]   smp_tag,
  input  logic         smp_empty,
  input  logic         smp_error,
  output logic [1:0]   smp_release,
  output logic         smp_rd,
  output logic [6:0]   smp_index,
  output logic [2:0]   smp_rot,

  // Weight store
  input  logic         swap_armed,
  input  logic         active_set,
  input  logic         swap_dropped,
  output logic         swap_apply,
  output logic [8:0]   wgt_rd_bank,
  output logic [7:0]   wgt_row,
  output logic         wgt_write_slot,

  // Configuration
  input  logic         cfg_valid,
  input  logic [8:0]   cfg_offset,
  input  logic [3:0]   cfg_gain,

  // Datapath
  input  logic [1:0]   comp_free,
  input  logic         sat_event,
  output logic         op_wgt_load,
  output logic         op_smp_load,
  output logic         op_valid,
  output logic         op_sub,
  output logic [LANES-1:0] op_sub_lane,
  output logic [LANES-1:0] op_odd_lane,
  output logic         op_first,
  output logic         op_last,
  output logic [3:0]   op_beam,
  output logic [2:0]   op_pair,
  output logic         op_prb_last,
  output logic [3:0]   op_gain,
  output logic [8:0]   op_prb_index,
  output logic         op_bank,
  output logic         prb_claim,
  output logic         prb_claim_bank,
  output logic         dp_enable,

  // Counters
  output logic [31:0]  counters
);

  localparam logic [5:0] TAIL = 6'd40;

  // ===========================================================================
  // Frame and PRB start
  // ===========================================================================

  logic [1:0]   frame;
  logic         next_half;
  logic         next_bank;
  logic         run;
  logic         last;
  logic         start;
  logic [4:0]   start_prb;
  logic         start_first;
  logic         apply_start;
  logic         apply_idle;
  logic         start_set;
  logic [5:0]   start_slot;
  logic [8:0]   start_slot_bank;
  logic [3:0]   start_gain;
  logic [8:0]   start_offset;
  logic [8:0]   start_prb_index;
  logic [3:0]   symbol_gain;
  logic [8:0]   symbol_offset;

  logic [2:0]   pair;
  logic [3:0]   beam;
  logic [2:0]   group;
  logic         sub;
  logic         half;
  logic [8:0]   slot_bank;
  logic [1:0]   slot_row;
  logic [3:0]   gain;
  logic [8:0]   prb_index;
  logic         bank;

  // Weight reads take phase 0 of the frame and weight writes phase 2. A PRB
  // starts only where its first product cycle reaches the address register in
  // phase 0, which every back-to-back start meets without waiting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame          <= 2'd0;
      wgt_write_slot <= 1'b0;
    end else begin
      frame          <= frame + 2'd1;
      wgt_write_slot <= (frame == 2'd1);
    end
  end

  assign last  = run & (pair == 3'd5) & (&beam) & (&group) & sub;
  assign start = smp_full[next_half] & cfg_valid & comp_free[next_bank] & (frame == 2'd2) & (~run | last);

  // Swap point
  assign apply_start = start & smp_tag[next_half] & swap_armed;
  assign apply_idle  = swap_armed & ~run & smp_empty;
  assign swap_apply  = apply_start | apply_idle;

  // PRB context
  assign start_prb       = next_half ? smp_prb[9:5] : smp_prb[4:0];
  assign start_first     = (start_prb == 5'd0);
  assign start_set       = active_set ^ apply_start;
  assign start_slot      = start_set ? {1'b0, start_prb} + 6'd18 : {1'b0, start_prb};
  assign start_gain      = start_first ? cfg_gain : symbol_gain;
  assign start_offset    = start_first ? cfg_offset : symbol_offset;
  assign start_prb_index = start_offset + {4'd0, start_prb};

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      start_slot_bank[k] = (start_slot[5:2] == k[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_half     <= 1'b0;
      next_bank     <= 1'b0;
      symbol_gain   <= 4'd0;
      symbol_offset <= 9'd0;
    end else if (start) begin
      next_half <= ~next_half;
      next_bank <= ~next_bank;
      if (start_first) begin
        symbol_gain   <= cfg_gain;
        symbol_offset <= cfg_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half      <= 1'b0;
      slot_bank <= 9'd0;
      slot_row  <= 2'd0;
      gain      <= 4'd0;
      prb_index <= 9'd0;
      bank      <= 1'b0;
    end else if (start) begin
      half      <= next_half;
      slot_bank <= start_slot_bank;
      slot_row  <= start_slot[1:0];
      gain      <= start_gain;
      prb_index <= start_prb_index;
      bank      <= next_bank;
    end
  end

  assign smp_release = {2{last}} & {half, ~half};

  // ===========================================================================
  // Product-cycle counters
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run   <= 1'b0;
      pair  <= 3'd0;
      beam  <= 4'd0;
      group <= 3'd0;
      sub   <= 1'b0;
    end else if (start) begin
      run   <= 1'b1;
      pair  <= 3'd0;
      beam  <= 4'd0;
      group <= 3'd0;
      sub   <= 1'b0;
    end else if (last) begin
      run <= 1'b0;
    end else if (run) begin
      sub <= ~sub;
      if (sub) begin
        group <= group + 3'd1;
        if (&group) begin
          beam <= beam + 4'd1;
          if (&beam) begin
            pair <= pair + 3'd1;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Address registers
  // ===========================================================================

  logic         smp_read;
  logic         wgt_read;
  logic [3:0]   valid_stage;
  logic [5:0]   smp_offset;

  assign smp_read   = run & ~sub;
  assign wgt_read   = run & ~sub & ~group[0];
  assign smp_offset = {2'd0, group, 1'b0} + {1'b0, group, 2'b00} + {3'd0, pair};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_rd      <= 1'b0;
      wgt_rd_bank <= 9'd0;
    end else begin
      smp_rd      <= smp_read;
      wgt_rd_bank <= {9{wgt_read}} & slot_bank;
    end
  end

  // Address and control data, clocked only around a PRB
  logic busy;
  logic pipe_clock;

  assign busy = run | (|valid_stage);

  bfc_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (busy | ~rst_n),
    .scan_en (scan_en),
    .gclk    (pipe_clock)
  );

  always_ff @(posedge pipe_clock) begin
    smp_index <= {half, smp_offset};
    smp_rot   <= pair;
    wgt_row   <= {slot_row, beam, group[2:1]};
  end

  // ===========================================================================
  // Operand control delay line
  // ===========================================================================

  typedef struct packed {
    logic       sub;
    logic       odd;
    logic       first;
    logic       last;
    logic [3:0] beam;
    logic [2:0] pair;
    logic       prb_last;
    logic [3:0] gain;
    logic [8:0] prb_index;
    logic       bank;
  } control_t;

  // Stage 0 sits beside the address registers. Stage 2 marks the cycle in
  // which the operand registers load, stage 3 the cycle of their contents.
  control_t   ctl_next;
  control_t   ctl_stage0;
  control_t   ctl_stage1;
  control_t   ctl_stage2;
  control_t   ctl_stage3;
  logic [2:0] smp_load_stage;
  logic [2:0] wgt_load_stage;

  always_comb begin
    ctl_next.sub       = sub;
    ctl_next.odd       = group[0];
    ctl_next.first     = (group == 3'd0);
    ctl_next.last      = (&group);
    ctl_next.beam      = beam;
    ctl_next.pair      = pair;
    ctl_next.prb_last  = last;
    ctl_next.gain      = gain;
    ctl_next.prb_index = prb_index;
    ctl_next.bank      = bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage    <= 4'd0;
      smp_load_stage <= 3'd0;
      wgt_load_stage <= 3'd0;
    end else begin
      valid_stage    <= {valid_stage[2:0], run};
      smp_load_stage <= {smp_load_stage[1:0], smp_read};
      wgt_load_stage <= {wgt_load_stage[1:0], wgt_read};
    end
  end

  always_ff @(posedge pipe_clock) begin
    ctl_stage0 <= ctl_next;
    ctl_stage1 <= ctl_stage0;
    ctl_stage2 <= ctl_stage1;
    ctl_stage3 <= ctl_stage2;
  end

  assign op_wgt_load  = wgt_load_stage[2];
  assign op_smp_load  = smp_load_stage[2];
  assign op_valid     = valid_stage[3];
  assign op_sub       = ctl_stage3.sub;

  // Each lane takes its own copy of the operand selects: one register per
  // lane drives that lane's 16 weight and 24 sample selects, in place of one
  // register driving all 320 (the first routed run missed setup by 81 ps on
  // that fan-out). bfc_copy_reg keeps synthesis from merging the copies.
  // Each copy has a clock gate of its own with the pipeline's enable, so
  // that it is clocked beside its lane: on the pipeline's one gate, whose
  // tree spans the sequencer and all eight lanes, the copies were clocked
  // 130 ps after the lane registers that they feed, and the path missed
  // setup by 199 ps at global route.
  for (genvar l = 0; l < LANES; l++) begin : g_select
    logic select_clock;

    bfc_clock_gate u_gate (
      .clk     (clk),
      .enable  (busy | ~rst_n),
      .scan_en (scan_en),
      .gclk    (select_clock)
    );

    bfc_copy_reg #(
      .WIDTH (2)
    ) u_copy (
      .clk (select_clock),
      .d   ({ctl_stage2.sub, ctl_stage2.odd}),
      .q   ({op_sub_lane[l], op_odd_lane[l]})
    );
  end
  assign op_first     = ctl_stage3.first;
  assign op_last      = ctl_stage3.last;
  assign op_beam      = ctl_stage3.beam;
  assign op_pair      = ctl_stage3.pair;
  assign op_prb_last  = valid_stage[3] & ctl_stage3.prb_last;
  assign op_gain      = ctl_stage3.gain;
  assign op_prb_index = ctl_stage3.prb_index;
  assign op_bank      = ctl_stage3.bank;

  // ===========================================================================
  // Compressor claim and datapath enable
  // ===========================================================================

  logic [5:0] tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_claim      <= 1'b0;
      prb_claim_bank <= 1'b0;
      tail           <= 6'd0;
      dp_enable      <= 1'b0;
    end else begin
      prb_claim      <= start;
      prb_claim_bank <= next_bank;
      if (busy) begin
        tail <= TAIL;
      end else if (tail != 6'd0) begin
        tail <= tail - 6'd1;
      end
      dp_enable <= start | busy | (tail != 6'd0);
    end
  end

  // ===========================================================================
  // Counters
  // ===========================================================================

  logic [7:0] symbols;
  logic [7:0] saturated;
  logic [7:0] dropped;
  logic [7:0] errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols   <= 8'd0;
      saturated <= 8'd0;
      dropped   <= 8'd0;
      errors    <= 8'd0;
    end else begin
      if (start && start_first && !(&symbols)) begin
        symbols <= symbols + 8'd1;
      end
      if (sat_event && !(&saturated)) begin
        saturated <= saturated + 8'd1;
      end
      if (swap_dropped && !(&dropped)) begin
        dropped <= dropped + 8'd1;
      end
      if (smp_error && !(&errors)) begin
        errors <= errors + 8'd1;
      end
    end
  end

  assign counters = {errors, dropped, saturated, symbols};

endmodule
