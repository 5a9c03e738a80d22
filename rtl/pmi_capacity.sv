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
  // and vslot hold the place of the following cycles. The last step is
  // the map write of slot K - 1 at tau 69 (age 2, step 21); in the
  // re-evaluation the winner's slot needs the schedule only for its
  // reads, up to tau 19.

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
      if (reeval ? (vslot == 6'd0 && step == 5'd19) : (vslot == 6'(K + 1) && step == 5'd21)) begin
        run <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (period_start) begin
      bank_sub <= period_index;
    end
  end

  // Every job of a period ends before the next period starts.
  always_ff @(posedge gclk) begin
    if (rst_n_unit && period_start) begin
      assert (!run) else $error("capacity work of the previous period still running");
    end
  end

  logic first_sub;

  assign first_sub = bank_sub == 5'd2;

  function automatic logic live(input logic r, input logic [5:0] vs, input logic re, input int a);
    if (re) begin
      live = r & (vs == 6'(a));
    end else begin
      live = r & (vs >= 6'(a)) & (vs < 6'(a + K));
    end
  endfunction

  logic       live0;
  logic       live1;
  logic       live2;
  logic [4:0] slot0;
  logic [4:0] slot1;
  logic [4:0] slot2;
  logic       cand_go;

  assign live0   = live(run, vslot, reeval, 0);
  assign live1   = live(run, vslot, reeval, 1);
  assign live2   = live(run, vslot, reeval, 2);
  assign slot0   = reeval ? win_slot : (period_start ? 5'd0 : vslot[4:0]);
  assign slot1   = reeval ? win_slot : 5'(vslot - 6'd1);
  assign slot2   = reeval ? win_slot : 5'(vslot - 6'd2);
  assign cand_go = (period_start & has_work) | (live0 & (step == 5'd0));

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

  function automatic logic [8:0] times13(input logic [5:0] c);
    times13 = (9'(c) << 3) + (9'(c) << 2) + 9'(c);
  endfunction

  // ==================================================================
  // Covariance reads
  // ==================================================================
  // Requests at tau 0..4 (words 0, 1, 1, 2, 0) feed the scaling, and
  // those at tau 6, 12, 18 (words 3, 4, 5) and 7, 13, 19 (word 0 of the
  // partner slots of i13 = 1..3) the ranks 1 and 2. A word is in word_q
  // four cycles after its request.

  logic [14:0] rd_parts;
  logic        rd_go;
  logic        rd_partner;
  logic [4:0]  rd_part;
  logic [2:0]  rd_word;
  logic [7:0]  rd_addr;
  logic        rd_bank;

  assign rd_parts = parts_of(part_slot, slot0);
  assign rd_bank  = period_start ? period_index[0] : bank_sub[0];

  always_comb begin
    rd_go      = live0;
    rd_partner = 1'b0;
    rd_part    = rd_parts[4:0];
    rd_word    = 3'd0;
    case (step)
      5'd1    : rd_word = 3'd1;
      5'd2    : rd_word = 3'd1;
      5'd3    : rd_word = 3'd2;
      5'd4    : rd_word = 3'd0;
      5'd6    : rd_word = 3'd3;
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
  logic [127:0] word_d;
  logic [127:0] word_q;

  assign word_d = rd_sel_2 ? rd1_q : rd0_q;

  always_ff @(posedge gclk) begin
    rd0_q    <= cov0_rdata;
    rd1_q    <= cov1_rdata;
    rd_sel_1 <= cov1_ce;
    rd_sel_2 <= rd_sel_1;
    word_q   <= word_d;
  end

  function automatic logic signed [15:0] fld(input logic [127:0] w, input int f);
    fld = w[16*f +: 16];
  endfunction

  // ==================================================================
  // Noise terms
  // ==================================================================
  // Once a report, in period 0: nb = RNE(noise_var, 2 s_c + 3) limited
  // to 4 .. 2^23 - 1, then n3 = RNE(3 nb, 2), both by shifting one bit a
  // cycle, then the logs of n1 = nb and n2 = 2 nb on the rank-1/2 unit.

  localparam logic [2:0] NZ_IDLE   = 3'd0;
  localparam logic [2:0] NZ_SHIFT1 = 3'd1;
  localparam logic [2:0] NZ_ROUND1 = 3'd2;
  localparam logic [2:0] NZ_LOAD2  = 3'd3;
  localparam logic [2:0] NZ_SHIFT2 = 3'd4;
  localparam logic [2:0] NZ_ROUND2 = 3'd5;

  logic [2:0]  nz_state;
  logic [31:0] nz_shift;
  logic [4:0]  nz_count;
  logic        nz_round;
  logic        nz_sticky;
  logic [31:0] nz_rounded;
  logic [22:0] nb;
  logic [23:0] n3;
  logic        noise_go;

  assign nz_rounded = nz_shift + {31'd0, nz_round & (nz_sticky | nz_shift[0])};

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
        NZ_ROUND1 : nz_state <= NZ_LOAD2;
        NZ_LOAD2  : nz_state <= NZ_SHIFT2;
        NZ_SHIFT2 : begin
          if (nz_count == 5'd1) nz_state <= NZ_ROUND2;
        end
        default : begin
          nz_state <= NZ_IDLE;
          noise_go <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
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
      NZ_ROUND1 : begin
        if (nz_rounded < 32'd4) begin
          nb <= 23'd4;
        end else if (nz_rounded > 32'h7F_FFFF) begin
          nb <= 23'h7F_FFFF;
        end else begin
          nb <= nz_rounded[22:0];
        end
      end
      NZ_LOAD2 : begin
        nz_shift  <= 32'(nb) + (32'(nb) << 1);
        nz_count  <= 5'd2;
        nz_round  <= 1'b0;
        nz_sticky <= 1'b0;
      end
      default : n3 <= nz_rounded[23:0];
    endcase
  end

  // ==================================================================
  // Scaled matrices
  // ==================================================================
  // tau 4: the shifts e3 and e4 from the OR of n_v + Q_ii; e4 - e3 is 0
  // or 1. tau 5..8: four entries a cycle rounded for both matrices (Q01
  // Q02, Q03 Q12, Q13 Q23, then the diagonal with the noise term), the
  // noise terms at tau 5. The off-diagonal entries wait in a shift
  // register, and all are loaded at tau 8, when the engines start.
  // Entries are 14-bit signed, because a diagonal reaches 2^12 + 3 and an
  // off-diagonal -2^12 .. 2^12.

  logic       sc_max;
  logic       sc_shift;
  logic       sc_noise;
  logic       sc_off;
  logic       sc_upper;
  logic       sc_diag;
  logic       eng_go;
  logic [3:0] e3;
  logic       e_step;

  assign sc_max   = live0 & (step == 5'd3);
  assign sc_shift = live0 & (step == 5'd4);
  assign sc_noise = live0 & (step == 5'd5);
  assign sc_off   = live0 & ((step == 5'd5) | (step == 5'd6) | (step == 5'd7));
  assign sc_upper = (step == 5'd6) | (step == 5'd8);
  assign sc_diag  = live0 & (step == 5'd8);
  assign eng_go   = sc_diag;

  // The largest diagonal is taken from the read register at tau 3, a
  // cycle before word 0 reaches word_q. Diagonal entries are sums of
  // squares, so their bit 15 is clear.

  function automatic logic [14:0] max2(input logic [14:0] a, input logic [14:0] b);
    max2 = (a > b) ? a : b;
  endfunction

  logic [14:0] diag_max;

  always_ff @(posedge gclk) begin
    if (sc_max) begin
      diag_max <= max2(max2(word_d[78:64], word_d[94:80]), max2(word_d[110:96], word_d[126:112]));
    end
  end

  function automatic logic [3:0] shift_of(input logic [23:0] n, input logic [14:0] q);
    logic [24:0] sum;
    sum = 25'(n) + 25'(q);
    shift_of = 4'd0;
    for (int b = 12; b < 25; b++) begin
      if (sum[b]) shift_of = 4'(b - 11);
    end
  endfunction

  logic [3:0] e3_new;
  logic [3:0] e4_new;

  assign e3_new = shift_of(n3, diag_max);
  assign e4_new = shift_of({1'b0, nb}, diag_max);

  always_ff @(posedge gclk) begin
    if (sc_shift) begin
      e3     <= e3_new;
      e_step <= e4_new != e3_new;
    end
  end

  // Round and sticky masks of a shift by e3, shared by the rounders

  logic [3:0]  e4;
  logic [12:0] half3;
  logic [12:0] below3;
  logic [12:0] half4;
  logic [12:0] below4;

  assign e4     = e3 + 4'(e_step);
  assign half3  = 13'((14'd1 << e3) >> 1);
  assign below3 = half3 - 13'd1;
  assign half4  = 13'((14'd1 << e4) >> 1);
  assign below4 = half4 - 13'd1;

  // RNE of x by e3 and by e4, plus the noise terms on the diagonal

  function automatic logic [27:0] round_pair(input logic signed [15:0] x, input logic [3:0] e,
                                             input logic d, input logic [12:0] half,
                                             input logic [12:0] below, input logic [12:0] add3,
                                             input logic [12:0] add4);
    logic signed [15:0] y;
    logic signed [15:0] y4;
    logic               r;
    logic               s;
    logic               inc3;
    logic               inc4;
    logic [13:0]        m3;
    logic [13:0]        m4;
    y          = x >>> e;
    y4         = y >>> 1;
    r          = |(x[12:0] & half);
    s          = |(x[12:0] & below);
    inc3       = r & (s | y[0]);
    inc4       = y[0] & (r | s | y4[0]);
    m3         = 14'(y) + 14'(add3) + 14'(inc3);
    m4         = (d ? 14'(y4) : 14'(y)) + 14'(add4) + 14'(d ? inc4 : inc3);
    round_pair = {m4, m3};
  endfunction

  function automatic logic [12:0] round_noise(input logic [23:0] n, input logic [3:0] e,
                                              input logic [12:0] half, input logic [12:0] below);
    logic [23:0] q;
    logic [12:0] r;
    q = n >> e;
    r = q[12:0] + {12'd0, (|(n[12:0] & half)) & ((|(n[12:0] & below)) | q[0])};
    round_noise = (r < 13'd3) ? 13'd3 : r;
  endfunction

  logic [12:0]  n_stage   [2];
  logic [167:0] off_stage [2];
  logic [55:0]  rounded   [2];
  logic         noise_clk;
  logic         stage_clk;
  logic         matrix_clk;

  pmi_clock_gate u_cg_noise (
    .clk     (clk),
    .enable  (unit_enable & (sc_noise | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (noise_clk)
  );

  pmi_clock_gate u_cg_stage (
    .clk     (clk),
    .enable  (unit_enable & (sc_off | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  pmi_clock_gate u_cg_matrix (
    .clk     (clk),
    .enable  (unit_enable & (eng_go | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (matrix_clk)
  );

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [27:0]        pair;
      logic signed [15:0] x;
      x    = fld(word_q, sc_upper ? 4 + j : j);
      pair = round_pair(x, e3, e_step, half3, below3, sc_diag ? n_stage[0] : 13'd0,
                        sc_diag ? n_stage[1] : 13'd0);
      rounded[0][14*j +: 14] = pair[13:0];
      rounded[1][14*j +: 14] = pair[27:14];
    end
  end

  logic [55:0]  m_diag   [2];
  logic [167:0] m_off    [2];
  logic [12:0]  n_scaled [2];

  always_ff @(posedge noise_clk) begin
    n_stage[0] <= round_noise(n3, e3, half3, below3);
    n_stage[1] <= round_noise({1'b0, nb}, e4, half4, below4);
  end

  always_ff @(posedge stage_clk) begin
    off_stage[0] <= {rounded[0], off_stage[0][167:56]};
    off_stage[1] <= {rounded[1], off_stage[1][167:56]};
  end

  always_ff @(posedge matrix_clk) begin
    m_diag[0]   <= rounded[0];
    m_diag[1]   <= rounded[1];
    m_off[0]    <= off_stage[0];
    m_off[1]    <= off_stage[1];
    n_scaled[0] <= n_stage[0];
    n_scaled[1] <= n_stage[1];
  end

  // ==================================================================
  // Adjugate engine and rank-3/4 forms
  // ==================================================================
  // Both start with eng_go at tau 8; their cycle t is tau - 9.

  logic [16*25-1:0] adj4;
  logic [16*25-1:0] adj3;
  logic [4:0]       e_adj4;
  logic [4:0]       e_adj3;
  logic [51:0]      det4;

  pmi_capacity_adj u_adj (
    .clk        (gclk),
    .rst_n_unit (rst_n_unit),
    .go         (eng_go),
    .m4_diag    (m_diag[1]),
    .m4_off     (m_off[1]),
    .m3_diag    (m_diag[0]),
    .m3_off     (m_off[0]),
    .adj4       (adj4),
    .adj3       (adj3),
    .e_adj4     (e_adj4),
    .e_adj3     (e_adj3),
    .det4       (det4)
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
    .clk        (gclk),
    .rst_n_unit (rst_n_unit),
    .go         (eng_go),
    .m3_diag    (m_diag[0]),
    .m3_off     (m_off[0]),
    .n3_scaled  (n_scaled[0]),
    .n4_scaled  (n_scaled[1]),
    .adj4       (adj4),
    .adj3       (adj3),
    .e_adj4     (e_adj4),
    .e_adj3     (e_adj3),
    .det4       (det4),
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

  logic         look_run;
  logic [4:0]   look_slot;
  logic [2:0]   look_item;
  logic [2:0]   look_valid;
  logic [2:0]   look_item_q;
  logic [7:0]   look_beam;
  logic [7:0]   look_index;
  logic         look_bit;
  logic [7*K-1:0] restrict_bits;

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

  // Beam, then bitmap index, then bitmap bit, a register each

  always_ff @(posedge gclk) begin
    logic [4:0] l1;
    logic [2:0] m;
    logic [3:0] lt;
    look_item_q <= look_item;
    look_beam   <= beam_of(cand_beam, look_slot);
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
  // Capacity sums
  // ==================================================================
  // Pairs of hypotheses with consecutive g, so one in each bank. Window
  // A (age 1) reads 0-1, 2-3 and 4 at steps 4, 6, 12 and writes them at
  // 7, 9, 15; window B (age 2) reads 9-10, 11-12, 5-6, 7-8 at steps 11,
  // 13, 17, 18 and writes them at 14, 16, 20, 21. Each write comes three
  // cycles after its read, when the old sum is in map_q, and at the first
  // cycle in which its totals are valid. The two windows use different
  // steps, so candidates never meet on the pins. A sum stays below 2^23
  // (18 subbands of at most four 16-bit layers), so bits 30..23 of a word
  // are always zero and bit 31 holds the mask.

  logic [31:0] map0_q;
  logic [31:0] map1_q;

  always_ff @(posedge gclk) begin
    map0_q <= map0_rdata;
    map1_q <= map1_rdata;
  end

  logic        w_read;
  logic        w_write;
  logic        w_single;
  logic [3:0]  w_hyp;
  logic [4:0]  w_slot;
  logic [17:0] w_tot [2];

  // Decode one cycle ahead of the macro pins, because the pins are
  // registered.

  always_comb begin
    logic a1;
    logic a2;
    a1       = live1 & ~reeval;
    a2       = live2 & ~reeval;
    w_read   = 1'b0;
    w_write  = 1'b0;
    w_single = 1'b0;
    w_hyp    = 4'd0;
    w_slot   = slot1;
    w_tot[0] = hyp12[0];
    w_tot[1] = hyp12[1];
    case (step)
      5'd4  : begin w_read  = a1; w_hyp = 4'd0; end
      5'd6  : begin w_read  = a1; w_hyp = 4'd2; end
      5'd12 : begin w_read  = a1; w_hyp = 4'd4; w_single = 1'b1; end
      5'd7  : begin w_write = a1; w_hyp = 4'd0; end
      5'd9  : begin w_write = a1; w_hyp = 4'd2; w_tot[0] = hyp12[2]; w_tot[1] = hyp12[3]; end
      5'd15 : begin w_write = a1; w_hyp = 4'd4; w_single = 1'b1; w_tot[0] = hyp12[4]; end
      5'd11 : begin w_read  = a2; w_hyp = 4'd9;  w_slot = slot2; end
      5'd13 : begin w_read  = a2; w_hyp = 4'd11; w_slot = slot2; end
      5'd17 : begin w_read  = a2; w_hyp = 4'd5;  w_slot = slot2; end
      5'd18 : begin w_read  = a2; w_hyp = 4'd7;  w_slot = slot2; end
      5'd14 : begin w_write = a2; w_hyp = 4'd9;  w_slot = slot2; w_tot[0] = hyp34[4]; w_tot[1] = hyp34[5]; end
      5'd16 : begin w_write = a2; w_hyp = 4'd11; w_slot = slot2; w_tot[0] = hyp34[6]; w_tot[1] = hyp34[7]; end
      5'd20 : begin w_write = a2; w_hyp = 4'd5;  w_slot = slot2; w_tot[0] = hyp34[0]; w_tot[1] = hyp34[1]; end
      5'd21 : begin w_write = a2; w_hyp = 4'd7;  w_slot = slot2; w_tot[0] = hyp34[2]; w_tot[1] = hyp34[3]; end
      default : ;
    endcase
  end

  // g = 13c + h; the even g of the pair goes to bank 0

  logic [8:0]  w_g;
  logic        w_odd;
  logic [7:0]  w_addr0;
  logic [7:0]  w_addr1;
  logic        w_msk [2];
  logic [23:0] w_old [2];
  logic [23:0] w_new [2];

  assign w_g     = times13(6'(w_slot)) + 9'(w_hyp);
  assign w_odd   = w_g[0];
  assign w_addr0 = w_odd ? 8'(w_g[8:1]) + 8'd1 : 8'(w_g[8:1]);
  assign w_addr1 = 8'(w_g[8:1]);

  always_comb begin
    logic [3:0] pres;
    logic [6:0] bits;
    pres = cut_parts(part_present, cand_valid, w_slot);
    bits = restrict_of(restrict_bits, w_slot);
    for (int j = 0; j < 2; j++) begin
      w_msk[j] = mask_of(w_hyp + 4'(j), bits[3:0], bits[6:4], pres[2:0], cfg_rank_mask, pres[3]);
    end
    // element j of the pair is the one with g parity j ^ w_odd
    w_old[0] = first_sub ? {w_msk[w_odd], 23'd0} : {map0_q[31], map0_q[22:0]};
    w_old[1] = first_sub ? {w_msk[~w_odd], 23'd0} : {map1_q[31], map1_q[22:0]};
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
  // then merged with the best so far. The order of the merge is that of
  // the writes, and the key is total: larger sum, then lower rank, beam
  // and i13.

  logic       last_sub;
  logic       dq_v;
  logic       dq_single;
  logic       dq_odd;
  logic [3:0] dq_hyp;
  logic [4:0] dq_slot;
  logic [7:0] dq_beam;

  assign last_sub = bank_sub == cfg_n_sb + 5'd1;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      dq_v <= 1'b0;
    end else begin
      dq_v <= w_write & last_sub;
    end
    dq_single <= w_single;
    dq_odd    <= w_odd;
    dq_hyp    <= w_hyp;
    dq_slot   <= w_slot;
    dq_beam   <= beam_of(cand_beam, w_slot);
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

  cand_t d_x0;
  cand_t d_x1;
  cand_t d_pair;
  cand_t d_best;
  logic  d_pair_v;
  logic  d_take;

  always_comb begin
    d_x0 = make(dq_odd ? map1_wdata : map0_wdata, dq_hyp, dq_beam, dq_slot);
    d_x1 = make(dq_odd ? map0_wdata : map1_wdata, dq_hyp + 4'd1, dq_beam, dq_slot);
  end

  always_ff @(posedge gclk) begin
    if (!dq_single && d_x1.ok && (!d_x0.ok || d_x1.sum > d_x0.sum)) begin
      d_pair <= d_x1;
    end else begin
      d_pair <= d_x0;
    end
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

  // Cleared at every period start, so only the last subband counts

  always_ff @(posedge best_clk) begin
    if (!rst_n_unit || period_start) begin
      d_best <= '0;
    end else begin
      d_best <= d_pair;
    end
  end

  // Results, taken at the start of DECIDE and held

  logic [14:0] win_parts;
  logic        win_clk;

  assign win_parts = parts_of(part_slot, d_best.slot);

  pmi_clock_gate u_cg_win (
    .clk     (clk),
    .enable  (unit_enable & (decide_start | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (win_clk)
  );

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
        3'b101  : win_partner_slot <= win_parts[4:0];
        3'b110  : win_partner_slot <= win_parts[9:5];
        3'b111  : win_partner_slot <= win_parts[14:10];
        default : win_partner_slot <= d_best.slot;
      endcase
    end
  end

  // ==================================================================
  // Re-evaluation
  // ==================================================================
  // Per subband the winner's best i2 and its layer capacities. The i2
  // values shift into rep_i2, which is topped up with zeros after the
  // last subband. The layer sums rotate through one adder for four
  // cycles after each subband, and after the last one they rotate again
  // through the rank-1/2 multiplier, whose products give the means.

  logic        got;
  logic [1:0]  got_i2;
  logic [15:0] got_cap [4];
  logic [4:0]  got_sub;
  logic        got_last;
  logic        reeval_start;

  always_comb begin
    got = ph_reeval & ~no_pmi & ((win_hyp <= 4'd4) ? r_done : f_done);
    if (win_hyp <= 4'd4) begin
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

  logic [20:0] layer_sum [4];
  logic [4:0]  i2_count;
  logic        i2_fill;
  logic        i2_shift;
  logic [2:0]  add_count;
  logic        adding;
  logic        fin;
  logic [3:0]  fin_count;
  logic [3:1]  aux_line;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      add_count <= 3'd4;
      fin       <= 1'b0;
      fin_count <= 4'd0;
      i2_fill   <= 1'b0;
      aux_line  <= '0;
    end else begin
      if (got) begin
        add_count <= 3'd0;
      end else if (adding) begin
        add_count <= add_count + 3'd1;
      end
      if (got_last) begin
        i2_fill <= 1'b1;
      end else if (i2_count == 5'd18 || reeval_start) begin
        i2_fill <= 1'b0;
      end
      if (got_last) begin
        fin       <= 1'b1;
        fin_count <= 4'd0;
      end else if (fin) begin
        fin_count <= fin_count + 4'd1;
        fin       <= fin_count != 4'd15;
      end
      aux_line <= {aux_line[2:1], aux_go};
    end
  end

  // The products issue at fin_count 12..15, after the last subband has
  // been added and after the winner's own rank-2 products, which end at
  // tau 29 of its period, while the last got comes at tau 20 or later.

  assign adding   = add_count != 3'd4;
  assign aux_go   = fin & (fin_count[3:2] == 2'b11);
  assign aux_a    = layer_sum[0];
  assign i2_shift = got | (i2_fill & (i2_count != 5'd18));

  logic sums_clk;
  logic i2_clk;
  logic sinr_clk;

  pmi_clock_gate u_cg_sums (
    .clk     (clk),
    .enable  (unit_enable & (reeval_start | adding | aux_go | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (sums_clk)
  );

  pmi_clock_gate u_cg_i2 (
    .clk     (clk),
    .enable  (unit_enable & (reeval_start | i2_shift | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (i2_clk)
  );

  pmi_clock_gate u_cg_sinr (
    .clk     (clk),
    .enable  (unit_enable & (reeval_start | aux_line[3] | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (sinr_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (reeval_start) begin
      for (int k = 0; k < 4; k++) begin
        layer_sum[k] <= '0;
      end
    end else begin
      layer_sum[0] <= layer_sum[1];
      layer_sum[1] <= layer_sum[2];
      layer_sum[2] <= layer_sum[3];
      layer_sum[3] <= layer_sum[0] + (adding ? 21'(got_cap[add_count[1:0]]) : 21'd0);
    end
  end

  always_ff @(posedge i2_clk) begin
    if (reeval_start) begin
      rep_i2   <= '0;
      i2_count <= 5'd0;
    end else begin
      rep_i2   <= {got ? got_i2 : 2'd0, rep_i2[35:2]};
      i2_count <= i2_count + 5'd1;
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
