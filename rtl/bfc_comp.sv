// ============================================================================
// bfc_comp.sv  Ping-pong result banks and block floating point packer
// ============================================================================

module bfc_comp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        prb_claim,
  input  logic        prb_claim_bank,
  input  logic        op_valid,
  input  logic        op_bank,
  input  logic [8:0]  op_prb_index,
  input  logic        res_valid,
  input  logic        res_prb_last,
  input  logic        res_bank,
  input  logic [3:0]  res_beam,
  input  logic [2:0]  res_pair,
  input  logic        res_sub,
  input  logic [15:0] res_i,
  input  logic [15:0] res_q,
  output logic [1:0]  comp_free,
  output logic        bm_valid,
  input  logic        bm_ready,
  output logic [63:0] bm_data,
  output logic        bm_last
);

  localparam int WORDS = 12;

  // ==========================================================================
  // Result exponent
  // ==========================================================================

  // exceeds[j] is set when e(v) > j
  function automatic logic [6:0] exponent_code(input logic [7:0] upper);
    logic [6:0] differs;
    logic [6:0] exceeds;
    differs = upper[6:0] ^ {7{upper[7]}};
    for (int j = 0; j < 7; j++) begin
      exceeds[j] = |(differs >> j);
    end
    return exceeds;
  endfunction

  function automatic logic [2:0] exponent_value(input logic [6:0] exceeds);
    logic [2:0] exponent;
    exponent = 3'd0;
    for (int j = 0; j < 7; j++) begin
      if (exceeds[j]) begin
        exponent = 3'(j + 1);
      end
    end
    return exponent;
  endfunction

  logic [7:0] res_addr;
  logic [2:0] res_exponent;

  assign res_addr = {res_beam, 3'd0} + {1'b0, res_beam, 2'd0} + {4'd0, res_pair, res_sub};
  assign res_exponent = exponent_value(exponent_code(res_i[15:8]) | exponent_code(res_q[15:8]));

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  // A bank is written while it fills and read only after its last result,
  // so a write and a read never meet on one bank.
  logic       read_issue;
  logic       drain_bank;
  logic [7:0] read_addr;

  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [1:0][7:0]  bank_addr;
  logic [31:0]      bank_wdata;
  logic [1:0][31:0] bank_rdata;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!rst_n) begin
        bank_ce[k] <= 1'b0;
        bank_we[k] <= 1'b0;
      end else begin
        bank_ce[k] <= (res_valid & (res_bank == 1'(k))) | (read_issue & (drain_bank == 1'(k)));
        bank_we[k] <= res_valid & (res_bank == 1'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      bank_addr[k] <= (res_valid & (res_bank == 1'(k))) ? res_addr : read_addr;
    end
    bank_wdata <= {res_q, res_i};
  end

  for (genvar k = 0; k < 2; k++) begin : g_bank
    bfc_sram_256x32 u_bank (
      .clk   (clk),
      .ce    (bank_ce[k]),
      .we    (bank_we[k]),
      .addr  (bank_addr[k]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[k])
    );
  end

  // ==========================================================================
  // Beam exponents
  // ==========================================================================

  logic       track_valid;
  logic       track_last;
  logic       track_bank;
  logic [3:0] track_beam;
  logic       track_first;
  logic [2:0] track_exponent;

  logic [31:0][2:0] beam_exponent;
  logic [2:0]       stored_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
    end else begin
      track_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    track_last     <= res_prb_last;
    track_bank     <= res_bank;
    track_beam     <= res_beam;
    track_first    <= (res_pair == 3'd0) & ~res_sub;
    track_exponent <= res_exponent;
  end

  assign stored_exponent = beam_exponent[{track_bank, track_beam}];

  // the first result of a beam restarts its maximum
  always_ff @(posedge clk) begin
    if (track_valid & (track_first | (track_exponent > stored_exponent))) begin
      beam_exponent[{track_bank, track_beam}] <= track_exponent;
    end
  end

  // PRB index of each bank
  logic [1:0][8:0] bank_prb_index;

  always_ff @(posedge clk) begin
    if (op_valid) begin
      bank_prb_index[op_bank] <= op_prb_index;
    end
  end

  // ==========================================================================
  // Bank state
  // ==========================================================================

  logic [1:0] bank_full;
  logic       drain_done;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!rst_n) begin
        bank_full[k] <= 1'b0;
        comp_free[k] <= 1'b1;
      end else begin
        if (track_valid & track_last & (track_bank == 1'(k))) begin
          bank_full[k] <= 1'b1;
        end else if (drain_done & (drain_bank == 1'(k))) begin
          bank_full[k] <= 1'b0;
        end
        if (prb_claim & (prb_claim_bank == 1'(k))) begin
          comp_free[k] <= 1'b0;
        end else if (drain_done & (drain_bank == 1'(k))) begin
          comp_free[k] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Packer control
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    START,
    READ,
    SEND
  } pack_state_t;

  pack_state_t state;
  logic [3:0]  beam;
  logic [3:0]  word;
  logic [1:0]  fetch_valid;
  logic [1:0]  fetch_last;
  logic [1:0]  beat;
  logic        bm_valid_q;
  logic        beat_taken;
  logic        header_load;

  assign read_issue = (state == READ) & (word != 4'(WORDS));
  assign beat_taken = bm_valid_q & bm_ready;
  assign header_load = (state == START);
  assign drain_done = beat_taken & (beat == 2'd3) & (beam == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      drain_bank   <= 1'b0;
      fetch_valid  <= '0;
      fetch_last   <= '0;
      bm_valid_q   <= 1'b0;
      bm_last      <= 1'b0;
    end else begin
      fetch_valid <= {fetch_valid[0], read_issue};
      fetch_last  <= {fetch_last[0], read_issue & (word == 4'(WORDS - 1))};
      case (state)
        IDLE: begin
          // The packer leaves IDLE as soon as a bank is full and drains it in
          // far fewer cycles than a PRB takes, so both banks are never full here.
          if (|bank_full) begin
            state      <= START;
            drain_bank <= bank_full[1];
          end
        end
        START: begin
          state <= READ;
        end
        READ: begin
          if (fetch_valid[1] & fetch_last[1]) begin
            state      <= SEND;
            bm_valid_q <= 1'b1;
          end
        end
        SEND: begin
          if (beat_taken) begin
            bm_last <= (beat == 2'd2);
            if (beat == 2'd3) begin
              bm_valid_q <= 1'b0;
              if (beam == 4'd15) begin
                state <= IDLE;
              end else begin
                state <= START;
              end
            end
          end
        end
      endcase
    end
  end

  // beams are read in address order, so one counter walks the whole bank
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      beam      <= 4'd0;
      read_addr <= 8'd0;
    end else if (read_issue) begin
      read_addr <= read_addr + 8'd1;
    end else if (beat_taken & (beat == 2'd3)) begin
      beam <= beam + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      word <= 4'd0;
      beat <= 2'd0;
    end else if (read_issue) begin
      word <= word + 4'd1;
    end else if (beat_taken) begin
      beat <= beat + 2'd1;
    end
  end

  assign bm_valid = bm_valid_q & rst_n;

  // ==========================================================================
  // Record register
  // ==========================================================================

  // The body shifts in one word (two mantissas) per read and the whole
  // record shifts out 64 bits per beat, so bm_data leaves straight from flops.
  logic         header_clk;
  logic         body_clk;
  logic [31:0]  fetch_word;
  logic [2:0]   exponent;
  logic [8:0]   mantissa_i;
  logic [8:0]   mantissa_q;
  logic [39:0]  record_header;
  logic [215:0] record_body;

  bfc_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (header_load | beat_taken | ~rst_n),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  bfc_clock_gate u_body_gate (
    .clk     (clk),
    .enable  (fetch_valid[1] | beat_taken | ~rst_n),
    .scan_en (scan_en),
    .gclk    (body_clk)
  );

  // the header holds its exponent field until the first beat
  assign fetch_word = bank_rdata[drain_bank];
  assign exponent = record_header[2:0];
  assign mantissa_i = 9'($signed(fetch_word[15:0]) >>> exponent);
  assign mantissa_q = 9'($signed(fetch_word[31:16]) >>> exponent);

  always_ff @(posedge header_clk) begin
    if (header_load) begin
      record_header <= {7'd0, bank_prb_index[drain_bank], 12'd0, beam, 4'd0, 1'b0, beam_exponent[{drain_bank, beam}]};
    end else begin
      record_header <= '0;
    end
  end

  always_ff @(posedge body_clk) begin
    if (fetch_valid[1]) begin
      record_body <= {mantissa_q, mantissa_i, record_body[215:18]};
    end else begin
      record_body <= {24'd0, record_header, record_body[215:64]};
    end
  end

  assign bm_data = record_body[63:0];

endmodule
