// ============================================================================
// bfc_slice.sv  Beam-combining slice top level
// ============================================================================

module bfc_slice #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [95:0] smp_data,
  input  logic        smp_first,
  input  logic        wgt_valid,
  output logic        wgt_ready,
  input  logic [63:0] wgt_data,
  input  logic        wgt_first,
  input  logic        wgt_swap,
  output logic        bm_valid,
  input  logic        bm_ready,
  output logic [63:0] bm_data,
  output logic        bm_last,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  output logic        ring_out_first
);

  // Scan chains are stitched in the netlist
  assign scan_out = 9'd0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst_n;
  logic ring_core_rst_n;

  bfc_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  bfc_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_core_rst_n)
  );

  // ===========================================================================
  // Input buffer, weight store and sequencer
  // ===========================================================================

  logic [1:0]         smp_full;
  logic [9:0]         smp_prb;
  logic [1:0]         smp_tag;
  logic               smp_empty;
  logic               smp_error;
  logic [1:0]         smp_release;
  logic               smp_rd;
  logic [6:0]         smp_index;
  logic [2:0]         smp_rot;
  logic               swap_apply;
  logic               swap_armed;
  logic               swap_dropped;
  logic               set_valid;
  logic               active_set;
  logic [8:0]         wgt_rd_bank;
  logic [7:0]         wgt_row;
  logic               wgt_write_slot;
  logic [8*48-1:0]    op_smp_word;
  logic [255:0]       op_wgt_word;

  logic               op_wgt_load;
  logic               op_smp_load;
  logic               op_valid;
  logic               op_sub;
  logic [LANES-1:0]   op_sub_lane;
  logic [LANES-1:0]   op_odd_lane;
  logic               op_first;
  logic               op_last;
  logic [3:0]         op_beam;
  logic [2:0]         op_pair;
  logic               op_prb_last;
  logic [3:0]         op_gain;
  logic [8:0]         op_prb_index;
  logic               op_bank;
  logic               prb_claim;
  logic               prb_claim_bank;
  logic               dp_enable;
  logic [1:0]         comp_free;
  logic               sat_event;

  logic               cfg_valid;
  logic [8:0]         cfg_offset;
  logic [3:0]         cfg_gain;
  logic [31:0]        counters;

  bfc_ibuf u_ibuf (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .smp_first   (smp_first),
    .set_valid   (set_valid),
    .swap_armed  (swap_armed),
    .swap_apply  (swap_apply),
    .smp_full    (smp_full),
    .smp_prb     (smp_prb),
    .smp_tag     (smp_tag),
    .smp_empty   (smp_empty),
    .smp_error   (smp_error),
    .smp_release (smp_release),
    .smp_rd      (smp_rd),
    .smp_index   (smp_index),
    .smp_rot     (smp_rot),
    .op_smp_word (op_smp_word)
  );

  bfc_wstore u_wstore (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .wgt_valid      (wgt_valid),
    .wgt_ready      (wgt_ready),
    .wgt_data       (wgt_data),
    .wgt_first      (wgt_first),
    .wgt_swap       (wgt_swap),
    .swap_apply     (swap_apply),
    .swap_armed     (swap_armed),
    .swap_dropped   (swap_dropped),
    .set_valid      (set_valid),
    .active_set     (active_set),
    .wgt_rd_bank    (wgt_rd_bank),
    .wgt_row        (wgt_row),
    .wgt_write_slot (wgt_write_slot),
    .op_wgt_word    (op_wgt_word)
  );

  bfc_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .smp_full       (smp_full),
    .smp_prb        (smp_prb),
    .smp_tag        (smp_tag),
    .smp_empty      (smp_empty),
    .smp_error      (smp_error),
    .smp_release    (smp_release),
    .smp_rd         (smp_rd),
    .smp_index      (smp_index),
    .smp_rot        (smp_rot),
    .swap_armed     (swap_armed),
    .active_set     (active_set),
    .swap_dropped   (swap_dropped),
    .swap_apply     (swap_apply),
    .wgt_rd_bank    (wgt_rd_bank),
    .wgt_row        (wgt_row),
    .wgt_write_slot (wgt_write_slot),
    .cfg_valid      (cfg_valid),
    .cfg_offset     (cfg_offset),
    .cfg_gain       (cfg_gain),
    .comp_free      (comp_free),
    .sat_event      (sat_event),
    .op_wgt_load    (op_wgt_load),
    .op_smp_load    (op_smp_load),
    .op_valid       (op_valid),
    .op_sub         (op_sub),
    .op_sub_lane    (op_sub_lane),
    .op_odd_lane    (op_odd_lane),
    .op_first       (op_first),
    .op_last        (op_last),
    .op_beam        (op_beam),
    .op_pair        (op_pair),
    .op_prb_last    (op_prb_last),
    .op_gain        (op_gain),
    .op_prb_index   (op_prb_index),
    .op_bank        (op_bank),
    .prb_claim      (prb_claim),
    .prb_claim_bank (prb_claim_bank),
    .dp_enable      (dp_enable),
    .counters       (counters)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================

  // Lane l takes weights l and 8 + l of the word, antennas 8g + l of the
  // even and odd group of a pair.
  logic [LANES*21-1:0] lane_re;
  logic [LANES*21-1:0] lane_im;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bfc_lane u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .dp_enable   (dp_enable),
      .scan_en     (scan_en),
      .op_wgt_load (op_wgt_load),
      .wgt_pair    ({op_wgt_word[16*(8+l) +: 16], op_wgt_word[16*l +: 16]}),
      .op_smp_load (op_smp_load),
      .smp_pair    (op_smp_word[48*l +: 48]),
      .op_odd      (op_odd_lane[l]),
      .op_sub      (op_sub_lane[l]),
      .lane_re     (lane_re[21*l +: 21]),
      .lane_im     (lane_im[21*l +: 21])
    );
  end

  // ===========================================================================
  // Combine and compressor
  // ===========================================================================

  logic        res_valid;
  logic        res_prb_last;
  logic        res_bank;
  logic [3:0]  res_beam;
  logic [2:0]  res_pair;
  logic        res_sub;
  logic [15:0] res_i;
  logic [15:0] res_q;

  bfc_combine u_combine (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .dp_enable    (dp_enable),
    .scan_en      (scan_en),
    .op_valid     (op_valid),
    .op_sub       (op_sub),
    .op_first     (op_first),
    .op_last      (op_last),
    .op_prb_last  (op_prb_last),
    .op_beam      (op_beam),
    .op_pair      (op_pair),
    .op_gain      (op_gain),
    .op_bank      (op_bank),
    .lane_re      (lane_re),
    .lane_im      (lane_im),
    .res_valid    (res_valid),
    .res_prb_last (res_prb_last),
    .res_bank     (res_bank),
    .res_beam     (res_beam),
    .res_pair     (res_pair),
    .res_sub      (res_sub),
    .res_i        (res_i),
    .res_q        (res_q),
    .sat_event    (sat_event)
  );

  bfc_comp u_comp (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .prb_claim      (prb_claim),
    .prb_claim_bank (prb_claim_bank),
    .op_valid       (op_valid),
    .op_bank        (op_bank),
    .op_prb_index   (op_prb_index),
    .res_valid      (res_valid),
    .res_prb_last   (res_prb_last),
    .res_bank       (res_bank),
    .res_beam       (res_beam),
    .res_pair       (res_pair),
    .res_sub        (res_sub),
    .res_i          (res_i),
    .res_q          (res_q),
    .comp_free      (comp_free),
    .bm_valid       (bm_valid),
    .bm_ready       (bm_ready),
    .bm_data        (bm_data),
    .bm_last        (bm_last)
  );

  // ===========================================================================
  // Register ring and crossings
  // ===========================================================================

  logic [8:0]  ring_cfg_offset;
  logic [3:0]  ring_cfg_gain;
  logic        ring_cfg_changed;
  logic [31:0] ring_counters;

  bfc_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .cfg_offset     (ring_cfg_offset),
    .cfg_gain       (ring_cfg_gain),
    .cfg_changed    (ring_cfg_changed),
    .counters       (ring_counters)
  );

  bfc_cdc u_cdc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_core_rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_offset       (cfg_offset),
    .cfg_gain         (cfg_gain),
    .counters         (counters),
    .ring_cfg_offset  (ring_cfg_offset),
    .ring_cfg_gain    (ring_cfg_gain),
    .ring_cfg_changed (ring_cfg_changed),
    .ring_counters    (ring_counters)
  );

endmodule
