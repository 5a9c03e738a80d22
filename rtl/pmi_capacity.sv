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

  // ==================================================================
  // Candidate schedule
  // ==================================================================
  // In a period with work, candidate c starts at cycle 1 + 24c. Every
  // operation of a candidate sits at a fixed offset tau from its start,
  // written here as (a, b) with tau = 24a + b: it runs when step == b
  // and belongs to candidate vslot - a. The last operation is the map
  // write at tau 67. The re-evaluation runs the one candidate win_slot
  // per period and needs the schedule only up to the engine start at
  // tau 5; the engines run on their own counters and end by tau 65.

  localparam int II     = 24;
  localparam int LAST_A = 2;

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
      step  <= 5'd0;
      vslot <= 6'd0;
    end else if (run) begin
      step  <= (step == 5'(II - 1)) ? 5'd0 : step + 5'd1;
      vslot <= (step == 5'(II - 1)) ? vslot + 6'd1 : vslot;
      if (reeval ? (step == 5'd0 && vslot == 6'd1) : (step == 5'd19 && vslot == 6'(K - 1 + LAST_A))) begin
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

  logic bank;
  logic first_sub;

  assign bank      = bank_sub[0];
  assign first_sub = bank_sub == 5'd2;

  function automatic logic live(input logic r, input logic [5:0] vs, input logic re, input int a);
    if (re) begin
      live = r & (vs == 6'(a));
    end else begin
      live = r & (vs >= 6'(a)) & (vs < 6'(a + K));
    end
  endfunction

  function automatic logic [4:0] slot_of(input logic [5:0] vs, input logic re, input logic [4:0] ws, input int a);
    slot_of = re ? ws : 5'(vs - 6'(a));
  endfunction

  logic       ev_live [LAST_A+1];
  logic [4:0] ev_slot [LAST_A+1];

  always_comb begin
    for (int a = 0; a <= LAST_A; a++) begin
      ev_live[a] = live(run, vslot, reeval, a);
      ev_slot[a] = slot_of(vslot, reeval, win_slot, a);
    end
  end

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

  // ==================================================================
  // Covariance reads
  // ==================================================================
  // Words 0..5 of the record at tau 1..6, word 0 of the partner slots
  // of i13 = 1..3 at tau 7..9; each word is in word_q at tau + 2.

  function automatic logic [7:0] times6(input logic [4:0] c);
    times6 = (8'(c) << 2) + (8'(c) << 1);
  endfunction

  function automatic logic [8:0] times13(input logic [5:0] c);
    times13 = (9'(c) << 3) + (9'(c) << 2) + 9'(c);
  endfunction

  logic [14:0] rd_parts;
  logic        rd_go;
  logic [7:0]  rd_addr;
  logic [4:0]  rd_slot;

  assign rd_slot  = ev_slot[0];
  assign rd_parts = parts_of(part_slot, rd_slot);
  assign rd_go    = ev_live[0] & (step <= 5'd8);

  always_comb begin
    case (step)
      5'd6    : rd_addr = times6(rd_parts[4:0]);
      5'd7    : rd_addr = times6(rd_parts[9:5]);
      5'd8    : rd_addr = times6(rd_parts[14:10]);
      default : rd_addr = times6(rd_slot) + 8'(step);
    endcase
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      cov0_ce <= 1'b0;
      cov1_ce <= 1'b0;
    end else begin
      cov0_ce <= rd_go & ~bank;
      cov1_ce <= rd_go & bank;
    end
    cov0_addr <= (rd_go & ~bank) ? rd_addr : 8'd0;
    cov1_addr <= (rd_go & bank) ? rd_addr : 8'd0;
  end

  assign cov0_we    = 1'b0;
  assign cov1_we    = 1'b0;
  assign cov0_wdata = '0;
  assign cov1_wdata = '0;

  // Read data goes straight into a register per bank

  logic [127:0] rd0_q;
  logic [127:0] rd1_q;
  logic [127:0] word_q;

  always_ff @(posedge gclk) begin
    rd0_q <= cov0_rdata;
    rd1_q <= cov1_rdata;
  end

  assign word_q = bank ? rd1_q : rd0_q;

  // ==================================================================
  // Noise terms
  // ==================================================================
  // Once a report, in period 0: nb = RNE(noise_var, 2 s_c + 3) clamped
  // to 4 .. 2^23 - 1, then n1 = n4 = nb, n2 = 2 nb, n3 = RNE(3 nb, 2)
  // and the logs of n1 and n2 on the rank-1/2 narrow log unit.

  logic [3:0]  noise_step;
  logic [22:0] nb;
  logic [23:0] n1;
  logic [23:0] n2;
  logic [23:0] n3;
  logic [16:0] ln1;
  logic [16:0] ln2;
  logic        noise_req;
  logic [23:0] noise_in;
  logic [18:0] noise_log;

  function automatic logic [31:0] rne_u(input logic [31:0] x, input logic [4:0] k);
    logic [31:0] q;
    logic [31:0] r;
    logic [31:0] half;
    q    = x >> k;
    r    = x - (q << k);
    half = (k == 5'd0) ? 32'd0 : (32'd1 << (k - 5'd1));
    rne_u = (k != 5'd0 && (r > half || (r == half && q[0]))) ? q + 32'd1 : q;
  endfunction

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      noise_step <= 4'd15;
    end else if (period_start && ph_pipe && period_index == 5'd0) begin
      noise_step <= 4'd0;
    end else if (noise_step != 4'd15) begin
      noise_step <= noise_step + 4'd1;
    end
  end

  always_ff @(posedge gclk) begin
    logic [31:0] r;
    case (noise_step)
      4'd0 : begin
        r  = rne_u(cfg_noise_var, {1'b0, s_c, 1'b0} + 5'd3);
        nb <= (r < 32'd4) ? 23'd4 : ((r > 32'h7F_FFFF) ? 23'h7F_FFFF : r[22:0]);
      end
      4'd1 : begin
        n1 <= 24'(nb);
        n2 <= {nb, 1'b0};
        n3 <= 24'(rne_u((32'(nb) <<< 1) + 32'(nb), 5'd2));
      end
      4'd7 : ln1 <= 17'(noise_log);
      4'd8 : ln2 <= 17'(noise_log);
      default : ;
    endcase
  end

  assign noise_req = (noise_step == 4'd4) | (noise_step == 4'd5);
  assign noise_in  = (noise_step == 4'd4) ? n1 : n2;

  // ==================================================================
  // Scaled matrices
  // ==================================================================
  // tau 3: diagonal sums n_v + Q_ii; tau 4: shifts e_v to 12-bit
  // diagonals and the first off-diagonal word; tau 5: every Q entry and
  // the noise term rounded by e_v, the noise floored at 3. Entries are
  // 14-bit signed, because a diagonal reaches 2^12 + 3 and an
  // off-diagonal -2^12 .. 2^12. The engines start at tau 5 and read the
  // matrices from tau 6 to tau 25.

  logic signed [25:0] dsum [2][4];
  logic [3:0]         e_v  [2];
  logic signed [15:0] q_off_re [4];
  logic signed [15:0] q_off_im [4];
  logic signed [15:0] q_diag [4];

  function automatic logic signed [15:0] fld(input logic [127:0] w, input int f);
    fld = w[16*f +: 16];
  endfunction

  function automatic logic [3:0] shift_of(input logic signed [25:0] a, input logic signed [25:0] b,
                                          input logic signed [25:0] c, input logic signed [25:0] d);
    logic signed [25:0] m;
    m = a;
    if (b > m) m = b;
    if (c > m) m = c;
    if (d > m) m = d;
    shift_of = 4'd0;
    for (int i = 12; i < 25; i++) begin
      if (!m[25] && m[i]) shift_of = 4'(i - 11);
    end
  endfunction

  // Round half to even by k <= 13. The masks of the round bit and of
  // the bits below it are decoded once for all entries of a matrix.

  function automatic logic signed [13:0] rne_m(input logic signed [23:0] x, input logic [3:0] k,
                                              input logic [12:0] half, input logic [12:0] below);
    logic signed [13:0] q;
    logic               round_bit;
    logic               sticky;
    q         = 14'(x >>> k);
    round_bit = |(x[12:0] & half);
    sticky    = |(x[12:0] & below);
    rne_m     = q + {13'd0, round_bit & (sticky | q[0])};
  endfunction

  logic prep_3;
  logic prep_4;
  logic prep_5;

  assign prep_3 = ev_live[0] & (step == 5'd3);
  assign prep_4 = ev_live[0] & (step == 5'd4);
  assign prep_5 = ev_live[0] & (step == 5'd5);

  always_ff @(posedge gclk) begin
    if (prep_3) begin
      for (int i = 0; i < 4; i++) begin
        dsum[0][i] <= 26'(n3) + 26'(fld(word_q, 4 + i));
        dsum[1][i] <= 26'(n1) + 26'(fld(word_q, 4 + i));
        q_diag[i]  <= fld(word_q, 4 + i);
      end
    end
    if (prep_4) begin
      for (int v = 0; v < 2; v++) begin
        e_v[v] <= shift_of(dsum[v][0], dsum[v][1], dsum[v][2], dsum[v][3]);
      end
      for (int k = 0; k < 4; k++) begin
        q_off_re[k] <= fld(word_q, 2*k);
        q_off_im[k] <= fld(word_q, 2*k + 1);
      end
    end
  end

  logic [55:0]  m_diag [2];
  logic [167:0] m_off  [2];
  logic [12:0]  n_scaled [2];

  always_ff @(posedge gclk) begin
    if (prep_5) begin
      for (int v = 0; v < 2; v++) begin
        logic [12:0]        half;
        logic [12:0]        below;
        logic signed [13:0] n_round;
        logic [12:0]        n_floor;
        half    = 13'((14'd1 << e_v[v]) >> 1);
        below   = half - 13'd1;
        n_round = rne_m((v == 0) ? n3 : n1, e_v[v], half, below);
        n_floor = (n_round < 14'sd3) ? 13'd3 : 13'(n_round);
        for (int i = 0; i < 4; i++) begin
          m_diag[v][14*i +: 14] <= rne_m(24'(q_diag[i]), e_v[v], half, below) + 14'(n_floor);
        end
        n_scaled[v] <= n_floor;
        for (int k = 0; k < 4; k++) begin
          m_off[v][28*k +: 14]    <= rne_m(24'(q_off_re[k]), e_v[v], half, below);
          m_off[v][28*k+14 +: 14] <= rne_m(24'(q_off_im[k]), e_v[v], half, below);
        end
        for (int k = 4; k < 6; k++) begin
          m_off[v][28*k +: 14]    <= rne_m(24'(fld(word_q, 2*(k-4))), e_v[v], half, below);
          m_off[v][28*k+14 +: 14] <= rne_m(24'(fld(word_q, 2*(k-4) + 1)), e_v[v], half, below);
        end
      end
    end
  end

  // ==================================================================
  // Adjugate engine and rank-3/4 forms
  // ==================================================================
  // Both start at tau 5, when the scaled matrices are loaded; their
  // cycle t is tau - 6.

  logic               eng_go;
  logic [16*24-1:0]   adj4;
  logic [16*24-1:0]   adj3;
  logic [3:0]         e_adj4;
  logic [3:0]         e_adj3;
  logic [49:0]        det4;
  logic [223:0]       m3_copy;

  assign eng_go = prep_5;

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

  // ==================================================================
  // Win hypothesis
  // ==================================================================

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

  logic        r12_go;
  logic [17:0] hyp12 [5];
  logic        r_done;
  logic [1:0]  r_i2;
  logic [15:0] r_cap [2];

  assign r12_go = ev_live[0] & (step == 5'd0);

  pmi_capacity_rank12 u_rank12 (
    .clk        (gclk),
    .rst_n_unit (rst_n_unit),
    .go         (r12_go),
    .word       (word_q),
    .n1         (n1),
    .n2         (n2),
    .ln1        (ln1),
    .ln2        (ln2),
    .reeval     (reeval),
    .win_hyp    (win_hyp),
    .noise_req  (noise_req),
    .noise_in   (noise_in),
    .noise_log  (noise_log),
    .hyp_total  (hyp12),
    .win_done   (r_done),
    .win_i2     (r_i2),
    .win_cap    (r_cap)
  );

  // ==================================================================
  // Masks
  // ==================================================================
  // The restriction bits of every slot are looked up once a report, in
  // period 0 of the pipeline, one bitmap bit a cycle: items 0..3 are
  // B[b] and B[b'] for i13 = 1..3, items 4..6 the three bits of vt_ok.
  // The mask of a hypothesis is stored in bit 31 of its first sum.

  logic       look_run;
  logic [4:0] look_slot;
  logic [2:0] look_item;
  logic [2:0] look_valid;
  logic [4:0] look_slot_q [3];
  logic [2:0] look_item_q [3];
  logic [7:0] look_beam;
  logic [7:0] look_index;
  logic       look_bit;
  logic [6:0] restrict_bits [K];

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
    look_slot_q[0] <= look_slot;
    look_item_q[0] <= look_item;
    look_beam      <= beam_of(cand_beam, look_slot);
    l1 = look_beam[7:3];
    m  = look_beam[2:0];
    lt = l1[4:1];
    case (look_item_q[0])
      3'd0    : look_index <= look_beam;
      3'd1    : look_index <= {l1 + 5'd4, m};
      3'd2    : look_index <= {l1, m + 3'd4};
      3'd3    : look_index <= {l1 + 5'd8, m};
      3'd4    : look_index <= {5'({lt, 1'b0}) - 5'd1, m};
      3'd5    : look_index <= {lt, 1'b0, m};
      default : look_index <= {lt, 1'b1, m};
    endcase
    look_bit <= cfg_bitmap[look_index];
    for (int d = 1; d < 3; d++) begin
      look_slot_q[d] <= look_slot_q[d-1];
      look_item_q[d] <= look_item_q[d-1];
    end
  end

  always_ff @(posedge gclk) begin
    for (int c = 0; c < K; c++) begin
      for (int j = 0; j < 7; j++) begin
        if (look_valid[2] && look_slot_q[2] == 5'(c) && look_item_q[2] == 3'(j)) begin
          restrict_bits[c][j] <= look_bit;
        end
      end
    end
  end

  function automatic logic [6:0] restrict_of(input logic [4:0] c);
    restrict_of = '0;
    for (int i = 0; i < K; i++) begin
      if (c == 5'(i)) restrict_of = restrict_bits[i];
    end
  endfunction

  function automatic logic [14:0] cut_parts(input logic [K*3-1:0] t, input logic [4:0] c);
    cut_parts = '0;
    for (int i = 0; i < K; i++) begin
      if (c == 5'(i)) cut_parts = 15'(t[3*i +: 3]);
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
  // Pairs of hypotheses with opposite bank parity: window A reads at
  // tau 45, 47, 49 and writes at 48, 50, 52 (pairs 0-1, 2-3, 4); window
  // B reads at 59..65 and writes at 62..68 (pairs 9-10, 11-12, 5-6,
  // 7-8). The sums are added when the read data is in map_q. The two
  // windows use different steps, so candidates never meet on the pins.

  logic [31:0] map0_q;
  logic [31:0] map1_q;

  always_ff @(posedge gclk) begin
    map0_q <= map0_rdata;
    map1_q <= map1_rdata;
  end

  logic       w_read;
  logic       w_write;
  logic       w_single;
  logic [3:0] w_hyp;
  logic [4:0] w_slot;
  logic [1:0] w_a;

  // Decode one cycle ahead of the macro pins, because the pins are
  // registered. Read requests at b - 1, write data at b - 1 (the add).

  always_comb begin
    w_read   = 1'b0;
    w_write  = 1'b0;
    w_single = 1'b0;
    w_hyp    = 4'd0;
    w_a      = 2'd1;
    case (step)
      5'd20 : begin w_read  = ev_live[1]; w_hyp = 4'd0;  w_a = 2'd1; end
      5'd22 : begin w_read  = ev_live[1]; w_hyp = 4'd2;  w_a = 2'd1; end
      5'd0  : begin w_read  = ev_live[2]; w_hyp = 4'd4;  w_a = 2'd2; w_single = 1'b1; end
      5'd23 : begin w_write = ev_live[1]; w_hyp = 4'd0;  w_a = 2'd1; end
      5'd1  : begin w_write = ev_live[2]; w_hyp = 4'd2;  w_a = 2'd2; end
      5'd3  : begin w_write = ev_live[2]; w_hyp = 4'd4;  w_a = 2'd2; w_single = 1'b1; end
      5'd10 : begin w_read  = ev_live[2]; w_hyp = 4'd9;  w_a = 2'd2; end
      5'd12 : begin w_read  = ev_live[2]; w_hyp = 4'd11; w_a = 2'd2; end
      5'd14 : begin w_read  = ev_live[2]; w_hyp = 4'd5;  w_a = 2'd2; end
      5'd16 : begin w_read  = ev_live[2]; w_hyp = 4'd7;  w_a = 2'd2; end
      5'd13 : begin w_write = ev_live[2]; w_hyp = 4'd9;  w_a = 2'd2; end
      5'd15 : begin w_write = ev_live[2]; w_hyp = 4'd11; w_a = 2'd2; end
      5'd17 : begin w_write = ev_live[2]; w_hyp = 4'd5;  w_a = 2'd2; end
      5'd19 : begin w_write = ev_live[2]; w_hyp = 4'd7;  w_a = 2'd2; end
      default : ;
    endcase
    w_slot = ev_slot[w_a];
    if (reeval) begin
      w_read  = 1'b0;
      w_write = 1'b0;
    end
  end

  // g = 13c + h; the even g of the pair goes to bank 0

  logic [8:0]  w_g;
  logic        w_odd;
  logic [7:0]  w_addr0;
  logic [7:0]  w_addr1;
  logic [17:0] w_tot [2];
  logic        w_msk [2];
  logic [31:0] w_old [2];
  logic [31:0] w_new [2];

  assign w_g     = times13(6'(w_slot)) + 9'(w_hyp);
  assign w_odd   = w_g[0];
  assign w_addr0 = w_odd ? 8'(w_g[8:1]) + 8'd1 : 8'(w_g[8:1]);
  assign w_addr1 = 8'(w_g[8:1]);

  always_comb begin
    logic [2:0] pres;
    logic [6:0] bits;
    pres = 3'(cut_parts(part_present, w_slot));
    bits = restrict_of(w_slot);
    for (int j = 0; j < 2; j++) begin
      logic [3:0] h;
      h = w_hyp + 4'(j);
      if (h <= 4'd4) begin
        w_tot[j] = hyp12[h];
      end else begin
        w_tot[j] = hyp34[h - 4'd5];
      end
      w_msk[j] = mask_of(h, bits[3:0], bits[6:4], pres, cfg_rank_mask, cand_valid[w_slot]);
    end
    // element j of the pair is the one with g parity j ^ w_odd
    w_old[0] = first_sub ? {w_msk[w_odd], 31'd0} : map0_q;
    w_old[1] = first_sub ? {w_msk[~w_odd], 31'd0} : map1_q;
    w_new[0] = w_old[0] + 32'(w_tot[w_odd]);
    w_new[1] = w_old[1] + 32'(w_tot[~w_odd]);
  end

  // Pins of the map banks, also driven by the decision reads

  logic       d_read;
  logic [7:0] d_addr;

  logic       m_ce   [2];
  logic       m_we   [2];
  logic [7:0] m_addr [2];

  always_comb begin
    m_we[0]   = w_write & ~(w_single & w_odd);
    m_we[1]   = w_write & ~(w_single & ~w_odd);
    m_ce[0]   = (w_read & ~(w_single & w_odd)) | m_we[0] | d_read;
    m_ce[1]   = (w_read & ~(w_single & ~w_odd)) | m_we[1] | d_read;
    m_addr[0] = d_read ? d_addr : w_addr0;
    m_addr[1] = d_read ? d_addr : w_addr1;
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
    map0_addr  <= m_ce[0] ? m_addr[0] : 8'd0;
    map1_addr  <= m_ce[1] ? m_addr[1] : 8'd0;
    map0_wdata <= m_we[0] ? w_new[0] : 32'd0;
    map1_wdata <= m_we[1] ? w_new[1] : 32'd0;
  end

  // ==================================================================
  // Decision
  // ==================================================================
  // Both banks are read at address a = 0, 1, ...; word pair (2a, 2a + 1)
  // is in map_q three cycles after the request, because the pins are
  // registered. A pair is reduced first, then merged with the best so
  // far. Order: larger sum, then lower rank, beam, i13.

  localparam int NG    = 13 * K;
  localparam int NREAD = (NG + 1) / 2;

  logic [7:0] d_count;
  logic [5:0] d_c [4];
  logic [3:0] d_h [4];
  logic [2:0] d_v;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      d_count <= 8'd255;
      d_v     <= 3'b000;
    end else begin
      if (decide_start) begin
        d_count <= 8'd0;
      end else if (d_count != 8'd255) begin
        d_count <= (d_count == 8'(NREAD - 1)) ? 8'd255 : d_count + 8'd1;
      end
      d_v <= {d_v[1:0], d_read};
    end
  end

  assign d_read = (d_count != 8'd255);
  assign d_addr = d_count;

  always_ff @(posedge gclk) begin
    if (decide_start) begin
      d_c[0] <= 6'd0;
      d_h[0] <= 4'd0;
    end else if (d_read) begin
      if (d_h[0] >= 4'd11) begin
        d_c[0] <= d_c[0] + 6'd1;
        d_h[0] <= d_h[0] - 4'd11;
      end else begin
        d_h[0] <= d_h[0] + 4'd2;
      end
    end
    d_c[1] <= d_c[0];
    d_h[1] <= d_h[0];
    d_c[2] <= d_c[1];
    d_h[2] <= d_h[1];
    d_c[3] <= d_c[2];
    d_h[3] <= d_h[2];
  end

  typedef struct packed {
    logic        ok;
    logic [30:0] sum;
    logic [2:0]  rank;
    logic [7:0]  beam;
    logic [1:0]  i13;
    logic [4:0]  slot;
  } cand_t;

  function automatic cand_t make(input logic [31:0] w, input logic [5:0] c, input logic [3:0] h,
                                 input logic [K*8-1:0] beams, input logic in_range);
    cand_t x;
    x.ok   = w[31] & in_range;
    x.sum  = w[30:0];
    x.slot = c[4:0];
    x.beam = beam_of(beams, c[4:0]);
    if (h == 4'd0) begin
      x.rank = 3'd1;  x.i13 = 2'd0;
    end else if (h <= 4'd4) begin
      x.rank = 3'd2;  x.i13 = 2'(h - 4'd1);
    end else if (h <= 4'd8) begin
      x.rank = 3'd3;  x.i13 = 2'(h - 4'd5);
    end else begin
      x.rank = 3'd4;  x.i13 = 2'(h - 4'd9);
    end
    make = x;
  endfunction

  function automatic logic better(input cand_t x, input cand_t y);
    if (!x.ok) begin
      better = 1'b0;
    end else if (!y.ok) begin
      better = 1'b1;
    end else if (x.sum != y.sum) begin
      better = x.sum > y.sum;
    end else begin
      better = {x.rank, x.beam, x.i13} < {y.rank, y.beam, y.i13};
    end
  endfunction

  cand_t d_x0;
  cand_t d_x1;
  cand_t d_pair;
  cand_t d_best;
  logic  d_pair_v;

  always_comb begin
    logic [5:0] c1;
    logic [3:0] h1;
    logic [8:0] g0;
    g0 = times13(d_c[3]) + 9'(d_h[3]);
    c1 = (d_h[3] == 4'd12) ? d_c[3] + 6'd1 : d_c[3];
    h1 = (d_h[3] == 4'd12) ? 4'd0 : d_h[3] + 4'd1;
    d_x0 = make(map0_q, d_c[3], d_h[3], cand_beam, g0 < 9'(NG));
    d_x1 = make(map1_q, c1, h1, cand_beam, g0 + 9'd1 < 9'(NG));
  end

  always_ff @(posedge gclk) begin
    d_pair   <= better(d_x1, d_x0) ? d_x1 : d_x0;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      d_pair_v <= 1'b0;
      d_best   <= '0;
    end else begin
      d_pair_v <= d_v[2];
      if (decide_start) begin
        d_best <= '0;
      end else if (d_pair_v && better(d_pair, d_best)) begin
        d_best <= d_pair;
      end
    end
  end

  // Results, held from the end of DECIDE

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      win_rank <= 3'd0;
      no_pmi   <= 1'b1;
      win_slot <= 5'd0;
      win_i13  <= 2'd0;
      win_beam <= 8'd0;
      win_partner_slot <= 5'd0;
    end else if (ph_decide) begin
      logic [14:0] parts;
      parts    = parts_of(part_slot, d_best.slot);
      win_rank <= d_best.ok ? d_best.rank : 3'd0;
      no_pmi   <= ~d_best.ok;
      win_slot <= d_best.slot;
      win_i13  <= d_best.i13;
      win_beam <= d_best.beam;
      if (d_best.rank == 3'd2 && d_best.i13 != 2'd0) begin
        win_partner_slot <= parts[5*(d_best.i13 - 2'd1) +: 5];
      end else begin
        win_partner_slot <= d_best.slot;
      end
    end
  end

  // ==================================================================
  // Re-evaluation
  // ==================================================================
  // Per subband the winner's best i2 and its layer caps; the layer sums
  // become the mean over subbands at the last one.

  logic [20:0] layer_sum [4];
  logic        sinr_run;
  logic [2:0]  sinr_k;
  logic        got;
  logic [1:0]  got_i2;
  logic [15:0] got_cap [4];
  logic [4:0]  got_sub;

  always_comb begin
    got = (win_hyp <= 4'd4) ? r_done : f_done;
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
    if (no_pmi) begin
      got = 1'b0;
    end
  end

  assign got_sub = bank_sub - 5'd2;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      sinr_run <= 1'b0;
      sinr_k   <= 3'd0;
    end else if (ph_reeval && period_start && period_index == 5'd0) begin
      sinr_run <= 1'b0;
      sinr_k   <= 3'd0;
    end else if (got && ph_reeval && got_sub == cfg_n_sb - 5'd1) begin
      sinr_run <= 1'b1;
      sinr_k   <= 3'd0;
    end else if (sinr_run) begin
      sinr_k   <= sinr_k + 3'd1;
      sinr_run <= sinr_k != 3'd5;
    end
  end

  always_ff @(posedge gclk) begin
    if (ph_reeval && period_start && period_index == 5'd0) begin
      rep_i2 <= '0;
      for (int k = 0; k < 4; k++) begin
        layer_sum[k] <= '0;
      end
    end else if (got && ph_reeval) begin
      // Slices are selected by comparison, not by a computed base: the
      // synthesis front end mis-maps a part-select whose base is a signal.
      for (int j = 0; j < 18; j++) begin
        if (got_sub == 5'(j)) begin
          rep_i2[2*j +: 2] <= got_i2;
        end
      end
      for (int k = 0; k < 4; k++) begin
        layer_sum[k] <= layer_sum[k] + 21'(got_cap[k]);
      end
    end
  end

  // mean = min(65535, (sum * round(65536 / n_sb) + 32768) >> 16), one
  // layer a cycle through a three-stage multiply, the product held as
  // two carry-save rows between the last two stages

  logic [20:0] sinr_a;
  logic [16:0] sinr_b;
  logic [39:0] sinr_row_sum;
  logic [39:0] sinr_row_carry;
  logic [39:0] sinr_sum;
  logic [39:0] sinr_carry;
  logic [37:0] sinr_p;
  logic [1:0]  sinr_k1;
  logic [1:0]  sinr_k2;
  logic [1:0]  sinr_k3;
  logic        sinr_v1;
  logic        sinr_v2;
  logic        sinr_v3;
  logic [22:0] mean;

  pmi_capacity_product #(
    .A_W (22),
    .B_W (18),
    .W   (40)
  ) u_sinr_product (
    .a         ({1'b0, sinr_a}),
    .b         ({1'b0, sinr_b}),
    .sum_row   (sinr_row_sum),
    .carry_row (sinr_row_carry)
  );

  always_ff @(posedge gclk) begin
    sinr_a     <= layer_sum[sinr_k[1:0]];
    sinr_b     <= pmi_pkg::recip_nsb(cfg_n_sb);
    sinr_k1    <= sinr_k[1:0];
    sinr_v1    <= sinr_run & (sinr_k <= 3'd3);
    sinr_sum   <= sinr_row_sum;
    sinr_carry <= sinr_row_carry;
    sinr_k2    <= sinr_k1;
    sinr_v2    <= sinr_v1;
    sinr_p     <= 38'(sinr_sum + sinr_carry);
    sinr_k3 <= sinr_k2;
    sinr_v3 <= sinr_v2;
  end

  assign mean = 23'((sinr_p + 38'd32768) >> 16);

  always_ff @(posedge gclk) begin
    if (ph_reeval && period_start && period_index == 5'd0) begin
      rep_sinr <= '0;
    end else if (sinr_v3) begin
      for (int k = 0; k < 4; k++) begin
        if (sinr_k3 == 2'(k)) begin
          rep_sinr[16*k +: 16] <= (mean > 23'd65535) ? 16'hFFFF : mean[15:0];
        end
      end
    end
  end

endmodule
