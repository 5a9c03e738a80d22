// ======================================================================
// pmi_capacity_adj.sv : rank-3 and rank-4 adjugates and det4
// ======================================================================

module pmi_capacity_adj (
  input  logic              clk,
  input  logic              rst_n_unit,
  input  logic              go,
  input  logic [55:0]       m4_diag,
  input  logic [167:0]      m4_off,
  input  logic [55:0]       m3_diag,
  input  logic [167:0]      m3_off,
  output logic [16*24-1:0]  adj4,
  output logic [16*24-1:0]  adj3,
  output logic [3:0]        e_adj4,
  output logic [3:0]        e_adj3,
  output logic [49:0]       det4,
  output logic [223:0]      m3_copy
);

  // Cycle t counts from the first cycle of the scaled matrices, which
  // the capacity unit holds for t 0..23; a new candidate comes every 24
  // cycles or later. The schedule of one candidate:
  //   minors      M4' jobs at t 0..10, M3' jobs at t 12..22
  //   cofactors   one component a cycle, M4' at t 7..18, M3' at t 19..30,
  //               result at issue + 3
  //   lanes       lane 0 at t 10..19 and 22..31, lane 1 at t 11..20 and
  //               23..32, five products a component
  //   det4        t 11..23 along row 1, ready at t 26
  //   rounding    M4' at t 16..25, M3' at t 28..37
  // M3' is copied at t 23 for the work after it. Entries of the matrix
  // buses: d0..d3, then re and im of m01, m02, m03, m12, m13, m23.
  // Adjugate components: D00, D11, D22, D33, then re and im of D01,
  // D02, D03, D12, D13, D23.

  // ==================================================================
  // Phase and age
  // ==================================================================

  logic [4:0] ep;
  logic [1:0] live;

  always_ff @(posedge clk) begin
    if (!rst_n_unit) begin
      ep   <= 5'd0;
      live <= 2'b00;
    end else if (go || ep == 5'd23) begin
      ep   <= 5'd0;
      live <= {live[0], go};
    end else if (|live) begin
      ep <= ep + 5'd1;
    end
  end

  function automatic logic at(input logic [1:0] lv, input logic [4:0] e, input int t);
    at = lv[t / 24] & (e == 5'(t % 24));
  endfunction

  // ==================================================================
  // Matrix buses
  // ==================================================================

  logic [223:0] m4;
  logic [223:0] m3;
  logic [223:0] copy3;

  assign m4 = {m4_off, m4_diag};
  assign m3 = {m3_off, m3_diag};

  always_ff @(posedge clk) begin
    if (at(live, ep, 23)) begin
      copy3 <= m3;
    end
  end

  assign m3_copy = copy3;

  function automatic logic [13:0] entry(input logic [223:0] bus, input int i);
    entry = bus[14*i +: 14];
  endfunction

  // ==================================================================
  // Minors
  // ==================================================================

  logic         mi_issue;
  logic [3:0]   mi_job;
  logic [519:0] minor;

  assign mi_issue = live[0] & (ep != 5'd11) & (ep != 5'd23);
  assign mi_job   = (ep < 5'd12) ? 4'(ep) : 4'(ep - 5'd12);

  pmi_capacity_minors u_minors (
    .clk   (clk),
    .issue (mi_issue),
    .job   (mi_job),
    .ent   ((ep < 5'd12) ? m4 : m3),
    .minor (minor)
  );

  function automatic logic [25:0] mc(input logic [519:0] mn, input int i);
    mc = mn[26*i +: 26];
  endfunction

  // ==================================================================
  // Cofactor unit
  // ==================================================================
  // Component i of a matrix is the sum of five products x y, each
  // negated where marked; x is an entry, y a minor component (0 S01,
  // 1 T23, 2..19 re and im of T13, T12, T02, T03, S12, S23, S03, S02,
  // S13). The four diagonal components come first, because they set
  // the rounding shift.

  localparam int CX [12][5] = '{
    '{10, 12, 13,  1, 11}, '{ 6,  8,  9,  0,  7}, '{ 6,  8,  9,  4,  7}, '{ 7,  9,  8,  5,  6},
    '{ 7,  6, 10,  2, 11}, '{ 3,  9, 13, 12,  8}, '{14,  7, 11, 10,  6}, '{ 3,  9, 14, 15,  8},
    '{15, 14, 10,  2, 11}, '{15,  6, 14,  2,  7}, '{ 3, 14, 13, 15, 12}, '{14,  7, 15,  2,  6}
  };
  localparam int CY [12][5] = '{
    '{ 2,  4,  5,  1,  3}, '{ 8,  6,  7,  1,  9}, '{ 2,  4,  5,  1,  3}, '{ 2,  4,  5,  1,  3},
    '{11, 10, 16,  0, 17}, '{ 0, 19, 15, 14, 18}, '{ 0, 19, 15, 14, 18}, '{17, 12, 15, 14, 13},
    '{11, 10, 12, 18, 13}, '{17, 12, 16, 14, 13}, '{11, 19, 12, 18, 13}, '{17, 12, 16, 15, 13}
  };
  localparam logic [4:0] CN [12] = '{
    5'b00101, 5'b00101, 5'b11010, 5'b01110, 5'b10100,
    5'b01100, 5'b10011, 5'b11001, 5'b10110, 5'b01001, 5'b00110, 5'b01010
  };
  localparam int COMP [12] = '{0, 1, 4, 5, 3, 2, 14, 11, 8, 12, 7, 13};

  logic [4:0]   cf_index;
  logic [223:0] cf_bus;

  // The matrix of the component issued at each phase
  always_comb begin
    if (ep >= 5'd7 && ep <= 5'd18) begin
      cf_index = 5'(ep - 5'd7);
      cf_bus   = m4;
    end else if (ep >= 5'd19) begin
      cf_index = 5'(ep - 5'd19);
      cf_bus   = m3;
    end else begin
      cf_index = 5'(ep + 5'd5);
      cf_bus   = copy3;
    end
  end

  logic [5*14-1:0] cf_x;
  logic [5*26-1:0] cf_y;
  logic [4:0]      cf_neg;

  always_comb begin
    cf_x   = '0;
    cf_y   = '0;
    cf_neg = '0;
    for (int c = 0; c < 12; c++) begin
      if (cf_index == 5'(c)) begin
        for (int k = 0; k < 5; k++) begin
          cf_x[14*k +: 14] = entry(cf_bus, CX[c][k]);
          cf_y[26*k +: 26] = mc(minor, CY[c][k]);
        end
        cf_neg = CN[c];
      end
    end
  end

  logic [5*14-1:0] cf_x_q;
  logic [5*26-1:0] cf_y_q;
  logic [4:0]      cf_neg_q;
  logic [4*38-1:0] cf_rows;
  logic [4*38-1:0] cf_rows_q;
  logic [37:0]     cf_res;

  always_ff @(posedge clk) begin
    cf_x_q   <= cf_x;
    cf_y_q   <= cf_y;
    cf_neg_q <= cf_neg;
  end

  pmi_capacity_booth #(
    .N   (5),
    .A_W (14),
    .B_W (26),
    .E   (0),
    .W   (38),
    .R   (4)
  ) u_cofactor (
    .a     (cf_x_q),
    .b     (cf_y_q),
    .neg   (cf_neg_q),
    .extra ('0),
    .rows  (cf_rows)
  );

  function automatic logic [37:0] add4(input logic [4*38-1:0] r);
    logic [37:0] s1;
    logic [37:0] c1;
    logic [37:0] s2;
    logic [37:0] c2;
    s1 = r[37:0] ^ r[75:38] ^ r[113:76];
    c1 = ((r[37:0] & r[75:38]) | (r[37:0] & r[113:76]) | (r[75:38] & r[113:76])) << 1;
    s2 = s1 ^ c1 ^ r[151:114];
    c2 = ((s1 & c1) | (s1 & r[151:114]) | (c1 & r[151:114])) << 1;
    add4 = s2 + c2;
  endfunction

  always_ff @(posedge clk) begin
    cf_rows_q <= cf_rows;
    cf_res    <= add4(cf_rows_q);
  end

  // ==================================================================
  // Lanes
  // ==================================================================
  // Lane 0 forms D03 im, then D23 im; lane 1 D02 re, then D12 re.

  localparam int LX [2][10] = '{
    '{14, 15,  2, 10, 11, 15, 10, 11,  6,  7},
    '{ 3, 15, 14, 13, 12, 15, 14,  3,  9,  8}
  };
  localparam int LY [2][10] = '{
    '{11, 10, 19, 13, 12,  0, 15, 14, 19, 18},
    '{10, 19, 18, 13, 12, 15, 14, 16, 13, 12}
  };
  localparam logic [9:0] LN [2] = '{10'b0110101011, 10'b1110000110};

  logic [3:0]   ln_k    [2];
  logic [223:0] ln_bus  [2];
  logic [13:0]  ln_x    [2];
  logic [25:0]  ln_y    [2];
  logic         ln_neg  [2];
  logic [37:0]  ln_sum  [2];
  logic [37:0]  ln_carry[2];

  always_comb begin
    if (ep >= 5'd10 && ep <= 5'd19) begin
      ln_k[0]   = 4'(ep - 5'd10);
      ln_bus[0] = m4;
    end else if (ep >= 5'd22) begin
      ln_k[0]   = 4'(ep - 5'd22);
      ln_bus[0] = m3;
    end else begin
      ln_k[0]   = 4'(ep + 5'd2);
      ln_bus[0] = copy3;
    end
    if (ep >= 5'd11 && ep <= 5'd20) begin
      ln_k[1]   = 4'(ep - 5'd11);
      ln_bus[1] = m4;
    end else if (ep == 5'd23) begin
      ln_k[1]   = 4'd0;
      ln_bus[1] = m3;
    end else begin
      ln_k[1]   = 4'(ep + 5'd1);
      ln_bus[1] = copy3;
    end
    for (int l = 0; l < 2; l++) begin
      ln_x[l]   = '0;
      ln_y[l]   = '0;
      ln_neg[l] = 1'b0;
      for (int k = 0; k < 10; k++) begin
        if (ln_k[l] == 4'(k)) begin
          ln_x[l]   = entry(ln_bus[l], LX[l][k]);
          ln_y[l]   = mc(minor, LY[l][k]);
          ln_neg[l] = LN[l][k];
        end
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    pmi_capacity_lane #(
      .A_W (14),
      .B_W (26),
      .W   (38)
    ) u_lane (
      .clk       (clk),
      .first     (ln_k[l] == 4'd0 || ln_k[l] == 4'd5),
      .a         (ln_x[l]),
      .b         (ln_y[l]),
      .neg       (ln_neg[l]),
      .sum_row   (ln_sum[l]),
      .carry_row (ln_carry[l])
    );
  end

  // A lane's sum is complete two cycles after its last product: lane 0
  // at t 16, 21, 28, 33 and lane 1 at t 17, 22, 29, 34.

  logic        ln_pick;
  logic [37:0] ln_res;

  assign ln_pick = (ep == 5'd17) | (ep == 5'd22) | (ep == 5'd5) | (ep == 5'd10);

  always_ff @(posedge clk) begin
    ln_res <= ln_pick ? ln_sum[1] + ln_carry[1] : ln_sum[0] + ln_carry[0];
  end

  // ==================================================================
  // det4 along row 1
  // ==================================================================
  // d1 D11 + ar D01r + ai D01i + ei D12i + fr D13r + fi D13i + er D12r,
  // each product issued in the cycle its component is complete.

  logic [13:0] dt_x;
  logic [37:0] dt_y;
  logic [49:0] dt_sum;
  logic [49:0] dt_carry;

  always_comb begin
    dt_y = cf_res;
    case (ep)
      5'd11   : dt_x = entry(m4, 1);
      5'd12   : dt_x = entry(m4, 4);
      5'd13   : dt_x = entry(m4, 5);
      5'd17   : dt_x = entry(m4, 11);
      5'd19   : dt_x = entry(m4, 12);
      5'd21   : dt_x = entry(m4, 13);
      5'd23   : begin
        dt_x = entry(m4, 10);
        dt_y = ln_res;
      end
      default : dt_x = '0;
    endcase
  end

  pmi_capacity_lane #(
    .A_W (14),
    .B_W (38),
    .W   (50)
  ) u_det (
    .clk       (clk),
    .first     (ep == 5'd11),
    .a         (dt_x),
    .b         (dt_y),
    .neg       (1'b0),
    .sum_row   (dt_sum),
    .carry_row (dt_carry)
  );

  always_ff @(posedge clk) begin
    if (at(live, ep, 25)) begin
      det4 <= dt_sum + dt_carry;
    end
  end

  // ==================================================================
  // Rounding shift
  // ==================================================================
  // The diagonal components are positive and bound every component, so
  // the OR of the four gives the length of the largest.

  logic [37:0] e_or;
  logic [36:0] e_top;
  logic [3:0]  e_new;
  logic [13:0] half4;
  logic [13:0] below4;
  logic [13:0] half3;
  logic [13:0] below3;

  function automatic logic [3:0] shift_of(input logic [36:0] m);
    shift_of = 4'd0;
    for (int i = 23; i < 37; i++) begin
      if (m[i]) shift_of = 4'(i - 22);
    end
  endfunction

  assign e_top = e_or[36:0] | cf_res[36:0];
  assign e_new = shift_of(e_top);

  always_ff @(posedge clk) begin
    if (at(live, ep, 10) || at(live, ep, 22)) begin
      e_or <= cf_res;
    end else if (at(live, ep, 11) || at(live, ep, 14) || at(live, ep, 23) || at(live, ep, 26)) begin
      e_or <= e_or | cf_res;
    end
    if (at(live, ep, 15)) begin
      e_adj4 <= e_new;
      half4  <= 14'((15'd1 << e_new) >> 1);
      below4 <= 14'((15'd1 << e_new) >> 1) - 14'd1;
    end
    if (at(live, ep, 27)) begin
      e_adj3 <= e_new;
      half3  <= 14'((15'd1 << e_new) >> 1);
      below3 <= 14'((15'd1 << e_new) >> 1) - 14'd1;
    end
  end

  // ==================================================================
  // Held components
  // ==================================================================
  // The first six components of a matrix end before its shift is
  // known: M4' at t 10..15, M3' at t 22..27.

  logic [37:0] hold [6];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 6; h++) begin
      if (at(live, ep, 10 + h) || at(live, ep, 22 + h)) begin
        hold[h] <= cf_res;
      end
    end
  end

  // ==================================================================
  // Rounding units
  // ==================================================================
  // Unit 1 rounds the cofactor unit's components 6..11 as they end, at
  // t 16..21 and 28..33. Unit 2 takes the lanes and the held
  // components: t 16 + s and 28 + s for the slots s below.

  localparam int R2_SRC [10]  = '{0, 6, 6, 1, 2, 3, 6, 6, 4, 5};
  localparam int R2_COMP [10] = '{0, 9, 6, 1, 4, 5, 15, 10, 3, 2};

  logic [4:0]  ep_next;
  logic        rank3_next;
  logic [3:0]  r2_slot;
  logic        rank3_side;
  logic [2:0]  r2_src;
  logic [3:0]  r_shift;
  logic [13:0] r_half;
  logic [13:0] r_below;
  logic [37:0] r2_in;
  logic [23:0] r1_out;
  logic [23:0] r2_out;

  // The controls of the rounding units are decoded a cycle ahead, so
  // that the rounding has the whole cycle. M3' is rounded at ep 4..13
  // of the next interval.

  assign ep_next    = (go || ep == 5'd23) ? 5'd0 : ((|live) ? ep + 5'd1 : ep);
  assign rank3_next = (ep_next >= 5'd4) && (ep_next <= 5'd13);
  assign r2_slot    = rank3_next ? 4'(ep_next - 5'd4) : ((ep_next >= 5'd16) ? 4'(ep_next - 5'd16) : 4'(ep_next + 5'd8));

  always_ff @(posedge clk) begin
    rank3_side <= rank3_next;
    r2_src     <= 3'd6;
    for (int s = 0; s < 10; s++) begin
      if (r2_slot == 4'(s)) begin
        r2_src <= 3'(R2_SRC[s]);
      end
    end
  end

  assign r_shift = rank3_side ? e_adj3 : e_adj4;
  assign r_half  = rank3_side ? half3 : half4;
  assign r_below = rank3_side ? below3 : below4;

  always_comb begin
    r2_in = ln_res;
    for (int h = 0; h < 6; h++) begin
      if (r2_src == 3'(h)) begin
        r2_in = hold[h];
      end
    end
  end

  pmi_capacity_round u_round1 (
    .x     (cf_res),
    .shift (r_shift),
    .half  (r_half),
    .below (r_below),
    .y     (r1_out)
  );

  pmi_capacity_round u_round2 (
    .x     (r2_in),
    .shift (r_shift),
    .half  (r_half),
    .below (r_below),
    .y     (r2_out)
  );

  // ==================================================================
  // Rounded adjugates
  // ==================================================================

  always_ff @(posedge clk) begin
    for (int i = 6; i < 12; i++) begin
      if (at(live, ep, 10 + i)) begin
        adj4[24*COMP[i] +: 24] <= r1_out;
      end
      if (at(live, ep, 22 + i)) begin
        adj3[24*COMP[i] +: 24] <= r1_out;
      end
    end
    for (int s = 0; s < 10; s++) begin
      if (at(live, ep, 16 + s)) begin
        adj4[24*R2_COMP[s] +: 24] <= r2_out;
      end
      if (at(live, ep, 28 + s)) begin
        adj3[24*R2_COMP[s] +: 24] <= r2_out;
      end
    end
  end

endmodule
