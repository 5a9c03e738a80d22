// ======================================================================
// pmi_capacity_adj.sv : rank-3 and rank-4 adjugates and det4
// ======================================================================

module pmi_capacity_adj (
  input  logic              clk,
  input  logic              gclk,
  input  logic              unit_enable,
  input  logic              scan_en,
  input  logic              rst_n_unit,
  input  logic              go,
  input  logic [55:0]       m4_diag,
  input  logic [167:0]      m4_off,
  input  logic [55:0]       m3_diag,
  input  logic [167:0]      m3_off,
  output logic [16*25-1:0]  adj4,
  output logic [16*25-1:0]  adj3,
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
  // D02, D03, D12, D13, D23. Registers with a load condition have a
  // clock gate of their own; the selects of the operand buses are
  // decoded a cycle ahead from the next phase.

  // ==================================================================
  // Phase and age
  // ==================================================================

  logic [4:0] ep;
  logic [1:0] live;
  logic [4:0] ep_next;

  always_ff @(posedge gclk) begin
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

  assign ep_next = (go || ep == 5'd23) ? 5'd0 : ((|live) ? ep + 5'd1 : ep);

  function automatic logic at(input logic [1:0] lv, input logic [4:0] e, input int t);
    at = lv[t / 24] & (e == 5'(t % 24));
  endfunction

  // Clock gate enable of a group that loads in this cycle
  function automatic logic load(input logic unit_en, input logic rst_n, input logic cond);
    load = unit_en & (cond | ~rst_n);
  endfunction

  // ==================================================================
  // Matrix buses
  // ==================================================================

  logic [223:0] m4;
  logic [223:0] m3;
  logic [223:0] copy3;

  assign m4 = {m4_off, m4_diag};
  assign m3 = {m3_off, m3_diag};

  logic copy_clk;

  pmi_clock_gate u_cg_copy (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, at(live, ep, 23))),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy3 <= m3;
  end

  assign m3_copy = copy3;

  function automatic logic [13:0] entry(input logic [223:0] bus, input int i);
    entry = bus[14*i +: 14];
  endfunction

  // ==================================================================
  // Minors
  // ==================================================================

  logic         mi_issue;
  logic [10:0]  mi_job;
  logic         mi_rank3;
  logic [519:0] minor;

  always_ff @(posedge gclk) begin
    mi_issue <= (ep_next != 5'd11) & (ep_next != 5'd23) & ((ep_next == 5'd0) ? go : live[0]);
    mi_rank3 <= ep_next >= 5'd12;
    for (int j = 0; j < 11; j++) begin
      mi_job[j] <= (ep_next == 5'(j)) | (ep_next == 5'(j + 12));
    end
  end

  pmi_capacity_minors u_minors (
    .clk         (clk),
    .gclk        (gclk),
    .unit_enable (unit_enable),
    .scan_en     (scan_en),
    .rst_n_unit  (rst_n_unit),
    .issue       (mi_issue),
    .job         (mi_job),
    .ent         (mi_rank3 ? m3 : m4),
    .minor       (minor)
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

  logic [11:0]  cf_sel;
  logic [2:0]   cf_src;
  logic [223:0] cf_bus;

  // The component issued at each phase and the matrix it belongs to
  always_ff @(posedge gclk) begin
    for (int c = 0; c < 12; c++) begin
      cf_sel[c] <= (ep_next == 5'(c + 7)) | (ep_next == 5'(c + 19)) | (ep_next + 5'd5 == 5'(c));
    end
    cf_src[0] <= (ep_next >= 5'd7) & (ep_next <= 5'd18);
    cf_src[1] <= ep_next >= 5'd19;
    cf_src[2] <= ep_next <= 5'd6;
  end

  assign cf_bus = ({224{cf_src[0]}} & m4) | ({224{cf_src[1]}} & m3) | ({224{cf_src[2]}} & copy3);

  logic [5*14-1:0] cf_x;
  logic [5*26-1:0] cf_y;
  logic [4:0]      cf_neg;
  logic [5*21-1:0] cf_dig;

  always_comb begin
    cf_x   = '0;
    cf_y   = '0;
    cf_neg = '0;
    for (int c = 0; c < 12; c++) begin
      if (cf_sel[c]) begin
        for (int k = 0; k < 5; k++) begin
          cf_x[14*k +: 14] = cf_x[14*k +: 14] | entry(cf_bus, CX[c][k]);
          cf_y[26*k +: 26] = cf_y[26*k +: 26] | mc(minor, CY[c][k]);
        end
        cf_neg = cf_neg | CN[c];
      end
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_cf_digits
    pmi_capacity_digits #(
      .A_W (14)
    ) u_digits (
      .a   (cf_x[14*k +: 14]),
      .neg (cf_neg[k]),
      .d   (cf_dig[21*k +: 21])
    );
  end

  logic [5*21-1:0] cf_dig_q;
  logic [5*26-1:0] cf_y_q;
  logic [4*38-1:0] cf_rows;
  logic [4*38-1:0] cf_rows_q;
  logic [37:0]     cf_res;

  always_ff @(posedge gclk) begin
    cf_dig_q <= cf_dig;
    cf_y_q   <= cf_y;
  end

  pmi_capacity_booth #(
    .N   (5),
    .A_W (14),
    .B_W (26),
    .E   (0),
    .W   (38),
    .R   (4)
  ) u_cofactor (
    .d     (cf_dig_q),
    .b     (cf_y_q),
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

  always_ff @(posedge gclk) begin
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

  logic [9:0]   ln_sel  [2];
  logic [2:0]   ln_src  [2];
  logic [223:0] ln_bus  [2];
  logic [13:0]  ln_x    [2];
  logic [25:0]  ln_y    [2];
  logic         ln_neg  [2];
  logic [37:0]  ln_sum  [2];
  logic [37:0]  ln_carry[2];

  // Product k of lane 0 is issued at t 10 + k and 22 + k, of lane 1 at
  // t 11 + k and 23 + k.
  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 10; k++) begin
        ln_sel[l][k] <= (ep_next == 5'(10 + l + k)) | (ep_next == 5'((22 + l + k) % 24));
      end
      ln_src[l][0] <= (ep_next >= 5'(10 + l)) & (ep_next <= 5'(19 + l));
      ln_src[l][1] <= ep_next >= 5'(22 + l);
      ln_src[l][2] <= ep_next <= 5'(7 + l);
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      ln_bus[l] = ({224{ln_src[l][0]}} & m4) | ({224{ln_src[l][1]}} & m3) | ({224{ln_src[l][2]}} & copy3);
      ln_x[l]   = '0;
      ln_y[l]   = '0;
      ln_neg[l] = 1'b0;
      for (int k = 0; k < 10; k++) begin
        if (ln_sel[l][k]) begin
          ln_x[l]   = ln_x[l] | entry(ln_bus[l], LX[l][k]);
          ln_y[l]   = ln_y[l] | mc(minor, LY[l][k]);
          ln_neg[l] = ln_neg[l] | LN[l][k];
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
      .clk       (gclk),
      .first     (ln_sel[l][0] | ln_sel[l][5]),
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

  always_ff @(posedge gclk) begin
    ln_res <= ln_pick ? ln_sum[1] + ln_carry[1] : ln_sum[0] + ln_carry[0];
  end

  // ==================================================================
  // det4 along row 1
  // ==================================================================
  // d1 D11 + ar D01r + ai D01i + ei D12i + fr D13r + fi D13i + er D12r,
  // each product issued in the cycle its component is complete.

  logic [6:0]  dt_sel;
  logic [13:0] dt_x;
  logic [37:0] dt_y;
  logic [49:0] dt_sum;
  logic [49:0] dt_carry;
  logic [49:0] dt_total;

  localparam int DT_T [7] = '{11, 12, 13, 17, 19, 21, 23};
  localparam int DT_X [7] = '{1, 4, 5, 11, 12, 13, 10};

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 7; i++) begin
      dt_sel[i] <= ep_next == 5'(DT_T[i]);
    end
  end

  always_comb begin
    dt_x = '0;
    for (int i = 0; i < 7; i++) begin
      if (dt_sel[i]) begin
        dt_x = dt_x | entry(m4, DT_X[i]);
      end
    end
    dt_y = dt_sel[6] ? ln_res : cf_res;
  end

  pmi_capacity_lane #(
    .A_W (14),
    .B_W (38),
    .W   (50)
  ) u_det (
    .clk       (gclk),
    .first     (dt_sel[0]),
    .a         (dt_x),
    .b         (dt_y),
    .neg       (1'b0),
    .sum_row   (dt_sum),
    .carry_row (dt_carry)
  );

  logic det_clk;

  pmi_clock_gate u_cg_det (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, at(live, ep, 25))),
    .scan_en (scan_en),
    .gclk    (det_clk)
  );

  assign dt_total = dt_sum + dt_carry;

  always_ff @(posedge det_clk) begin
    det4 <= dt_total;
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

  logic or_clk;
  logic e4_clk;
  logic e3_clk;
  logic or_first;

  assign or_first = at(live, ep, 10) | at(live, ep, 22);

  pmi_clock_gate u_cg_or (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, or_first | at(live, ep, 11) | at(live, ep, 14)
                                            | at(live, ep, 23) | at(live, ep, 26))),
    .scan_en (scan_en),
    .gclk    (or_clk)
  );

  pmi_clock_gate u_cg_e4 (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, at(live, ep, 15))),
    .scan_en (scan_en),
    .gclk    (e4_clk)
  );

  pmi_clock_gate u_cg_e3 (
    .clk     (clk),
    .enable  (load(unit_enable, rst_n_unit, at(live, ep, 27))),
    .scan_en (scan_en),
    .gclk    (e3_clk)
  );

  always_ff @(posedge or_clk) begin
    e_or <= or_first ? cf_res : (e_or | cf_res);
  end

  always_ff @(posedge e4_clk) begin
    e_adj4 <= e_new;
    half4  <= 14'((15'd1 << e_new) >> 1);
    below4 <= 14'((15'd1 << e_new) >> 1) - 14'd1;
  end

  always_ff @(posedge e3_clk) begin
    e_adj3 <= e_new;
    half3  <= 14'((15'd1 << e_new) >> 1);
    below3 <= 14'((15'd1 << e_new) >> 1) - 14'd1;
  end

  // ==================================================================
  // Held components
  // ==================================================================
  // The first six components of a matrix end before its shift is
  // known: M4' at t 10..15, M3' at t 22..27.

  logic [37:0] hold [6];

  for (genvar h = 0; h < 6; h++) begin : g_hold
    logic hold_clk;

    pmi_clock_gate u_cg (
      .clk     (clk),
      .enable  (load(unit_enable, rst_n_unit, at(live, ep, 10 + h) | at(live, ep, 22 + h))),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );

    logic [37:0] value;

    always_ff @(posedge hold_clk) begin
      value <= cf_res;
    end

    assign hold[h] = value;
  end

  // ==================================================================
  // Rounding units
  // ==================================================================
  // Unit 1 rounds the cofactor unit's components 6..11 as they end, at
  // t 16..21 and 28..33. Unit 2 takes the lanes and the held
  // components: t 16 + s and 28 + s for the slots s below.

  localparam int R2_SRC [10]  = '{0, 6, 6, 1, 2, 3, 6, 6, 4, 5};

  logic        rank3_next;
  logic [3:0]  r2_slot;
  logic        rank3_side;
  logic [6:0]  r2_src;
  logic [3:0]  r_shift;
  logic [13:0] r_half;
  logic [13:0] r_below;
  logic [37:0] r2_in;
  logic [24:0] r1_out;
  logic [24:0] r2_out;

  // The controls of the rounding units are decoded a cycle ahead, so
  // that the rounding has the whole cycle. M3' is rounded at ep 4..13
  // of the next interval.

  assign rank3_next = (ep_next >= 5'd4) && (ep_next <= 5'd13);
  assign r2_slot    = rank3_next ? 4'(ep_next - 5'd4) : ((ep_next >= 5'd16) ? 4'(ep_next - 5'd16) : 4'(ep_next + 5'd8));

  always_ff @(posedge gclk) begin
    rank3_side <= rank3_next;
    r2_src     <= 7'b1000000;
    for (int s = 0; s < 10; s++) begin
      if (r2_slot == 4'(s)) begin
        r2_src <= 7'b0000001 << R2_SRC[s];
      end
    end
  end

  assign r_shift = rank3_side ? e_adj3 : e_adj4;
  assign r_half  = rank3_side ? half3 : half4;
  assign r_below = rank3_side ? below3 : below4;

  always_comb begin
    r2_in = {38{r2_src[6]}} & ln_res;
    for (int h = 0; h < 6; h++) begin
      r2_in = r2_in | ({38{r2_src[h]}} & hold[h]);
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

  function automatic logic in_range(input logic [37:0] x, input logic [3:0] shift);
    logic signed [38:0] limit;
    limit    = 39'sd1 <<< (23 + shift);
    in_range = ($signed(39'($signed(x))) < limit) && ($signed(39'($signed(x))) > -limit);
  endfunction

  // ==================================================================
  // Rounded adjugates
  // ==================================================================

  // Component c of the M4' adjugate is written by unit ADJ_UNIT[c] at
  // t ADJ_T[c], and of the M3' adjugate 12 cycles later.

  localparam int ADJ_UNIT [16] = '{2, 2, 2, 2, 2, 2, 2, 1, 1, 2, 2, 1, 1, 1, 1, 2};
  localparam int ADJ_T [16]    = '{16, 19, 25, 24, 20, 21, 18, 20, 18, 17, 23, 17, 19, 21, 16, 22};

  for (genvar c = 0; c < 16; c++) begin : g_adj
    localparam int T4 = ADJ_T[c];
    logic clk4;
    logic clk3;

    pmi_clock_gate u_cg4 (
      .clk     (clk),
      .enable  (load(unit_enable, rst_n_unit, at(live, ep, T4))),
      .scan_en (scan_en),
      .gclk    (clk4)
    );

    pmi_clock_gate u_cg3 (
      .clk     (clk),
      .enable  (load(unit_enable, rst_n_unit, at(live, ep, T4 + 12))),
      .scan_en (scan_en),
      .gclk    (clk3)
    );

    logic [24:0] value4;
    logic [24:0] value3;

    always_ff @(posedge clk4) begin
      value4 <= (ADJ_UNIT[c] == 1) ? r1_out : r2_out;
    end

    // The shift comes from the diagonal alone. Flag a negative diagonal
    // or any component that a shift taken over all 16 would round further.
    always_ff @(posedge clk) begin
      if (rst_n_unit && (at(live, ep, T4) || at(live, ep, T4 + 12))) begin
        assert (in_range((ADJ_UNIT[c] == 1) ? cf_res : r2_in, r_shift)
                && (c >= 4 || !((ADJ_UNIT[c] == 1) ? cf_res[37] : r2_in[37])))
          else $error("adjugate component %0d beyond its diagonal's shift", c);
      end
    end

    always_ff @(posedge clk3) begin
      value3 <= (ADJ_UNIT[c] == 1) ? r1_out : r2_out;
    end

    assign adj4[25*c +: 25] = value4;
    assign adj3[25*c +: 25] = value3;
  end

endmodule
