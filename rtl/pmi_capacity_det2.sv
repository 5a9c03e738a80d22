// ======================================================================
// pmi_capacity_det2.sv : rank-3 minors, their logs and capacities
// ======================================================================

module pmi_capacity_det2 (
  input  logic            clk,
  input  logic [4:0]      ep,
  input  logic [2:0]      live,
  input  logic [223:0]    m3_copy,
  input  logic [8*19-1:0] rot,
  input  logic [21:0]     lq0,
  input  logic [21:0]     lq1,
  input  logic            reeval,
  input  logic [3:0]      win_hyp,
  output logic [17:0]     hyp_total [4],
  output logic            win_done,
  output logic            win_i2,
  output logic [15:0]     win_cap [3]
);

  // Times t as in the forms. Items j = 0..7 are (p, n) = (0,0) (0,1)
  // (2,0) (2,1) (1,0) (1,1) (3,0) (3,1), and minor i = 3j + k is det2_k
  // of item j:
  //   rotated entries of item j    t 26 + 3j
  //   x values of minor i          t 27 + i
  //   products, det2, log input    t 28 + i .. t 30 + i, log at t 33 + i
  //   capacities of item j         t 44 45 46 47 52 53 54 56
  // L(q_3) + k3 of each p comes from the forms, n = 0 on lq0 and n = 1
  // on lq1, at t 43 (p 0), 44 (p 2), 51 (p 1) and 52 (p 3). A log waits
  // in the delay line until its item's capacities: up to 11 cycles.
  // rot holds RNE(16 (re -+ im) 46,341, 16) of m01, m03, m12, m23.

  function automatic logic at(input logic [2:0] lv, input logic [4:0] e, input int t);
    at = lv[t / 24] & (e == 5'(t % 24));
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

  always_ff @(posedge clk) begin
    if (at(live, ep, 26)) begin
      dsum[0] <= 16'(d[0]) + 16'(d[1]) + 16'(d[2]) + 16'(d[3]);
      dsum[1] <= 16'(d[0]) - 16'(d[1]) + 16'(d[2]) - 16'(d[3]);
      dsum[2] <= 16'(d[0]) + 16'(d[1]) - 16'(d[2]) - 16'(d[3]);
      dsum[3] <= 16'(d[0]) - 16'(d[1]) - 16'(d[2]) + 16'(d[3]);
    end
  end

  // ==================================================================
  // Rotated entries of an item
  // ==================================================================
  // P01 = rot(g01, p), P02 = phase(g02, n), P03 = phase(rot(g03, p), n),
  // P12 = phase(rotc(g12, p), n), P13 = phase(g13, n), P23 = rot(g23, p).

  logic [2:0] a_item;
  logic [1:0] a_p;
  logic       a_n;
  logic       a_go;

  assign a_go   = live[1] & (ep >= 5'd2) & ((ep - 5'd2) % 5'd3 == 5'd0);
  assign a_item = 3'((ep - 5'd2) / 5'd3);
  assign a_p    = {a_item[1], a_item[2]};
  assign a_n    = a_item[0];

  function automatic logic signed [37:0] pack(input logic signed [18:0] re, input logic signed [18:0] im);
    pack = {re, im};
  endfunction

  // rot(z, p) of an entry with rounded terms r and s
  function automatic logic signed [37:0] rotate(input logic signed [17:0] re, input logic signed [17:0] im,
                                               input logic signed [18:0] r, input logic signed [18:0] s,
                                               input logic [1:0] p);
    case (p)
      2'd0    : rotate = pack(19'(re), 19'(im));
      2'd1    : rotate = pack(r, s);
      2'd2    : rotate = pack(-19'(im), 19'(re));
      default : rotate = pack(-s, r);
    endcase
  endfunction

  function automatic logic signed [37:0] rotate_conj(input logic signed [17:0] re, input logic signed [17:0] im,
                                                    input logic signed [18:0] r, input logic signed [18:0] s,
                                                    input logic [1:0] p);
    case (p)
      2'd0    : rotate_conj = pack(19'(re), 19'(im));
      2'd1    : rotate_conj = pack(s, -r);
      2'd2    : rotate_conj = pack(19'(im), -19'(re));
      default : rotate_conj = pack(-r, -s);
    endcase
  endfunction

  function automatic logic signed [37:0] phase(input logic signed [37:0] z, input logic n);
    phase = n ? pack(-z[18:0], z[37:19]) : z;
  endfunction

  logic signed [18:0] pr [6];
  logic signed [18:0] pi [6];

  always_ff @(posedge clk) begin
    if (a_go) begin
      {pr[0], pi[0]} <= rotate(g_re[0], g_im[0], rr[0], rs[0], a_p);
      {pr[1], pi[1]} <= phase(pack(19'(g_re[1]), 19'(g_im[1])), a_n);
      {pr[2], pi[2]} <= phase(rotate(g_re[2], g_im[2], rr[1], rs[1], a_p), a_n);
      {pr[3], pi[3]} <= phase(rotate_conj(g_re[3], g_im[3], rr[2], rs[2], a_p), a_n);
      {pr[4], pi[4]} <= phase(pack(19'(g_re[4]), 19'(g_im[4])), a_n);
      {pr[5], pi[5]} <= rotate(g_re[5], g_im[5], rr[3], rs[3], a_p);
    end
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

  logic [4:0] b_i;
  logic [1:0] b_k;

  assign b_i = (ep >= 5'd3) ? 5'(ep - 5'd3) : 5'(ep + 5'd21);
  assign b_k = 2'(b_i % 5'd3);

  function automatic logic signed [21:0] diag(input logic signed [15:0] t, input logic signed [18:0] p [6],
                                            input logic [5:0] minus);
    logic signed [21:0] s;
    s = 22'(t) <<< 3;
    for (int m = 0; m < 6; m++) begin
      s = minus[m] ? s - 22'(p[m]) : s + 22'(p[m]);
    end
    diag = s <<< 1;
  endfunction

  localparam logic [5:0] X00 = 6'b000000;
  localparam logic [5:0] X11 = 6'b101101;
  localparam logic [5:0] X22 = 6'b011110;

  logic signed [21:0] xa;
  logic signed [21:0] xb;
  logic signed [21:0] xr;
  logic signed [21:0] xi;

  always_ff @(posedge clk) begin
    case (b_k)
      2'd0 : begin
        xa <= diag(dsum[0], pr, X11);
        xb <= diag(dsum[0], pr, X22);
        xr <= (22'(dsum[3]) <<< 4) + ((22'(pr[3]) - 22'(pr[2])) <<< 1);
        xi <= (22'(pi[0]) + 22'(pi[4]) - 22'(pi[1]) - 22'(pi[5])) <<< 1;
      end
      2'd1 : begin
        xa <= diag(dsum[0], pr, X00);
        xb <= diag(dsum[0], pr, X22);
        xr <= (22'(dsum[2]) <<< 4) + ((22'(pr[0]) - 22'(pr[5])) <<< 1);
        xi <= (22'(pi[1]) + 22'(pi[2]) + 22'(pi[3]) + 22'(pi[4])) <<< 1;
      end
      default : begin
        xa <= diag(dsum[0], pr, X00);
        xb <= diag(dsum[0], pr, X11);
        xr <= (22'(dsum[1]) <<< 4) + ((22'(pr[1]) - 22'(pr[4])) <<< 1);
        xi <= (22'(pi[3]) - 22'(pi[0]) - 22'(pi[2]) - 22'(pi[5])) <<< 1;
      end
    endcase
  end

  // ==================================================================
  // det2 and its logarithm
  // ==================================================================

  logic [4*44-1:0] rows;
  logic [4*44-1:0] rows_q;
  logic [43:0]     det2;
  logic [18:0]     l;

  pmi_capacity_booth #(
    .N   (3),
    .A_W (22),
    .B_W (22),
    .E   (0),
    .W   (44),
    .R   (4)
  ) u_products (
    .a     ({xi, xr, xa}),
    .b     ({xi, xr, xb}),
    .neg   (3'b110),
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

  always_ff @(posedge clk) begin
    rows_q <= rows;
    det2   <= add4(rows_q);
  end

  pmi_log2 #(
    .W (44)
  ) u_log (
    .clk (clk),
    .x   (det2),
    .l   (l)
  );

  // ==================================================================
  // Delay line and capacities
  // ==================================================================

  localparam int DEPTH = 12;

  logic [17:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= 18'(l);
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  // The log of minor i is readable at t 33 + i as l, then in line[d - 1]
  // at t 33 + i + d. Capacity slot j reads its item's three logs at the
  // depths BASE[j] - k.

  localparam int CAP_T [8] = '{44, 45, 46, 47, 52, 53, 54, 56};
  localparam int BASE [8]  = '{11, 9, 7, 5, 7, 5, 3, 2};

  logic [21:0] lq_pair [2][2];

  always_ff @(posedge clk) begin
    if (at(live, ep, 43) || at(live, ep, 51)) begin
      lq_pair[0][0] <= lq0;
      lq_pair[0][1] <= lq1;
    end
    if (at(live, ep, 44) || at(live, ep, 52)) begin
      lq_pair[1][0] <= lq0;
      lq_pair[1][1] <= lq1;
    end
  end

  function automatic logic [17:0] tap(input logic [18:0] now, input logic [17:0] ln [DEPTH], input int depth);
    tap = (depth == 0) ? 18'(now) : ln[depth - 1];
  endfunction

  function automatic logic [15:0] clamp_q(input logic signed [21:0] v);
    clamp_q = v < 0 ? 16'd0 : (v > 22'sd65535 ? 16'hFFFF : v[15:0]);
  endfunction

  logic        c_go;
  logic [2:0]  c_j;
  logic [17:0] c_log [3];
  logic [21:0] c_lq;
  logic [15:0] cap [3];
  logic [17:0] total;

  always_comb begin
    c_go     = 1'b0;
    c_j      = 3'd0;
    c_log[0] = '0;
    c_log[1] = '0;
    c_log[2] = '0;
    for (int j = 0; j < 8; j++) begin
      if (at(live, ep, CAP_T[j])) begin
        c_go = 1'b1;
        c_j  = 3'(j);
        for (int k = 0; k < 3; k++) begin
          c_log[k] = tap(l, line, BASE[j] - k);
        end
      end
    end
    c_lq = lq_pair[c_j[1]][c_j[0]];
    for (int k = 0; k < 3; k++) begin
      cap[k] = clamp_q(c_lq - 22'(c_log[k]));
    end
    total = 18'(cap[0]) + 18'(cap[1]) + 18'(cap[2]);
  end

  // ==================================================================
  // Best i2 per hypothesis
  // ==================================================================

  logic [17:0] hold;
  logic [15:0] hold_cap [3];
  logic [1:0]  c_p;
  logic        pick;

  assign c_p  = {c_j[1], c_j[2]};
  assign pick = total > hold;

  always_ff @(posedge clk) begin
    if (c_go && !c_j[0]) begin
      hold     <= total;
      hold_cap <= cap;
    end
    if (c_go && c_j[0]) begin
      hyp_total[c_p] <= pick ? total : hold;
    end
  end

  logic win_now;

  assign win_now = c_go & c_j[0] & (4'd5 + 4'(c_p) == win_hyp);

  always_ff @(posedge clk) begin
    win_done <= win_now & reeval;
    if (win_now) begin
      win_i2  <= pick;
      win_cap <= pick ? cap : hold_cap;
    end
  end

endmodule
