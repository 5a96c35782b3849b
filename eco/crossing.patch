eco/crossing.patch  ECO 2, reset mend of the crossings: RTL and testbench
Applied by make crossing-src after eco/prb_count.patch, to a copy of the sources under build/crossing/src.

diff --git a/rtl/bfc_cdc.sv b/rtl/bfc_cdc.sv
index f5a7929..c9dda10 100644
--- a/rtl/bfc_cdc.sv
+++ b/rtl/bfc_cdc.sv
@@ -7,6 +7,7 @@ module bfc_cdc (
   input  logic        rst_n,
   input  logic        ring_clk,
   input  logic        ring_rst_n,
+  input  logic        ring_rst_in_n,
   output logic        cfg_valid,
   output logic [8:0]  cfg_offset,
   output logic [3:0]  cfg_gain,
@@ -22,6 +23,7 @@ module bfc_cdc (
 
   logic        cfg_req;
   logic        cfg_req_core;
+  logic        ring_up_core;
   logic        cfg_ack;
   logic        cfg_ack_ring;
   logic        cfg_valid_ring;
@@ -37,7 +39,7 @@ module bfc_cdc (
   logic        cnt_ack;
   logic        cnt_ack_core;
   logic        cnt_start;
-  logic [3:0]  cnt_settle;
+  logic [5:0]  cnt_settle;
   logic        cnt_settled;
   logic [31:0] counters_held;
 
@@ -63,6 +65,12 @@ module bfc_cdc (
     .q   (cfg_req_core)
   );
 
+  bfc_sync u_ring_rst_sync (
+    .clk (clk),
+    .d   (ring_rst_in_n),
+    .q   (ring_up_core)
+  );
+
   // Ring side sender
   // A core without a configuration asks for one through cfg_valid. A change
   // that arrives while a bundle is in flight is sent again afterwards.
@@ -95,15 +103,22 @@ module bfc_cdc (
   // Core side receiver
   // A bundle sent after a ring reset, before PRB_COUNT was written again,
   // leaves the core's PRB count as it is.
+  //
+  // The ring side may load a bundle in the cycle its reset starts, or before
+  // it was ever reset, and its reset then drops the request unanswered. The
+  // acknowledge is held high through the core's reset and while ring_rst_n
+  // is low, so that only a request rising after both is taken. The falling
+  // ring_rst_n is seen here within three cycles, before any request that the
+  // ring side loads as its own reset starts.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      cfg_ack       <= 1'b0;
+      cfg_ack       <= 1'b1;
       cfg_valid     <= 1'b0;
       cfg_offset    <= 9'd0;
       cfg_gain      <= 4'd0;
       cfg_prb_count <= 5'd18;
     end else begin
-      cfg_ack <= cfg_req_core;
+      cfg_ack <= cfg_req_core | ~ring_up_core;
       if (cfg_req_core && !cfg_ack) begin
         cfg_valid  <= 1'b1;
         cfg_offset <= cfg_offset_held;
@@ -133,18 +148,19 @@ module bfc_cdc (
 
   // Core side sender
   // A core reset drops cnt_req without an acknowledge, and the ring may still
-  // answer the old request. The sender waits 15 cycles after reset, so that
-  // no late acknowledge meets a new request while the held word changes.
+  // take the old request up to four ring_clk cycles after it rose, one of
+  // them for a metastable first stage. The sender loads no new word for 63
+  // cycles after reset, which covers that at 80 MHz.
   assign cnt_settled = &cnt_settle;
   assign cnt_start   = ~cnt_req & ~cnt_ack_core & cnt_settled;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      cnt_settle <= 4'd0;
+      cnt_settle <= 6'd0;
       cnt_req    <= 1'b0;
     end else begin
       if (!cnt_settled) begin
-        cnt_settle <= cnt_settle + 4'd1;
+        cnt_settle <= cnt_settle + 6'd1;
       end
       if (cnt_start) begin
         cnt_req <= 1'b1;
diff --git a/rtl/bfc_slice.sv b/rtl/bfc_slice.sv
index ecf5ee9..504439c 100644
--- a/rtl/bfc_slice.sv
+++ b/rtl/bfc_slice.sv
@@ -323,6 +323,7 @@ module bfc_slice #(
     .rst_n                  (core_rst_n),
     .ring_clk               (ring_clk),
     .ring_rst_n             (ring_core_rst_n),
+    .ring_rst_in_n          (ring_rst_n),
     .cfg_valid              (cfg_valid),
     .cfg_offset             (cfg_offset),
     .cfg_gain               (cfg_gain),
diff --git a/tb/bfc_slice_tb.sv b/tb/bfc_slice_tb.sv
index 9ce3f2c..778b154 100644
--- a/tb/bfc_slice_tb.sv
+++ b/tb/bfc_slice_tb.sv
@@ -34,6 +34,7 @@ module bfc_slice_tb;
   localparam int OP_WAIT_SWAP       = 'h16;
   localparam int OP_BM_HOLD         = 'h17;
   localparam int OP_SETUP           = 'h18;
+  localparam int OP_RST_BOTH        = 'h19;
 
   localparam int SWAP_NONE   = 0;
   localparam int SWAP_NOW    = 1;
@@ -59,6 +60,16 @@ module bfc_slice_tb;
   localparam int WAIT_LIMIT = 400000;
   localparam int MAX_ERRORS = 8;
 
+  localparam int RING_PERIOD_PS = 4000;
+
+  // overlapping resets
+  localparam int CORE_RESET_CYCLES = 16;
+  localparam int RING_RESET_PS     = 20900;
+  localparam int PHASE_MIN_PS      = 40;
+  localparam int PHASE_MAX_PS      = 290;
+  localparam int PLACE_MARGIN_PS   = 50;
+  localparam int PHASE_TRIES       = 40;
+
   // --------------------------------------------------------------------------
   // Ports
   // --------------------------------------------------------------------------
@@ -140,12 +151,14 @@ module bfc_slice_tb;
   int    debug_beats;
   int    debug_from;
   int    debug_ring_from;
+  int    power_ring_edge;
 
   // --------------------------------------------------------------------------
   // Bench state
   // --------------------------------------------------------------------------
 
   real   period_ns;
+  real   clk_high;
   longint cycle;
   longint ring_cycle;
   int    errors;
@@ -215,6 +228,7 @@ module bfc_slice_tb;
   logic [63:0] ring_pending;
   bit     ring_checking;
   bit     ring_reset_done;
+  longint ring_rise_ps;
 
   bit     started;
   event   sampled;
@@ -267,15 +281,14 @@ module bfc_slice_tb;
   // --------------------------------------------------------------------------
 
   initial begin
-    real high;
     clk = 1'b0;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 0.941;
-    high = $floor(period_ns * 500.0) / 1000.0;
+    clk_high = $floor(period_ns * 500.0) / 1000.0;
     #0.2;
     forever begin
-      #(period_ns - high) clk = 1'b1;
-      #(high) clk = 1'b0;
+      #(period_ns - clk_high) clk = 1'b1;
+      #(clk_high) clk = 1'b0;
     end
   end
 
@@ -283,9 +296,17 @@ module bfc_slice_tb;
   initial begin
     ring_clk = 1'b0;
     #1.37;
-    forever #2.0 ring_clk = ~ring_clk;
+    forever #(RING_PERIOD_PS / 2000.0) ring_clk = ~ring_clk;
   end
 
+  // $realtime is copied to a real first, since in an expression the bench
+  // built by Verilator rounds it to whole nanoseconds.
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
   // --------------------------------------------------------------------------
   // Stream drivers, away from the rising edge
   // --------------------------------------------------------------------------
@@ -559,6 +580,7 @@ module bfc_slice_tb;
   always @(posedge ring_clk) begin
     int mode;
     ring_cycle++;
+    ring_rise_ps = now_ps();
     if (ring_checking) begin
       mode = int'(ring_pending[33:32]);
       if (mode == EXPECT_IDLE) begin
@@ -647,6 +669,89 @@ module bfc_slice_tb;
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // Overlapping resets
+  // --------------------------------------------------------------------------
+
+  // Both resets, the ring domain's internal reset starting ring_edge rising
+  // edges of ring_clk ahead of the last one before the clk domain's ends.
+  // rst_n falls where that last edge leads the end by PHASE_MIN_PS to
+  // PHASE_MAX_PS, since only then can ring_rst_n reach three edges further
+  // back while rst_n is low for 16 cycles.
+  task automatic overlap_resets(int length, int resume, int ring_edge, int ring_ps);
+    longint low_ps;
+    longint period_ps;
+    longint fall_ps;
+    longint core_end_ps;
+    longint lead_ps;
+    longint ring_start_ps;
+    longint ring_fall_ps;
+    int tries;
+
+    if (ring_pc < ring_end)
+      fail("resets placed while a ring program runs");
+    low_ps = longint'((period_ns - clk_high) * 1000.0);
+    period_ps = low_ps + longint'(clk_high * 1000.0);
+
+    // phase of ring_clk against the end of the clk domain's reset
+    tries = 0;
+    lead_ps = -1;
+    while (lead_ps < PHASE_MIN_PS || lead_ps > PHASE_MAX_PS) begin
+      if (tries++ == PHASE_TRIES) begin
+        fail("no falling edge of clk gives the ring_clk phase for overlapping resets");
+        finish_run();
+      end
+      @(negedge clk);
+      fall_ps = now_ps();
+      core_end_ps = fall_ps + length * period_ps + low_ps + period_ps;
+      if (ring_rise_ps >= 0)
+        lead_ps = (core_end_ps - ring_rise_ps) % RING_PERIOD_PS;
+    end
+
+    // ring_rst_n falls at the falling edge of ring_clk between the two rising
+    // edges ahead of the start. Where that comes before rst_n falls, it falls
+    // halfway between rst_n and the nearer of those rising edges instead.
+    ring_start_ps = core_end_ps - lead_ps - ring_edge * RING_PERIOD_PS;
+    ring_fall_ps = ring_start_ps - RING_PERIOD_PS - RING_PERIOD_PS / 2;
+    if (ring_fall_ps < fall_ps + PLACE_MARGIN_PS)
+      ring_fall_ps = (fall_ps + ring_start_ps - RING_PERIOD_PS) / 2;
+    if (ring_fall_ps < fall_ps + PLACE_MARGIN_PS || ring_fall_ps > ring_start_ps - RING_PERIOD_PS - PLACE_MARGIN_PS
+        || ring_fall_ps >= fall_ps + length * period_ps) begin
+      fail($sformatf("ring_clk edge %0d before the end of the clk domain's reset is out of reach while rst_n is low", ring_edge));
+      finish_run();
+    end
+    $display("%s: both resets at cycle %0d, ring_rst_n %0d ps after rst_n, ring domain's reset from %0d ps before the clk domain's ends",
+             test_name, cycle, ring_fall_ps - fall_ps, core_end_ps - ring_start_ps);
+
+    fork
+      begin
+        resume_segment = resume;
+        reset_fall = cycle;
+        reset_pending = 1'b1;
+        rst_n = 1'b0;
+        repeat (length) @(negedge clk);
+        rst_n = 1'b1;
+        reset_rise = cycle;
+        reset_pending = 1'b0;
+        repeat (2) @(posedge clk);
+        if (now_ps() != core_end_ps)
+          fail($sformatf("clk domain's reset ends at %0d ps, placed at %0d ps", now_ps(), core_end_ps));
+      end
+      begin
+        #((ring_fall_ps - fall_ps) / 1000.0);
+        ring_reset_done = 1'b0;
+        ring_rst_n = 1'b0;
+        repeat (2) @(posedge ring_clk);
+        if (now_ps() != ring_start_ps)
+          fail($sformatf("ring domain's reset starts at %0d ps, placed at %0d ps", now_ps(), ring_start_ps));
+        #((ring_fall_ps + ring_ps - now_ps()) / 1000.0);
+        ring_rst_n = 1'b1;
+        repeat (3) @(posedge ring_clk);
+        ring_reset_done = 1'b1;
+      end
+    join
+  endtask
+
   task automatic run_commands();
     logic [223:0] command;
     int op;
@@ -767,6 +872,8 @@ module bfc_slice_tb;
           reset_rise = cycle;
           reset_pending = 1'b0;
         end
+        OP_RST_BOTH:
+          overlap_resets(a, b, c, d);
         OP_FIGURE: begin
           wait_until_segment(b, 1'b1);
           figure = seg_first_cycle[b] - seg_first_cycle[a];
@@ -850,9 +957,12 @@ module bfc_slice_tb;
   // --------------------------------------------------------------------------
 
   initial begin
-    // idle inputs and both resets from time zero
-    rst_n         = 1'b0;
-    ring_rst_n    = 1'b0;
+    if (!$value$plusargs("ring_edge=%d", power_ring_edge))
+      power_ring_edge = -1;
+
+    // idle inputs, and both resets from time zero unless the power-up overlaps them
+    rst_n         = power_ring_edge >= 0;
+    ring_rst_n    = power_ring_edge >= 0;
     test_mode     = 1'b0;
     scan_en       = 1'b0;
     scan_in       = '0;
@@ -917,6 +1027,7 @@ module bfc_slice_tb;
     ring_pending = '0;
     ring_checking = 1'b0;
     ring_reset_done = 1'b0;
+    ring_rise_ps = -1;
     started = 1'b0;
 
     if (!$value$plusargs("test=%s", test_name))
@@ -945,25 +1056,39 @@ module bfc_slice_tb;
 
     load_case(case_dir);
 
-    // release both resets at falling edges, after the minimum lengths
-    repeat (20) @(negedge clk);
-    rst_n = 1'b1;
-    reset_rise = cycle;
-    reset_pending = 1'b0;
-    @(negedge ring_clk);
-    while (ring_cycle < 6)
+    if (power_ring_edge >= 0) begin
+      // both domains run from their power-up state until the resets
+      reset_fall = -1;
+      overlap_resets(CORE_RESET_CYCLES, 0, power_ring_edge, RING_RESET_PS);
+    end else begin
+      // release both resets at falling edges, after the minimum lengths
+      repeat (20) @(negedge clk);
+      rst_n = 1'b1;
+      reset_rise = cycle;
+      reset_pending = 1'b0;
       @(negedge ring_clk);
-    ring_rst_n = 1'b1;
-    ring_reset_done = 1'b1;
+      while (ring_cycle < 6)
+        @(negedge ring_clk);
+      ring_rst_n = 1'b1;
+      ring_reset_done = 1'b1;
+    end
     repeat (40) @(sampled);
     started = 1'b1;
 
     run_commands();
 
-    // second case, for example the PRB count tests of the run
-    if (then_dir != "") begin
+    // further cases, for example the PRB count tests of the run, each after a restart
+    while (then_dir != "") begin
+      int comma;
+      string next_dir;
+
+      comma = 0;
+      while (comma < then_dir.len() && then_dir[comma] != ",")
+        comma++;
+      next_dir = then_dir.substr(0, comma - 1);
+      then_dir = comma < then_dir.len() ? then_dir.substr(comma + 1, then_dir.len() - 1) : "";
       restart_slice();
-      load_case(then_dir);
+      load_case(next_dir);
       run_commands();
     end
     finish_run();
diff --git a/tb/formal/bfc_cdc.sby b/tb/formal/bfc_cdc.sby
new file mode 100644
index 0000000..4d5540a
--- /dev/null
+++ b/tb/formal/bfc_cdc.sby
@@ -0,0 +1,67 @@
+# ============================================================================
+# bfc_cdc.sby  SymbiYosys tasks for the bfc_cdc crossing proofs
+# ============================================================================
+
+[tasks]
+c1_pdr          c1 pdr
+c2_pdr          c2 pdr
+k1_pdr          k1 pdr
+c1_prove        c1 prove
+c2_prove        c2 prove
+k1_prove        k1 prove
+c1_bmc          c1 bmc
+c2_bmc          c2 bmc
+k1_bmc          k1 bmc
+cover           cover
+c1_pdr_meta     c1 pdr meta
+c2_pdr_meta     c2 pdr meta
+k1_pdr_meta     k1 pdr meta
+c1_prove_meta   c1 prove meta
+c2_prove_meta   c2 prove meta
+k1_prove_meta   k1 prove meta
+c1_bmc_meta     c1 bmc meta
+c2_bmc_meta     c2 bmc meta
+k1_bmc_meta     k1 bmc meta
+cover_meta      cover meta
+
+[options]
+pdr:   mode prove
+prove: mode prove
+bmc:   mode bmc
+cover: mode cover
+prove: depth 80
+bmc:   depth 300
+cover: depth 240
+multiclock on
+
+[engines]
+pdr:   abc pdr
+prove: smtbmc yices
+bmc:   abc bmc3
+cover: smtbmc yices
+
+[script]
+~meta: read_slang --single-unit --top bfc_cdc_formal checks.svh bfc_cdc.sv bfc_sync.sv bfc_cdc_formal.sv
+meta:  read_slang --single-unit --top bfc_cdc_formal checks.svh bfc_cdc.sv bfc_cdc_formal.sv
+
+# read_slang keeps (* gclk *) flops as plain flops on an undriven clock, so
+# they are turned into global clock flops here, before clk2fflogic runs.
+formalff -clk2ff w:gclk %co1:+[CLK] w:gclk %d
+setattr -unset replaced_by_gclk w:gclk
+
+# read_slang drives (* anyseq *) wires with x, so they are made free here
+setundef -anyseq a:anyseq %ci1
+
+prep -top bfc_cdc_formal
+
+[file checks.svh]
+c1:    `define CHECK_C1
+c2:    `define CHECK_C2
+k1:    `define CHECK_K1
+cover: `define CHECK_COVER
+meta:  `define BFC_SYNC_META
+
+[files]
+rtl/bfc_cdc.sv
+rtl/bfc_sync.sv
+bfc_cdc_formal.sv
diff --git a/tb/formal/bfc_cdc_formal.sv b/tb/formal/bfc_cdc_formal.sv
new file mode 100644
index 0000000..3dccc3d
--- /dev/null
+++ b/tb/formal/bfc_cdc_formal.sv
@@ -0,0 +1,355 @@
+// ============================================================================
+// bfc_cdc_formal.sv  Formal harness for the bfc_cdc crossings
+// ============================================================================
+
+// The counter word only has to show whether it changed, and every bit takes
+// the same path, so one free bit stands for the word. The upper bits are tied
+// low and K1 compares the low COUNT_BITS bits.
+module bfc_cdc_formal #(
+  parameter int COUNT_BITS = 1
+) (
+  input  logic                  rst_pin_n,
+  input  logic                  ring_rst_in_n,
+  input  logic                  ring_fire,
+  input  logic [1:0]            ring_quarter,
+  input  logic [COUNT_BITS-1:0] counters_low,
+  input  logic [8:0]            ring_cfg_offset,
+  input  logic [3:0]            ring_cfg_gain,
+  input  logic [4:0]            ring_cfg_prb_count,
+  input  logic                  ring_cfg_count_written,
+  input  logic                  ring_cfg_changed
+);
+
+  // Time is kept in ticks of a quarter clk period. Consecutive rising
+  // ring_clk edges are 17 to 53 ticks apart, 4.25 to 13.25 clk periods,
+  // which covers a ring clock of 80 to 250 MHz against the 941 ps clk.
+  localparam int RING_GAP_MIN = 17;
+  localparam int RING_GAP_MAX = 53;
+  localparam int RST_PIN_LOW  = 16;
+  localparam int RING_PIN_LOW = 4;
+
+  logic [31:0] counters;
+
+  assign counters = {{(32 - COUNT_BITS){1'b0}}, counters_low};
+
+  (* gclk *) logic gclk;
+
+  logic        clk;
+  logic        ring_clk;
+  logic        rst_n;
+  logic        ring_rst_n;
+  logic        cfg_valid;
+  logic [8:0]  cfg_offset;
+  logic [3:0]  cfg_gain;
+  logic [4:0]  cfg_prb_count;
+  logic [31:0] ring_counters;
+
+  // The port list of bfc_cdc differs between versions, so ports connect by
+  // name. ring_rst_in_n stays unused where the module has no such port.
+  bfc_cdc dut (.*);
+
+  // ===========================================================================
+  // Clocks
+  // ===========================================================================
+
+  // Only the order of edges matters to the design, so a solver step is
+  // either a rising clk edge or the stretch between two of them, and a clk
+  // period takes two steps instead of four ticks. A ring edge falls on a clk
+  // edge step, or on the step between at ring_quarter ticks (1 to 3) after
+  // the clk edge. ring_age holds the ticks from the last ring edge to the
+  // clk edge of the step, or on a step between edges, to the next clk edge.
+  //
+  // clk_rise and ring_rise flag an edge at the next step. Every flop clocked
+  // by clk or ring_clk samples the values of the step before its edge, so
+  // the checks below look at the same step.
+  logic       clk_phase;
+  logic [5:0] ring_age;
+  logic [5:0] ring_gap;
+  logic       clk_rise;
+  logic       ring_rise;
+
+  assign clk       = clk_phase;
+  assign clk_rise  = ~clk_phase;
+  assign ring_rise = ring_fire;
+  assign ring_gap  = clk_rise ? ring_age : ring_age + {4'd0, ring_quarter};
+
+  always_ff @(posedge gclk) begin
+    clk_phase <= ~clk_phase;
+    ring_clk  <= ring_fire;
+    if (clk_rise) begin
+      if (ring_rise) begin
+        ring_age <= 6'd0;
+      end
+    end else if (ring_rise) begin
+      ring_age <= 6'd4 - {4'd0, ring_quarter};
+    end else begin
+      ring_age <= ring_age + 6'd4;
+    end
+  end
+
+  always_comb begin
+    assume (ring_quarter != 2'd0);
+    assume (!ring_rise || !ring_clk);
+    assume (ring_age <= RING_GAP_MAX - 1);
+    assume (!ring_rise || (ring_gap >= RING_GAP_MIN && ring_gap <= RING_GAP_MAX));
+  end
+
+  // ===========================================================================
+  // Reset pins and synchronizers
+  // ===========================================================================
+
+  logic       rst_pin_last;
+  logic       ring_pin_last;
+  logic [4:0] rst_pin_low;
+  logic [2:0] ring_pin_low;
+  logic       rst_stage1;
+  logic       ring_rst_stage1;
+
+  // Low samples per pin pulse
+  initial begin
+    rst_pin_low  = '0;
+    ring_pin_low = '0;
+  end
+
+  always_ff @(posedge gclk) begin
+    rst_pin_last  <= rst_pin_n;
+    ring_pin_last <= ring_rst_in_n;
+
+    if (rst_pin_n) begin
+      rst_pin_low <= '0;
+    end else if (clk_rise && rst_pin_low != RST_PIN_LOW) begin
+      rst_pin_low <= rst_pin_low + 5'd1;
+    end
+
+    if (ring_rst_in_n) begin
+      ring_pin_low <= '0;
+    end else if (ring_rise && ring_pin_low != RING_PIN_LOW) begin
+      ring_pin_low <= ring_pin_low + 3'd1;
+    end
+  end
+
+  always_comb begin
+    assume (rst_pin_last || !rst_pin_n || rst_pin_low == RST_PIN_LOW);
+    assume (ring_pin_last || !ring_rst_in_n || ring_pin_low == RING_PIN_LOW);
+  end
+
+  always_ff @(posedge clk) begin
+    rst_stage1 <= rst_pin_n;
+    rst_n      <= rst_stage1;
+  end
+
+  always_ff @(posedge ring_clk) begin
+    ring_rst_stage1 <= ring_rst_in_n;
+    ring_rst_n      <= ring_rst_stage1;
+  end
+
+  // ===========================================================================
+  // First reset of each domain
+  // ===========================================================================
+
+  // The reset synchronizers power up with any value. A low rst_n counts as
+  // a clk reset only after two clk edges. On the ring side the first stage
+  // holds the pin after one edge, so a ring edge after which ring_rst_n is
+  // low counts from the second ring edge on.
+  logic [1:0] clk_edges;
+  logic       ring_edge_seen;
+  logic       clk_reset;
+  logic       clk_armed;
+  logic       ring_armed;
+  logic       armed;
+
+  initial begin
+    clk_edges      = '0;
+    ring_edge_seen = 1'b0;
+    clk_armed      = 1'b0;
+    ring_armed     = 1'b0;
+  end
+
+  assign clk_reset = (clk_edges == 2'd2) & ~rst_n;
+
+  always_ff @(posedge clk) begin
+    if (clk_edges != 2'd2) begin
+      clk_edges <= clk_edges + 2'd1;
+    end
+    if (clk_reset) begin
+      clk_armed <= 1'b1;
+    end
+  end
+
+  // Ring edges after which ring_rst_n is low, and the first of them
+  logic ring_reset_edge;
+  logic ring_reset_start;
+
+  assign ring_reset_edge  = ring_rise & ring_edge_seen & ~ring_rst_stage1;
+  assign ring_reset_start = ring_reset_edge & ring_rst_n;
+
+  always_ff @(posedge gclk) begin
+    if (ring_rise) begin
+      ring_edge_seen <= 1'b1;
+    end
+    if (ring_reset_edge) begin
+      ring_armed <= 1'b1;
+    end
+  end
+
+  assign armed = clk_armed & ring_armed;
+
+  // ===========================================================================
+  // C1, the core never takes a bundle loaded before the last ring reset
+  // ===========================================================================
+
+  // The ring reset starts at the edge after which ring_rst_n is low. A load
+  // at that edge still sees the reset high and is stale, as is every earlier
+  // load. Only a load at an edge with ring_rst_n high on both sides of it is
+  // fresh.
+  logic cfg_take;
+  logic cfg_fresh;
+
+  assign cfg_take = rst_n & dut.cfg_req_core & ~dut.cfg_ack;
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n || !ring_rst_stage1) begin
+      cfg_fresh <= 1'b0;
+    end else if (dut.cfg_start) begin
+      cfg_fresh <= 1'b1;
+    end
+  end
+
+`ifdef CHECK_C1
+  always_comb begin
+    if (clk_rise && armed && cfg_take) begin
+      c1_take_fresh: assert (cfg_fresh);
+    end
+  end
+`endif
+
+  // ===========================================================================
+  // C2, first bundle taken after overlapping resets
+  // ===========================================================================
+
+  // c2_open is set by a ring edge after which ring_rst_n is low, taken while
+  // rst_n is low, and cleared by the next take.
+  logic c2_open;
+
+  initial begin
+    c2_open = 1'b0;
+  end
+
+  always_ff @(posedge gclk) begin
+    if (ring_reset_edge && clk_reset) begin
+      c2_open <= 1'b1;
+    end else if (clk_rise && cfg_take) begin
+      c2_open <= 1'b0;
+    end
+  end
+
+`ifdef CHECK_C2
+  always_comb begin
+    if (clk_rise && armed && c2_open && cfg_take) begin
+      c2_first_take_fresh: assert (cfg_fresh);
+    end
+  end
+`endif
+
+  // ===========================================================================
+  // K1, the ring captures the word held when its request arrived
+  // ===========================================================================
+
+  // Snapshot counters_held at the ring edge that first samples cnt_req high.
+  // With the metastability model the first stage may rise one edge later,
+  // and the snapshot stays at the earlier edge.
+  logic                  cnt_capture;
+  logic                  cnt_req_sampled;
+  logic [COUNT_BITS-1:0] cnt_snapshot;
+  logic                  cnt_snapshot_valid;
+
+  initial begin
+    cnt_snapshot_valid = 1'b0;
+  end
+
+  assign cnt_capture = dut.cnt_req_ring & ~dut.cnt_ack;
+
+  always_ff @(posedge ring_clk) begin
+    cnt_req_sampled <= dut.cnt_req;
+    if (dut.cnt_req && !cnt_req_sampled) begin
+      cnt_snapshot       <= dut.counters_held[COUNT_BITS-1:0];
+      cnt_snapshot_valid <= clk_armed;
+    end
+  end
+
+`ifdef CHECK_K1
+  always_comb begin
+    if (ring_rise && cnt_snapshot_valid && cnt_capture) begin
+      k1_capture_word: assert (dut.counters_held[COUNT_BITS-1:0] == cnt_snapshot);
+    end
+  end
+`endif
+
+  // ===========================================================================
+  // Reachability
+  // ===========================================================================
+
+  logic [3:0] clk_since_reset;
+  logic       ring_alone_open;
+
+  initial begin
+    ring_alone_open = 1'b0;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clk_since_reset <= '0;
+    end else if (clk_since_reset != 4'd15) begin
+      clk_since_reset <= clk_since_reset + 4'd1;
+    end
+  end
+
+  // Ring reset while the core runs
+  always_ff @(posedge gclk) begin
+    if (ring_reset_edge && clk_armed && rst_n) begin
+      ring_alone_open <= 1'b1;
+    end else if (clk_rise && (cfg_take || !rst_n)) begin
+      ring_alone_open <= 1'b0;
+    end
+  end
+
+`ifdef CHECK_COVER
+  always_comb begin
+    cover_load_at_ring_reset_start: cover (ring_reset_start && armed && rst_n && dut.cfg_start);
+    cover_stale_request_at_core: cover (clk_rise && armed && rst_n && dut.cfg_req_core && !cfg_fresh);
+    cover_take_after_overlap: cover (clk_rise && armed && c2_open && cfg_take);
+    cover_take_after_ring_reset_alone: cover (clk_rise && ring_alone_open && cfg_take);
+    cover_capture_after_core_reset: cover (ring_rise && clk_armed && cnt_snapshot_valid &&
+                                           cnt_capture && rst_n && clk_since_reset <= 4'd8);
+  end
+`endif
+
+endmodule
+
+`ifdef BFC_SYNC_META
+// Synchronizer with a metastability model. When d changed since the last
+// sample, the first stage may take the old value once more.
+module bfc_sync #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  (* anyseq *) logic [WIDTH-1:0] late;
+
+  logic [WIDTH-1:0] d_last;
+  logic [WIDTH-1:0] stage1;
+  logic [WIDTH-1:0] stage2;
+
+  always_ff @(posedge clk) begin
+    d_last <= d;
+    stage1 <= (late & d_last) | (~late & d);
+    stage2 <= stage1;
+  end
+
+  assign q = stage2;
+
+endmodule
+`endif
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 4709576..9e7397a 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -41,6 +41,7 @@ OP_END = 0x15
 OP_WAIT_SWAP = 0x16
 OP_BM_HOLD = 0x17
 OP_SETUP = 0x18
+OP_RST_BOTH = 0x19
 
 FIGURE_SYMBOL = 0
 FIGURE_SHORT_SYMBOL = 1
@@ -54,6 +55,8 @@ FULL_RATE = 256
 PRB_CYCLES = 1536
 CORE_RESET_CYCLES = 16
 RING_RESET_CYCLES = 4
+RING_RESET_PS = 20900
+OVERLAP_EDGES = range(4)
 SETTLE_RING_CYCLES = 52
 QUIET_RING_CYCLES = 24
 COUNTERS = {bfc.REG_SYMBOLS: "symbols", bfc.REG_SATURATED: "saturated",
@@ -435,6 +438,21 @@ class Case:
     def rst_core(self, length=CORE_RESET_CYCLES, configs=None):
         """Core reset; the core then fetches the ring's configuration (or one of configs)."""
         self.command(OP_RST_CORE, length, self.prb_segments)
+        self.core_reset(configs)
+
+    def overlap_resets(self, edge, length=CORE_RESET_CYCLES, ring_ps=RING_RESET_PS):
+        """Both resets, the ring domain's internal reset starting edge ring_clk edges before the end of the clk domain's.
+
+        The core then holds the ring's reset configuration: offset 0, gain shift 0 and 18 PRBs.
+        """
+        self.command(OP_RST_BOTH, length, self.prb_segments, edge, ring_ps)
+        self.node.clear()
+        self.node.reset_inputs = [1, 1]
+        self.version += 1
+        self.core_reset([(0, 0, self.version)])
+
+    def core_reset(self, configs):
+        """The clk domain's state after its reset; None for configs means the ring's current configuration."""
         for window in self.windows:
             window.high = self.values()[window.address][1]
         self.windows = []
@@ -1019,6 +1037,32 @@ def rst_both():
     return case
 
 
+def rst_overlap():
+    case = Case("rst_overlap", 20)
+    set_a = case.add_set(random_set(case.rng))
+    prbs = [case.add_prb(random_prb(case.rng)) for _ in range(bfc.PRBS + 2)]
+
+    case.note("no ring write after the power-up resets: offset 0, gain shift 0 and 18 PRBs")
+    case.gaps()
+    case.cycles(8)
+    case.read_registers()
+    case.ring_run()
+    case.send_weights(set_a)
+    case.idle_swap()
+    case.send_prbs(prbs[:bfc.PRBS])
+    case.send_prbs(prbs[bfc.PRBS:bfc.PRBS + 1])
+    case.quiesce()
+
+    case.note("OFFSET_LO, OFFSET_HI and GAIN written, as in a slice before the last of its carrier")
+    case.configure(gain=6, offset=252, offset_first=True)
+    case.read_registers()
+    case.ring_run()
+    case.send_prbs(prbs[2:])
+    case.send_prbs(prbs[:1])
+    case.end()
+    return case
+
+
 def saturate():
     case = Case("saturate", 18)
     prb, pattern = saturating_prb(case.rng)
@@ -1559,6 +1603,33 @@ def rst_both_prb():
     return case
 
 
+def rst_overlap_prb():
+    case = count_case("rst_overlap_prb", 30)
+    sets = [case.add_set(random_set(case.rng)) for _ in range(2)]
+    prbs = [case.add_prb(random_prb(case.rng)) for _ in range(bfc.PRBS + 1)]
+
+    case.note("set loaded")
+    case.gaps()
+    case.cycles(8)
+    case.send_weights(sets[0])
+    case.idle_swap()
+    for edge in OVERLAP_EDGES:
+        case.note("PRB_COUNT 1, GAIN 11 and OFFSET 276 in use, then both resets, the ring's starting at the edge")
+        case.configure(gain=11, offset=276, count=1)
+        send_symbol(case, prbs[edge:edge + 1])
+        case.quiesce()
+        case.overlap_resets(edge)
+        case.read_registers()
+        case.ring_run()
+        case.send_weights(sets[(edge + 1) % 2])
+        case.idle_swap()
+        send_symbol(case, prbs[:bfc.PRBS])
+        send_symbol(case, prbs[bfc.PRBS:])
+        case.quiesce()
+    case.end()
+    return case
+
+
 def saturate_prb():
     case = count_case("saturate_prb", 28)
     prb, pattern = saturating_prb(case.rng)
@@ -1688,10 +1759,10 @@ def protocol_prb():
 
 def main():
     bfc.self_check()
-    builders = [workload, stalls, swap, ring, rst_core, rst_ring, rst_both, saturate,
+    builders = [workload, stalls, swap, ring, rst_core, rst_ring, rst_both, rst_overlap, saturate,
                 lambda: random_run(1), lambda: random_run(2), protocol,
-                workload_prb, stalls_prb, swap_prb, ring_prb, rst_core_prb, rst_ring_prb, rst_both_prb, saturate_prb,
-                lambda: random_prb_run(1), lambda: random_prb_run(2), protocol_prb]
+                workload_prb, stalls_prb, swap_prb, ring_prb, rst_core_prb, rst_ring_prb, rst_both_prb, rst_overlap_prb,
+                saturate_prb, lambda: random_prb_run(1), lambda: random_prb_run(2), protocol_prb]
     only = sys.argv[1:]
     for builder in builders:
         case = builder()
