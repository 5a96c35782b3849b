// ============================================================================
// interface_probe_tb.sv  Port timing probe of interface rules
// ============================================================================

`timescale 1ps/1ps

module interface_probe_tb;

  localparam int CLK_PS  = 942;
  localparam int RING_PS = 4000;

  logic        clk = 0;
  logic        ring_clk = 0;
  logic        rst_n = 0;
  logic        ring_rst_n = 0;
  logic        smp_valid = 0;
  logic        smp_ready;
  logic [95:0] smp_data = '0;
  logic        smp_first = 0;
  logic        wgt_valid = 0;
  logic        wgt_ready;
  logic [63:0] wgt_data = '0;
  logic        wgt_first = 0;
  logic        wgt_swap = 0;
  logic        bm_valid;
  logic        bm_ready = 1;
  logic [63:0] bm_data;
  logic        bm_last;
  logic [7:0]  ring_in = '0;
  logic        ring_in_valid = 0;
  logic        ring_in_first = 0;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [8:0]  scan_out;

  always #(CLK_PS / 2) clk = ~clk;

  initial begin
    #(CLK_PS / 3);
    forever #(RING_PS / 2) ring_clk = ~ring_clk;
  end

  bfc_slice dut (
    .clk, .rst_n, .ring_clk, .ring_rst_n, .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(9'd0), .scan_out, .smp_valid, .smp_ready, .smp_data, .smp_first,
    .wgt_valid, .wgt_ready, .wgt_data, .wgt_first, .wgt_swap, .bm_valid,
    .bm_ready, .bm_data, .bm_last, .ring_in, .ring_in_valid, .ring_in_first,
    .ring_out, .ring_out_valid, .ring_out_first
  );

  // Cycle count and port log
  int cycle = 0;
  int beats_out = 0;
  int records_out = 0;
  int first_bm_cycle = -1;
  int last_smp_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (bm_valid && bm_ready) begin
      beats_out <= beats_out + 1;
      if (bm_last) records_out <= records_out + 1;
      if (first_bm_cycle < 0) first_bm_cycle <= cycle;
    end
    if (smp_valid && smp_ready) last_smp_cycle <= cycle;
  end

  // Stream drivers, changed just after the rising edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic send_samples(input int beats, input int first_at, input int period = 192, input int also_at = -1);
    int sent = 0;
    while (sent < beats) begin
      smp_valid = 1;
      smp_first = (first_at < 0) ? (sent % period == 0) : (sent == first_at || sent == also_at);
      smp_data  = {$urandom, $urandom, $urandom};
      @(posedge clk);
      if (smp_ready) sent++;
      #1;
    end
    smp_valid = 0;
    smp_first = 0;
  endtask

  task automatic send_set();
    int sent = 0;
    while (sent < 4608) begin
      wgt_valid = 1;
      wgt_first = (sent == 0);
      wgt_data  = {$urandom, $urandom};
      @(posedge clk);
      if (wgt_ready) sent++;
      #1;
    end
    wgt_valid = 0;
    wgt_first = 0;
  endtask

  // Ring frame of three bytes; returns the data byte that leaves the slice
  task automatic ring_frame(input logic [7:0] command, input logic [7:0] data,
                            output logic [7:0] command_out, output logic [7:0] data_out);
    logic [7:0] bytes [3];
    bytes[0] = 8'd0;
    bytes[1] = command;
    bytes[2] = data;
    fork
      begin
        for (int i = 0; i < 3; i++) begin
          ring_in_valid = 1;
          ring_in_first = (i == 0);
          ring_in       = bytes[i];
          @(posedge ring_clk);
          #1;
        end
        ring_in_valid = 0;
        ring_in_first = 0;
      end
      begin
        int n = 0;
        while (n < 3) begin
          @(posedge ring_clk);
          if (ring_out_valid) begin
            if (n == 1) command_out = ring_out;
            if (n == 2) data_out = ring_out;
            n++;
          end
        end
      end
    join
  endtask

  task automatic ring_write(input logic [3:0] address, input logic [7:0] data);
    logic [7:0] c, d;
    ring_frame({4'h8, address}, data, c, d);
  endtask

  task automatic ring_read(input logic [3:0] address, output logic [7:0] data);
    logic [7:0] c;
    ring_frame({4'h0, address}, 8'h00, c, data);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  // Counter byte in the clk domain
  function automatic logic [7:0] counter(input int index);
    return dut.counters[8 * index +: 8];
  endfunction

  int t;
  int low_cycles [$];
  logic [7:0] value;
  logic [7:0] command_out;
  logic [7:0] data_out;

  initial begin
    // Reset both domains
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1;
    ring_rst_n = 1;
    wait_cycles(200);

    // PRB_COUNT 1 keeps each symbol to one PRB
    ring_write(4'd7, 8'd1);
    wait_cycles(200);

    // No set active: strobe and first sample beat in one cycle
    send_set();
    wait_cycles(3);
    beats_out = 0;
    records_out = 0;
    wgt_swap = 1;
    fork
      send_samples(192, 0);
      begin
        step();
        wgt_swap = 0;
      end
    join_none
    @(posedge clk);
    @(posedge clk);
    $display("swap with first beat: strobe in cycle t with the first beat, no set active: wgt_ready t+1=%0b", wgt_ready);
    @(posedge clk);
    $display("swap with first beat: wgt_ready t+2=%0b", wgt_ready);
    wait fork;
    wait_cycles(2000);
    $display("swap with first beat: records from that symbol %0d", records_out);
    send_samples(192, 0);
    wait_cycles(2000);
    $display("swap with first beat: records from the next symbol %0d", records_out);

    // Set active, idle slice: strobe alone
    send_set();
    wait_cycles(5);
    wgt_swap = 1;
    step();
    wgt_swap = 0;
    $display("idle swap: idle slice, strobe in cycle t: wgt_ready t+1=%0b", wgt_ready);
    step();
    $display("idle swap: wgt_ready t+2=%0b", wgt_ready);

    // Latency from the last sample beat to the first beam beat, idle slice
    for (int d = 0; d < 8; d++) begin
      wait_cycles(2100 + d);
      first_bm_cycle = -1;
      send_samples(192, 0);
      wait (first_bm_cycle >= 0);
      $display("latency: offset %0d, last sample beat cycle %0d, first beam beat cycle %0d, latency %0d",
               d, last_smp_cycle, first_bm_cycle, first_bm_cycle - last_smp_cycle);
      wait_cycles(200);
    end

    // smp_ready with four one-PRB symbols sent back to back
    wait_cycles(2100);
    low_cycles = {};
    fork
      send_samples(192 * 4, -1);
      begin
        repeat (192 * 4 + 3 * 1536 + 100) begin
          @(posedge clk);
          if (!smp_ready) low_cycles.push_back(cycle);
          if (dut.u_seq.start) $display("smp_ready: PRB start pulse in cycle %0d, first cycle of its run %0d", cycle, cycle + 1);
        end
      end
    join
    for (int i = 0; i < low_cycles.size(); i++)
      if (i == 0 || low_cycles[i] != low_cycles[i-1] + 1)
        $display("smp_ready: smp_ready low from cycle %0d", low_cycles[i]);
      else if (i == low_cycles.size() - 1 || low_cycles[i+1] != low_cycles[i] + 1)
        $display("smp_ready: smp_ready low until cycle %0d", low_cycles[i]);
    wait_cycles(2000);

    // Counter timing: a protocol error and a dropped strobe
    value = counter(3);
    fork
      send_samples(192, 0, 192, 5);
      begin
        // the second first-marked beat is the error
        @(posedge clk);
        while (!(smp_valid && smp_ready && smp_first)) @(posedge clk);
        @(posedge clk);
        while (!(smp_valid && smp_ready && smp_first)) @(posedge clk);
        t = cycle;
        while (counter(3) == value) @(posedge clk);
        $display("counters: smp_first at position 5 accepted in cycle %0d, SMP_ERRORS counts in cycle %0d (+%0d)", t, cycle, cycle - t);
      end
    join
    wait_cycles(2000);
    value = counter(2);
    wgt_swap = 1;
    @(posedge clk);
    t = cycle;
    #1;
    wgt_swap = 0;
    while (counter(2) == value) @(posedge clk);
    $display("counters: dropped strobe in cycle %0d, DROPPED_SWAPS counts in cycle %0d (+%0d)", t, cycle, cycle - t);
    wait_cycles(100);

    // Unused bits read as zero
    ring_write(4'd2, 8'hFF);
    ring_read(4'd2, value);
    $display("unused bits: GAIN after a write of 0xFF reads 0x%02x", value);
    ring_write(4'd0, 8'hFF);
    ring_write(4'd1, 8'hFF);
    ring_read(4'd1, value);
    $display("unused bits: OFFSET_HI after a write of 0xFF reads 0x%02x", value);
    ring_read(4'd7, value);
    $display("unused bits: PRB_COUNT reads 0x%02x", value);
    ring_read(4'd9, value);
    $display("unused bits: address 9 reads 0x%02x", value);

    // Ring byte in the first ring_clk cycle after the ring reset ends
    @(posedge ring_clk);
    #1;
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    #1;
    ring_rst_n = 1;
    while (!dut.ring_core_rst_n) begin
      @(posedge ring_clk);
      #1;
    end
    $display("ring reset: ring reset ends at %0t, first byte of a GAIN write driven in the cycle after it", $time);
    ring_frame(8'h82, 8'h05, command_out, data_out);
    $display("ring reset: command byte out 0x%02x (done bit %0b)", command_out, command_out[6]);
    ring_read(4'd2, value);
    $display("ring reset: GAIN reads 0x%02x", value);

    $finish;
  end

  // Last beat of each PRB
  always @(posedge clk) begin
    if (smp_valid && smp_ready && dut.u_ibuf.antenna == 6'd63 && dut.u_ibuf.quarter == 2'd2)
      $display("samples: last beat of a PRB accepted in cycle %0d", cycle);
  end

endmodule
