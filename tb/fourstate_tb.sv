// ============================================================================
// fourstate_tb.sv  Unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD        = 0.941;
  localparam real RING_PERIOD       = 4.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  SYNC_STAGES       = 2;
  localparam int  IDLE_RING_CYCLES  = 400;
  localparam int  MAX_REPORTS       = 8;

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
  // Inputs unknown until reset
  // --------------------------------------------------------------------------

  // Data buses stay unknown throughout, since nothing may be taken from them
  // while every valid is low.
  initial begin
    clk           = 1'bx;
    ring_clk      = 1'bx;
    rst_n         = 1'bx;
    ring_rst_n    = 1'bx;
    test_mode     = 1'bx;
    scan_en       = 1'bx;
    scan_in       = 'x;
    smp_valid     = 1'bx;
    smp_data      = 'x;
    smp_first     = 1'bx;
    wgt_valid     = 1'bx;
    wgt_data      = 'x;
    wgt_first     = 1'bx;
    wgt_swap      = 1'bx;
    bm_ready      = 1'bx;
    ring_in       = 'x;
    ring_in_valid = 1'bx;
    ring_in_first = 1'bx;
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  localparam real START = 10.0;

  initial begin
    #(START) clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(START) ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Resets at their minimum lengths, inputs idle
  // --------------------------------------------------------------------------

  logic core_checked;
  logic ring_checked;

  initial begin
    core_checked = 1'b0;
    #(START);
    rst_n         = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    smp_valid     = 1'b0;
    smp_first     = 1'b0;
    wgt_valid     = 1'b0;
    wgt_first     = 1'b0;
    wgt_swap      = 1'b0;
    bm_ready      = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SYNC_STAGES) @(posedge clk);
    @(negedge clk);
    core_checked = 1'b1;
  end

  initial begin
    ring_checked = 1'b0;
    #(START);
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (SYNC_STAGES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_checked = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks in the middle of every cycle after reset
  // --------------------------------------------------------------------------

  int samples;
  int unknown;

  task automatic check(input string name, input logic [8:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= MAX_REPORTS) begin
        $display("fourstate_tb: %s unknown at %0.3f ns", name, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      check("smp_ready", smp_ready);
      check("wgt_ready", wgt_ready);
      check("bm_valid", bm_valid);
      check("bm_last", bm_last);
      check("scan_out[7:0]", scan_out[7:0]);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      check("ring_out_valid", ring_out_valid);
      check("ring_out_first", ring_out_first);
      check("scan_out[8]", scan_out[8]);
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  initial begin
    wait (core_checked && ring_checked);
    repeat (IDLE_RING_CYCLES) @(posedge ring_clk);
    $display("fourstate_tb: RESULT unknown=%0d samples=%0d", unknown, samples);
    $finish;
  end

endmodule
