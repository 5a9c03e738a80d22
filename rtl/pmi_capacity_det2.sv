// ======================================================================
// pmi_capacity_det2.sv : rank-3 minors, their logs and capacities
// ======================================================================

module pmi_capacity_det2 (
  input  logic            clk,
  input  logic            gclk,
  input  logic            unit_enable,
  input  logic            scan_en,
  input  logic            rst_n_unit,
  input  logic [4:0]      ep,
  input  logic [4:0]      ep_next,
  input  logic [2:0]      live,
  input  logic [223:0]    m3_copy,
  input  logic [8*19-1:0] rot,
  input  logic [21:0]     lq0,
  input  logic [21:0]     lq1,
  input  logic            reeval,
  input  logic [3:0]      win_hyp,
  output logic [4*18-1:0] hyp_total,
  output logic            win_done,
  output logic            win_i2,
  output logic [3*16-1:0] win_cap
);

  // Times t as in the forms. Items j = 0..7 are (p, n) = (0,0) (0,1)
  // (2,0) (2,1) (1,0) (1,1) (3,0) (3,1), and minor i = 3j + k is det2_k
  // of item j:
  //   rotated entries of item j    t 26 + 3j
  //   x values of minor i          t 27 + i (carry-save), t 28 + i
  //   products, det2, log input    t 29 + i .. t 31 + i, log at t 34 + i
  //   logs of item j read          t 45 46 47 48 53 54 55 57
  //   capacities, best i2          the three cycles after
  // L(q_3) + k3 of each p comes from the forms, n = 0 on lq0 and n = 1
  // on lq1, at t 44 (p 0), 45 (p 2), 52 (p 1) and 53 (p 3). A log waits
  // in the delay line until its item is read: up to 11 cycles. rot
  // holds RNE(16 (re -+ im) 46,341, 16) of m01, m03, m12, m23. Registers
  // with a load condition have a clock gate of their own.

  function automatic logic at(input logic [2:0] lv, input logic [4:0] e, input int t);
    at = lv[t / 24] & (e == 5'(t % 24));
  endfunction

  function automatic logic load(input logic unit_en, input logic rst_n, input logic cond);
    load = unit_en & (cond | ~rst_n);
  endfunction

  // ==================================================================
  // Entries of 16 M3'
  // ==================================================================

  logic signed [13:0] d [4];
  logic signed [17:0] g_re [6];
  logic signed [17:0] g_im [6];
  logic signed [18:0] rr [4];
  logic signed [18:0] rs [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      d[i] = m3_copy[14*i +: 14];
    end
    for (int k = 0; k < 6; k++) begin
      g_re[k] = 18'($signed(m3_copy[56 + 28*k +: 14])) <<< 4;
      g_im[k] = 18'($signed(m3_copy[70 + 28*k +: 14])) <<< 4;
    end
    for (int k = 0; k < 4; k++) begin
      rr[k] = rot[38*k +: 19];
      rs[k] = rot[38*k + 19 +: 19];
    end
  end

  // Diagonal sums, 16 times smaller than their use

  logic signed [15:0] dsum [4];
  logic               dsum_clk;

  pmi_clock_gate u_cg_dsum (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, at(live, ep, 26))),
    .scan_en (scan_en),
    .gclk    (dsum_clk)
  );

  always_ff @(posedge dsum_clk) begin
    dsum[0] <= 16'(d[0]) + 16'(d[1]) + 16'(d[2]) + 16'(d[3]);
    dsum[1] <= 16'(d[0]) - 16'(d[1]) + 16'(d[2]) - 16'(d[3]);
    dsum[2] <= 16'(d[0]) + 16'(d[1]) - 16'(d[2]) - 16'(d[3]);
    dsum[3] <= 16'(d[0]) - 16'(d[1]) - 16'(d[2]) + 16'(d[3]);
  end

  // ==================================================================
  // Rotated entries of an item
  // ==================================================================
  // P01 = rot(g01, p), P02 = phase(g02, n), P03 = phase(rot(g03, p), n),
  // P12 = phase(rotc(g12, p), n), P13 = phase(g13, n), P23 = rot(g23, p).

  logic       a_go;
  logic [3:0] a_p;
  logic       a_n;

  // Item j at ep 2 + 3j of the next interval, p = 0 2 1 3 for j / 2
  always_ff @(posedge gclk) begin
    logic [2:0] item;
    item = 3'((ep_next - 5'd2) / 5'd3);
    a_go <= (ep_next >= 5'd2) & ((ep_next - 5'd2) % 5'd3 == 5'd0);
    a_n  <= item[0];
    for (int p = 0; p < 4; p++) begin
      a_p[p] <= {item[1], item[2]} == 2'(p);
    end
  end

  function automatic logic signed [37:0] pack(input logic signed [18:0] re, input logic signed [18:0] im);
    pack = {re, im};
  endfunction

  // rot(z, p) of an entry with rounded terms r and s, and its conjugate
  // form rotc; p is one-hot
  function automatic logic signed [37:0] rotate(input logic signed [17:0] re, input logic signed [17:0] im,
                                               input logic signed [18:0] r, input logic signed [18:0] s,
                                               input logic [3:0] p);
    logic signed [18:0] x;
    logic signed [18:0] y;
    x = ({19{p[0]}} & 19'(re)) | ({19{p[1]}} & r) | ({19{p[2]}} & -19'(im)) | ({19{p[3]}} & -s);
    y = ({19{p[0]}} & 19'(im)) | ({19{p[1]}} & s) | ({19{p[2]}} & 19'(re)) | ({19{p[3]}} & r);
    rotate = pack(x, y);
  endfunction

  function automatic logic signed [37:0] rotate_conj(input logic signed [17:0] re, input logic signed [17:0] im,
                                                    input logic signed [18:0] r, input logic signed [18:0] s,
                                                    input logic [3:0] p);
    logic signed [18:0] x;
    logic signed [18:0] y;
    x = ({19{p[0]}} & 19'(re)) | ({19{p[1]}} & s) | ({19{p[2]}} & 19'(im)) | ({19{p[3]}} & -r);
    y = ({19{p[0]}} & 19'(im)) | ({19{p[1]}} & -r) | ({19{p[2]}} & -19'(re)) | ({19{p[3]}} & -s);
    rotate_conj = pack(x, y);
  endfunction

  function automatic logic signed [37:0] phase(input logic signed [37:0] z, input logic n);
    phase = n ? pack(-z[18:0], z[37:19]) : z;
  endfunction

  logic signed [18:0] pr [6];
  logic signed [18:0] pi [6];
  logic               item_clk;

  pmi_clock_gate u_cg_item (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, a_go & live[1])),
    .scan_en (scan_en),
    .gclk    (item_clk)
  );

  always_ff @(posedge item_clk) begin
    {pr[0], pi[0]} <= rotate(g_re[0], g_im[0], rr[0], rs[0], a_p);
    {pr[1], pi[1]} <= phase(pack(19'(g_re[1]), 19'(g_im[1])), a_n);
    {pr[2], pi[2]} <= phase(rotate(g_re[2], g_im[2], rr[1], rs[1], a_p), a_n);
    {pr[3], pi[3]} <= phase(rotate_conj(g_re[3], g_im[3], rr[2], rs[2], a_p), a_n);
    {pr[4], pi[4]} <= phase(pack(19'(g_re[4]), 19'(g_im[4])), a_n);
    {pr[5], pi[5]} <= rotate(g_re[5], g_im[5], rr[3], rs[3], a_p);
  end

  // ==================================================================
  // x values of a minor
  // ==================================================================
  // det2_k = x_ii x_jj - |x_ij|^2 for (i, j) = (1, 2), (0, 2), (0, 1).
  //   x00 = T + 2 (p0 + p1 + p2 + p3 + p4 + p5)
  //   x11 = T + 2 (p1 + p4 - p0 - p2 - p3 - p5)
  //   x22 = T + 2 (p0 + p5 - p1 - p2 - p3 - p4)
  //   x12 = A12 + 2 (p3 - p2) + j 2 (q0 + q4 - q1 - q5)
  //   x02 = A02 + 2 (p0 - p5) - j 2 (q1 + q2 + q3 + q4)
  //   x01 = A01 + 2 (p1 - p4) + j 2 (q3 - q0 - q2 - q5)
  // with p = Re P and q = Im P; the sign of an imaginary part is free.

  logic [2:0] b_k;

  // Minor k = i mod 3 at ep 3 + i (i < 21) and ep i - 21
  always_ff @(posedge gclk) begin
    logic [4:0] i;
    i = (ep_next >= 5'd3) ? 5'(ep_next - 5'd3) : 5'(ep_next + 5'd21);
    for (int k = 0; k < 3; k++) begin
      b_k[k] <= i % 5'd3 == 5'(k);
    end
  end

  // Sum of a base and eight terms in carry-save form, each term
  // complemented where its minus bit is set; the ones of the complements
  // come with the constant.
  function automatic logic [43:0] sum8(input logic signed [21:0] base, input logic signed [21:0] t [8],
                                             input logic [7:0] minus);
    logic [21:0] row [10];
    logic [21:0] s1;
    logic [21:0] c1;
    logic [21:0] s2;
    logic [21:0] c2;
    logic [21:0] s3;
    logic [21:0] c3;
    logic [21:0] s4;
    logic [21:0] c4;
    logic [21:0] s5;
    logic [21:0] c5;
    logic [21:0] s6;
    logic [21:0] c6;
    logic [21:0] s7;
    logic [21:0] c7;
    logic [21:0] s8;
    logic [21:0] c8;
    logic [3:0]  ones;
    ones = '0;
    for (int m = 0; m < 8; m++) begin
      row[m] = t[m] ^ {22{minus[m]}};
      ones   = ones + 4'(minus[m]);
    end
    row[8] = base;
    row[9] = 22'(ones);
    s1 = row[0] ^ row[1] ^ row[2];
    c1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    s2 = row[3] ^ row[4] ^ row[5];
    c2 = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    s3 = row[6] ^ row[7] ^ row[8];
    c3 = ((row[6] & row[7]) | (row[6] & row[8]) | (row[7] & row[8])) << 1;
    s4 = s1 ^ c1 ^ s2;
    c4 = ((s1 & c1) | (s1 & s2) | (c1 & s2)) << 1;
    s5 = c2 ^ s3 ^ c3;
    c5 = ((c2 & s3) | (c2 & c3) | (s3 & c3)) << 1;
    s6 = s4 ^ c4 ^ s5;
    c6 = ((s4 & c4) | (s4 & s5) | (c4 & s5)) << 1;
    s7 = s6 ^ c6 ^ c5;
    c7 = ((s6 & c6) | (s6 & c5) | (c6 & c5)) << 1;
    s8 = s7 ^ c7 ^ row[9];
    c8 = ((s7 & c7) | (s7 & row[9]) | (c7 & row[9])) << 1;
    sum8 = {c8, s8};
  endfunction

  // Minus bits of the six real parts, doubled, in x_ii for each k
  localparam logic [7:0] XA_MINUS [3] = '{8'b00101101, 8'b00000000, 8'b00000000};
  localparam logic [7:0] XB_MINUS [3] = '{8'b00011110, 8'b00011110, 8'b00101101};

  logic [43:0]        x_pair [4];
  logic signed [21:0] xa;
  logic signed [21:0] xb;
  logic signed [21:0] xr;
  logic signed [21:0] xi;

  always_ff @(posedge gclk) begin
    logic signed [21:0] p2 [8];
    logic signed [21:0] tr [8];
    logic signed [21:0] ti [8];
    logic [7:0]         ma;
    logic [7:0]         mb;
    logic [7:0]         mi;
    logic signed [21:0] ar;
    for (int m = 0; m < 6; m++) begin
      p2[m] = 22'(pr[m]) <<< 1;
    end
    p2[6] = '0;
    p2[7] = '0;
    ma = '0;
    mb = '0;
    for (int k = 0; k < 3; k++) begin
      if (b_k[k]) begin
        ma = ma | XA_MINUS[k];
        mb = mb | XB_MINUS[k];
      end
    end
    for (int m = 0; m < 8; m++) begin
      tr[m] = '0;
      ti[m] = '0;
    end
    if (b_k[0]) begin
      // x12 = A12 + 2 (p3 - p2) + j 2 (q0 + q4 - q1 - q5)
      ar    = 22'(dsum[3]) <<< 4;
      tr[0] = p2[3];
      tr[1] = p2[2];
      ti[0] = 22'(pi[0]) <<< 1;
      ti[1] = 22'(pi[4]) <<< 1;
      ti[2] = 22'(pi[1]) <<< 1;
      ti[3] = 22'(pi[5]) <<< 1;
      mi    = 8'b00001100;
    end else if (b_k[1]) begin
      // x02 = A02 + 2 (p0 - p5) - j 2 (q1 + q2 + q3 + q4)
      ar    = 22'(dsum[2]) <<< 4;
      tr[0] = p2[0];
      tr[1] = p2[5];
      ti[0] = 22'(pi[1]) <<< 1;
      ti[1] = 22'(pi[2]) <<< 1;
      ti[2] = 22'(pi[3]) <<< 1;
      ti[3] = 22'(pi[4]) <<< 1;
      mi    = 8'b00000000;
    end else begin
      // x01 = A01 + 2 (p1 - p4) + j 2 (q3 - q0 - q2 - q5)
      ar    = 22'(dsum[1]) <<< 4;
      tr[0] = p2[1];
      tr[1] = p2[4];
      ti[0] = 22'(pi[3]) <<< 1;
      ti[1] = 22'(pi[0]) <<< 1;
      ti[2] = 22'(pi[2]) <<< 1;
      ti[3] = 22'(pi[5]) <<< 1;
      mi    = 8'b00001110;
    end
    x_pair[0] <= sum8(22'(dsum[0]) <<< 4, p2, ma);
    x_pair[1] <= sum8(22'(dsum[0]) <<< 4, p2, mb);
    x_pair[2] <= sum8(ar, tr, 8'b00000010);
    x_pair[3] <= sum8('0, ti, mi);
  end

  always_ff @(posedge gclk) begin
    xa <= x_pair[0][21:0] + x_pair[0][43:22];
    xb <= x_pair[1][21:0] + x_pair[1][43:22];
    xr <= x_pair[2][21:0] + x_pair[2][43:22];
    xi <= x_pair[3][21:0] + x_pair[3][43:22];
  end

  // ==================================================================
  // det2 and its logarithm
  // ==================================================================

  logic [4*44-1:0] rows;
  logic [4*44-1:0] rows_q;
  logic [43:0]     det2;
  logic [18:0]     l;

  logic [3*33-1:0] x_dig;

  pmi_capacity_digits #(
    .A_W (22)
  ) u_dig_a (
    .a   (xa),
    .neg (1'b0),
    .d   (x_dig[32:0])
  );

  pmi_capacity_digits #(
    .A_W (22)
  ) u_dig_r (
    .a   (xr),
    .neg (1'b1),
    .d   (x_dig[65:33])
  );

  pmi_capacity_digits #(
    .A_W (22)
  ) u_dig_i (
    .a   (xi),
    .neg (1'b1),
    .d   (x_dig[98:66])
  );

  pmi_capacity_booth #(
    .N   (3),
    .A_W (22),
    .B_W (22),
    .E   (0),
    .W   (44),
    .R   (4)
  ) u_products (
    .d     (x_dig),
    .b     ({xi, xr, xb}),
    .extra ('0),
    .rows  (rows)
  );

  function automatic logic [43:0] add4(input logic [4*44-1:0] r);
    logic [43:0] s1;
    logic [43:0] c1;
    logic [43:0] s2;
    logic [43:0] c2;
    s1 = r[43:0] ^ r[87:44] ^ r[131:88];
    c1 = ((r[43:0] & r[87:44]) | (r[43:0] & r[131:88]) | (r[87:44] & r[131:88])) << 1;
    s2 = s1 ^ c1 ^ r[175:132];
    c2 = ((s1 & c1) | (s1 & r[175:132]) | (c1 & r[175:132])) << 1;
    add4 = s2 + c2;
  endfunction

  always_ff @(posedge gclk) begin
    rows_q <= rows;
    det2   <= add4(rows_q);
  end

  pmi_log2 #(
    .W (44)
  ) u_log (
    .clk (gclk),
    .x   (det2),
    .l   (l)
  );

  // ==================================================================
  // Delay line and capacities
  // ==================================================================

  localparam int DEPTH = 11;

  logic [17:0] line [DEPTH];

  always_ff @(posedge gclk) begin
    line[0] <= 18'(l);
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  // The log of minor i is readable at t 34 + i as l, then in line[d - 1]
  // at t 34 + i + d. Capacity slot j reads its item's three logs at the
  // depths TAPS[b] - k of its base b.

  localparam int CAP_T [8] = '{45, 46, 47, 48, 53, 54, 55, 57};

  function automatic logic [17:0] tap(input logic [18:0] now, input logic [17:0] ln [DEPTH], input int depth);
    tap = (depth == 0) ? 18'(now) : ln[depth - 1];
  endfunction

  logic [21:0] lq_pair [2][2];

  for (genvar a = 0; a < 2; a++) begin : g_pair
    logic pair_clk;

    pmi_clock_gate u_cg (
      .clk     (clk),
      .enable  (load(unit_enable, rst_n_unit, at(live, ep, 44 + a) | at(live, ep, 52 + a))),
      .scan_en (scan_en),
      .gclk    (pair_clk)
    );

    logic [21:0] value0;
    logic [21:0] value1;

    always_ff @(posedge pair_clk) begin
      value0 <= lq0;
      value1 <= lq1;
    end

    assign lq_pair[a][0] = value0;
    assign lq_pair[a][1] = value1;
  end

  function automatic logic [15:0] clamp_q(input logic signed [21:0] v);
    clamp_q = v[21] ? 16'd0 : (|v[20:16] ? 16'hFFFF : v[15:0]);
  endfunction

  // Stage 1 takes L(q_3) less each of the three logs of the item read,
  // stage 2 forms the capacities and their total, and the hypothesis
  // stage below keeps the best i2.

  logic [7:0]  c_item;
  logic [5:0]  c_base;

  // Decoded in cycle t - 1, so the age is the one of t - 1
  always_ff @(posedge gclk) begin
    for (int j = 0; j < 8; j++) begin
      c_item[j] <= (ep_next == 5'(CAP_T[j] % 24)) & live[(CAP_T[j] - 1) / 24];
    end
  end

  always_comb begin
    c_base[0] = c_item[0];
    c_base[1] = c_item[1];
    c_base[2] = c_item[2] | c_item[4];
    c_base[3] = c_item[3] | c_item[5];
    c_base[4] = c_item[6];
    c_base[5] = c_item[7];
  end

  localparam int TAPS [6] = '{11, 9, 7, 5, 3, 2};

  logic [21:0] lq_item;
  logic [21:0] s1_diff [3];
  logic [3:0]  s1_p;
  logic        s1_n;
  logic        s1_go;

  assign lq_item = (c_item[2] | c_item[3] | c_item[6] | c_item[7])
                   ? ((c_item[2] | c_item[6]) ? lq_pair[1][0] : lq_pair[1][1])
                   : ((c_item[0] | c_item[4]) ? lq_pair[0][0] : lq_pair[0][1]);

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 3; k++) begin
      logic [17:0] v;
      v = '0;
      for (int b = 0; b < 6; b++) begin
        if (c_base[b]) begin
          v = v | tap(l, line, TAPS[b] - k);
        end
      end
      s1_diff[k] <= lq_item - 22'(v);
    end
    s1_p  <= {c_item[6] | c_item[7], c_item[2] | c_item[3], c_item[4] | c_item[5], c_item[0] | c_item[1]};
    s1_n  <= c_item[1] | c_item[3] | c_item[5] | c_item[7];
    s1_go <= |c_item;
  end

  logic [15:0] cap [3];
  logic [15:0] s2_cap [3];
  logic [17:0] s2_total;
  logic [3:0]  s2_p;
  logic        s2_n;
  logic        s2_go;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      cap[k] = clamp_q(s1_diff[k]);
    end
  end

  always_ff @(posedge gclk) begin
    s2_cap   <= cap;
    s2_total <= 18'(cap[0]) + 18'(cap[1]) + 18'(cap[2]);
    s2_p     <= s1_p;
    s2_n     <= s1_n;
    s2_go    <= s1_go;
  end

  // ==================================================================
  // Best i2 per hypothesis
  // ==================================================================

  logic [17:0] hold;
  logic [15:0] hold_cap [3];
  logic        hold_clk;

  pmi_clock_gate u_cg_hold (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, s2_go & ~s2_n)),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold     <= s2_total;
    hold_cap <= s2_cap;
  end

  // The total of n = 1 is compared with the held n = 0

  logic       pick;
  logic       hyp_go;
  logic [3:0] s2_hyp;
  logic       win_now;
  logic       win_clk;

  assign pick   = s2_total > hold;
  assign hyp_go = s2_go & s2_n;

  for (genvar p = 0; p < 4; p++) begin : g_hyp
    logic        hyp_clk;
    logic [17:0] value;

    pmi_clock_gate u_cg (
      .clk     (clk),
      .enable  (load(unit_enable, rst_n_unit, hyp_go & s2_p[p])),
      .scan_en (scan_en),
      .gclk    (hyp_clk)
    );

    always_ff @(posedge hyp_clk) begin
      value <= pick ? s2_total : hold;
    end

    assign hyp_total[18*p +: 18] = value;
  end

  always_comb begin
    s2_hyp = 4'd5;
    for (int p = 0; p < 4; p++) begin
      if (s2_p[p]) begin
        s2_hyp = 4'd5 + 4'(p);
      end
    end
  end

  assign win_now = hyp_go & (s2_hyp == win_hyp);

  pmi_clock_gate u_cg_win (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, win_now)),
    .scan_en (scan_en),
    .gclk    (win_clk)
  );

  always_ff @(posedge win_clk) begin
    win_i2 <= pick;
    for (int k = 0; k < 3; k++) begin
      win_cap[16*k +: 16] <= pick ? s2_cap[k] : hold_cap[k];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      win_done <= 1'b0;
    end else begin
      win_done <= win_now & reeval;
    end
  end

endmodule
