// ============================================================================
// bfc_combine.sv  Lane adder tree, accumulators, round and saturate
// ============================================================================

module bfc_combine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_enable,
  input  logic         scan_en,
  input  logic         op_valid,
  input  logic         op_sub,
  input  logic         op_first,
  input  logic         op_last,
  input  logic         op_prb_last,
  input  logic [3:0]   op_beam,
  input  logic [2:0]   op_pair,
  input  logic [3:0]   op_gain,
  input  logic         op_bank,
  input  logic [167:0] lane_re,
  input  logic [167:0] lane_im,
  output logic         res_valid,
  output logic         res_prb_last,
  output logic         res_bank,
  output logic [3:0]   res_beam,
  output logic [2:0]   res_pair,
  output logic         res_sub,
  output logic [15:0]  res_i,
  output logic [15:0]  res_q,
  output logic         sat_event
);

  localparam int LANES = 8;
  localparam int PRODUCT_WIDTH = 21;
  localparam int PAIR_WIDTH = PRODUCT_WIDTH + 1;
  localparam int GROUP_WIDTH = PRODUCT_WIDTH + 3;
  localparam int SUM_WIDTH = 27;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic pipe_clk;

  bfc_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (dp_enable | ~rst_n),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // ==========================================================================
  // Control delay line
  // ==========================================================================

  // Stage n holds the control of the product whose data is n registers
  // past the lane operand registers (lane 1-2, tree 3-4, sums 5).
  typedef struct packed {
    logic       prb_last;
    logic       bank;
    logic [3:0] beam;
    logic [2:0] pair;
    logic       sub;
    logic       last;
    logic [3:0] gain;
  } tag_t;

  tag_t         op_tag;
  logic [5:1]   valid_stage;
  logic [4:1]   first_stage;
  tag_t [5:1]   tag_stage;

  assign op_tag = {op_prb_last, op_bank, op_beam, op_pair, op_sub, op_last, op_gain};

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[4:1], op_valid};
    end
  end

  always_ff @(posedge pipe_clk) begin
    first_stage <= {first_stage[3:1], op_first};
    tag_stage   <= {tag_stage[4:1], op_tag};
  end

  // ==========================================================================
  // Adder tree
  // ==========================================================================

  logic [3:0][PAIR_WIDTH-1:0] pair_re;
  logic [3:0][PAIR_WIDTH-1:0] pair_im;
  logic [GROUP_WIDTH-1:0]     group_re;
  logic [GROUP_WIDTH-1:0]     group_im;

  function automatic logic [PAIR_WIDTH-1:0] add_lanes(
    input logic [PRODUCT_WIDTH-1:0] a,
    input logic [PRODUCT_WIDTH-1:0] b
  );
    return {a[PRODUCT_WIDTH-1], a} + {b[PRODUCT_WIDTH-1], b};
  endfunction

  function automatic logic [GROUP_WIDTH-1:0] add_pairs(input logic [3:0][PAIR_WIDTH-1:0] pairs);
    logic [GROUP_WIDTH-1:0] sum;
    sum = '0;
    for (int k = 0; k < 4; k++) begin
      sum = sum + GROUP_WIDTH'($signed(pairs[k]));
    end
    return sum;
  endfunction

  // level 1: lane pairs
  always_ff @(posedge pipe_clk) begin
    for (int k = 0; k < LANES / 2; k++) begin
      pair_re[k] <= add_lanes(lane_re[PRODUCT_WIDTH*2*k +: PRODUCT_WIDTH], lane_re[PRODUCT_WIDTH*(2*k+1) +: PRODUCT_WIDTH]);
      pair_im[k] <= add_lanes(lane_im[PRODUCT_WIDTH*2*k +: PRODUCT_WIDTH], lane_im[PRODUCT_WIDTH*(2*k+1) +: PRODUCT_WIDTH]);
    end
  end

  // levels 2 and 3: one carry-save level and a 24-bit add
  always_ff @(posedge pipe_clk) begin
    group_re <= add_pairs(pair_re);
    group_im <= add_pairs(pair_im);
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // The rounding half is added when a sum restarts, so the round stage only
  // shifts. It keeps the loop at one mux and one 27-bit add.
  logic [3:0]             gain4;
  logic                   sub4;
  logic [SUM_WIDTH-1:0]   round_half;
  logic [1:0][SUM_WIDTH-1:0] sum_re;
  logic [1:0][SUM_WIDTH-1:0] sum_im;
  logic [SUM_WIDTH-1:0]   base_re;
  logic [SUM_WIDTH-1:0]   base_im;

  assign gain4 = tag_stage[4].gain;
  assign sub4 = tag_stage[4].sub;
  assign round_half = (gain4 == 4'd0) ? '0 : SUM_WIDTH'(1) << (gain4 - 4'd1);
  assign base_re = first_stage[4] ? round_half : sum_re[sub4];
  assign base_im = first_stage[4] ? round_half : sum_im[sub4];

  always_ff @(posedge pipe_clk) begin
    if (valid_stage[4]) begin
      sum_re[sub4] <= base_re + SUM_WIDTH'($signed(group_re));
      sum_im[sub4] <= base_im + SUM_WIDTH'($signed(group_im));
    end
  end

  // ==========================================================================
  // Gain shift and saturation
  // ==========================================================================

  // {limited, value}
  function automatic logic [16:0] shift_part(
    input logic [SUM_WIDTH-1:0] sum,
    input logic [3:0]           gain
  );
    logic [SUM_WIDTH-1:0] shifted;
    shifted = SUM_WIDTH'($signed(sum) >>> gain);
    if (shifted[SUM_WIDTH-1:15] == {(SUM_WIDTH-15){shifted[SUM_WIDTH-1]}}) begin
      return {1'b0, shifted[15:0]};
    end
    return {1'b1, shifted[SUM_WIDTH-1], {15{~shifted[SUM_WIDTH-1]}}};
  endfunction

  tag_t        tag5;
  logic [16:0] part_i;
  logic [16:0] part_q;
  logic        done;

  assign tag5 = tag_stage[5];
  assign part_i = shift_part(sum_re[tag5.sub], tag5.gain);
  assign part_q = shift_part(sum_im[tag5.sub], tag5.gain);
  assign done = valid_stage[5] & tag5.last;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      res_valid <= done;
      sat_event <= done & (part_i[16] | part_q[16]);
    end
  end

  always_ff @(posedge pipe_clk) begin
    res_prb_last <= tag5.prb_last;
    res_bank     <= tag5.bank;
    res_beam     <= tag5.beam;
    res_pair     <= tag5.pair;
    res_sub      <= tag5.sub;
    res_i        <= part_i[15:0];
    res_q        <= part_q[15:0];
  end

endmodule
