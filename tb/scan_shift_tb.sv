// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 9;
  localparam int RING_CHAIN = 8;
  localparam int MAX_LENGTH = 4096;

  // --------------------------------------------------------------------------
  // Clocks and controls
  // --------------------------------------------------------------------------

  // Both clocks run at the shift rate. ring_clk is offset by a quarter period
  // so that neither domain's chains lean on the other's edges.
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  // --------------------------------------------------------------------------
  // Netlist
  // --------------------------------------------------------------------------

  // Shift mode: resets inactive, test_mode and scan_en asserted, every
  // functional input held low.
  bfc_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_valid      (1'b0),
    .smp_ready      (),
    .smp_data       (96'd0),
    .smp_first      (1'b0),
    .wgt_valid      (1'b0),
    .wgt_ready      (),
    .wgt_data       (64'd0),
    .wgt_first      (1'b0),
    .wgt_swap       (1'b0),
    .bm_valid       (),
    .bm_ready       (1'b0),
    .bm_data        (),
    .bm_last        (),
    .ring_in        (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_out       (),
    .ring_out_valid (),
    .ring_out_first ()
  );

  // --------------------------------------------------------------------------
  // Chain description
  // --------------------------------------------------------------------------

  int length     [CHAINS];
  int inversions [CHAINS];
  int found = 0;

  task automatic read_chains(input string path);
    int    file;
    string line;
    string keyword;
    string port_in;
    string port_out;
    string clock;
    int    chain;
    int    chain_length;
    int    chain_inversions;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", path);
      $fatal(1);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 6 || line.substr(0, 5) != "chain ") begin
        continue;
      end
      if ($sscanf(line, "%s %d %s %s %s %d %d", keyword, chain, port_in, port_out, clock,
                  chain_length, chain_inversions) != 7 || chain < 0 || chain >= CHAINS ||
          chain_length < 1 || chain_length > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: unreadable chain line in %s: %s", path, line);
        $fatal(1);
      end
      if ((chain == RING_CHAIN) != (clock == "ring_clk")) begin
        $display("SCAN SHIFT FAIL: chain %0d is clocked by %s", chain, clock);
        $fatal(1);
      end
      length[chain]     = chain_length;
      inversions[chain] = chain_inversions;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $display("SCAN SHIFT FAIL: %0d chains in %s, %0d expected", found, path, CHAINS);
      $fatal(1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // A random stream goes into every chain of a domain for twice the longest
  // chain's length. The bit that left scan_out in cycle m must be the one
  // that entered in cycle m - length, inverted once for each inversion.
  // Before that the chain still holds its unknown start state.
  logic [MAX_LENGTH*2-1:0] stream     [CHAINS];
  int                      compared   [CHAINS];
  int                      mismatches [CHAINS];
  int                      first_bad  [CHAINS];

  task automatic shift_domain(input bit ring);
    int cycles = 0;
    int c;
    for (c = 0; c < CHAINS; c++) begin
      if ((c == RING_CHAIN) == ring) begin
        cycles = (2 * length[c] > cycles) ? 2 * length[c] : cycles;
      end
    end
    for (int m = 0; m < cycles; m++) begin
      if (ring) begin
        @(negedge ring_clk);
      end else begin
        @(negedge clk);
      end
      for (c = 0; c < CHAINS; c++) begin
        if ((c == RING_CHAIN) != ring) begin
          continue;
        end
        if (m >= length[c] && m < 2 * length[c]) begin
          compared[c]++;
          if (scan_out[c] !== (stream[c][m - length[c]] ^ inversions[c][0])) begin
            if (mismatches[c] == 0) begin
              first_bad[c] = m;
            end
            mismatches[c]++;
          end
        end
        scan_in[c] = stream[c][m];
      end
    end
  endtask

  initial begin
    string path;
    int    seed;
    int    failed;
    seed   = 1;
    failed = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE");
      $fatal(1);
    end
    void'($value$plusargs("seed=%d", seed));
    read_chains(path);
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < 2 * MAX_LENGTH; k++) begin
        stream[c][k] = $urandom_range(1, 0);
      end
      compared[c]   = 0;
      mismatches[c] = 0;
    end

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0 || compared[c] != length[c]) begin
        failed++;
        $display("chain %0d  length %4d  %4d bits compared  %4d wrong, first in shift cycle %0d",
                 c, length[c], compared[c], mismatches[c], first_bad[c]);
      end else begin
        $display("chain %0d  length %4d  %4d bits compared  0 wrong", c, length[c], compared[c]);
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
