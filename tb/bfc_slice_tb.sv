// ============================================================================
// bfc_slice_tb.sv  Self-checking testbench of the beam-combining slice
// ============================================================================

`timescale 1ns/1ps

module bfc_slice_tb;

  // --------------------------------------------------------------------------
  // Command codes, in step with model/gen_cases.py
  // --------------------------------------------------------------------------

  localparam int OP_SMP_SEND        = 'h01;
  localparam int OP_SMP_WAIT        = 'h02;
  localparam int OP_WGT_SEND        = 'h03;
  localparam int OP_WGT_WAIT        = 'h04;
  localparam int OP_SWAP            = 'h05;
  localparam int OP_SWAP_WITH_SMP   = 'h06;
  localparam int OP_SWAP_WITH_WGT   = 'h07;
  localparam int OP_SWAP_BEFORE_SMP = 'h08;
  localparam int OP_SWAP_AFTER_SMP  = 'h09;
  localparam int OP_GAPS            = 'h0A;
  localparam int OP_WAIT_CYCLES     = 'h0B;
  localparam int OP_WAIT_SEG_START  = 'h0C;
  localparam int OP_WAIT_SEG_DONE   = 'h0D;
  localparam int OP_WAIT_APPLIED    = 'h0E;
  localparam int OP_RING            = 'h0F;
  localparam int OP_RING_WAIT       = 'h10;
  localparam int OP_WAIT_RING       = 'h11;
  localparam int OP_RST_CORE        = 'h12;
  localparam int OP_FIGURE          = 'h13;
  localparam int OP_NOTE            = 'h14;
  localparam int OP_END             = 'h15;
  localparam int OP_WAIT_SWAP       = 'h16;
  localparam int OP_BM_HOLD         = 'h17;
  localparam int OP_SETUP           = 'h18;

  localparam int SWAP_NONE   = 0;
  localparam int SWAP_NOW    = 1;
  localparam int SWAP_SMP    = 2;
  localparam int SWAP_WGT    = 3;
  localparam int SWAP_BEFORE = 4;
  localparam int SWAP_AFTER  = 5;

  localparam int EXPECT_IDLE  = 1;
  localparam int EXPECT_EXACT = 2;
  localparam int EXPECT_RANGE = 3;

  localparam int SMP_DEPTH  = 1 << 15;
  localparam int WGT_DEPTH  = 1 << 15;
  localparam int EXP_DEPTH  = 1 << 17;
  localparam int SEG_DEPTH  = 1 << 11;
  localparam int CMD_DEPTH  = 1 << 11;
  localparam int RING_DEPTH = 1 << 14;

  localparam int WAIT_LIMIT = 400000;
  localparam int MAX_ERRORS = 8;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;
  logic        smp_valid;
  logic        smp_ready;
  logic [95:0] smp_data;
  logic        smp_first;
  logic        wgt_valid;
  logic        wgt_ready;
  logic [63:0] wgt_data;
  logic        wgt_first;
  logic        wgt_swap;
  logic        bm_valid;
  logic        bm_ready;
  logic [63:0] bm_data;
  logic        bm_last;
  logic [7:0]  ring_in;
  logic        ring_in_valid;
  logic        ring_in_first;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
  logic        ring_out_first;

  bfc_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .smp_first      (smp_first),
    .wgt_valid      (wgt_valid),
    .wgt_ready      (wgt_ready),
    .wgt_data       (wgt_data),
    .wgt_first      (wgt_first),
    .wgt_swap       (wgt_swap),
    .bm_valid       (bm_valid),
    .bm_ready       (bm_ready),
    .bm_data        (bm_data),
    .bm_last        (bm_last),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first)
  );

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [95:0]  smp_mem  [SMP_DEPTH];
  logic [63:0]  wgt_mem  [WGT_DEPTH];
  logic [64:0]  exp_mem  [EXP_DEPTH];
  logic [255:0] seg_mem  [SEG_DEPTH];
  logic [223:0] cmd_mem  [CMD_DEPTH];
  logic [63:0]  ring_mem [RING_DEPTH];

  string test_name;
  string case_dir;
  int    seed;
  int    debug_beats;
  int    debug_from;
  int    debug_ring_from;

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  real   period_ns;
  longint cycle;
  longint ring_cycle;
  int    errors;
  logic [31:0] rs [6];

  // sample and weight queues of (base, count, first)
  int smp_q_base [$];
  int smp_q_count [$];
  int smp_q_first [$];
  int smp_offset;
  int smp_accepted;
  longint smp_last_cycle;
  int smp_rate;
  bit smp_offered;
  bit smp_predicted;
  bit smp_force;

  int wgt_q_base [$];
  int wgt_q_count [$];
  int wgt_q_first [$];
  int wgt_offset;
  int wgt_accepted;
  int wgt_rate;
  bit wgt_offered;
  bit wgt_predicted;

  int bm_rate;
  int bm_hold_request;
  int bm_hold_left;

  // swap strobe
  int swap_mode;
  int swap_seq;
  int swap_delay;
  int swap_arms;
  int swap_after_count;
  bit swap_before_hold;
  bit swap_arms_sampled;
  bit armed;
  bit arm_check;

  // core reset window, in posedge numbers
  longint reset_fall;
  longint reset_rise;
  int     sync_cycles;
  bit     reset_pending;
  int     resume_segment;

  // beam checker
  int     segments;
  int     seg_index;
  int     seg_pos;
  logic [3:0] seg_mask;
  logic [3:0] last_mask;
  int     last_rank;
  bit     seg_reported;
  longint seg_first_cycle [SEG_DEPTH];
  bit     bm_holding;
  logic [64:0] bm_held;

  // ring program
  int     ring_pc;
  int     ring_end;
  int     ring_repeat;
  bit     ring_drove;
  logic [63:0] ring_entry;
  logic [63:0] ring_pending;
  bit     ring_checking;
  bit     ring_reset_done;

  bit     started;
  event   sampled;

  // --------------------------------------------------------------------------
  // Utilities
  // --------------------------------------------------------------------------

  function automatic logic [31:0] random_word(int stream);
    logic [31:0] s;
    s = rs[stream];
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    rs[stream] = s;
    return s;
  endfunction

  function automatic bit chance(int stream, int rate);
    return (random_word(stream) & 32'hFF) < rate;
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  function automatic bit core_reset_window();
    return reset_pending || (cycle <= reset_rise + sync_cycles);
  endfunction

  // In test_mode the reset reaches the ready outputs without a clock edge,
  // so ready may move at the falling edge on which rst_n is driven.
  function automatic bit ready_may_move();
    return sync_cycles == 0 && (cycle == reset_fall + 1 || cycle == reset_rise + 1);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    real high;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high = $floor(period_ns * 500.0) / 1000.0;
    #0.2;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // ring_clk runs at 4.0 ns with a phase that drifts against clk
  initial begin
    ring_clk = 1'b0;
    #1.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Stream drivers, away from the rising edge
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    bit strobe;
    strobe = 1'b0;

    // samples
    smp_offered = 1'b0;
    if (smp_q_base.size() != 0) begin
      if (swap_mode == SWAP_BEFORE && smp_accepted == swap_seq && !swap_before_hold) begin
        if (smp_ready) begin
          strobe = 1'b1;
          swap_before_hold = 1'b1;
          smp_force = 1'b1;
        end
      end else begin
        smp_offered = smp_force || chance(0, smp_rate);
      end
    end
    if (smp_offered) begin
      smp_data  = smp_mem[smp_q_base[0] + smp_offset];
      smp_first = smp_q_first[0] != 0 && smp_offset == 0;
      smp_force = 1'b0;
    end else begin
      smp_data  = {random_word(3), random_word(3), random_word(3)};
      smp_first = random_word(3) & 1;
    end
    smp_valid = smp_offered;
    smp_predicted = smp_offered && smp_ready;

    // weights
    wgt_offered = wgt_q_base.size() != 0 && chance(1, wgt_rate);
    if (wgt_offered) begin
      wgt_data  = wgt_mem[wgt_q_base[0] + wgt_offset];
      wgt_first = wgt_q_first[0] != 0 && wgt_offset == 0;
    end else begin
      wgt_data  = {random_word(4), random_word(4)};
      wgt_first = random_word(4) & 1;
    end
    wgt_valid = wgt_offered;
    wgt_predicted = wgt_offered && wgt_ready;

    // strobe triggers
    case (swap_mode)
      SWAP_NOW:
        strobe = 1'b1;
      SWAP_SMP:
        strobe = smp_predicted && smp_accepted == swap_seq;
      SWAP_WGT:
        strobe = wgt_predicted && wgt_accepted == swap_seq;
      SWAP_AFTER:
        if (swap_after_count == 1)
          strobe = 1'b1;
        else if (swap_after_count > 1)
          swap_after_count--;
      default: ;
    endcase
    if (strobe && swap_mode != SWAP_NONE) begin
      swap_arms_sampled = swap_arms != 0;
      swap_mode = SWAP_NONE;
      swap_after_count = 0;
    end
    wgt_swap = strobe;

    // beams
    if (bm_hold_request != 0 && bm_valid) begin
      bm_hold_left = bm_hold_request;
      bm_hold_request = 0;
    end
    if (!started) begin
      bm_ready = 1'b0;
    end else if (bm_hold_left != 0) begin
      bm_ready = 1'b0;
      bm_hold_left--;
    end else begin
      bm_ready = chance(2, bm_rate);
    end
  end

  // --------------------------------------------------------------------------
  // Sampling at the rising edge
  // --------------------------------------------------------------------------

  task automatic check_beam();
    logic [64:0] seen;
    logic [255:0] seg;
    int ncand;
    int base;
    int rank;
    seen = {bm_last, bm_data};
    if (seg_index >= segments) begin
      fail($sformatf("beam beat %h beyond the %0d expected PRBs", seen, segments));
      return;
    end
    seg = seg_mem[seg_index];
    ncand = int'(seg[39:32]);
    if (seg_pos == 0) begin
      seg_first_cycle[seg_index] = cycle;
      seg_reported = 1'b0;
      if (seg[40])
        seg_mask = last_mask;
      else
        seg_mask = 4'((1 << ncand) - 1);
      for (int c = 0; c < ncand; c++) begin
        rank = int'(seg[192 + 16 * c +: 16]);
        if (!seg[40] && rank < last_rank)
          seg_mask[c] = 1'b0;
      end
    end
    for (int c = 0; c < ncand; c++) begin
      base = int'(seg[64 + 32 * c +: 32]);
      if (seg_mask[c] && exp_mem[base + seg_pos] != seen)
        seg_mask[c] = 1'b0;
    end
    if (debug_beats > 0 && seg_index >= debug_from) begin
      debug_beats--;
      $display("beam beat segment %0d beat %0d: seen %h expected %h", seg_index, seg_pos, seen, exp_mem[int'(seg[95:64]) + seg_pos]);
    end
    if (seg_mask == 0 && !seg_reported) begin
      base = int'(seg[95:64]);
      fail($sformatf("PRB segment %0d beam %0d beat %0d: expected %h (of %0d choices), seen %h",
                     seg_index, seg_pos / 4, seg_pos % 4, exp_mem[base + seg_pos], ncand, seen));
      seg_reported = 1'b1;
    end
    seg_pos++;
    if (seg_pos == int'(seg[31:0])) begin
      for (int c = ncand - 1; c >= 0; c--)
        if (seg_mask[c])
          last_rank = int'(seg[192 + 16 * c +: 16]);
      last_mask = seg_mask == 0 ? 4'hF : seg_mask;
      seg_index++;
      seg_pos = 0;
    end
  endtask

  always @(posedge clk) begin
    bit smp_taken;
    bit wgt_taken;
    bit bm_taken;
    cycle++;
    smp_taken = smp_valid && smp_ready;
    wgt_taken = wgt_valid && wgt_ready;
    bm_taken  = bm_valid && bm_ready;

    // ready must not move between the falling and the rising edge
    if (smp_taken != smp_predicted && !ready_may_move())
      fail("smp_ready changed between the falling and the rising edge of clk");
    if (wgt_taken != wgt_predicted && !ready_may_move())
      fail("wgt_ready changed between the falling and the rising edge of clk");

    if (smp_taken) begin
      if (swap_mode == SWAP_AFTER && smp_accepted == swap_seq)
        swap_after_count = swap_delay;
      smp_accepted++;
      smp_last_cycle = cycle;
      smp_offset++;
      if (smp_offset == smp_q_count[0]) begin
        void'(smp_q_base.pop_front());
        void'(smp_q_count.pop_front());
        void'(smp_q_first.pop_front());
        smp_offset = 0;
      end
    end
    if (wgt_taken) begin
      wgt_accepted++;
      wgt_offset++;
      if (wgt_offset == wgt_q_count[0]) begin
        void'(wgt_q_base.pop_front());
        void'(wgt_q_count.pop_front());
        void'(wgt_q_first.pop_front());
        wgt_offset = 0;
      end
    end

    // beam port: hold rule and comparison
    if (bm_holding && !core_reset_window()) begin
      if (!bm_valid)
        fail("bm_valid fell before its beat was transferred");
      else if ({bm_last, bm_data} != bm_held)
        fail($sformatf("bm_data changed from %h to %h before its beat was transferred", bm_held, {bm_last, bm_data}));
    end
    bm_holding = bm_valid && !bm_ready;
    bm_held = {bm_last, bm_data};
    if (bm_taken)
      check_beam();

    // core reset: ports low while the internal reset is asserted, ready in the first cycle after it
    if (reset_fall >= 0 && cycle >= reset_fall + 1 + sync_cycles && core_reset_window()) begin
      if (smp_ready || wgt_ready || bm_valid)
        fail($sformatf("port active during core reset (smp_ready %b wgt_ready %b bm_valid %b)", smp_ready, wgt_ready, bm_valid));
    end
    if (!reset_pending && cycle == reset_rise + 1 + sync_cycles) begin
      if (!smp_ready || !wgt_ready)
        fail($sformatf("not ready in the first cycle after core reset (smp_ready %b wgt_ready %b)", smp_ready, wgt_ready));
    end
    if (reset_fall >= 0 && cycle == reset_fall + 2) begin
      smp_q_base.delete();
      smp_q_count.delete();
      smp_q_first.delete();
      wgt_q_base.delete();
      wgt_q_count.delete();
      wgt_q_first.delete();
      smp_offset = 0;
      wgt_offset = 0;
      smp_accepted = 0;
      wgt_accepted = 0;
      swap_mode = SWAP_NONE;
      swap_after_count = 0;
      armed = 1'b0;
      arm_check = 1'b0;
      bm_holding = 1'b0;
      bm_hold_left = 0;
      bm_hold_request = 0;
      seg_index = resume_segment;
      seg_pos = 0;
    end

    // wgt_ready: low from the cycle after an arming strobe until the swap is applied, high otherwise
    if (!core_reset_window()) begin
      if (arm_check) begin
        if (wgt_ready)
          fail("wgt_ready high in the cycle after an arming strobe");
        arm_check = 1'b0;
      end else if (armed) begin
        if (wgt_ready)
          armed = 1'b0;
      end else if (!wgt_ready) begin
        fail("wgt_ready low with no swap armed");
      end
      if (wgt_swap && swap_arms_sampled) begin
        armed = 1'b1;
        arm_check = 1'b1;
      end
    end
    if (wgt_swap)
      swap_arms_sampled = 1'b0;

    ->sampled;
  end

  // --------------------------------------------------------------------------
  // Ring program: driver and checker
  // --------------------------------------------------------------------------

  always @(negedge ring_clk) begin
    if (!ring_reset_done) begin
      ring_drove = 1'b0;
    end else if (ring_pc < ring_end) begin
      ring_entry = ring_mem[ring_pc];
      ring_rst_n    = ring_entry[10];
      ring_in_valid = ring_entry[8];
      ring_in_first = ring_entry[9];
      ring_in       = ring_entry[7:0];
      ring_drove = 1'b1;
      ring_repeat++;
      if (ring_repeat >= int'(ring_entry[31:16])) begin
        ring_pc++;
        ring_repeat = 0;
      end
    end else begin
      ring_rst_n    = 1'b1;
      ring_in_valid = 1'b0;
      ring_in_first = random_word(5) & 1;
      ring_in       = random_word(5) & 8'hFF;
      ring_drove = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    int mode;
    ring_cycle++;
    if (ring_checking) begin
      mode = int'(ring_pending[33:32]);
      if (mode == EXPECT_IDLE) begin
        if (ring_out_valid)
          fail($sformatf("ring_out_valid high unexpectedly (ring cycle %0d, entry %0d, byte %h)", ring_cycle, ring_pc, ring_out));
      end else if (mode == EXPECT_EXACT) begin
        if (!ring_out_valid || ring_out_first != ring_pending[34] || ring_out != ring_pending[47:40])
          fail($sformatf("ring output: expected valid first %b byte %h, seen valid %b first %b byte %h (ring cycle %0d, entry %0d)",
                         ring_pending[34], ring_pending[47:40], ring_out_valid, ring_out_first, ring_out, ring_cycle, ring_pc));
      end else if (mode == EXPECT_RANGE) begin
        if (!ring_out_valid || ring_out_first != ring_pending[34] || ring_out < ring_pending[47:40] || ring_out > ring_pending[55:48])
          fail($sformatf("ring counter read: expected %0d to %0d, seen valid %b byte %0d (ring cycle %0d, entry %0d)",
                         ring_pending[47:40], ring_pending[55:48], ring_out_valid, ring_out, ring_cycle, ring_pc));
      end
    end
    if (debug_ring_from >= 0 && ring_pc >= debug_ring_from && ring_pc < debug_ring_from + 40)
      $display("ring cycle %0d pc %0d: in rst %b valid %b first %b byte %h | out valid %b first %b byte %h | expected mode %0d first %b byte %h",
               ring_cycle, ring_pc, ring_rst_n, ring_in_valid, ring_in_first, ring_in, ring_out_valid, ring_out_first, ring_out,
               ring_pending[33:32], ring_pending[34], ring_pending[47:40]);
    if (ring_reset_done && ring_cycle >= 3)
      ring_checking = 1'b1;
    if (ring_drove)
      ring_pending = ring_entry;
    else
      ring_pending = 64'(EXPECT_IDLE) << 32;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin
    int limit_us;
    if (!$value$plusargs("timeout_us=%d", limit_us))
      limit_us = 600;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no end after %0d us", limit_us));
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Command interpreter
  // --------------------------------------------------------------------------

  task automatic wait_until_smp(int count);
    longint start = cycle;
    while (smp_accepted < count) begin
      @(sampled);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("time-out waiting for %0d sample beats (%0d accepted)", count, smp_accepted));
        finish_run();
      end
    end
  endtask

  task automatic wait_until_wgt(int count);
    longint start = cycle;
    while (wgt_accepted < count) begin
      @(sampled);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("time-out waiting for %0d weight beats (%0d accepted)", count, wgt_accepted));
        finish_run();
      end
    end
  endtask

  task automatic wait_until_segment(int index, bit started);
    longint start = cycle;
    while (started ? (seg_index < index || (seg_index == index && seg_pos == 0)) : seg_index < index) begin
      @(sampled);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("time-out waiting for PRB segment %0d (at %0d beat %0d)", index, seg_index, seg_pos));
        finish_run();
      end
    end
  endtask

  task automatic wait_until_swap();
    longint start = cycle;
    while (swap_mode != SWAP_NONE) begin
      @(sampled);
      if (cycle - start > WAIT_LIMIT) begin
        fail("time-out waiting for the swap strobe trigger");
        finish_run();
      end
    end
  endtask

  task automatic run_commands();
    logic [223:0] command;
    int op;
    int a;
    int b;
    int c;
    for (int pc = 0; pc < CMD_DEPTH; pc++) begin
      command = cmd_mem[pc];
      op = int'(command[223:192]);
      a  = int'(command[191:160]);
      b  = int'(command[159:128]);
      c  = int'(command[127:96]);
      case (op)
        OP_SETUP:
          segments = a;
        OP_SMP_SEND: begin
          smp_q_base.push_back(a);
          smp_q_count.push_back(b);
          smp_q_first.push_back(c);
        end
        OP_SMP_WAIT:
          wait_until_smp(a);
        OP_WGT_SEND: begin
          wgt_q_base.push_back(a);
          wgt_q_count.push_back(b);
          wgt_q_first.push_back(c);
        end
        OP_WGT_WAIT:
          wait_until_wgt(a);
        OP_SWAP: begin
          swap_arms = a;
          swap_mode = SWAP_NOW;
          wait_until_swap();
        end
        OP_SWAP_WITH_SMP: begin
          swap_seq = a;
          swap_arms = b;
          swap_mode = SWAP_SMP;
        end
        OP_SWAP_WITH_WGT: begin
          swap_seq = a;
          swap_arms = b;
          swap_mode = SWAP_WGT;
        end
        OP_SWAP_BEFORE_SMP: begin
          swap_seq = a;
          swap_arms = b;
          swap_before_hold = 1'b0;
          swap_mode = SWAP_BEFORE;
        end
        OP_SWAP_AFTER_SMP: begin
          swap_seq = a;
          swap_delay = b;
          swap_arms = c;
          swap_after_count = 0;
          if (smp_accepted > a) begin
            if (smp_accepted - 1 != a)
              fail($sformatf("strobe placed after beat %0d, but beat %0d was accepted before it", a, smp_accepted - 1));
            swap_after_count = b - int'(cycle - smp_last_cycle);
            if (swap_after_count < 1)
              swap_after_count = 1;
          end
          swap_mode = SWAP_AFTER;
          wait_until_swap();
        end
        OP_WAIT_SWAP:
          wait_until_swap();
        OP_GAPS: begin
          smp_rate = a;
          wgt_rate = b;
          bm_rate  = c;
        end
        OP_WAIT_CYCLES:
          repeat (a) @(sampled);
        OP_WAIT_SEG_START:
          wait_until_segment(a, 1'b1);
        OP_WAIT_SEG_DONE:
          wait_until_segment(a, 1'b0);
        OP_WAIT_APPLIED: begin
          longint start = cycle;
          while (armed || arm_check) begin
            @(sampled);
            if (cycle - start > WAIT_LIMIT) begin
              fail("time-out waiting for the armed swap to be applied");
              finish_run();
            end
          end
        end
        OP_RING: begin
          if (ring_pc < ring_end)
            fail("ring program started while another runs");
          @(posedge ring_clk);
          ring_repeat = 0;
          ring_pc = a;
          ring_end = b;
        end
        OP_RING_WAIT: begin
          while (ring_pc < ring_end)
            @(posedge ring_clk);
          @(posedge ring_clk);
          @(sampled);
        end
        OP_WAIT_RING: begin
          repeat (a) @(posedge ring_clk);
          @(sampled);
        end
        OP_RST_CORE: begin
          @(negedge clk);
          resume_segment = b;
          reset_fall = cycle;
          reset_pending = 1'b1;
          rst_n = 1'b0;
          repeat (a) @(negedge clk);
          rst_n = 1'b1;
          reset_rise = cycle;
          reset_pending = 1'b0;
        end
        OP_FIGURE: begin
          wait_until_segment(b, 1'b1);
          $display("FIGURE symbol_cycles %0d", seg_first_cycle[b] - seg_first_cycle[a]);
        end
        OP_NOTE:
          $display("%s: step %0d at cycle %0d", test_name, a, cycle);
        OP_BM_HOLD:
          bm_hold_request = a;
        OP_END: begin
          wait_until_segment(segments, 1'b0);
          repeat (3000) @(sampled);
          if (smp_q_base.size() != 0 || wgt_q_base.size() != 0)
            fail("beats left unsent at the end");
          return;
        end
        default: begin
          fail($sformatf("unknown command %0d at %0d", op, pc));
          return;
        end
      endcase
    end
    fail("command list without an end");
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    // idle inputs and both resets from time zero
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    smp_valid     = 1'b0;
    smp_data      = '0;
    smp_first     = 1'b0;
    wgt_valid     = 1'b0;
    wgt_data      = '0;
    wgt_first     = 1'b0;
    wgt_swap      = 1'b0;
    bm_ready      = 1'b0;
    ring_in       = '0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;

    cycle = 0;
    ring_cycle = 0;
    errors = 0;
    smp_offset = 0;
    smp_accepted = 0;
    smp_last_cycle = 0;
    smp_rate = 256;
    smp_offered = 1'b0;
    smp_predicted = 1'b0;
    smp_force = 1'b0;
    wgt_offset = 0;
    wgt_accepted = 0;
    wgt_rate = 256;
    wgt_offered = 1'b0;
    wgt_predicted = 1'b0;
    bm_rate = 256;
    bm_hold_request = 0;
    bm_hold_left = 0;
    swap_mode = SWAP_NONE;
    swap_seq = 0;
    swap_delay = 0;
    swap_arms = 0;
    swap_after_count = 0;
    swap_before_hold = 1'b0;
    swap_arms_sampled = 1'b0;
    armed = 1'b0;
    arm_check = 1'b0;
    reset_fall = 0;
    reset_rise = 0;
    sync_cycles = 2;
    reset_pending = 1'b1;
    resume_segment = 0;
    segments = 0;
    seg_index = 0;
    seg_pos = 0;
    seg_mask = '0;
    last_mask = '0;
    last_rank = 0;
    seg_reported = 1'b0;
    bm_holding = 1'b0;
    bm_held = '0;
    ring_pc = 0;
    ring_end = 0;
    ring_repeat = 0;
    ring_drove = 1'b0;
    ring_entry = '0;
    ring_pending = '0;
    ring_checking = 1'b0;
    ring_reset_done = 1'b0;
    started = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("debug_beats=%d", debug_beats))
      debug_beats = 0;
    if (!$value$plusargs("debug_from=%d", debug_from))
      debug_from = 0;
    if (!$value$plusargs("debug_ring_from=%d", debug_ring_from))
      debug_ring_from = -1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($test$plusargs("test_mode")) begin
      test_mode = 1'b1;
      sync_cycles = 0;
    end
    case_dir = test_name;
    if ($test$plusargs("seed="))
      case_dir = $sformatf("%s_%0d", test_name, seed);
    for (int k = 0; k < 6; k++)
      rs[k] = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B) ^ (32'(k) << 20) ^ 32'h1;

    for (int k = 0; k < CMD_DEPTH; k++)
      cmd_mem[k] = '0;
    $readmemh({"tests/cases/", case_dir, "/smp.hex"}, smp_mem);
    $readmemh({"tests/cases/", case_dir, "/wgt.hex"}, wgt_mem);
    $readmemh({"tests/cases/", case_dir, "/exp.hex"}, exp_mem);
    $readmemh({"tests/cases/", case_dir, "/seg.hex"}, seg_mem);
    $readmemh({"tests/cases/", case_dir, "/cmd.hex"}, cmd_mem);
    $readmemh({"tests/cases/", case_dir, "/ring.hex"}, ring_mem);
    if (cmd_mem[0][223:192] != 32'(OP_SETUP)) begin
      fail({"no command list in tests/cases/", case_dir});
      finish_run();
    end
    $display("%s: case tests/cases/%s, clk period %0.3f ns, test_mode %b", test_name, case_dir, period_ns, test_mode);

    // release both resets at falling edges, after the minimum lengths
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    reset_rise = cycle;
    reset_pending = 1'b0;
    @(negedge ring_clk);
    while (ring_cycle < 6)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_reset_done = 1'b1;
    repeat (40) @(sampled);
    started = 1'b1;

    run_commands();
    finish_run();
  end

endmodule
