// ============================================================================
// bfc_lane.sv  Conjugate complex multiplier lane
// ============================================================================

module bfc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_enable,
  input  logic        scan_en,
  input  logic        op_wgt_load,
  input  logic [31:0] wgt_pair,
  input  logic        op_smp_load,
  input  logic [47:0] smp_pair,
  input  logic        op_odd,
  input  logic        op_sub,
  output logic [20:0] lane_re,
  output logic [20:0] lane_im
);

  localparam int WIDTH = 21;

  typedef logic [WIDTH-1:0] row_t;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic pipe_clk;
  logic weight_clk;
  logic sample_clk;

  bfc_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (dp_enable | ~rst_n),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  bfc_clock_gate u_weight_gate (
    .clk     (clk),
    .enable  (op_wgt_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (weight_clk)
  );

  bfc_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (op_smp_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  logic [31:0] weight_pair;
  logic [47:0] sample_pair;

  always_ff @(posedge weight_clk) begin
    weight_pair <= wgt_pair;
  end

  always_ff @(posedge sample_clk) begin
    sample_pair <= smp_pair;
  end

  // operand select
  logic [7:0]  weight_i;
  logic [7:0]  weight_q;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  assign {weight_q, weight_i} = op_odd ? weight_pair[31:16] : weight_pair[15:0];
  assign {sample_q, sample_i} = op_sub ? sample_pair[47:24] : sample_pair[23:0];

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Every bit of negative weight is inverted in its row, and its weight is
  // subtracted once in a constant row, so no row needs sign extension.
  function automatic logic [7:0][WIDTH-1:0] product_rows(
    input logic [11:0] sample,
    input logic [7:0]  weight,
    input logic        negate
  );
    logic [7:0][WIDTH-1:0] rows;
    logic [11:0]           bits;
    for (int i = 0; i < 8; i++) begin
      bits = (sample & {12{weight[i]}}) ^ {negate ^ (i != 7), {11{negate ^ (i == 7)}}};
      rows[i] = row_t'(bits) << i;
    end
    return rows;
  endfunction

  function automatic row_t product_offset(input logic negate);
    row_t offset;
    offset = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 12; j++) begin
        if (negate ^ (j == 11) ^ (i == 7)) begin
          offset = offset - (row_t'(1) << (i + j));
        end
      end
    end
    return offset;
  endfunction

  localparam row_t RE_OFFSET = product_offset(1'b0) + product_offset(1'b0);
  localparam row_t IM_OFFSET = product_offset(1'b0) + product_offset(1'b1);

  // ==========================================================================
  // Carry-save reduction
  // ==========================================================================

  function automatic logic [1:0][WIDTH-1:0] carry_save(
    input row_t a,
    input row_t b,
    input row_t c
  );
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // 17 rows in six levels of 3:2 compressors (17, 12, 8, 6, 4, 3, 2)
  function automatic logic [1:0][WIDTH-1:0] compress_rows(input logic [16:0][WIDTH-1:0] rows);
    logic [11:0][WIDTH-1:0] level1;
    logic [7:0][WIDTH-1:0]  level2;
    logic [5:0][WIDTH-1:0]  level3;
    logic [3:0][WIDTH-1:0]  level4;
    logic [2:0][WIDTH-1:0]  level5;
    for (int k = 0; k < 5; k++) begin
      {level1[2*k+1], level1[2*k]} = carry_save(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int k = 0; k < 4; k++) begin
      {level2[2*k+1], level2[2*k]} = carry_save(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    for (int k = 0; k < 2; k++) begin
      {level3[2*k+1], level3[2*k]} = carry_save(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int k = 0; k < 2; k++) begin
      {level4[2*k+1], level4[2*k]} = carry_save(level3[3*k], level3[3*k+1], level3[3*k+2]);
    end
    {level5[1], level5[0]} = carry_save(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return carry_save(level5[0], level5[1], level5[2]);
  endfunction

  // re = wI*sI + wQ*sQ, im = wI*sQ - wQ*sI
  logic [16:0][WIDTH-1:0] re_rows;
  logic [16:0][WIDTH-1:0] im_rows;

  assign re_rows = {RE_OFFSET, product_rows(sample_q, weight_q, 1'b0), product_rows(sample_i, weight_i, 1'b0)};
  assign im_rows = {IM_OFFSET, product_rows(sample_i, weight_q, 1'b1), product_rows(sample_q, weight_i, 1'b0)};

  // ==========================================================================
  // Stage 1: carry-save products
  // ==========================================================================

  logic [1:0][WIDTH-1:0] re_saved;
  logic [1:0][WIDTH-1:0] im_saved;

  always_ff @(posedge pipe_clk) begin
    re_saved <= compress_rows(re_rows);
    im_saved <= compress_rows(im_rows);
  end

  // ==========================================================================
  // Stage 2: final add
  // ==========================================================================

  always_ff @(posedge pipe_clk) begin
    lane_re <= re_saved[0] + re_saved[1];
    lane_im <= im_saved[0] + im_saved[1];
  end

endmodule
