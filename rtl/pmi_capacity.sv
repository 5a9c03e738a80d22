// ======================================================================
// pmi_capacity.sv : capacity evaluation, capacity sums and decision
// ======================================================================

module pmi_capacity #(
  parameter int K = pmi_pkg::K
) (
  input  logic            clk,
  input  logic            rst_n_q,
  input  logic            scan_en,
  input  logic            period_start,
  input  logic [4:0]      period_index,
  input  logic            reeval,
  input  logic            decide_start,
  input  logic [4:0]      cfg_n_sb,
  input  logic            ph_pipe,
  input  logic            ph_decide,
  input  logic            ph_reeval,
  input  logic [31:0]     cfg_noise_var,
  input  logic [3:0]      cfg_rank_mask,
  input  logic [255:0]    cfg_bitmap,
  input  logic [2:0]      s_c,
  input  logic [K*8-1:0]  cand_beam,
  input  logic [K-1:0]    cand_valid,
  input  logic [K*15-1:0] part_slot,
  input  logic [K*3-1:0]  part_present,
  output logic            cov0_ce,
  output logic            cov0_we,
  output logic [7:0]      cov0_addr,
  output logic [127:0]    cov0_wdata,
  input  logic [127:0]    cov0_rdata,
  output logic            cov1_ce,
  output logic            cov1_we,
  output logic [7:0]      cov1_addr,
  output logic [127:0]    cov1_wdata,
  input  logic [127:0]    cov1_rdata,
  output logic            map0_ce,
  output logic            map0_we,
  output logic [7:0]      map0_addr,
  output logic [31:0]     map0_wdata,
  input  logic [31:0]     map0_rdata,
  output logic            map1_ce,
  output logic            map1_we,
  output logic [7:0]      map1_addr,
  output logic [31:0]     map1_wdata,
  input  logic [31:0]     map1_rdata,
  output logic [4:0]      win_slot,
  output logic [4:0]      win_partner_slot,
  output logic [2:0]      win_rank,
  output logic [1:0]      win_i13,
  output logic [7:0]      win_beam,
  output logic            no_pmi,
  output logic [35:0]     rep_i2,
  output logic [63:0]     rep_sinr
);

  // ==================================================================
  // Reset stage and unit clock
  // ==================================================================

  logic rst_n_unit;

  always_ff @(posedge clk) begin
    rst_n_unit <= rst_n_q;
  end

  logic unit_enable;
  logic gclk;

  assign unit_enable = ph_pipe | ph_decide | ph_reeval | ~rst_n_unit;

  pmi_clock_gate u_cg (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Register groups with a common load condition have gates of their
  // own, on clk with unit_enable ANDed in, in place of a hold
  // multiplexer in every bit.

  // ==================================================================
  // Candidate schedule
  // ==================================================================
  // Slot c starts at cycle 24c of a period with work, and every step of
  // a candidate has a fixed place tau = 24a + step, where a is its age
  // in slots. Tau 0 of slot 0 is the period_start cycle itself, so step
  // and vslot hold the place of the following cycles. The schedule ends
  // with the last sums of ranks 1 and 2 of slot K - 1 (age 1, step 15);
  // the sums of ranks 3 and 4 follow the engine start (window B below).
  // In the re-evaluation the winner's slot needs the schedule only for
  // its reads and scaling, up to tau 19.

  localparam int II = 24;

  logic       run;
  logic       has_work;
  logic [4:0] step;
  logic [5:0] vslot;
  logic [4:0] bank_sub;

  assign has_work = (period_index >= 5'd2) & (period_index <= cfg_n_sb + 5'd1) & (ph_pipe | ph_reeval);

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      run   <= 1'b0;
      step  <= 5'd0;
      vslot <= 6'd0;
    end else if (period_start) begin
      run   <= has_work;
      step  <= 5'd1;
      vslot <= 6'd0;
    end else if (run) begin
      step  <= (step == 5'(II - 1)) ? 5'd0 : step + 5'd1;
      vslot <= (step == 5'(II - 1)) ? vslot + 6'd1 : vslot;
      if (reeval ? (vslot == 6'd0 && step == 5'd19) : (vslot == 6'(K) && step == 5'd15)) begin
        run <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (period_start) begin
      bank_sub <= period_index;
    end
  end

  // Every read and every rank-1/2 sum of a period ends before the next
  // period starts.
  always_ff @(posedge gclk) begin
    if (rst_n_unit && period_start) begin
      assert (!run) else $error("capacity work of the previous period still running");
    end
  end

  function automatic logic live(input logic r, input logic [5:0] vs, input logic re, input int a);
    if (re) begin
      live = r & (vs == 6'(a));
    end else begin
      live = r & (vs >= 6'(a)) & (vs < 6'(a + K));
    end
  endfunction

  logic       live0;
  logic       live1;
  logic [4:0] slot0;
  logic [4:0] slot1;
  logic       cand_go;
  logic       first_sub;
  logic       last_sub;

  assign live0     = live(run, vslot, reeval, 0);
  assign live1     = live(run, vslot, reeval, 1);
  assign slot0     = reeval ? win_slot : (period_start ? 5'd0 : vslot[4:0]);
  assign slot1     = 5'(vslot - 6'd1);
  assign cand_go   = (period_start & has_work) | (live0 & (step == 5'd0));
  assign first_sub = bank_sub == 5'd2;
  assign last_sub  = bank_sub == cfg_n_sb + 5'd1;

  // ==================================================================
  // Candidate tables
  // ==================================================================

  function automatic logic [7:0] beam_of(input logic [K*8-1:0] t, input logic [4:0] c);
    beam_of = '0;
    for (int i = 0; i < K; i++) begin
      if (c == 5'(i)) beam_of = t[8*i +: 8];
    end
  endfunction

  function automatic logic [14:0] parts_of(input logic [K*15-1:0] t, input logic [4:0] c);
    parts_of = '0;
    for (int i = 0; i < K; i++) begin
      if (c == 5'(i)) parts_of = t[15*i +: 15];
    end
  endfunction

  function automatic logic [7:0] times6(input logic [4:0] c);
    times6 = (8'(c) << 2) + (8'(c) << 1);
  endfunction

  function automatic logic [8:0] times13(input logic [4:0] c);
    times13 = (9'(c) << 3) + (9'(c) << 2) + 9'(c);
  endfunction

  // One partner table lookup serves the reads and, in DECIDE, the
  // winner's partner.

  logic [4:0]  d_best_slot;
  logic [14:0] rd_parts;

  assign rd_parts = parts_of(part_slot, ph_decide ? d_best_slot : slot0);

  // ==================================================================
  // Covariance reads
  // ==================================================================
  // Record words 0, 2, 3, 4, 5 and the partner words (word 0 of the
  // partner slots of i13 = 1..3) for ranks 1 and 2 at tau 0, 3, 6, 12,
  // 18 and 7, 13, 19; words 1, 2 and 0 again for the scaling at tau 2,
  // 4, 5, 8 (word 1), 9 (word 2) and 10, 11 (word 0). A word is in
  // word_q four cycles after its request.

  logic        rd_go;
  logic        rd_partner;
  logic [4:0]  rd_part;
  logic [2:0]  rd_word;
  logic [7:0]  rd_addr;
  logic        rd_bank;

  assign rd_bank = period_start ? period_index[0] : bank_sub[0];

  always_comb begin
    rd_go      = live0;
    rd_partner = 1'b0;
    rd_part    = rd_parts[4:0];
    rd_word    = 3'd0;
    case (step)
      5'd2    : rd_word = 3'd1;
      5'd3    : rd_word = 3'd2;
      5'd4    : rd_word = 3'd1;
      5'd5    : rd_word = 3'd1;
      5'd6    : rd_word = 3'd3;
      5'd8    : rd_word = 3'd1;
      5'd9    : rd_word = 3'd2;
      5'd10   : rd_word = 3'd0;
      5'd11   : rd_word = 3'd0;
      5'd12   : rd_word = 3'd4;
      5'd18   : rd_word = 3'd5;
      5'd7    : rd_partner = 1'b1;
      5'd13   : begin rd_partner = 1'b1; rd_part = rd_parts[9:5]; end
      5'd19   : begin rd_partner = 1'b1; rd_part = rd_parts[14:10]; end
      default : rd_go = 1'b0;
    endcase
    if (cand_go) begin
      rd_go      = 1'b1;
      rd_partner = 1'b0;
      rd_word    = 3'd0;
    end
    rd_addr = rd_partner ? times6(rd_part) : times6(slot0) + 8'(rd_word);
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      cov0_ce <= 1'b0;
      cov1_ce <= 1'b0;
    end else begin
      cov0_ce <= rd_go & ~rd_bank;
      cov1_ce <= rd_go & rd_bank;
    end
    cov0_addr <= (rd_go & ~rd_bank) ? rd_addr : 8'd0;
    cov1_addr <= (rd_go & rd_bank) ? rd_addr : 8'd0;
  end

  assign cov0_we    = 1'b0;
  assign cov1_we    = 1'b0;
  assign cov0_wdata = '0;
  assign cov1_wdata = '0;

  // Read data goes straight into a register per bank; the bank of each
  // read follows it to the word register, so the wide select starts at
  // a register of its own.

  logic [127:0] rd0_q;
  logic [127:0] rd1_q;
  logic         rd_sel_1;
  logic         rd_sel_2;
  logic [127:0] word_q;

  always_ff @(posedge gclk) begin
    rd0_q    <= cov0_rdata;
    rd1_q    <= cov1_rdata;
    rd_sel_1 <= cov1_ce;
    rd_sel_2 <= rd_sel_1;
    word_q   <= rd_sel_2 ? rd1_q : rd0_q;
  end

  function automatic logic signed [15:0] fld(input logic [127:0] w, input int f);
    fld = w[16*f +: 16];
  endfunction

  // ==================================================================
  // Noise terms
  // ==================================================================
  // Once a report, in period 0, by shifting one bit a cycle: nb =
  // RNE(noise_var, 2 s_c + 3) limited to 4 .. 2^23 - 1, n3 = RNE(3 nb, 2),
  // and for n3 and n4 = nb the bits from the leading one down (12 at
  // most) with the round and sticky bits of the rest. Then the logs of
  // n1 = nb and n2 = 2 nb on the rank-1/2 unit.

  localparam logic [3:0] NZ_IDLE   = 4'd0;
  localparam logic [3:0] NZ_SHIFT1 = 4'd1;
  localparam logic [3:0] NZ_ROUND1 = 4'd2;
  localparam logic [3:0] NZ_CLAMP1 = 4'd3;
  localparam logic [3:0] NZ_LOAD2  = 4'd4;
  localparam logic [3:0] NZ_SHIFT2 = 4'd5;
  localparam logic [3:0] NZ_ROUND2 = 4'd6;
  localparam logic [3:0] NZ_SUM2   = 4'd7;
  localparam logic [3:0] NZ_LOAD3  = 4'd8;
  localparam logic [3:0] NZ_NORM3  = 4'd9;
  localparam logic [3:0] NZ_NORM4  = 4'd10;
  localparam logic [3:0] NZ_DONE   = 4'd11;

  logic [3:0]  nz_state;
  logic [31:0] nz_shift;
  logic [4:0]  nz_count;
  logic        nz_round;
  logic        nz_sticky;
  logic        nz_inc;
  logic        nz_wide;
  logic        nz_low;
  logic [23:0] nz_rounded;
  logic [23:0] nz_sum;
  logic        nz_sat;
  logic        nz_small;
  logic [22:0] nb;
  logic [23:0] n3;
  logic        noise_go;

  // Normalized noise terms: top bits, round, sticky, shift
  logic [11:0] nn  [2];
  logic        nr  [2];
  logic        ns  [2];
  logic [3:0]  nem [2];

  // Only 23 bits are incremented: a value of 2^23 or more saturates nb
  // either way, and 3 nb / 4 stays below 2^23. The limits of nb are
  // decided from the value before the increment.

  assign nz_inc     = nz_round & (nz_sticky | nz_shift[0]);
  assign nz_rounded = 24'(nz_shift[22:0]) + {23'd0, nz_inc};
  assign nz_wide    = nz_shift[31:12] != 20'd0;
  assign nz_low     = (nz_shift[22:2] == 21'd0) & ((nz_shift[1:0] != 2'd3) | ~nz_inc);

  // The rounded value and the limits of nb are registered every cycle,
  // and taken a cycle after the last shift.

  always_ff @(posedge gclk) begin
    nz_sum   <= nz_rounded;
    nz_sat   <= (nz_shift[31:23] != 9'd0) | nz_rounded[23];
    nz_small <= nz_low;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      nz_state <= NZ_IDLE;
      noise_go <= 1'b0;
    end else begin
      noise_go <= 1'b0;
      case (nz_state)
        NZ_IDLE : begin
          if (period_start && ph_pipe && period_index == 5'd0) begin
            nz_state <= NZ_SHIFT1;
          end
        end
        NZ_SHIFT1 : begin
          if (nz_count == 5'd1) nz_state <= NZ_ROUND1;
        end
        NZ_ROUND1 : nz_state <= NZ_CLAMP1;
        NZ_CLAMP1 : nz_state <= NZ_LOAD2;
        NZ_LOAD2  : nz_state <= NZ_SHIFT2;
        NZ_SHIFT2 : begin
          if (nz_count == 5'd1) nz_state <= NZ_ROUND2;
        end
        NZ_ROUND2 : nz_state <= NZ_SUM2;
        NZ_SUM2   : nz_state <= NZ_LOAD3;
        NZ_LOAD3  : nz_state <= NZ_NORM3;
        NZ_NORM3  : begin
          if (!nz_wide) nz_state <= NZ_NORM4;
        end
        NZ_NORM4  : begin
          if (!nz_wide) nz_state <= NZ_DONE;
        end
        default : begin
          nz_state <= NZ_IDLE;
          noise_go <= 1'b1;
        end
      endcase
    end
  end

  logic noise_clk;

  pmi_clock_gate u_cg_noise (
    .clk     (clk),
    .enable  (unit_enable & ((nz_state != NZ_IDLE) | period_start | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    case (nz_state)
      NZ_IDLE : begin
        nz_shift  <= cfg_noise_var;
        nz_count  <= {1'b0, s_c, 1'b0} + 5'd3;
        nz_round  <= 1'b0;
        nz_sticky <= 1'b0;
      end
      NZ_SHIFT1, NZ_SHIFT2 : begin
        nz_shift  <= nz_shift >> 1;
        nz_count  <= nz_count - 5'd1;
        nz_round  <= nz_shift[0];
        nz_sticky <= nz_sticky | nz_round;
      end
      NZ_CLAMP1 : begin
        if (nz_sat) begin
          nb <= 23'h7F_FFFF;
        end else if (nz_small) begin
          nb <= 23'd4;
        end else begin
          nb <= nz_sum[22:0];
        end
      end
      NZ_LOAD2 : begin
        nz_shift  <= 32'(nb) + (32'(nb) << 1);
        nz_count  <= 5'd2;
        nz_round  <= 1'b0;
        nz_sticky <= 1'b0;
      end
      NZ_SUM2   : n3 <= nz_sum;
      NZ_LOAD3, NZ_NORM3, NZ_NORM4 : begin
        if (nz_state != NZ_LOAD3 && nz_wide) begin
          nz_shift  <= nz_shift >> 1;
          nz_count  <= nz_count + 5'd1;
          nz_round  <= nz_shift[0];
          nz_sticky <= nz_sticky | nz_round;
        end else begin
          if (nz_state == NZ_NORM3) begin
            nn[0]  <= nz_shift[11:0];
            nr[0]  <= nz_round;
            ns[0]  <= nz_sticky;
            nem[0] <= nz_count[3:0];
          end
          if (nz_state == NZ_NORM4) begin
            nn[1]  <= nz_shift[11:0];
            nr[1]  <= nz_round;
            ns[1]  <= nz_sticky;
            nem[1] <= nz_count[3:0];
          end
          nz_shift  <= (nz_state == NZ_LOAD3) ? 32'(n3) : 32'(nb);
          nz_count  <= 5'd0;
          nz_round  <= 1'b0;
          nz_sticky <= 1'b0;
        end
      end
      default : ;
    endcase
  end

  // ==================================================================
  // Scaled matrices
  // ==================================================================
  // tau 3..4: the largest diagonal of word 0, from the read registers;
  // tau 5: the shifts e3 and e4 (e4 - e3 is 0 or 1). Two rounders, each a
  // shift stage and an add stage, take two entries a cycle for both
  // matrices: Q01, Q13, Q02, Q03, the noise terms, Q12, Q23, Q00 Q11 and
  // Q22 Q33 enter at tau 6, 7, 8, 9, 10, 12, 13, 14, 15 (word 1, 2, 1, 1,
  // -, 1, 2, 0, 0 in word_q). The entries wait in a shift register, and
  // all are loaded at tau 16, when the engines start. Entries are 14-bit
  // signed, because a diagonal reaches 2^12 + 3 and an off-diagonal
  // -2^12 .. 2^12.

  // Controls of the next cycle, registered

  logic       sc_max;
  logic       sc_shift;
  logic       sc_noise;
  logic       sc_noise_q;
  logic       sc_stage;
  logic       sc_diag;
  logic       eng_go;
  logic [1:0] sc_pair;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      sc_max     <= 1'b0;
      sc_shift   <= 1'b0;
      sc_noise   <= 1'b0;
      sc_noise_q <= 1'b0;
      sc_stage   <= 1'b0;
      sc_diag    <= 1'b0;
      eng_go     <= 1'b0;
    end else begin
      sc_max     <= live0 & (step == 5'd2);
      sc_shift   <= live0 & (step == 5'd4);
      sc_noise   <= live0 & (step == 5'd9);
      sc_noise_q <= sc_noise;
      sc_stage   <= live0 & ((step >= 5'd6 && step <= 5'd9) || (step >= 5'd12 && step <= 5'd14));
      sc_diag    <= live0 & (step >= 5'd14 && step <= 5'd15);
      eng_go     <= live0 & (step == 5'd15);
    end
    case (step)
      5'd7, 5'd12 : sc_pair <= 2'd1;
      5'd8, 5'd13 : sc_pair <= 2'd2;
      5'd11, 5'd14 : sc_pair <= 2'd3;
      default : sc_pair <= 2'd0;
    endcase
  end

  // Diagonal entries are sums of squares, so their bit 15 is clear. The
  // pairs are compared in the cycle before word 0 reaches word_q.

  function automatic logic [14:0] max2(input logic [14:0] a, input logic [14:0] b);
    max2 = (a > b) ? a : b;
  endfunction

  logic [127:0] word_d;
  logic [14:0]  diag_max01;
  logic [14:0]  diag_max23;
  logic [14:0]  diag_max;
  logic         max_clk;
  logic         sc_max_q;

  assign word_d = rd_sel_2 ? rd1_q : rd0_q;

  pmi_clock_gate u_cg_max (
    .clk     (clk),
    .enable  (unit_enable & (sc_max | sc_max_q | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (max_clk)
  );

  always_ff @(posedge gclk) begin
    sc_max_q <= sc_max;
  end

  always_ff @(posedge max_clk) begin
    diag_max01 <= max2(word_d[78:64], word_d[94:80]);
    diag_max23 <= max2(word_d[110:96], word_d[126:112]);
    diag_max   <= max2(diag_max01, diag_max23);
  end

  function automatic logic [3:0] shift_of(input logic [23:0] n, input logic [14:0] q);
    logic [24:0] sum;
    sum = 25'(n) + 25'(q);
    shift_of = 4'd0;
    for (int b = 12; b < 25; b++) begin
      if (sum[b]) shift_of = 4'(b - 11);
    end
  endfunction

  // e3 and e4 at tau 5, their difference a cycle later; it is first
  // used by the add stage at tau 7.

  logic [3:0] e3;
  logic [3:0] e4;
  logic       e_step;

  always_ff @(posedge gclk) begin
    if (sc_shift) begin
      e3 <= shift_of(n3, diag_max);
      e4 <= shift_of({1'b0, nb}, diag_max);
    end
    e_step <= e4 != e3;
  end

  // Shift stage. An entry x is shifted by e3, with the increments of RNE
  // by e3 and by e3 + 1. A noise term goes in as its top bits with the
  // round and sticky bits below them, {n', r, s}, and is shifted by
  // e_v - e_min_v + 2, which rounds it as RNE(n_v, e_v).

  logic signed [15:0] sh_x     [2];
  logic [3:0]         sh_e     [2];
  logic signed [15:0] sh_y     [2];
  logic               sh_inc3  [2];
  logic               sh_inc4  [2];
  logic               sh_small [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      if (sc_noise) begin
        sh_x[j] = 16'({nn[j], nr[j], ns[j]});
        sh_e[j] = ((j == 0) ? e3 : e4) - nem[j] + 4'd2;
      end else begin
        sh_x[j] = fld(word_q, 2 * sc_pair + j);
        sh_e[j] = e3;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 2; j++) begin
      logic [12:0]        half;
      logic [12:0]        below;
      logic signed [15:0] y;
      logic               r;
      logic               s;
      half  = 13'((14'd1 << sh_e[j]) >> 1);
      below = half - 13'd1;
      y     = sh_x[j] >>> sh_e[j];
      r     = |(sh_x[j][12:0] & half);
      s     = |(sh_x[j][12:0] & below);
      sh_y[j]    <= y;
      sh_inc3[j] <= r & (s | y[0]);
      sh_small[j] <= (y < 16'sd2) | ((y == 16'sd2) & ~(r & s));
      sh_inc4[j] <= y[0] & (r | s | y[1]);
    end
  end

  // Add stage: y + add + inc as one adder with a carry in

  logic [12:0]  n_stage   [2];
  logic [195:0] off_stage [2];
  logic [27:0]  rounded   [2];
  logic         stage_clk;
  logic         matrix_clk;
  logic         nstage_clk;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic [13:0] y4;
      logic [14:0] m3;
      logic [14:0] m4;
      logic [13:0] add3;
      logic [13:0] add4;
      y4   = 14'(sh_y[j] >>> 1);
      add3 = sc_diag ? 14'(n_stage[0]) : 14'd0;
      add4 = sc_diag ? 14'(n_stage[1]) : 14'd0;
      m3   = {14'(sh_y[j]), 1'b1} + {add3, sh_inc3[j]};
      m4   = {e_step ? y4 : 14'(sh_y[j]), 1'b1} + {add4, e_step ? sh_inc4[j] : sh_inc3[j]};
      rounded[0][14*j +: 14] = m3[14:1];
      rounded[1][14*j +: 14] = m4[14:1];
    end
  end

  pmi_clock_gate u_cg_nstage (
    .clk     (clk),
    .enable  (unit_enable & (sc_noise_q | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (nstage_clk)
  );

  pmi_clock_gate u_cg_stage (
    .clk     (clk),
    .enable  (unit_enable & (sc_stage | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  pmi_clock_gate u_cg_matrix (
    .clk     (clk),
    .enable  (unit_enable & (eng_go | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (matrix_clk)
  );

  // The noise terms leave the rounders as M3 values of the two lanes,
  // floored at 3; whether the floor applies is known in the shift stage.

  always_ff @(posedge nstage_clk) begin
    for (int j = 0; j < 2; j++) begin
      logic [12:0] v;
      v = rounded[0][14*j +: 13];
      n_stage[j] <= sh_small[j] ? 13'd3 : v;
    end
  end

  always_ff @(posedge stage_clk) begin
    off_stage[0] <= {rounded[0], off_stage[0][195:28]};
    off_stage[1] <= {rounded[1], off_stage[1][195:28]};
  end

  // The stage holds Q01, Q13, Q02, Q03, Q12, Q23 and Q00 Q11 from the
  // bottom; the engines take the off-diagonal entries as Q01, Q02, Q03,
  // Q12, Q13, Q23.

  logic [55:0]  m_diag   [2];
  logic [167:0] m_off    [2];
  logic [12:0]  n_scaled [2];

  always_ff @(posedge matrix_clk) begin
    for (int v = 0; v < 2; v++) begin
      m_diag[v]   <= {rounded[v], off_stage[v][195:168]};
      m_off[v]    <= {off_stage[v][167:140], off_stage[v][55:28], off_stage[v][139:112],
                      off_stage[v][111:84], off_stage[v][83:56], off_stage[v][27:0]};
      n_scaled[v] <= n_stage[v];
    end
  end

  // ==================================================================
  // Adjugate engine and rank-3/4 forms
  // ==================================================================
  // Both start with eng_go at tau 16; their cycle t is tau - 17.

  logic [16*25-1:0]   adj4;
  logic [16*25-1:0]   adj3;
  logic [3:0]         e_adj4;
  logic [3:0]         e_adj3;
  logic [49:0]        det4;
  logic [223:0]       m3_copy;

  pmi_capacity_adj u_adj (
    .clk         (clk),
    .gclk        (gclk),
    .unit_enable (unit_enable),
    .scan_en     (scan_en),
    .rst_n_unit  (rst_n_unit),
    .go         (eng_go),
    .m4_diag    (m_diag[1]),
    .m4_off     (m_off[1]),
    .m3_diag    (m_diag[0]),
    .m3_off     (m_off[0]),
    .adj4       (adj4),
    .adj3       (adj3),
    .e_adj4     (e_adj4),
    .e_adj3     (e_adj3),
    .det4       (det4),
    .m3_copy    (m3_copy)
  );

  logic [3:0] win_hyp;

  always_comb begin
    case (win_rank)
      3'd1    : win_hyp = 4'd0;
      3'd2    : win_hyp = 4'd1 + 4'(win_i13);
      3'd3    : win_hyp = 4'd5 + 4'(win_i13);
      default : win_hyp = 4'd9 + 4'(win_i13);
    endcase
  end

  logic        f_done;
  logic        f_i2;
  logic [15:0] f_cap [4];
  logic [17:0] hyp34 [8];

  pmi_capacity_forms u_forms (
    .clk         (clk),
    .gclk        (gclk),
    .unit_enable (unit_enable),
    .scan_en     (scan_en),
    .rst_n_unit  (rst_n_unit),
    .go         (eng_go),
    .n3_scaled  (n_scaled[0]),
    .n4_scaled  (n_scaled[1]),
    .adj4       (adj4),
    .adj3       (adj3),
    .e_adj4     (e_adj4),
    .e_adj3     (e_adj3),
    .det4       (det4),
    .m3_copy    (m3_copy),
    .reeval     (reeval),
    .win_hyp    (win_hyp),
    .hyp_total  (hyp34),
    .win_done   (f_done),
    .win_i2     (f_i2),
    .win_cap    (f_cap)
  );

  // ==================================================================
  // Ranks 1 and 2
  // ==================================================================

  logic        r_done;
  logic [1:0]  r_i2;
  logic [15:0] r_cap [2];
  logic [17:0] hyp12 [5];
  logic        r_busy;
  logic        aux_go;
  logic [20:0] aux_a;
  logic [37:0] aux_product;

  pmi_capacity_rank12 u_rank12 (
    .clk         (clk),
    .gclk        (gclk),
    .unit_enable (unit_enable),
    .scan_en     (scan_en),
    .rst_n_unit  (rst_n_unit),
    .go          (cand_go),
    .word        (word_q),
    .nb          (nb),
    .noise_go    (noise_go),
    .reeval      (reeval),
    .win_hyp     (win_hyp),
    .aux_go      (aux_go),
    .aux_a       (aux_a),
    .aux_b       (pmi_pkg::recip_nsb(cfg_n_sb)),
    .aux_product (aux_product),
    .busy        (r_busy),
    .hyp_total   (hyp12),
    .win_done    (r_done),
    .win_i2      (r_i2),
    .win_cap     (r_cap)
  );

  // ==================================================================
  // Masks
  // ==================================================================
  // The restriction bits of every slot are looked up once a report, in
  // period 0 of the pipeline, one bitmap bit a cycle: items 0..3 are
  // B[b] and B[b'] for i13 = 1..3, items 4..6 the three bits of vt_ok.
  // They shift into restrict_bits, so bit 7c + j holds item j of slot c.
  // The mask of a hypothesis is stored in bit 31 of its first sum.

  logic           look_run;
  logic [4:0]     look_slot;
  logic [2:0]     look_item;
  logic [2:0]     look_valid;
  logic [2:0]     look_item_q;
  logic [7:0]     look_beam;
  logic [7:0]     look_index;
  logic           look_bit;
  logic [7*K-1:0] restrict_bits;
  logic [4:0]     beam_slot;
  logic [7:0]     beam_sel;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      look_run   <= 1'b0;
      look_slot  <= 5'd0;
      look_item  <= 3'd0;
      look_valid <= 3'b000;
    end else begin
      if (period_start && ph_pipe && period_index == 5'd0) begin
        look_run  <= 1'b1;
        look_slot <= 5'd0;
        look_item <= 3'd0;
      end else if (look_run) begin
        look_item <= (look_item == 3'd6) ? 3'd0 : look_item + 3'd1;
        if (look_item == 3'd6) begin
          look_slot <= look_slot + 5'd1;
          look_run  <= look_slot != 5'(K - 1);
        end
      end
      look_valid <= {look_valid[1:0], look_run};
    end
  end

  // One beam lookup serves the restriction bits in period 0 and the
  // decision in the last subband.

  assign beam_sel = beam_of(cand_beam, beam_slot);

  // Beam, then bitmap index, then bitmap bit, a register each

  always_ff @(posedge gclk) begin
    logic [4:0] l1;
    logic [2:0] m;
    logic [3:0] lt;
    look_item_q <= look_item;
    look_beam   <= beam_sel;
    l1 = look_beam[7:3];
    m  = look_beam[2:0];
    lt = l1[4:1];
    case (look_item_q)
      3'd0    : look_index <= look_beam;
      3'd1    : look_index <= {l1 + 5'd4, m};
      3'd2    : look_index <= {l1, m + 3'd4};
      3'd3    : look_index <= {l1 + 5'd8, m};
      3'd4    : look_index <= {5'({lt, 1'b0}) - 5'd1, m};
      3'd5    : look_index <= {lt, 1'b0, m};
      default : look_index <= {lt, 1'b1, m};
    endcase
    look_bit <= cfg_bitmap[look_index];
  end

  logic restrict_clk;

  pmi_clock_gate u_cg_restrict (
    .clk     (clk),
    .enable  (unit_enable & (look_valid[2] | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (restrict_clk)
  );

  always_ff @(posedge restrict_clk) begin
    restrict_bits <= {look_bit, restrict_bits[7*K-1:1]};
  end

  function automatic logic [6:0] restrict_of(input logic [7*K-1:0] t, input logic [4:0] c);
    restrict_of = '0;
    for (int i = 0; i < K; i++) begin
      if (c == 5'(i)) restrict_of = t[7*i +: 7];
    end
  endfunction

  function automatic logic [3:0] cut_parts(input logic [K*3-1:0] t, input logic [K-1:0] v,
                                           input logic [4:0] c);
    cut_parts = '0;
    for (int i = 0; i < K; i++) begin
      if (c == 5'(i)) cut_parts = {v[i], t[3*i +: 3]};
    end
  endfunction

  function automatic logic mask_of(input logic [3:0] h, input logic [3:0] own, input logic [2:0] vt,
                                   input logic [2:0] present, input logic [3:0] ranks, input logic valid);
    logic ok;
    case (h)
      4'd0          : ok = ranks[0] & own[0];
      4'd1          : ok = ranks[1] & own[0];
      4'd2          : ok = ranks[1] & own[0] & present[0] & own[1];
      4'd3          : ok = ranks[1] & own[0] & present[1] & own[2];
      4'd4          : ok = ranks[1] & own[0] & present[2] & own[3];
      4'd5, 4'd6, 4'd7, 4'd8 : ok = ranks[2] & (&vt);
      default       : ok = ranks[3] & (&vt);
    endcase
    mask_of = ok & valid;
  endfunction

  // ==================================================================
  // Window B
  // ==================================================================
  // The sums of ranks 3 and 4 follow the engine start: their cycle t
  // counts from eng_go as in the engines, and a candidate keeps its slot
  // and subband flags for three windows of 24. The last candidates of a
  // period finish them in the first cycles of the next one, before any
  // sum of that period is touched.

  logic [4:0] b_ep;
  logic [2:0] b_live;
  logic [4:0] b_slot  [3];
  logic [2:0] b_first;
  logic [2:0] b_last;
  logic       b_pipe;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      b_ep   <= 5'd0;
      b_live <= 3'b000;
    end else if (eng_go || (b_ep == 5'd23 && b_live != 3'b000)) begin
      b_ep   <= 5'd0;
      b_live <= {b_live[1:0], eng_go};
    end else if (b_live != 3'b000) begin
      b_ep   <= b_ep + 5'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (eng_go || (b_ep == 5'd23 && b_live != 3'b000)) begin
      b_slot[0] <= slot0;
      b_slot[1] <= b_slot[0];
      b_slot[2] <= b_slot[1];
      b_first   <= {b_first[1:0], first_sub};
      b_last    <= {b_last[1:0], last_sub};
    end
  end

  assign b_pipe = b_live[2] & ~reeval;

  // ==================================================================
  // Capacity sums
  // ==================================================================
  // Pairs of hypotheses with consecutive g, so one in each bank. Window
  // A (age 1 of the schedule) reads 0-1, 2-3 and 4 at steps 6, 8, 13 and
  // writes them at 9, 11, 16. Window B (t = 48 + b_ep) reads 9-10, 11-12,
  // 5-6, 7-8 at b_ep 2, 4, 8, 9 and writes them at 5, 7, 11, 12, the
  // first cycles in which the totals of the engines are valid. Each write
  // comes three cycles after its read, when the old sum is in map_q. The
  // two windows fall on different cycles modulo 24, so candidates never
  // meet on the pins. An access is decoded one cycle ahead into the
  // registers below. A sum stays below 2^23 (18 subbands of at most four
  // 16-bit layers), so bits 30..23 of a word are always zero and bit 31
  // holds the mask.

  logic       w_read;
  logic       w_write;
  logic       w_single;
  logic [3:0] w_hyp;
  logic [4:0] w_slot;
  logic [8:0] w_g;
  logic [9:0] w_tsel;
  logic       w_first;
  logic       w_last;
  logic       w_msk [2];

  // Re-evaluation accesses of the layer sums, below

  logic       rv_read;
  logic       rv_write;
  logic       rv_upper;
  logic       rv_first;

  always_ff @(posedge gclk) begin
    logic       rd;
    logic       wr;
    logic       single;
    logic [3:0] hyp;
    logic [3:0] tsel;
    logic       tsum;
    logic       in_b;
    logic [4:0] slot;
    logic [3:0] pres;
    logic [6:0] bits;
    rd     = 1'b0;
    wr     = 1'b0;
    single = 1'b0;
    hyp    = 4'd0;
    tsel   = 4'd0;
    tsum   = 1'b1;
    in_b   = 1'b0;
    if (live1 && !reeval) begin
      case (step)
        5'd5  : begin rd = 1'b1; hyp = 4'd0; end
        5'd7  : begin rd = 1'b1; hyp = 4'd2; end
        5'd12 : begin rd = 1'b1; hyp = 4'd4; single = 1'b1; end
        5'd8  : begin wr = 1'b1; hyp = 4'd0; tsel = 4'd0; end
        5'd10 : begin wr = 1'b1; hyp = 4'd2; tsel = 4'd1; end
        5'd15 : begin wr = 1'b1; hyp = 4'd4; tsel = 4'd2; single = 1'b1; end
        default : ;
      endcase
    end
    if (b_pipe) begin
      case (b_ep)
        5'd1  : begin rd = 1'b1; hyp = 4'd9;  in_b = 1'b1; end
        5'd3  : begin rd = 1'b1; hyp = 4'd11; in_b = 1'b1; end
        5'd7  : begin rd = 1'b1; hyp = 4'd5;  in_b = 1'b1; end
        5'd8  : begin rd = 1'b1; hyp = 4'd7;  in_b = 1'b1; end
        5'd4  : begin wr = 1'b1; hyp = 4'd9;  tsel = 4'd3; in_b = 1'b1; end
        5'd6  : begin wr = 1'b1; hyp = 4'd11; tsel = 4'd4; in_b = 1'b1; end
        5'd10 : begin wr = 1'b1; hyp = 4'd5;  tsel = 4'd5; in_b = 1'b1; end
        5'd11 : begin wr = 1'b1; hyp = 4'd7;  tsel = 4'd6; in_b = 1'b1; end
        default : ;
      endcase
    end
    // layer sums 0, 1 at g = 0 and 2, 3 at g = 2, in the re-evaluation;
    // a rank-1/2 winner adds nothing to layers 2 and 3
    if (rv_read || rv_write) begin
      rd   = rv_read;
      wr   = rv_write;
      hyp  = rv_upper ? 4'd2 : 4'd0;
      tsel = win_r12 ? 4'd7 : (rv_upper ? 4'd9 : 4'd8);
      tsum = ~(win_r12 & rv_upper);
    end
    slot = in_b ? b_slot[2] : ((rv_read || rv_write) ? 5'd0 : slot1);
    pres = cut_parts(part_present, cand_valid, slot);
    bits = restrict_of(restrict_bits, slot);
    if (!rst_n_unit) begin
      w_read  <= 1'b0;
      w_write <= 1'b0;
    end else begin
      w_read  <= rd;
      w_write <= wr;
    end
    w_single <= single;
    w_hyp    <= hyp;
    w_slot   <= slot;
    w_g      <= times13(slot) + 9'(hyp);
    w_tsel   <= 10'(wr & tsum) << tsel;
    w_first  <= in_b ? b_first[2] : ((rv_read || rv_write) ? rv_first : first_sub);
    w_last   <= in_b ? b_last[2] : (last_sub & ~reeval);
    for (int j = 0; j < 2; j++) begin
      w_msk[j] <= mask_of(hyp + 4'(j), bits[3:0], bits[6:4], pres[2:0], cfg_rank_mask, pres[3]);
    end
  end

  // The two totals of the pair and where they go

  logic [17:0] w_tot [2];

  // w_tsel is one-hot, so the totals are an AND-OR of their sources

  always_comb begin
    w_tot[0] = ({18{w_tsel[0]}} & hyp12[0]) | ({18{w_tsel[1]}} & hyp12[2]) | ({18{w_tsel[2]}} & hyp12[4])
             | ({18{w_tsel[3]}} & hyp34[4]) | ({18{w_tsel[4]}} & hyp34[6]) | ({18{w_tsel[5]}} & hyp34[0])
             | ({18{w_tsel[6]}} & hyp34[2]) | ({18{w_tsel[7]}} & 18'(r_cap[0]))
             | ({18{w_tsel[8]}} & 18'(f_cap[0])) | ({18{w_tsel[9]}} & 18'(f_cap[2]));
    w_tot[1] = ({18{w_tsel[0]}} & hyp12[1]) | ({18{w_tsel[1]}} & hyp12[3])
             | ({18{w_tsel[3]}} & hyp34[5]) | ({18{w_tsel[4]}} & hyp34[7]) | ({18{w_tsel[5]}} & hyp34[1])
             | ({18{w_tsel[6]}} & hyp34[3]) | ({18{w_tsel[7]}} & 18'(r_cap[1]))
             | ({18{w_tsel[8]}} & 18'(f_cap[1])) | ({18{w_tsel[9]}} & 18'(f_cap[3]));
  end

  // g = 13c + h; the even g of the pair goes to bank 0

  logic        w_odd;
  logic [7:0]  w_addr0;
  logic [7:0]  w_addr1;
  logic [23:0] w_old [2];
  logic [23:0] w_new [2];

  assign w_odd   = w_g[0];
  assign w_addr0 = w_odd ? 8'(w_g[8:1]) + 8'd1 : 8'(w_g[8:1]);
  assign w_addr1 = 8'(w_g[8:1]);

  logic [31:0] map0_q;
  logic [31:0] map1_q;

  always_ff @(posedge gclk) begin
    map0_q <= map0_rdata;
    map1_q <= map1_rdata;
  end

  always_comb begin
    // element j of the pair is the one with g parity j ^ w_odd
    w_old[0] = w_first ? {w_msk[w_odd], 23'd0} : {map0_q[31], map0_q[22:0]};
    w_old[1] = w_first ? {w_msk[~w_odd], 23'd0} : {map1_q[31], map1_q[22:0]};
    w_new[0] = {w_old[0][23], w_old[0][22:0] + 23'(w_tot[w_odd])};
    w_new[1] = {w_old[1][23], w_old[1][22:0] + 23'(w_tot[~w_odd])};
  end

  // Pins of the map banks

  logic m_ce [2];
  logic m_we [2];

  always_comb begin
    m_we[0] = w_write & ~(w_single & w_odd);
    m_we[1] = w_write & ~(w_single & ~w_odd);
    m_ce[0] = (w_read & ~(w_single & w_odd)) | m_we[0];
    m_ce[1] = (w_read & ~(w_single & ~w_odd)) | m_we[1];
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      map0_ce <= 1'b0;
      map1_ce <= 1'b0;
      map0_we <= 1'b0;
      map1_we <= 1'b0;
    end else begin
      map0_ce <= m_ce[0];
      map1_ce <= m_ce[1];
      map0_we <= m_we[0];
      map1_we <= m_we[1];
    end
    map0_addr  <= m_ce[0] ? w_addr0 : 8'd0;
    map1_addr  <= m_ce[1] ? w_addr1 : 8'd0;
    map0_wdata <= m_we[0] ? {w_new[0][23], 8'd0, w_new[0][22:0]} : 32'd0;
    map1_wdata <= m_we[1] ? {w_new[1][23], 8'd0, w_new[1][22:0]} : 32'd0;
  end

  // ==================================================================
  // Decision
  // ==================================================================
  // The winner is taken while the sums of the last subband are written.
  // A written pair is in the data pins one cycle after its decode; it is
  // reduced first, hypothesis h winning ties over h + 1 of the same slot,
  // then merged with the best so far. The key is total, so the order of
  // the writes does not matter: larger sum, then lower rank, beam and
  // i13. The last pairs are merged a few cycles into DECIDE, and the
  // result registers follow d_best until DECIDE ends.

  logic       dq_v;
  logic       dq_single;
  logic       dq_odd;
  logic [3:0] dq_hyp;
  logic [4:0] dq_slot;
  logic [7:0] dq_beam;

  assign beam_slot = look_run ? look_slot : w_slot;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      dq_v <= 1'b0;
    end else begin
      dq_v <= w_write & w_last;
    end
    dq_single <= w_single;
    dq_odd    <= w_odd;
    dq_hyp    <= w_hyp;
    dq_slot   <= w_slot;
    dq_beam   <= beam_sel;
  end

  typedef struct packed {
    logic        ok;
    logic [22:0] sum;
    logic [2:0]  rank_n;
    logic [7:0]  beam_n;
    logic [1:0]  i13_n;
    logic [4:0]  slot;
  } cand_t;

  function automatic cand_t make(input logic [31:0] w, input logic [3:0] h, input logic [7:0] beam,
                                 input logic [4:0] c);
    cand_t      x;
    logic [2:0] rank;
    logic [1:0] i13;
    if (h == 4'd0) begin
      rank = 3'd1;  i13 = 2'd0;
    end else if (h <= 4'd4) begin
      rank = 3'd2;  i13 = 2'(h - 4'd1);
    end else if (h <= 4'd8) begin
      rank = 3'd3;  i13 = 2'(h - 4'd5);
    end else begin
      rank = 3'd4;  i13 = 2'(h - 4'd9);
    end
    x.ok     = w[31];
    x.sum    = w[22:0];
    x.rank_n = ~rank;
    x.beam_n = ~beam;
    x.i13_n  = ~i13;
    x.slot   = c;
    make     = x;
  endfunction

  cand_t d_pick;
  cand_t d_pair;
  cand_t d_best;
  logic  d_pair_v;
  logic  d_take;

  // The pair is compared in bank order, so the data pins need no swap
  // before the comparator: element 0 is in bank dq_odd.

  always_comb begin
    logic bank1_gt;
    logic bank_eq;
    logic x0_ok;
    logic x1_ok;
    logic x1_gt;
    logic pick1;
    bank1_gt = map1_wdata[22:0] > map0_wdata[22:0];
    bank_eq  = map1_wdata[22:0] == map0_wdata[22:0];
    x0_ok    = dq_odd ? map1_wdata[31] : map0_wdata[31];
    x1_ok    = dq_odd ? map0_wdata[31] : map1_wdata[31];
    x1_gt    = dq_odd ? ~bank1_gt & ~bank_eq : bank1_gt;
    pick1    = ~dq_single & x1_ok & (~x0_ok | x1_gt);
    d_pick     = make((dq_odd ^ pick1) ? map1_wdata : map0_wdata, dq_hyp + 4'(pick1), dq_beam, dq_slot);
  end

  always_ff @(posedge gclk) begin
    d_pair <= d_pick;
  end

  assign d_take = d_pair_v & d_pair.ok & (~d_best.ok | ({d_pair.sum, d_pair.rank_n, d_pair.beam_n, d_pair.i13_n}
                                                      > {d_best.sum, d_best.rank_n, d_best.beam_n, d_best.i13_n}));

  logic best_clk;

  pmi_clock_gate u_cg_best (
    .clk     (clk),
    .enable  (unit_enable & (d_take | period_start | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      d_pair_v <= 1'b0;
    end else begin
      d_pair_v <= dq_v;
    end
  end

  // Cleared at every period start; only the last subband's pairs merge.

  always_ff @(posedge best_clk) begin
    if (!rst_n_unit || period_start) begin
      d_best <= '0;
    end else begin
      d_best <= d_pair;
    end
  end

  assign d_best_slot = d_best.slot;

  // Results, following d_best through DECIDE and held after it

  logic win_clk;

  pmi_clock_gate u_cg_win (
    .clk     (clk),
    .enable  (unit_enable & (ph_decide | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (win_clk)
  );

  logic win_r12;

  always_ff @(posedge win_clk) begin
    win_r12 <= (d_best.rank_n == ~3'd1) | (d_best.rank_n == ~3'd2);
  end

  always_ff @(posedge win_clk) begin
    if (!rst_n_unit) begin
      win_rank <= 3'd0;
      no_pmi   <= 1'b1;
      win_slot <= 5'd0;
      win_i13  <= 2'd0;
      win_beam <= 8'd0;
      win_partner_slot <= 5'd0;
    end else begin
      win_rank <= d_best.ok ? ~d_best.rank_n : 3'd0;
      no_pmi   <= ~d_best.ok;
      win_slot <= d_best.slot;
      win_i13  <= ~d_best.i13_n;
      win_beam <= ~d_best.beam_n;
      case ({d_best.rank_n == ~3'd2, ~d_best.i13_n})
        3'b101  : win_partner_slot <= rd_parts[4:0];
        3'b110  : win_partner_slot <= rd_parts[9:5];
        3'b111  : win_partner_slot <= rd_parts[14:10];
        default : win_partner_slot <= d_best.slot;
      endcase
    end
  end

  // ==================================================================
  // Re-evaluation
  // ==================================================================
  // Per subband the winner's best i2 and its layer capacities. The layer
  // sums lie in the map banks, which are free by now: layers 0 and 1 at
  // g = 0, layers 2 and 3 at g = 2, each pair read one and two cycles
  // after the capacities arrive and written three cycles later. After the
  // last subband, once its sums are written and the rank-1/2 multiplier
  // is idle, both pairs are read again and their four products with
  // round(65536 / n_sb) give the means.

  logic        got;
  logic [1:0]  got_i2;
  logic [15:0] got_cap [4];
  logic [4:0]  got_sub;
  logic        got_last;
  logic        reeval_start;

  always_comb begin
    got = ph_reeval & ~no_pmi & (win_r12 ? r_done : f_done);
    if (win_r12) begin
      got_i2     = r_i2;
      got_cap[0] = r_cap[0];
      got_cap[1] = r_cap[1];
      got_cap[2] = 16'd0;
      got_cap[3] = 16'd0;
    end else begin
      got_i2  = {1'b0, f_i2};
      got_cap = f_cap;
    end
  end

  assign got_sub      = bank_sub - 5'd2;
  assign got_last     = got & (got_sub == cfg_n_sb - 5'd1);
  assign reeval_start = ph_reeval & period_start & (period_index == 5'd0);

  // rv_count 1..4 after a subband, fin_count 0..7 after the last one

  logic [2:0] rv_count;
  logic       fin_wait;
  logic       fin;
  logic [2:0] fin_count;
  logic [3:1] aux_line;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      rv_count  <= 3'd0;
      fin_wait  <= 1'b0;
      fin       <= 1'b0;
      fin_count <= 3'd0;
      aux_line  <= '0;
    end else begin
      if (got) begin
        rv_count <= 3'd1;
      end else if (rv_count != 3'd0) begin
        rv_count <= (rv_count == 3'd4) ? 3'd0 : rv_count + 3'd1;
      end
      if (got_last) begin
        fin_wait <= 1'b1;
      end else if (fin_wait && rv_count == 3'd0 && !r_busy) begin
        fin_wait  <= 1'b0;
        fin       <= 1'b1;
        fin_count <= 3'd0;
      end else if (fin) begin
        fin_count <= fin_count + 3'd1;
        fin       <= fin_count != 3'd7;
      end
      aux_line <= {aux_line[2:1], aux_go};
    end
  end

  assign rv_read  = got | (rv_count == 3'd1) | (fin & ((fin_count == 3'd0) | (fin_count == 3'd2)));
  assign rv_write = (rv_count == 3'd3) | (rv_count == 3'd4);
  assign rv_upper = (rv_count == 3'd1) | (rv_count == 3'd4) | (fin & (fin_count == 3'd2));
  assign rv_first = got_sub == 5'd0;

  // The pair of g = 0 is in map_q at fin_count 4 and 5, that of g = 2 at
  // 6 and 7.

  assign aux_go = fin & fin_count[2];
  assign aux_a  = fin_count[0] ? map1_q[20:0] : map0_q[20:0];

  logic i2_clk;
  logic sinr_clk;

  pmi_clock_gate u_cg_i2 (
    .clk     (clk),
    .enable  (unit_enable & (reeval_start | got | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (i2_clk)
  );

  pmi_clock_gate u_cg_sinr (
    .clk     (clk),
    .enable  (unit_enable & (reeval_start | aux_line[3] | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (sinr_clk)
  );

  // Slices are selected by comparison, not by a computed base: the
  // synthesis front end mis-maps a part-select whose base is a signal.

  always_ff @(posedge i2_clk) begin
    if (reeval_start) begin
      rep_i2 <= '0;
    end else begin
      for (int j = 0; j < 18; j++) begin
        if (got_sub == 5'(j)) begin
          rep_i2[2*j +: 2] <= got_i2;
        end
      end
    end
  end

  // mean = min(65535, (sum * round(65536 / n_sb) + 32768) >> 16), three
  // cycles after each product issues, layer 0 first

  logic [22:0] mean;

  assign mean = 23'(aux_product[37:16]) + 23'(aux_product[15]);

  always_ff @(posedge sinr_clk) begin
    if (reeval_start) begin
      rep_sinr <= '0;
    end else begin
      rep_sinr <= {(mean > 23'd65535) ? 16'hFFFF : mean[15:0], rep_sinr[63:16]};
    end
  end

endmodule
