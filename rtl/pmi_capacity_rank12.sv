// ======================================================================
// pmi_capacity_rank12.sv : rank 1 and rank 2 capacities and best i2
// ======================================================================

module pmi_capacity_rank12 (
  input  logic               clk,
  input  logic               gclk,
  input  logic               unit_enable,
  input  logic               scan_en,
  input  logic               rst_n_unit,
  input  logic               go,
  input  logic [127:0]       word,
  input  logic [22:0]        nb,
  input  logic               noise_go,
  input  logic               reeval,
  input  logic [3:0]         win_hyp,
  input  logic               aux_go,
  input  logic [20:0]        aux_a,
  input  logic [16:0]        aux_b,
  output logic [37:0]        aux_product,
  output logic               busy,
  output logic [17:0]        hyp_total [5],
  output logic               win_done,
  output logic [1:0]         win_i2,
  output logic [15:0]        win_cap [2]
);

  // A candidate starts with go, and tau counts its cycles from there.
  // Its words arrive on word at tau 4 (record word 0), 7 (word 2),
  // 10 (word 3), 11 (partner of i13 = 1), 16 (word 4), 17 (partner 2),
  // 22 (word 5) and 23 (partner 3). Item k = 2 i13 + i2 takes the
  // multiplier at tau 6 + 3k .. 8 + 3k, and its capacities are formed at
  // tau 14 + 3k from the log of det. The next candidate may start at
  // tau 24.

  // Registers with a load condition sit behind group gates on clk, with
  // the enable of the unit gate ANDed in; the others run on gclk.

  // ==================================================================
  // Candidate windows
  // ==================================================================
  // Window a of a candidate holds tau 24a + 1 .. 24a + 24, and ph is the
  // place in the window.

  logic [4:0] ph;
  logic [1:0] live;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      ph   <= 5'd24;
      live <= 2'b00;
    end else if (go || (ph == 5'd24 && live != 2'b00)) begin
      ph   <= 5'd1;
      live <= {live[0], go};
    end else if (live != 2'b00) begin
      ph   <= ph + 5'd1;
    end
  end

  function automatic logic at(input logic [1:0] lv, input logic [4:0] p, input int tau);
    at = lv[(tau - 1) / 24] & (p == 5'((tau - 1) % 24 + 1));
  endfunction

  always_ff @(posedge gclk) begin
    if (rst_n_unit && go) begin
      assert (!live[0] || ph == 5'd24) else $error("rank12 go inside a candidate window");
    end
  end

  // ==================================================================
  // Noise terms
  // ==================================================================

  logic [23:0] n1;
  logic [23:0] n2;
  logic [2:0]  nz;

  assign n1 = {1'b0, nb};
  assign n2 = {nb, 1'b0};

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      nz <= 3'd7;
    end else if (noise_go) begin
      nz <= 3'd0;
    end else if (nz != 3'd7) begin
      nz <= nz + 3'd1;
    end
  end

  // ==================================================================
  // Own and partner sums
  // ==================================================================
  // E00 + E11 +/- 2 E01 in two steps. Word 0 gives the four rank-1 sums
  // (ta0, ta1 also for a; tr2, tr3 also for b at i13 = 0), a partner
  // word gives the two sums of b.

  function automatic logic signed [15:0] field(input logic [127:0] w, input int f);
    field = w[16*f +: 16];
  endfunction

  logic signed [16:0] ts;
  logic signed [15:0] tf2;
  logic signed [15:0] tf3;
  logic signed [17:0] ta0;
  logic signed [17:0] ta1;
  logic signed [17:0] tr2;
  logic signed [17:0] tr3;
  logic signed [17:0] tb0;
  logic signed [17:0] tb1;
  logic signed [17:0] t_minus2;
  logic signed [17:0] t_plus3;

  assign t_minus2 = 18'(ts) - (18'(tf2) <<< 1);
  assign t_plus3  = 18'(ts) + (18'(tf3) <<< 1);

  logic t_clk;
  logic own_clk;
  logic tb_clk;

  pmi_clock_gate u_cg_t (
    .clk     (clk),
    .enable  (unit_enable & (at(live, ph, 4) | at(live, ph, 11) | at(live, ph, 17) | at(live, ph, 23) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (t_clk)
  );

  pmi_clock_gate u_cg_own (
    .clk     (clk),
    .enable  (unit_enable & (at(live, ph, 5) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (own_clk)
  );

  pmi_clock_gate u_cg_tb (
    .clk     (clk),
    .enable  (unit_enable & (at(live, ph, 12) | at(live, ph, 18) | at(live, ph, 24) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (tb_clk)
  );

  always_ff @(posedge t_clk) begin
    ts  <= 17'(field(word, 0)) + 17'(field(word, 1));
    tf2 <= field(word, 2);
    tf3 <= field(word, 3);
  end

  always_ff @(posedge own_clk) begin
    ta0 <= 18'(ts) + (18'(tf2) <<< 1);
    ta1 <= 18'(ts) - (18'(tf3) <<< 1);
    tr2 <= t_minus2;
    tr3 <= t_plus3;
  end

  always_ff @(posedge tb_clk) begin
    tb0 <= t_minus2;
    tb1 <= t_plus3;
  end

  // ==================================================================
  // Cross terms c
  // ==================================================================
  // Per partner slot, the first word gives p from X00 and X01 (fields
  // 4..7), the next completes c with X10 and X11 (fields 0..3). At
  // i13 = 0, c is (E00 - E11, 2 E01.im) and (E00 - E11, 2 E01.re); only
  // squares of c are taken, so its signs are free.

  logic signed [16:0] p_term [4];
  logic signed [17:0] cr0;
  logic signed [17:0] ci0;
  logic signed [17:0] cr1;
  logic signed [17:0] ci1;

  logic p_clk;
  logic c_clk;
  logic c_own;

  always_ff @(posedge gclk) begin
    c_own <= at(live, ph, 3);
  end

  pmi_clock_gate u_cg_p (
    .clk     (clk),
    .enable  (unit_enable & (at(live, ph, 7) | at(live, ph, 10) | at(live, ph, 16) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (p_clk)
  );

  pmi_clock_gate u_cg_c (
    .clk     (clk),
    .enable  (unit_enable & (c_own | at(live, ph, 10) | at(live, ph, 16) | at(live, ph, 22) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (c_clk)
  );

  always_ff @(posedge p_clk) begin
    p_term[0] <= 17'(field(word, 4)) - 17'(field(word, 6));
    p_term[1] <= 17'(field(word, 5)) - 17'(field(word, 7));
    p_term[2] <= 17'(field(word, 4)) + 17'(field(word, 7));
    p_term[3] <= 17'(field(word, 5)) - 17'(field(word, 6));
  end

  always_ff @(posedge c_clk) begin
    if (c_own) begin
      cr0 <= 18'(field(word, 0)) - 18'(field(word, 1));
      cr1 <= 18'(field(word, 0)) - 18'(field(word, 1));
      ci0 <= 18'(field(word, 3)) <<< 1;
      ci1 <= 18'(field(word, 2)) <<< 1;
    end else begin
      cr0 <= 18'(p_term[0]) + 18'(field(word, 0)) - 18'(field(word, 2));
      ci0 <= 18'(p_term[1]) + 18'(field(word, 1)) - 18'(field(word, 3));
      cr1 <= 18'(p_term[2]) + 18'(field(word, 1)) - 18'(field(word, 2));
      ci1 <= 18'(p_term[3]) - 18'(field(word, 0)) - 18'(field(word, 3));
    end
  end

  // ==================================================================
  // Product schedule
  // ==================================================================
  // Three products an item: -c.re^2, -c.im^2, then a b.

  logic       op_run;
  logic [1:0] op_o;
  logic [2:0] op_k;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      op_run <= 1'b0;
      op_o   <= 2'd0;
      op_k   <= 3'd0;
    end else if (at(live, ph, 5)) begin
      op_run <= 1'b1;
      op_o   <= 2'd0;
      op_k   <= 3'd0;
    end else if (op_run) begin
      op_o <= (op_o == 2'd2) ? 2'd0 : op_o + 2'd1;
      if (op_o == 2'd2) begin
        op_k   <= op_k + 3'd1;
        op_run <= op_k != 3'd7;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_n_unit) begin
      assert (!(aux_go && op_run)) else $error("rank12 aux product during a candidate");
    end
  end

  logic op_ab;

  assign op_ab = op_run & (op_o == 2'd2);

  // ==================================================================
  // Noise adder and operands
  // ==================================================================
  // One adder forms n + t for the logarithms, through x_q: a0 and a1 at
  // tau 6 and 9, which are also kept for the products, the rank-1 values
  // at tau 12, 15, 18, 21, and the noise terms. Its operands are chosen
  // a cycle ahead. b = n2 + t is formed at the item's second product,
  // with the choice of t registered from the first.

  logic [1:0] x_nsel;
  logic [2:0] x_tsel;

  always_ff @(posedge gclk) begin
    x_nsel <= 2'd0;
    x_tsel <= 3'd0;
    if (at(live, ph, 5)) begin
      x_nsel <= 2'd2;
      x_tsel <= 3'd1;
    end
    if (at(live, ph, 8)) begin
      x_nsel <= 2'd2;
      x_tsel <= 3'd2;
    end
    if (at(live, ph, 11)) x_tsel <= 3'd1;
    if (at(live, ph, 14)) x_tsel <= 3'd2;
    if (at(live, ph, 17)) x_tsel <= 3'd3;
    if (at(live, ph, 20)) x_tsel <= 3'd4;
    if (noise_go) x_nsel <= 2'd1;
    if (nz == 3'd0) x_nsel <= 2'd2;
  end

  logic [23:0]        x_n;
  logic signed [17:0] x_t;
  logic signed [25:0] x_q;
  logic signed [25:0] a0;
  logic signed [25:0] a1;
  logic signed [17:0] b_t;
  logic               b_own;
  logic               b_odd;
  logic signed [25:0] b_pre;
  logic signed [17:0] c_sel;
  logic               a0_clk;
  logic               a1_clk;

  always_comb begin
    case (x_nsel)
      2'd1    : x_n = n1;
      2'd2    : x_n = n2;
      default : x_n = n1;
    endcase
    case (x_tsel)
      3'd1    : x_t = ta0;
      3'd2    : x_t = ta1;
      3'd3    : x_t = tr2;
      3'd4    : x_t = tr3;
      default : x_t = '0;
    endcase
    if (b_own) begin
      b_t = b_odd ? tr3 : tr2;
    end else begin
      b_t = b_odd ? tb1 : tb0;
    end
    if (op_o == 2'd0) begin
      c_sel = op_k[0] ? cr1 : cr0;
    end else begin
      c_sel = op_k[0] ? ci1 : ci0;
    end
  end

  pmi_clock_gate u_cg_a0 (
    .clk     (clk),
    .enable  (unit_enable & (at(live, ph, 7) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (a0_clk)
  );

  pmi_clock_gate u_cg_a1 (
    .clk     (clk),
    .enable  (unit_enable & (at(live, ph, 10) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (a1_clk)
  );

  always_ff @(posedge a0_clk) begin
    a0 <= x_q;
  end

  always_ff @(posedge a1_clk) begin
    a1 <= x_q;
  end

  // The multiplier takes 3a as well, formed here

  logic signed [25:0] opd_a;
  logic signed [27:0] opd_a3;
  logic signed [25:0] opd_b;
  logic               opd_negate;
  logic signed [25:0] next_a;
  logic signed [25:0] next_b;

  always_comb begin
    if (aux_go) begin
      next_a = 26'(aux_a);
      next_b = 26'(aux_b);
    end else if (op_ab) begin
      next_a = op_k[0] ? a1 : a0;
      next_b = b_pre;
    end else begin
      next_a = 26'(c_sel);
      next_b = 26'(c_sel);
    end
  end

  always_ff @(posedge gclk) begin
    x_q        <= 26'(x_n) + 26'(x_t);
    b_own      <= op_k[2:1] == 2'd0;
    b_odd      <= op_k[0];
    b_pre      <= 26'(n2) + 26'(b_t);
    opd_a      <= next_a;
    opd_a3     <= 28'(next_a) + (28'(next_a) <<< 1);
    opd_b      <= next_b;
    opd_negate <= op_run & ~op_ab;
  end

  // ==================================================================
  // Multiplier and accumulator
  // ==================================================================

  logic       first_1;
  logic       first_2;
  logic       valid_1;
  logic       valid_2;
  logic [8:1] ab_line;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      ab_line <= '0;
    end else begin
      valid_1 <= aux_go | op_run;
      valid_2 <= valid_1;
      ab_line <= {ab_line[7:1], op_ab & ~aux_go};
    end
    first_1 <= aux_go | (op_run & (op_o == 2'd0));
    first_2 <= first_1;
  end

  always_ff @(posedge gclk) begin
    if (rst_n_unit && valid_1 && !opd_negate) begin
      assert (!(opd_b[25] && !(opd_b[24] && opd_b[23] && opd_b[22]))) else $error("rank12 product operand out of range");
    end
  end

  // det < 2^50 and the squares < 2^36, so 51 bits hold every sum

  logic [50:0] row_sum;
  logic [50:0] row_carry;
  logic [50:0] prod_sum;
  logic [50:0] prod_carry;
  logic [50:0] acc;
  logic        acc_clk;

  pmi_clock_gate u_cg_acc (
    .clk     (clk),
    .enable  (unit_enable & (valid_2 | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  pmi_capacity_radix8 #(
    .A_W (26),
    .B_W (26),
    .W   (51)
  ) u_booth (
    .a         (opd_a),
    .a3        (opd_a3),
    .b         (opd_b),
    .negate    (opd_negate),
    .sum_row   (row_sum),
    .carry_row (row_carry)
  );

  always_ff @(posedge gclk) begin
    prod_sum   <= row_sum;
    prod_carry <= row_carry;
  end

  always_ff @(posedge acc_clk) begin
    acc <= (first_2 ? 51'd0 : acc) + prod_sum + prod_carry;
  end

  assign aux_product = acc[37:0];
  assign busy        = op_run | valid_1 | valid_2;

  // ==================================================================
  // Logarithm
  // ==================================================================
  // b is taken from the operand register one cycle after its product
  // issues, det from the accumulator three cycles after, and n + t from
  // x_q in the other cycles.

  logic signed [50:0] log_in;
  logic [18:0]        log_out;

  always_comb begin
    if (ab_line[1]) begin
      log_in = 51'(opd_b);
    end else if (ab_line[3]) begin
      log_in = acc;
    end else begin
      log_in = 51'(x_q);
    end
  end

  pmi_log2 #(
    .W (51)
  ) u_log (
    .clk (gclk),
    .x   (log_in),
    .l   (log_out)
  );

  // L(a) and L(b) are kept with L(n2) added, so that each rank-2 layer
  // takes one subtraction.

  logic [16:0] ln1;
  logic [16:0] ln2;
  logic [19:0] log_n2;
  logic [19:0] la0;
  logic [19:0] la1;
  logic [19:0] lb;
  logic        ln1_clk;
  logic        ln2_clk;
  logic        la0_clk;
  logic        la1_clk;
  logic        lb_clk;

  assign log_n2 = 20'(log_out) + 20'(ln2);

  pmi_clock_gate u_cg_ln1 (
    .clk     (clk),
    .enable  (unit_enable & ((nz == 3'd4) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (ln1_clk)
  );

  pmi_clock_gate u_cg_ln2 (
    .clk     (clk),
    .enable  (unit_enable & ((nz == 3'd5) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (ln2_clk)
  );

  pmi_clock_gate u_cg_la0 (
    .clk     (clk),
    .enable  (unit_enable & (at(live, ph, 10) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (la0_clk)
  );

  pmi_clock_gate u_cg_la1 (
    .clk     (clk),
    .enable  (unit_enable & (at(live, ph, 13) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (la1_clk)
  );

  pmi_clock_gate u_cg_lb (
    .clk     (clk),
    .enable  (unit_enable & (ab_line[4] | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (lb_clk)
  );

  always_ff @(posedge ln1_clk) begin
    ln1 <= 17'(log_out);
  end

  always_ff @(posedge ln2_clk) begin
    ln2 <= 17'(log_out);
  end

  always_ff @(posedge la0_clk) begin
    la0 <= log_n2;
  end

  always_ff @(posedge la1_clk) begin
    la1 <= log_n2;
  end

  always_ff @(posedge lb_clk) begin
    lb <= log_n2;
  end

  // ==================================================================
  // Capacities
  // ==================================================================

  function automatic logic [15:0] clamp_q(input logic signed [20:0] v);
    clamp_q = v < 0 ? 16'd0 : (v > 21'sd65535 ? 16'hFFFF : v[15:0]);
  endfunction

  // Rank 2: item k at ab_line[6] (caps), [7] (total), [8] (best i2)

  logic [2:0]  cap_k;
  logic [15:0] cap1;
  logic [15:0] cap2;
  logic [16:0] total2;
  logic [16:0] hold2;
  logic        pick2;
  logic [2:0]  hyp2;
  logic        cap_clk;
  logic        total_clk;
  logic        hold_clk;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      cap_k <= 3'd0;
    end else if (ab_line[8]) begin
      cap_k <= cap_k + 3'd1;
    end
  end

  pmi_clock_gate u_cg_cap (
    .clk     (clk),
    .enable  (unit_enable & (ab_line[6] | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (cap_clk)
  );

  pmi_clock_gate u_cg_total (
    .clk     (clk),
    .enable  (unit_enable & (ab_line[7] | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (total_clk)
  );

  pmi_clock_gate u_cg_hold (
    .clk     (clk),
    .enable  (unit_enable & ((ab_line[8] & ~cap_k[0]) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  // The differences are registered and clamped where they are used

  logic signed [20:0] diff1;
  logic signed [20:0] diff2;

  always_ff @(posedge cap_clk) begin
    diff1 <= 21'(log_out) - 21'(lb);
    diff2 <= 21'(log_out) - 21'(cap_k[0] ? la1 : la0);
  end

  assign cap1 = clamp_q(diff1);
  assign cap2 = clamp_q(diff2);

  always_ff @(posedge total_clk) begin
    total2 <= 17'(cap1) + 17'(cap2);
  end

  always_ff @(posedge hold_clk) begin
    hold2 <= total2;
  end

  assign pick2 = total2 > hold2;
  assign hyp2  = 3'd1 + 3'(cap_k[2:1]);

  // Rank 1: L(n1 + A) at tau 16, 19, 22 and 25 for i2 = 0..3, its
  // capacity registered, then the best of the four

  logic [15:0] cap_r1;
  logic [15:0] best1;
  logic [1:0]  best1_i2;
  logic        first1;
  logic        next1;
  logic        last1;
  logic        pick1;
  logic        best_clk;

  logic signed [20:0] diff_r1;

  always_ff @(posedge gclk) begin
    diff_r1 <= 21'(log_out) - 21'(ln1);
  end

  assign cap_r1 = clamp_q(diff_r1);

  assign first1 = at(live, ph, 17);
  assign next1  = at(live, ph, 20) | at(live, ph, 23);
  assign last1  = at(live, ph, 26);
  assign pick1  = cap_r1 > best1;

  pmi_clock_gate u_cg_best (
    .clk     (clk),
    .enable  (unit_enable & (first1 | (next1 & pick1) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best1 <= cap_r1;
    if (first1) begin
      best1_i2 <= 2'd0;
    end else begin
      best1_i2 <= at(live, ph, 20) ? 2'd1 : 2'd2;
    end
  end

  // Totals, one gate each, held until the sums window takes them

  logic [4:0] hyp_load;

  always_comb begin
    hyp_load[0] = last1;
    for (int h = 1; h < 5; h++) begin
      hyp_load[h] = ab_line[8] & cap_k[0] & (hyp2 == 3'(h));
    end
  end

  for (genvar h = 0; h < 5; h++) begin : g_hyp
    logic        hyp_clk;
    logic [17:0] total;

    pmi_clock_gate u_cg_hyp (
      .clk     (clk),
      .enable  (unit_enable & (hyp_load[h] | ~rst_n_unit)),
      .scan_en (scan_en),
      .gclk    (hyp_clk)
    );

    if (h == 0) begin : g_rank1
      always_ff @(posedge hyp_clk) begin
        total <= 18'(pick1 ? cap_r1 : best1);
      end
    end else begin : g_rank2
      always_ff @(posedge hyp_clk) begin
        total <= 18'(pick2 ? total2 : hold2);
      end
    end

    assign hyp_total[h] = total;
  end

  // Winner capture in the re-evaluation. At rank 2 the caps of i2 = 0
  // are taken first and replaced when i2 = 1 wins.

  logic win1;
  logic win2;
  logic win2_even;
  logic win_clk;

  assign win1      = reeval & last1 & (win_hyp == 4'd0);
  assign win2      = reeval & ab_line[8] & cap_k[0] & (win_hyp == 4'(hyp2));
  assign win2_even = reeval & ab_line[8] & ~cap_k[0] & (win_hyp == 4'(hyp2));

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      win_done <= 1'b0;
    end else begin
      win_done <= win1 | win2;
    end
  end

  pmi_clock_gate u_cg_win (
    .clk     (clk),
    .enable  (unit_enable & (win1 | win2_even | (win2 & pick2) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (win_clk)
  );

  always_ff @(posedge win_clk) begin
    if (win1) begin
      win_i2     <= pick1 ? 2'd3 : best1_i2;
      win_cap[0] <= pick1 ? cap_r1 : best1;
      win_cap[1] <= 16'd0;
    end else begin
      win_i2     <= {1'b0, win2};
      win_cap[0] <= cap1;
      win_cap[1] <= cap2;
    end
  end

endmodule
