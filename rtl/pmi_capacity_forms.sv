// ======================================================================
// pmi_capacity_forms.sv : rank 3 and 4 forms, logs and best i2
// ======================================================================

module pmi_capacity_forms (
  input  logic               clk,
  input  logic               rst_n_unit,
  input  logic               go,
  input  logic [12:0]        n3_scaled,
  input  logic [12:0]        n4_scaled,
  input  logic [16*24-1:0]   adj4,
  input  logic [16*24-1:0]   adj3,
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
  //   forms q       two a cycle from the next cycle: rank 4 four cycles
  //                 a p (n 0, then n 1), rank 3 one cycle a p (n 0, n 1)
  //   logs          forms one cycle after their q; n3' t 22, n4' t 23,
  //                 det4 t 26; each log ready 3 cycles later
  //   rank 4        capacities t 31..42 and 45..48, total of p at its
  //                 fourth cycle
  //   rank 3        L(q_3) + k3 at t 43 44 51 52, to the rank-3 minors
  // hyp_total: 0..3 rank 3 p = 0..3, 4..7 rank 4 p = 0..3. The capacity
  // unit reads them at t 55..61. Adjugate components: D00, D11, D22,
  // D33, then re and im of D01, D02, D03, D12, D13, D23.

  // ==================================================================
  // Phase and age
  // ==================================================================

  logic [4:0] ep;
  logic [2:0] live;

  always_ff @(posedge clk) begin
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

  function automatic logic at(input logic [2:0] lv, input logic [4:0] e, input int t);
    at = lv[t / 24] & (e == 5'(t % 24));
  endfunction

  function automatic logic signed [23:0] comp(input logic [16*24-1:0] a, input int i);
    comp = a[24*i +: 24];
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

  logic [2:0]  rot_slot;
  logic [24:0] rot_in;
  logic [24:0] rot_out;

  always_comb begin
    logic signed [23:0] re;
    logic signed [23:0] im;
    logic [16*24-1:0]   a;
    logic [1:0]         e;
    rot_slot = 3'(ep - 5'd4);
    a        = (ep >= 5'd12 && ep <= 5'd19) ? adj3 : adj4;
    e        = rot_slot[2:1];
    re       = comp(a, ADJ_RE[e]);
    im       = comp(a, ADJ_RE[e] + 1);
    if (ep >= 5'd4 && ep <= 5'd11) begin
      re = 24'($signed(m3_copy[M3_RE[e] +: 14])) <<< 4;
      im = 24'($signed(m3_copy[M3_RE[e] + 14 +: 14])) <<< 4;
    end
    rot_in = rot_slot[0] ? 25'(re) + 25'(im) : 25'(re) - 25'(im);
  end

  pmi_capacity_rotate u_rotate (
    .clk (clk),
    .v   (rot_in),
    .r   (rot_out)
  );

  // Slot s of each group: r03, s03, r01, s01, r23, s23, r12, s12 for the
  // adjugates; r and s of 01, 03, 12, 23 for 16 M3'.

  logic signed [24:0] rot4 [8];
  logic signed [24:0] rot3 [8];
  logic [8*19-1:0]    rotx;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (at(live, ep, 22 + i)) begin
        rot4[i] <= rot_out;
      end
      if (at(live, ep, 30 + i)) begin
        rotx[19*i +: 19] <= rot_out[18:0];
      end
      if (at(live, ep, 38 + i)) begin
        rot3[i] <= rot_out;
      end
    end
  end

  // ==================================================================
  // Trace of each adjugate
  // ==================================================================

  logic signed [25:0] trace4;
  logic signed [25:0] trace3;
  logic signed [25:0] trace_sum;

  always_comb begin
    logic [16*24-1:0] a;
    a = (ep == 5'd2) ? adj4 : adj3;
    trace_sum = (26'(comp(a, 0)) + 26'(comp(a, 1))) + (26'(comp(a, 2)) + 26'(comp(a, 3)));
  end

  always_ff @(posedge clk) begin
    if (at(live, ep, 26)) begin
      trace4 <= trace_sum;
    end
    if (at(live, ep, 38)) begin
      trace3 <= trace_sum;
    end
  end

  // ==================================================================
  // U, V and W of a p
  // ==================================================================
  // U = Re(P01 + P23), V_n = Re(P02 + P13), W_n = Re(P03 + P12) of the
  // rotated adjugate at i2 = n, with r and s the rotated terms:
  //   U    p 0: 01r + 23r   1: r01 + r23   2: -01i - 23i  3: -s01 - s23
  //   V_0  02r + 13r;  V_1  -02i - 13i
  //   W_0  p 0: 03r + 12r   1: r03 + s12   2: -03i + 12i  3: -s03 - r12
  //   W_1  p 0: -03i - 12i  1: -s03 + r12  2: -03r + 12r  3: -r03 + s12

  logic       uvw_go;
  logic       uvw_rank3;
  logic [1:0] uvw_p;

  always_comb begin
    uvw_go    = 1'b1;
    uvw_rank3 = 1'b0;
    uvw_p     = 2'd0;
    case (ep)
      5'd2    : uvw_p = 2'd0;
      5'd6    : uvw_p = 2'd2;
      5'd10   : uvw_p = 2'd1;
      5'd14   : begin uvw_p = 2'd0; uvw_rank3 = 1'b1; end
      5'd15   : begin uvw_p = 2'd2; uvw_rank3 = 1'b1; end
      5'd16   : uvw_p = 2'd3;
      5'd22   : begin uvw_p = 2'd1; uvw_rank3 = 1'b1; end
      5'd23   : begin uvw_p = 2'd3; uvw_rank3 = 1'b1; end
      default : uvw_go = 1'b0;
    endcase
  end

  function automatic logic signed [25:0] pair(input logic signed [24:0] x, input logic signed [24:0] y,
                                             input logic mx, input logic my);
    pair = (mx ? -26'(x) : 26'(x)) + (my ? -26'(y) : 26'(y));
  endfunction

  logic signed [25:0] u;
  logic signed [25:0] v [2];
  logic signed [25:0] w [2];

  always_ff @(posedge clk) begin
    if (uvw_go) begin
      logic [16*24-1:0]   a;
      logic signed [24:0] r [8];
      logic signed [24:0] c [16];
      a = uvw_rank3 ? adj3 : adj4;
      r = uvw_rank3 ? rot3 : rot4;
      for (int i = 0; i < 16; i++) begin
        c[i] = 25'(comp(a, i));
      end
      v[0] <= pair(c[6], c[12], 1'b0, 1'b0);
      v[1] <= pair(c[7], c[13], 1'b1, 1'b1);
      case (uvw_p)
        2'd0 : begin
          u    <= pair(c[4], c[14], 1'b0, 1'b0);
          w[0] <= pair(c[8], c[10], 1'b0, 1'b0);
          w[1] <= pair(c[9], c[11], 1'b1, 1'b1);
        end
        2'd1 : begin
          u    <= pair(r[2], r[4], 1'b0, 1'b0);
          w[0] <= pair(r[0], r[7], 1'b0, 1'b0);
          w[1] <= pair(r[1], r[6], 1'b1, 1'b0);
        end
        2'd2 : begin
          u    <= pair(c[5], c[15], 1'b1, 1'b1);
          w[0] <= pair(c[9], c[11], 1'b1, 1'b0);
          w[1] <= pair(c[8], c[10], 1'b1, 1'b0);
        end
        default : begin
          u    <= pair(r[3], r[5], 1'b1, 1'b1);
          w[0] <= pair(r[1], r[6], 1'b1, 1'b1);
          w[1] <= pair(r[0], r[7], 1'b1, 1'b0);
        end
      endcase
    end
  end

  // ==================================================================
  // Forms
  // ==================================================================
  // q = T + 2 (sU U + sV V_n + sW W_n). Rank 4, one p in four cycles:
  // (q0, q1) and (q2, q3) of n = 0, then of n = 1, with the signs
  // q0 (+ + +), q1 (- + -), q2 (+ - -), q3 (- - +). Rank 3: q3 of n = 0
  // and n = 1 in one cycle. Form 0 goes to log unit 0, form 1 to 1.

  logic [1:0] f_step;
  logic       f_rank3;
  logic [2:0] f_sign [2];
  logic       f_n [2];

  always_comb begin
    f_rank3 = (ep == 5'd15) | (ep == 5'd16) | (ep == 5'd23) | (ep == 5'd0);
    case (ep)
      5'd3, 5'd7, 5'd11, 5'd17 : f_step = 2'd0;
      5'd4, 5'd8, 5'd12, 5'd18 : f_step = 2'd1;
      5'd5, 5'd9, 5'd13, 5'd19 : f_step = 2'd2;
      default                  : f_step = 2'd3;
    endcase
    if (f_rank3) begin
      f_sign[0] = 3'b110;
      f_sign[1] = 3'b110;
      f_n[0]    = 1'b0;
      f_n[1]    = 1'b1;
    end else begin
      f_sign[0] = f_step[0] ? 3'b011 : 3'b000;
      f_sign[1] = f_step[0] ? 3'b110 : 3'b101;
      f_n[0]    = f_step[1];
      f_n[1]    = f_step[1];
    end
  end

  // Sign bits: 2 U, 1 V, 0 W, set for minus. A minus enters as the
  // complement, and its two ones come with the constant.
  function automatic logic signed [29:0] form(input logic signed [25:0] t, input logic signed [25:0] uu,
                                             input logic signed [25:0] vv, input logic signed [25:0] ww,
                                             input logic [2:0] minus);
    logic [29:0] r0;
    logic [29:0] r1;
    logic [29:0] r2;
    logic [29:0] r3;
    logic [29:0] k;
    logic [29:0] s1;
    logic [29:0] c1;
    logic [29:0] s2;
    logic [29:0] c2;
    logic [29:0] s3;
    logic [29:0] c3;
    r0 = 30'(t);
    r1 = (30'(uu) ^ {30{minus[2]}}) << 1;
    r2 = (30'(vv) ^ {30{minus[1]}}) << 1;
    r3 = (30'(ww) ^ {30{minus[0]}}) << 1;
    k  = (30'(minus[2]) + 30'(minus[1]) + 30'(minus[0])) << 1;
    s1 = r0 ^ r1 ^ r2;
    c1 = ((r0 & r1) | (r0 & r2) | (r1 & r2)) << 1;
    s2 = s1 ^ c1 ^ r3;
    c2 = ((s1 & c1) | (s1 & r3) | (c1 & r3)) << 1;
    s3 = s2 ^ c2 ^ k;
    c3 = ((s2 & c2) | (s2 & k) | (c2 & k)) << 1;
    form = s3 + c3;
  endfunction

  logic signed [29:0] q [2];

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      q[f] <= form(f_rank3 ? trace3 : trace4, u, v[f_n[f]], w[f_n[f]], f_sign[f]);
    end
  end

  // ==================================================================
  // Logarithms
  // ==================================================================

  logic signed [49:0] log_in0;
  logic signed [29:0] log_in1;
  logic [18:0]        l [2];

  always_comb begin
    log_in0 = at(live, ep, 26) ? det4 : 50'(q[0]);
    if (at(live, ep, 22)) begin
      log_in1 = 30'(n3_scaled);
    end else if (at(live, ep, 23)) begin
      log_in1 = 30'(n4_scaled);
    end else begin
      log_in1 = q[1];
    end
  end

  pmi_log2 #(
    .W (50)
  ) u_log0 (
    .clk (clk),
    .x   (log_in0),
    .l   (l[0])
  );

  pmi_log2 #(
    .W (30)
  ) u_log1 (
    .clk (clk),
    .x   (log_in1),
    .l   (l[1])
  );

  // Rank-4 term L(det4) + 4096 (2 - e_adj4) - L(n4') and rank-3 term
  // 4096 (10 + e_adj3) - L(n3'), with the logs of n' taken at t 25, 26

  logic [16:0]        ln3;
  logic [16:0]        ln4;
  logic signed [21:0] ld4;
  logic signed [21:0] k3;

  always_ff @(posedge clk) begin
    if (at(live, ep, 25)) begin
      ln3 <= 17'(l[1]);
    end
    if (at(live, ep, 26)) begin
      ln4 <= 17'(l[1]);
    end
    if (at(live, ep, 29)) begin
      ld4 <= 22'(l[0]) + 22'sd8192 - 22'({e_adj4, 12'd0}) - 22'(ln4);
    end
    if (at(live, ep, 30)) begin
      k3 <= 22'({6'(e_adj3) + 6'd10, 12'd0}) - 22'(ln3);
    end
  end

  function automatic logic [15:0] clamp_q(input logic signed [21:0] x);
    clamp_q = x < 0 ? 16'd0 : (x > 22'sd65535 ? 16'hFFFF : x[15:0]);
  endfunction

  // ==================================================================
  // Rank-4 capacities and best i2
  // ==================================================================
  // The logs of p are ready at t 31..34 (p 0), 35..38 (p 2), 39..42
  // (p 1) and 45..48 (p 3): two layers of n = 0, two more, then n = 1.

  logic       c4_go;
  logic [1:0] c4_step;
  logic [1:0] c4_p;

  always_comb begin
    c4_go   = 1'b1;
    c4_p    = 2'd0;
    c4_step = 2'(ep - 5'd7);
    if (at(live, ep, 31) || at(live, ep, 32) || at(live, ep, 33) || at(live, ep, 34)) begin
      c4_p = 2'd0;
    end else if (at(live, ep, 35) || at(live, ep, 36) || at(live, ep, 37) || at(live, ep, 38)) begin
      c4_p = 2'd2;
    end else if (at(live, ep, 39) || at(live, ep, 40) || at(live, ep, 41) || at(live, ep, 42)) begin
      c4_p = 2'd1;
    end else if (at(live, ep, 45) || at(live, ep, 46) || at(live, ep, 47) || at(live, ep, 48)) begin
      c4_p    = 2'd3;
      c4_step = 2'(ep - 5'd21);
    end else begin
      c4_go = 1'b0;
    end
  end

  logic [15:0] cap4 [2];
  logic [16:0] pair4;
  logic [17:0] total4;
  logic [15:0] first4 [2];
  logic [17:0] hold4;
  logic [15:0] hold_cap4 [4];
  logic        pick4;

  assign cap4[0] = clamp_q(ld4 - 22'(l[0]));
  assign cap4[1] = clamp_q(ld4 - 22'(l[1]));
  assign total4  = 18'(pair4) + 18'(cap4[0]) + 18'(cap4[1]);
  assign pick4   = total4 > hold4;

  always_ff @(posedge clk) begin
    if (c4_go && !c4_step[0]) begin
      pair4  <= 17'(cap4[0]) + 17'(cap4[1]);
      first4 <= cap4;
    end
    if (c4_go && c4_step == 2'd1) begin
      hold4     <= total4;
      hold_cap4 <= '{first4[0], first4[1], cap4[0], cap4[1]};
    end
    if (c4_go && c4_step == 2'd3) begin
      hyp_total[4 + c4_p] <= pick4 ? total4 : hold4;
    end
  end

  // ==================================================================
  // Rank 3
  // ==================================================================

  logic [17:0] hyp3 [4];
  logic        win3_done;
  logic        win3_i2;
  logic [15:0] win3_cap [3];

  pmi_capacity_det2 u_det2 (
    .clk       (clk),
    .ep        (ep),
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
      hyp_total[p] = hyp3[p];
    end
  end

  // ==================================================================
  // Winner in the re-evaluation
  // ==================================================================

  logic win4_now;
  logic win4_done;

  assign win4_now = c4_go & (c4_step == 2'd3) & (4'd9 + 4'(c4_p) == win_hyp);

  always_ff @(posedge clk) begin
    win4_done <= win4_now & reeval;
    if (win4_now) begin
      win_i2 <= pick4;
      for (int k = 0; k < 4; k++) begin
        win_cap[k] <= pick4 ? (k < 2 ? first4[k] : cap4[k - 2]) : hold_cap4[k];
      end
    end
    if (win3_done) begin
      win_i2 <= win3_i2;
      for (int k = 0; k < 3; k++) begin
        win_cap[k] <= win3_cap[k];
      end
      win_cap[3] <= 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    win_done <= win4_done | win3_done;
  end

endmodule
