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
