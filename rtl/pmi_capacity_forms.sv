// ======================================================================
// pmi_capacity_forms.sv : rank 3 and 4 forms, logs and best i2
// ======================================================================

module pmi_capacity_forms (
  input  logic               clk,
  input  logic               gclk,
  input  logic               unit_enable,
  input  logic               scan_en,
  input  logic               rst_n_unit,
  input  logic               go,
  input  logic [12:0]        n3_scaled,
  input  logic [12:0]        n4_scaled,
  input  logic [16*25-1:0]   adj4,
  input  logic [16*25-1:0]   adj3,
  input  logic [3:0]         e_adj4,
  input  logic [3:0]         e_adj3,
  input  logic [49:0]        det4,
  input  logic [223:0]       m3_copy,
  input  logic               reeval,
  input  logic [3:0]         win_hyp,
  output logic [17:0]        hyp_total [8],
  output logic               win_done,
  output logic               win_i2,
  output logic [15:0]        win_cap [4]
);

  // Cycle t counts as in the adjugate engine; the rounded adjugates are
  // complete at t 26 (rank 4) and t 38 (rank 3), det4 at t 26.
  //   rotations     rank-4 terms t 20..27, 16 M3' t 28..35, rank-3 terms
  //                 t 36..43, each ready 3 cycles later
  //   U, V, W       rank 4 p 0 2 1 3 at t 26 30 34 40, rank 3 p 0 2 at
  //                 t 38 39 and p 1 3 at t 46 47
  //   forms q       two a cycle from the next cycle, in carry-save form,
  //                 then added: rank 4 four cycles a p (n 0, then n 1),
  //                 rank 3 one cycle a p (n 0, n 1)
  //   logs          forms one cycle after their q; n3' and n4' t 23,
  //                 det4 t 27; each log ready 3 cycles later
  //   rank 4        logs ready t 32..43 and 46..49; capacities and
  //                 totals registered; best of p two cycles after its
  //                 fourth log
  //   rank 3        L(q_3) + k3 at t 44 45 52 53, to the rank-3 minors
  // hyp_total: 0..3 rank 3 p = 0..3, 4..7 rank 4 p = 0..3. The capacity
  // unit reads them at t 55..61. Adjugate components: D00, D11, D22,
  // D33, then re and im of D01, D02, D03, D12, D13, D23. Registers with
  // a load condition have a clock gate of their own, and the selects of
  // the shared units are decoded a cycle ahead from the next phase.

  // ==================================================================
  // Phase and age
  // ==================================================================

  logic [4:0] ep;
  logic [2:0] live;
  logic [4:0] ep_next;
  logic [2:0] live_next;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      ep   <= 5'd0;
      live <= 3'b000;
    end else if (go || ep == 5'd23) begin
      ep   <= 5'd0;
      live <= {live[1:0], go};
    end else if (|live) begin
      ep <= ep + 5'd1;
    end
  end

  assign ep_next   = (go || ep == 5'd23) ? 5'd0 : ((|live) ? ep + 5'd1 : ep);
  assign live_next = (go || ep == 5'd23) ? {live[1:0], go} : live;

  function automatic logic at(input logic [2:0] lv, input logic [4:0] e, input int t);
    at = lv[t / 24] & (e == 5'(t % 24));
  endfunction

  // Clock gate enable of a group that loads in this cycle
  function automatic logic load(input logic unit_en, input logic rst_n, input logic cond);
    load = unit_en & (cond | ~rst_n);
  endfunction

  function automatic logic signed [24:0] comp(input logic [16*25-1:0] a, input int i);
    comp = a[25*i +: 25];
  endfunction

  // ==================================================================
  // Rotation unit
  // ==================================================================
  // Slot s = (t - 20) mod 8 of a group takes entry 03, 01, 23, 12 of an
  // adjugate, or 01, 03, 12, 23 of 16 M3', for s / 2: re - im for even
  // s and re + im for odd s. The groups are rank 4 at t 20..27, 16 M3'
  // at t 28..35 and rank 3 at t 36..43.

  localparam int ADJ_RE [4] = '{8, 4, 14, 10};
  localparam int M3_RE [4]  = '{56, 112, 140, 196};

  logic [3:0]  rot_entry;
  logic [2:0]  rot_src;
  logic        rot_plus;
  logic [25:0] rot_in;
  logic [24:0] rot_out;

  always_ff @(posedge gclk) begin
    logic [2:0] slot;
    slot      = 3'(ep_next - 5'd4);
    rot_plus  <= slot[0];
    for (int e = 0; e < 4; e++) begin
      rot_entry[e] <= slot[2:1] == 2'(e);
    end
    rot_src[0] <= (ep_next >= 5'd20) | (ep_next <= 5'd3);
    rot_src[1] <= (ep_next >= 5'd4) & (ep_next <= 5'd11);
    rot_src[2] <= (ep_next >= 5'd12) & (ep_next <= 5'd19);
  end

  always_comb begin
    logic signed [24:0] re;
    logic signed [24:0] im;
    logic               rot_minus;
    rot_minus = ~rot_plus;
    re = '0;
    im = '0;
    for (int e = 0; e < 4; e++) begin
      if (rot_entry[e]) begin
        re = re | ({25{rot_src[0]}} & comp(adj4, ADJ_RE[e])) | ({25{rot_src[2]}} & comp(adj3, ADJ_RE[e]))
                | ({25{rot_src[1]}} & (25'($signed(m3_copy[M3_RE[e] +: 14])) <<< 4));
        im = im | ({25{rot_src[0]}} & comp(adj4, ADJ_RE[e] + 1)) | ({25{rot_src[2]}} & comp(adj3, ADJ_RE[e] + 1))
                | ({25{rot_src[1]}} & (25'($signed(m3_copy[M3_RE[e] + 14 +: 14])) <<< 4));
      end
    end
    rot_in = 26'(re) + (26'(im) ^ {26{rot_minus}}) + 26'(rot_minus);
  end

  pmi_capacity_rotate u_rotate (
    .clk (gclk),
    .v   (rot_in),
    .r   (rot_out)
  );

  // Slot s of each group: r03, s03, r01, s01, r23, s23, r12, s12 for the
  // adjugates; r and s of 01, 03, 12, 23 for 16 M3'.

  logic signed [24:0] rot4 [8];
  logic signed [24:0] rot3 [8];
  logic [8*19-1:0]    rotx;
  logic               rot4_clk;
  logic               rot3_clk;
  logic               rotx_clk;

  // Each group fills a shift register over its eight slots
  pmi_clock_gate u_cg_rot4 (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, (|live) & ((ep >= 5'd22) | (ep <= 5'd5)))),
    .scan_en (scan_en),
    .gclk    (rot4_clk)
  );

  pmi_clock_gate u_cg_rotx (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, (|live) & (ep >= 5'd6) & (ep <= 5'd13))),
    .scan_en (scan_en),
    .gclk    (rotx_clk)
  );

  pmi_clock_gate u_cg_rot3 (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, (|live) & (ep >= 5'd14) & (ep <= 5'd21))),
    .scan_en (scan_en),
    .gclk    (rot3_clk)
  );

  always_ff @(posedge rot4_clk) begin
    for (int i = 0; i < 7; i++) begin
      rot4[i] <= rot4[i+1];
    end
    rot4[7] <= rot_out;
  end

  always_ff @(posedge rotx_clk) begin
    rotx <= {rot_out[18:0], rotx[8*19-1:19]};
  end

  always_ff @(posedge rot3_clk) begin
    for (int i = 0; i < 7; i++) begin
      rot3[i] <= rot3[i+1];
    end
    rot3[7] <= rot_out;
  end

  // ==================================================================
  // Trace of each adjugate
  // ==================================================================

  logic signed [26:0] trace4;
  logic signed [26:0] trace3;
  logic signed [26:0] trace_sum;
  logic               trace_adj4;
  logic               trace4_clk;
  logic               trace3_clk;

  always_ff @(posedge gclk) begin
    trace_adj4 <= ep_next == 5'd2;
  end

  always_comb begin
    logic [26:0] d [4];
    logic [26:0] s1;
    logic [26:0] c1;
    logic [26:0] s2;
    logic [26:0] c2;
    for (int i = 0; i < 4; i++) begin
      d[i] = 27'(trace_adj4 ? comp(adj4, i) : comp(adj3, i));
    end
    s1        = d[0] ^ d[1] ^ d[2];
    c1        = ((d[0] & d[1]) | (d[0] & d[2]) | (d[1] & d[2])) << 1;
    s2        = s1 ^ c1 ^ d[3];
    c2        = ((s1 & c1) | (s1 & d[3]) | (c1 & d[3])) << 1;
    trace_sum = s2 + c2;
  end

  pmi_clock_gate u_cg_trace4 (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, at(live, ep, 26))),
    .scan_en (scan_en),
    .gclk    (trace4_clk)
  );

  pmi_clock_gate u_cg_trace3 (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, at(live, ep, 38))),
    .scan_en (scan_en),
    .gclk    (trace3_clk)
  );

  always_ff @(posedge trace4_clk) begin
    trace4 <= trace_sum;
  end

  always_ff @(posedge trace3_clk) begin
    trace3 <= trace_sum;
  end

  // ==================================================================
  // U, V and W of a p
  // ==================================================================
  // U = Re(P01 + P23), V_n = Re(P02 + P13), W_n = Re(P03 + P12) of the
  // rotated adjugate at i2 = n, with r and s the rotated terms, as
  // listed below. The stage works at t 26, 30, 34, 40 (rank 4, p 0 2 1
  // 3) and 38, 39, 46, 47 (rank 3, p 0 2 1 3).

  logic       uvw_go;
  logic       uvw_rank3;
  logic [3:0] uvw_p;

  always_ff @(posedge gclk) begin
    uvw_go    <= live_next[1];
    uvw_rank3 <= 1'b0;
    uvw_p     <= 4'b0001;
    case (ep_next)
      5'd2    : uvw_p <= 4'b0001;
      5'd6    : uvw_p <= 4'b0100;
      5'd10   : uvw_p <= 4'b0010;
      5'd14   : begin uvw_p <= 4'b0001; uvw_rank3 <= 1'b1; end
      5'd15   : begin uvw_p <= 4'b0100; uvw_rank3 <= 1'b1; end
      5'd16   : uvw_p <= 4'b1000;
      5'd22   : begin uvw_p <= 4'b0010; uvw_rank3 <= 1'b1; end
      5'd23   : begin uvw_p <= 4'b1000; uvw_rank3 <= 1'b1; end
      default : uvw_go <= 1'b0;
    endcase
  end

  // Each sum is x + y or x - y in one adder; a sum whose two terms are
  // both negative is kept positive with a minus flag, which the forms
  // apply. Picks are one-hot in p.
  function automatic logic signed [25:0] add_sub(input logic signed [24:0] x, input logic signed [24:0] y,
                                                input logic sub);
    add_sub = 26'(x) + (26'(y) ^ {26{sub}}) + 26'(sub);
  endfunction

  function automatic logic signed [24:0] pick(input logic [3:0] p, input logic signed [24:0] x0,
                                             input logic signed [24:0] x1, input logic signed [24:0] x2,
                                             input logic signed [24:0] x3);
    pick = ({25{p[0]}} & x0) | ({25{p[1]}} & x1) | ({25{p[2]}} & x2) | ({25{p[3]}} & x3);
  endfunction

  logic signed [24:0] c [16];
  logic signed [24:0] r [8];
  logic signed [25:0] u_sum;
  logic signed [25:0] v_sum [2];
  logic signed [25:0] w_sum [2];

  //   U    p 0: 01r + 23r   1: r01 + r23   2: -(01i + 23i)  3: -(s01 + s23)
  //   V_0  02r + 13r;  V_1  -(02i + 13i)
  //   W_0  p 0: 03r + 12r   1: r03 + s12   2: 12i - 03i     3: -(s03 + r12)
  //   W_1  p 0: -(03i + 12i)  1: r12 - s03  2: 12r - 03r     3: s12 - r03
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      c[i] = uvw_rank3 ? comp(adj3, i) : comp(adj4, i);
    end
    for (int i = 0; i < 8; i++) begin
      r[i] = uvw_rank3 ? rot3[i] : rot4[i];
    end
    v_sum[0] = add_sub(c[6], c[12], 1'b0);
    v_sum[1] = add_sub(c[7], c[13], 1'b0);
    u_sum    = add_sub(pick(uvw_p, c[4], r[2], c[5], r[3]), pick(uvw_p, c[14], r[4], c[15], r[5]), 1'b0);
    w_sum[0] = add_sub(pick(uvw_p, c[8], r[0], c[11], r[1]), pick(uvw_p, c[10], r[7], c[9], r[6]), uvw_p[2]);
    w_sum[1] = add_sub(pick(uvw_p, c[9], r[6], c[10], r[7]), pick(uvw_p, c[11], r[1], c[8], r[0]),
                       ~uvw_p[0]);
  end

  logic               uvw_clk;
  logic signed [25:0] u;
  logic signed [25:0] v [2];
  logic signed [25:0] w [2];
  logic               u_minus;
  logic [1:0]         w_minus;

  pmi_clock_gate u_cg_uvw (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, uvw_go)),
    .scan_en (scan_en),
    .gclk    (uvw_clk)
  );

  always_ff @(posedge uvw_clk) begin
    u       <= u_sum;
    v       <= v_sum;
    w       <= w_sum;
    u_minus <= uvw_p[2] | uvw_p[3];
    w_minus <= {uvw_p[0], uvw_p[3]};
  end

  // ==================================================================
  // Forms
  // ==================================================================
  // q = T + 2 (sU U + sV V_n + sW W_n). Rank 4, one p in four cycles:
  // (q0, q1) and (q2, q3) of n = 0, then of n = 1, with the signs
  // q0 (+ + +), q1 (- + -), q2 (+ - -), q3 (- - +). Rank 3: q3 of n = 0
  // and n = 1 in one cycle. Form 0 goes to log unit 0, form 1 to 1.

  logic       f_rank3;
  logic [2:0] f_sign [2];
  logic       f_n [2];

  always_ff @(posedge gclk) begin
    logic [1:0] step;
    case (ep_next)
      5'd3, 5'd7, 5'd11, 5'd17 : step = 2'd0;
      5'd4, 5'd8, 5'd12, 5'd18 : step = 2'd1;
      5'd5, 5'd9, 5'd13, 5'd19 : step = 2'd2;
      default                  : step = 2'd3;
    endcase
    f_rank3 <= (ep_next == 5'd15) | (ep_next == 5'd16) | (ep_next == 5'd23) | (ep_next == 5'd0);
    if ((ep_next == 5'd15) | (ep_next == 5'd16) | (ep_next == 5'd23) | (ep_next == 5'd0)) begin
      f_sign[0] <= 3'b110;
      f_sign[1] <= 3'b110;
      f_n[0]    <= 1'b0;
      f_n[1]    <= 1'b1;
    end else begin
      f_sign[0] <= step[0] ? 3'b011 : 3'b000;
      f_sign[1] <= step[0] ? 3'b110 : 3'b101;
      f_n[0]    <= step[1];
      f_n[1]    <= step[1];
    end
  end

  // Sign bits: 2 U, 1 V, 0 W, set for minus. A minus enters as the
  // complement, and its one fills a free carry bit or the carry in. The
  // result is a sum row, a carry row and the carry in.
  function automatic logic [60:0] form(input logic signed [26:0] t, input logic signed [25:0] uu,
                                      input logic signed [25:0] vv, input logic signed [25:0] ww,
                                      input logic [2:0] minus);
    logic [29:0] r0;
    logic [29:0] r1;
    logic [29:0] r2;
    logic [29:0] r3;
    logic [29:0] s1;
    logic [29:0] c1;
    logic [29:0] s2;
    logic [29:0] c2;
    r0 = 30'(t);
    r1 = (30'(uu) << 1) ^ {30{minus[2]}};
    r2 = (30'(vv) << 1) ^ {30{minus[1]}};
    r3 = (30'(ww) << 1) ^ {30{minus[0]}};
    s1 = r0 ^ r1 ^ r2;
    c1 = {((r0[28:0] & r1[28:0]) | (r0[28:0] & r2[28:0]) | (r1[28:0] & r2[28:0])), minus[2]};
    s2 = s1 ^ c1 ^ r3;
    c2 = {((s1[28:0] & c1[28:0]) | (s1[28:0] & r3[28:0]) | (c1[28:0] & r3[28:0])), minus[1]};
    form = {minus[0], c2, s2};
  endfunction

  logic [60:0]        q_pair [2];
  logic signed [29:0] q [2];

  always_ff @(posedge gclk) begin
    for (int f = 0; f < 2; f++) begin
      q_pair[f] <= form(f_rank3 ? trace3 : trace4, u, f_n[f] ? v[1] : v[0], f_n[f] ? w[1] : w[0],
                        f_sign[f] ^ {u_minus, f_n[f], w_minus[f_n[f]]});
    end
  end

  always_ff @(posedge gclk) begin
    for (int f = 0; f < 2; f++) begin
      q[f] <= q_pair[f][29:0] + q_pair[f][59:30] + 30'(q_pair[f][60]);
    end
  end

  // ==================================================================
  // Logarithms
  // ==================================================================

  logic               det_sel;
  logic               n_sel;
  logic signed [49:0] log_in0;
  logic signed [29:0] log_in1;
  logic [18:0]        l [2];

  always_ff @(posedge gclk) begin
    det_sel <= ep_next == 5'd3;
    n_sel   <= ep_next == 5'd23;
  end

  assign log_in0 = ({50{det_sel}} & det4) | ({50{n_sel}} & 50'(n4_scaled)) | ({50{~det_sel & ~n_sel}} & 50'(q[0]));
  assign log_in1 = n_sel ? 30'(n3_scaled) : q[1];

  pmi_log2 #(
    .W (50)
  ) u_log0 (
    .clk (gclk),
    .x   (log_in0),
    .l   (l[0])
  );

  pmi_log2 #(
    .W (30)
  ) u_log1 (
    .clk (gclk),
    .x   (log_in1),
    .l   (l[1])
  );

  // Rank-4 term L(det4) + 4096 (2 - e_adj4) - L(n4') and rank-3 term
  // 4096 (10 + e_adj3) - L(n3'), with the logs of n' taken at t 26

  logic [16:0]        ln3;
  logic signed [21:0] k4;
  logic signed [21:0] ld4;
  logic signed [21:0] k3;
  logic               ln_clk;
  logic               ld4_clk;
  logic               k3_clk;

  pmi_clock_gate u_cg_ln (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, at(live, ep, 26))),
    .scan_en (scan_en),
    .gclk    (ln_clk)
  );

  pmi_clock_gate u_cg_ld4 (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, at(live, ep, 30))),
    .scan_en (scan_en),
    .gclk    (ld4_clk)
  );

  pmi_clock_gate u_cg_k3 (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, at(live, ep, 30))),
    .scan_en (scan_en),
    .gclk    (k3_clk)
  );

  always_ff @(posedge ln_clk) begin
    ln3 <= 17'(l[1]);
    k4  <= 22'sd8192 - 22'({e_adj4, 12'd0}) - 22'(l[0]);
  end

  always_ff @(posedge ld4_clk) begin
    ld4 <= 22'(l[0]) + k4;
  end

  always_ff @(posedge k3_clk) begin
    k3 <= 22'({6'(e_adj3) + 6'd10, 12'd0}) - 22'(ln3);
  end

  function automatic logic [15:0] clamp_q(input logic signed [21:0] x);
    clamp_q = x[21] ? 16'd0 : (|x[20:16] ? 16'hFFFF : x[15:0]);
  endfunction

  // ==================================================================
  // Rank-4 capacities and best i2
  // ==================================================================
  // The logs of p are ready at t 32..35 (p 0), 36..39 (p 2), 40..43
  // (p 1) and 46..49 (p 3): two layers of n = 0, two more, then n = 1.
  // The capacities are registered, then the totals; two cycles after
  // its logs, step 1 holds the total of n = 0 and step 3 writes the
  // best of p.

  logic [3:0] c4_step [3];
  logic [3:0] c4_p [3];

  always_ff @(posedge gclk) begin
    c4_step[0] <= '0;
    c4_p[0]    <= '0;
    if (ep_next >= 5'd8 && ep_next <= 5'd19) begin
      c4_step[0][2'(ep_next - 5'd8)] <= 1'b1;
    end
    if (ep_next >= 5'd22 || ep_next <= 5'd1) begin
      c4_step[0][2'(ep_next - 5'd22)] <= 1'b1;
    end
    c4_p[0][0] <= live_next[1] & (ep_next >= 5'd8) & (ep_next <= 5'd11);
    c4_p[0][2] <= live_next[1] & (ep_next >= 5'd12) & (ep_next <= 5'd15);
    c4_p[0][1] <= live_next[1] & (ep_next >= 5'd16) & (ep_next <= 5'd19);
    c4_p[0][3] <= (live_next[1] & (ep_next >= 5'd22)) | (live_next[2] & (ep_next <= 5'd1));
    for (int i = 1; i < 3; i++) begin
      c4_step[i] <= c4_step[i-1];
      c4_p[i]    <= c4_p[i-1];
    end
  end

  logic [15:0] cap4 [2];
  logic [15:0] cap4_q [2];
  logic [17:0] hyp4 [4];
  logic [16:0] pair4;
  logic [17:0] total4;
  logic [15:0] first4 [2];
  logic [17:0] hold4;
  logic [15:0] hold_cap4 [4];
  logic        pick4;
  logic        pair4_clk;
  logic        hold4_clk;

  always_ff @(posedge gclk) begin
    cap4[0] <= clamp_q(ld4 - 22'(l[0]));
    cap4[1] <= clamp_q(ld4 - 22'(l[1]));
    total4  <= 18'(pair4) + 18'(cap4[0]) + 18'(cap4[1]);
    cap4_q  <= cap4;
  end

  pmi_clock_gate u_cg_pair4 (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, (|c4_p[1]) & (c4_step[1][0] | c4_step[1][2]))),
    .scan_en (scan_en),
    .gclk    (pair4_clk)
  );

  always_ff @(posedge pair4_clk) begin
    pair4  <= 17'(cap4[0]) + 17'(cap4[1]);
    first4 <= cap4;
  end

  pmi_clock_gate u_cg_hold4 (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, (|c4_p[2]) & c4_step[2][1])),
    .scan_en (scan_en),
    .gclk    (hold4_clk)
  );

  always_ff @(posedge hold4_clk) begin
    hold4     <= total4;
    hold_cap4 <= '{first4[0], first4[1], cap4_q[0], cap4_q[1]};
  end

  // Halves compared apart, to keep the stage short
  assign pick4 = (total4[17:9] > hold4[17:9]) | ((total4[17:9] == hold4[17:9]) & (total4[8:0] > hold4[8:0]));

  for (genvar p = 0; p < 4; p++) begin : g_hyp4
    logic        hyp_clk;
    logic [17:0] value;

    pmi_clock_gate u_cg (
      .clk     (clk),
      .enable  (load(unit_enable, rst_n_unit, c4_p[2][p] & c4_step[2][3])),
      .scan_en (scan_en),
      .gclk    (hyp_clk)
    );

    always_ff @(posedge hyp_clk) begin
      value <= pick4 ? total4 : hold4;
    end

    assign hyp4[p] = value;
  end

  // ==================================================================
  // Rank 3
  // ==================================================================

  logic [4*18-1:0] hyp3;
  logic            win3_done;
  logic            win3_i2;
  logic [3*16-1:0] win3_cap;

  pmi_capacity_det2 u_det2 (
    .clk         (clk),
    .gclk        (gclk),
    .unit_enable (unit_enable),
    .scan_en     (scan_en),
    .rst_n_unit  (rst_n_unit),
    .ep          (ep),
    .ep_next     (ep_next),
    .live      (live),
    .m3_copy   (m3_copy),
    .rot       (rotx),
    .lq0       (22'(l[0]) + k3),
    .lq1       (22'(l[1]) + k3),
    .reeval    (reeval),
    .win_hyp   (win_hyp),
    .hyp_total (hyp3),
    .win_done  (win3_done),
    .win_i2    (win3_i2),
    .win_cap   (win3_cap)
  );

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      hyp_total[p]     = hyp3[18*p +: 18];
      hyp_total[4 + p] = hyp4[p];
    end
  end

  // ==================================================================
  // Winner in the re-evaluation
  // ==================================================================

  logic [3:0]  c4_hyp;
  logic        win4_now;
  logic        win4_done;
  logic        win_clk;
  logic        win4_i2;
  logic [15:0] win4_cap [4];

  always_comb begin
    c4_hyp = 4'd9;
    for (int p = 0; p < 4; p++) begin
      if (c4_p[2][p]) begin
        c4_hyp = 4'd9 + 4'(p);
      end
    end
  end

  assign win4_now = c4_step[2][3] & (|c4_p[2]) & (c4_hyp == win_hyp);

  pmi_clock_gate u_cg_win (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, win4_now)),
    .scan_en (scan_en),
    .gclk    (win_clk)
  );

  always_ff @(posedge win_clk) begin
    win4_i2 <= pick4;
    for (int k = 0; k < 4; k++) begin
      win4_cap[k] <= pick4 ? (k < 2 ? first4[k] : cap4_q[k - 2]) : hold_cap4[k];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      win4_done <= 1'b0;
    end else begin
      win4_done <= win4_now & reeval;
    end
  end

  // The capacity unit takes the winner's figures with win_done
  assign win_done = win4_done | win3_done;

  // The figures stay on the outputs after win_done, because the capacity
  // unit adds the layer sums over two cycles.

  logic        done_i2;
  logic [15:0] done_cap [4];
  logic        held_i2;
  logic [15:0] held_cap [4];

  always_comb begin
    if (win3_done) begin
      done_i2     = win3_i2;
      done_cap[0] = win3_cap[15:0];
      done_cap[1] = win3_cap[31:16];
      done_cap[2] = win3_cap[47:32];
      done_cap[3] = 16'd0;
    end else begin
      done_i2  = win4_i2;
      done_cap = win4_cap;
    end
  end

  always_ff @(posedge gclk) begin
    if (win_done) begin
      held_i2  <= done_i2;
      held_cap <= done_cap;
    end
  end

  assign win_i2  = win_done ? done_i2 : held_i2;
  assign win_cap = win_done ? done_cap : held_cap;

endmodule
