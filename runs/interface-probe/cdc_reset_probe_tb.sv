// ============================================================================
// cdc_reset_probe_tb.sv  Crossings after a clk reset, by ring rate
// ============================================================================

`timescale 1ps/1ps

module cdc_reset_probe_tb;

  parameter int RING_PS = 4000;
  localparam int CLK_PS = 942;

  logic        clk = 0;
  logic        ring_clk = 0;
  logic        rst_n = 0;
  logic        ring_rst_n = 0;
  logic [31:0] counters;
  logic        cfg_valid;
  logic [8:0]  cfg_offset;
  logic [3:0]  cfg_gain;
  logic [4:0]  cfg_prb_count;
  logic [31:0] ring_counters;

  always #(CLK_PS / 2) clk = ~clk;

  initial begin
    #(CLK_PS / 3);
    forever #(RING_PS / 2) ring_clk = ~ring_clk;
  end

  // rst_n here is the synchronized reset, changed just after a clk edge
  bfc_cdc dut (
    .clk, .rst_n, .ring_clk, .ring_rst_n, .cfg_valid, .cfg_offset, .cfg_gain,
    .cfg_prb_count, .counters, .ring_cfg_offset(9'd5), .ring_cfg_gain(4'd3),
    .ring_cfg_prb_count(5'd7), .ring_cfg_count_written(1'b1),
    .ring_cfg_changed(1'b0), .ring_counters
  );

  // Event times of one trial
  time reset_start;
  time reset_end;
  time ring_answer;
  time core_reload;
  time cfg_taken;
  bit  in_trial;
  bit  answered;
  bit  reloaded;
  bit  configured;

  always @(posedge ring_clk) begin
    if (in_trial && !answered && dut.cnt_req_ring && !dut.cnt_ack) begin
      ring_answer = $time;
      answered = 1;
    end
  end

  always @(posedge clk) begin
    if (in_trial && rst_n && !reloaded && dut.cnt_start) begin
      core_reload = $time;
      reloaded = 1;
    end
    if (in_trial && rst_n && !configured && dut.cfg_req_core && !dut.cfg_ack) begin
      cfg_taken = $time;
      configured = 1;
    end
  end

  int     trials = 0;
  int     early = 0;
  int     close = 0;
  longint least_lead = 64'd1_000_000_000;
  longint worst_clear = 0;
  longint worst_cfg = 0;

  initial begin
    counters = 32'hAABBCCDD;
    repeat (40) @(posedge ring_clk);
    ring_rst_n = 1;
    repeat (4) @(posedge clk);
    rst_n = 1;

    // Each trial resets the core 1 to 160 cycles after a counter request rises
    for (int k = 0; k < 2000; k++) begin
      repeat (40) @(posedge ring_clk);
      @(posedge dut.cnt_req);
      repeat (1 + (k % 2) + (k / 2) % 160) @(posedge clk);
      #1;
      answered = 0;
      reloaded = 0;
      configured = 0;
      in_trial = 1;
      reset_start = $time;
      rst_n = 0;
      counters = 32'h0;
      repeat (16) @(posedge clk);
      #1;
      rst_n = 1;
      reset_end = $time;
      while (ring_counters !== 32'h0 || !reloaded || !configured) @(posedge ring_clk);
      in_trial = 0;
      trials++;
      if ($time - reset_end > worst_clear) worst_clear = $time - reset_end;
      if (cfg_taken - reset_end > worst_cfg) worst_cfg = cfg_taken - reset_end;

      // a ring answer to the cut-off request before the core's reload
      if (answered && ring_answer <= core_reload + 100) begin
        early++;
        if (core_reload - ring_answer < least_lead) least_lead = core_reload - ring_answer;
        if (core_reload - ring_answer < 3 * CLK_PS) close++;
      end
      counters = 32'hAABBCCDD;
    end

    $display("ring_clk %0d ps: %0d trials, ring answered a cut-off request before the core's reload in %0d, least lead %0d ps, %0d within 3 clk cycles of the reload",
             RING_PS, trials, early, least_lead, close);
    $display("ring_clk %0d ps: cleared copy at most %0.1f ring_clk cycles and configuration at most %0d ps after the reset ends",
             RING_PS, real'(worst_clear) / RING_PS, worst_cfg);
    $finish;
  end

endmodule
