// ======================================================================
// pmi_fft.sv : pruned 2D FFT for beam power and candidate coefficients
// ======================================================================

module pmi_fft #(
  parameter int K = pmi_pkg::K
) (
  input  logic           clk,
  input  logic           rst_n_q,
  input  logic           scan_en,
  input  logic           p1_start,
  input  logic [4:0]     cfg_n_sb,
  input  logic           period_start,
  input  logic [4:0]     period_index,
  input  logic           reeval,
  input  logic           ph_pass1,
  input  logic           ph_pipe,
  input  logic           ph_reeval,
  input  logic [K*8-1:0] cand_beam,
  input  logic [4:0]     win_slot,
  input  logic [4:0]     win_partner_slot,
  output logic           chbuf0_ce,
  output logic [7:0]     chbuf0_addr,
  input  logic [127:0]   chbuf0_rdata,
  output logic           chbuf1_ce,
  output logic [7:0]     chbuf1_addr,
  input  logic [127:0]   chbuf1_rdata,
  output logic           coef0_ce,
  output logic           coef0_we,
  output logic [5:0]     coef0_addr,
  output logic           coef1_ce,
  output logic           coef1_we,
  output logic [5:0]     coef1_addr,
  output logic [239:0]   coef_wdata,
  output logic [2:0]     s_c,
  output logic           beam_valid,
  output logic [7:0]     beam_base,
  output logic [127:0]   beam_y,
  output logic [2:0]     beam_vec,
  output logic [4:0]     beam_sub
);

  // A run walks jobs of eight vector slots: the 16 blocks of every
  // subband in pass 1 (four-cycle slots), or the candidates of one
  // subband in stage A (three-cycle slots). Counted in cycles from the
  // start pulse (cycle 0), the words of slot n are read in cycles
  // 2 + nL + {0, 1, 2}, its pre-adders work in 6 + nL + phase, its z
  // values are registered at the end of 9 + nL + phase, and its beams
  // are registered at the end of 13 + nL + offset.

  // ----------------------------------------------------------------------
  // Reset stage and clock gate
  // ----------------------------------------------------------------------

  logic rst_n_unit;
  logic unit_enable;
  logic gclk;

  always_ff @(posedge clk) begin
    rst_n_unit <= rst_n_q;
  end

  // Group gates, those of u_input and u_coef included, run on clk and AND
  // in unit_enable, so they keep the edges of a gate below gclk without a
  // second level in the clock tree.
  assign unit_enable = ph_pass1 | ph_pipe | ph_reeval | ~rst_n_unit;

  pmi_clock_gate u_cg (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  logic        work;
  logic        start;
  logic        run_pass1;
  logic        run_reeval;
  logic [4:0]  run_sub;
  logic [8:0]  run_last;
  logic [11:0] start_d;

  assign work       = period_start & (period_index < cfg_n_sb);
  assign start      = p1_start | work;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      run_pass1  <= 1'b0;
      run_reeval <= 1'b0;
      run_sub    <= 5'd0;
      run_last   <= 9'd0;
      start_d    <= 12'd0;
    end else begin
      start_d <= {start_d[10:0], start};
      if (start) begin
        run_pass1  <= p1_start;
        run_reeval <= reeval & ~p1_start;
        run_sub    <= period_index;
        run_last   <= p1_start ? {cfg_n_sb, 4'd0} - 9'd1 : (reeval ? 9'd1 : 9'(K - 1));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Walkers: channel reads, products, beams
  // ----------------------------------------------------------------------

  logic       rw_active;
  logic [1:0] rw_offset;
  logic [2:0] rw_vector;
  logic [8:0] rw_job;
  logic       cw_active;
  logic [1:0] cw_offset;
  logic [2:0] cw_vector;
  logic [8:0] cw_job;
  logic [1:0] cw_next_offset;
  logic [2:0] cw_next_vector;
  logic [8:0] cw_next_job;
  logic       yw_active;
  logic [1:0] yw_offset;
  logic [2:0] yw_vector;
  logic [8:0] yw_job;
  logic [1:0] yw_next_offset;

  pmi_fft_walk u_read_walk (
    .clk         (gclk),
    .rst_n       (rst_n_unit),
    .start       (start),
    .slot4       (run_pass1),
    .job_last    (run_last),
    .active      (rw_active),
    .offset      (rw_offset),
    .vector      (rw_vector),
    .job         (rw_job),
    .next_active (),
    .next_offset (),
    .next_vector (),
    .next_job    ()
  );

  pmi_fft_walk u_product_walk (
    .clk         (gclk),
    .rst_n       (rst_n_unit),
    .start       (start_d[4]),
    .slot4       (run_pass1),
    .job_last    (run_last),
    .active      (cw_active),
    .offset      (cw_offset),
    .vector      (cw_vector),
    .job         (cw_job),
    .next_active (),
    .next_offset (cw_next_offset),
    .next_vector (cw_next_vector),
    .next_job    (cw_next_job)
  );

  pmi_fft_walk u_beam_walk (
    .clk         (gclk),
    .rst_n       (rst_n_unit),
    .start       (start_d[11]),
    .slot4       (run_pass1),
    .job_last    (run_last),
    .active      (yw_active),
    .offset      (yw_offset),
    .vector      (yw_vector),
    .job         (yw_job),
    .next_active (),
    .next_offset (yw_next_offset),
    .next_vector (),
    .next_job    (yw_next_job)
  );

  // ----------------------------------------------------------------------
  // Channel buffer reads
  // ----------------------------------------------------------------------

  // vector v of subband t: bank v % 2, words 12 t + 3 (v / 2) + 0 .. 2
  logic [4:0] read_sub;
  logic [7:0] read_addr;
  logic       read_word;
  logic [1:0] read_ce;
  logic [7:0] read_addr_q;
  logic [1:0] read_word_q;
  logic       read_bank_q;
  logic [1:0] capture;
  logic [1:0] capture_word;
  logic       capture_bank;
  logic       hold_valid;
  logic [1:0] hold_word;
  logic       hold_bank;

  assign read_sub  = run_pass1 ? rw_job[8:4] : run_sub;
  assign read_addr = 8'd12 * 8'(read_sub) + 8'd3 * 8'(rw_vector[2:1]) + 8'(rw_offset);
  assign read_word = rw_active & (rw_offset != 2'd3);

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      read_ce    <= 2'b00;
      capture    <= 2'b00;
      hold_valid <= 1'b0;
    end else begin
      read_ce    <= {read_word & rw_vector[0], read_word & ~rw_vector[0]};
      capture    <= read_ce;
      hold_valid <= |capture;
    end
  end

  always_ff @(posedge gclk) begin
    read_addr_q  <= read_addr;
    read_word_q  <= rw_offset;
    read_bank_q  <= rw_vector[0];
    capture_word <= read_word_q;
    capture_bank <= read_bank_q;
    hold_word    <= capture_word;
    hold_bank    <= capture_bank;
  end

  assign chbuf0_ce   = read_ce[0];
  assign chbuf0_addr = read_ce[0] ? read_addr_q : 8'd0;
  assign chbuf1_ce   = read_ce[1];
  assign chbuf1_addr = read_ce[1] ? read_addr_q : 8'd0;

  // ----------------------------------------------------------------------
  // Operands of the slot in compute
  // ----------------------------------------------------------------------

  // Every select of the pre-adder stage is loaded from the product
  // walker's next state, so that it leaves a register in its own cycle.
  // Beam index l of the slot: pass 1 takes 2k in phases 0, 1 and 2k + 1
  // in phases 2, 3; stage A takes l1 of the candidate, with lh = l1 & ~1.
  // Stage-A phase 2 serves half 1 of both n2.
  logic [4:0]       first_slot;
  logic [7:0]       first_beam;
  logic [8:0]       cw_job_following;
  logic [4:0]       cw_slot_following;
  logic [7:0]       cw_beam_following;
  logic             cw_advance;
  logic [4:0]       next_l;
  logic             next_second_half;
  logic [3:0][1:0]  next_rot;
  logic [2:0]       next_step_a;
  logic [2:0]       next_step_b;
  logic [4:0]       l;
  logic             second_half;

  // The beam of the slot that follows the current one is looked up a
  // cycle ahead, because the lookup does not fit the cycle in which the
  // walker steps to that slot.
  assign first_slot        = run_reeval ? win_slot : 5'd0;
  assign first_beam        = cand_beam[8*first_slot +: 8];
  assign cw_job_following  = cw_job + 9'd1;
  assign cw_slot_following = run_reeval ? (cw_job_following[0] ? win_partner_slot : win_slot)
                                        : cw_job_following[4:0];
  assign cw_advance        = cw_active & (cw_offset == (run_pass1 ? 2'd3 : 2'd2)) & (cw_vector == 3'd7);

  always_ff @(posedge gclk) begin
    cw_beam_following <= cand_beam[8*cw_slot_following +: 8];
  end

  always_comb begin
    if (run_pass1) begin
      next_l = {cw_next_job[3:0], cw_next_offset[1]};
    end else if (start_d[4]) begin
      next_l = first_beam[7:3];
    end else if (cw_advance) begin
      next_l = cw_beam_following[7:3];
    end else begin
      next_l = l;
    end
  end

  // offset 2 follows offset 1 of the same slot
  assign next_second_half = cw_active & ~run_pass1 & (cw_offset == 2'd1);

  // pairs (1, 7), (2, 6), (3, 5) take partner rotation j^l; the half
  // pairs take j^(lh / 2)
  assign next_rot[0] = next_l[1:0];
  assign next_rot[1] = next_second_half ? next_l[2:1] : next_l[1:0];
  assign next_rot[2] = next_l[1:0];
  assign next_rot[3] = next_l[2:1];

  // n1 = 4 of the full aperture takes T32[4 l], n1 = 2 and 6 of the
  // halves T32[2 lh]
  assign next_step_a = next_second_half ? next_l[3:1] : next_l[2:0];
  assign next_step_b = next_l[3:1];

  always_ff @(posedge gclk) begin
    l <= next_l;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      second_half <= 1'b0;
    end else begin
      second_half <= next_second_half;
    end
  end

  logic [3:0][23:0] pair_x;
  logic [3:0][23:0] pair_v;
  logic [23:0]      scale_port_a;
  logic [23:0]      scale_port_b;
  logic [23:0]      unit_port_a;
  logic [23:0]      unit_port_b;

  pmi_fft_input u_input (
    .clk              (clk),
    .gclk             (gclk),
    .rst_n            (rst_n_unit),
    .unit_enable      (unit_enable),
    .scan_en          (scan_en),
    .rdata0           (chbuf0_rdata),
    .rdata1           (chbuf1_rdata),
    .capture          (capture),
    .hold_valid       (hold_valid),
    .hold_word        (hold_word),
    .hold_bank        (hold_bank),
    .next_view_bank   (cw_next_vector[0]),
    .next_n2          (cw_next_offset[0]),
    .next_second_half (next_second_half),
    .pair_x           (pair_x),
    .pair_v           (pair_v),
    .scale_a          (scale_port_a),
    .scale_b          (scale_port_b),
    .unit_a           (unit_port_a),
    .unit_b           (unit_port_b)
  );

  // pair twiddles: T32[l n1] for n1 = 1, 2, 3 of the full aperture, and
  // T32[lh] for the half pairs
  logic [4:0]      l_half;
  logic [3:0][4:0] index;
  logic [3:0]      zero;

  assign l_half = {l[4:1], 1'b0};

  always_comb begin
    index[0] = l;
    index[1] = second_half ? l_half : {l[3:0], 1'b0};
    index[2] = l + {l[3:0], 1'b0};
    index[3] = l_half;
    zero[0]  = second_half;
    zero[1]  = 1'b0;
    zero[2]  = second_half;
    zero[3]  = 1'b0;
  end

  // ----------------------------------------------------------------------
  // Pre-adders
  // ----------------------------------------------------------------------

  logic pre_a_clk;
  logic pre_b_clk;

  pmi_clock_gate u_cg_pre_a (
    .clk     (clk),
    .enable  (unit_enable & (cw_active | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (pre_a_clk)
  );

  pmi_clock_gate u_cg_pre_b (
    .clk     (clk),
    .enable  (unit_enable & ((cw_active & ~run_pass1) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (pre_b_clk)
  );

  logic [3:0][12:0] pre_p;
  logic [3:0][12:0] pre_q;
  logic [3:0][12:0] pre_r;
  logic [3:0][12:0] pre_s;
  logic [3:0][14:0] pre_digits_c;
  logic [3:0][14:0] pre_digits_s;

  for (genvar u = 0; u < 4; u++) begin : g_pair
    logic        pair_clk;
    logic [12:0] p;
    logic [12:0] q;
    logic [12:0] r;
    logic [12:0] s;
    logic [14:0] digits_c;
    logic [14:0] digits_s;

    // pairs 0 to 2 feed tree A, pair 3 tree B
    if (u < 3) begin : g_tree_a
      assign pair_clk = pre_a_clk;
    end else begin : g_tree_b
      assign pair_clk = pre_b_clk;
    end

    pmi_fft_pair u_pair (
      .clk      (pair_clk),
      .gclk     (gclk),
      .x        (pair_x[u]),
      .v        (pair_v[u]),
      .next_rot (next_rot[u]),
      .index    (index[u]),
      .zero     (zero[u]),
      .p        (p),
      .q        (q),
      .r        (r),
      .s        (s),
      .digits_c (digits_c),
      .digits_s (digits_s)
    );

    assign pre_p[u]        = p;
    assign pre_q[u]        = q;
    assign pre_r[u]        = r;
    assign pre_s[u]        = s;
    assign pre_digits_c[u] = digits_c;
    assign pre_digits_s[u] = digits_s;
  end

  logic [12:0] scale_a_re;
  logic [12:0] scale_a_im;
  logic        scale_a_odd;
  logic        scale_a_neg_re;
  logic        scale_a_neg_im;
  logic [12:0] scale_b_re;
  logic [12:0] scale_b_im;
  logic        scale_b_odd;
  logic        scale_b_neg_re;
  logic        scale_b_neg_im;
  logic [23:0] unit_a;
  logic [23:0] unit_b;

  pmi_fft_scale u_scale_a (
    .clk       (pre_a_clk),
    .gclk      (gclk),
    .h         (scale_port_a),
    .next_step (next_step_a),
    .op_re     (scale_a_re),
    .op_im     (scale_a_im),
    .odd       (scale_a_odd),
    .neg_re    (scale_a_neg_re),
    .neg_im    (scale_a_neg_im)
  );

  pmi_fft_scale u_scale_b (
    .clk       (pre_b_clk),
    .gclk      (gclk),
    .h         (scale_port_b),
    .next_step (next_step_b),
    .op_re     (scale_b_re),
    .op_im     (scale_b_im),
    .odd       (scale_b_odd),
    .neg_re    (scale_b_neg_re),
    .neg_im    (scale_b_neg_im)
  );

  // n1 = 0, and n1 = 4 of half 1, take T32[0] = 256
  always_ff @(posedge pre_a_clk) begin
    unit_a <= unit_port_a;
  end

  always_ff @(posedge pre_b_clk) begin
    unit_b <= unit_port_b;
  end

  // ----------------------------------------------------------------------
  // Product trees
  // ----------------------------------------------------------------------

  // Tree A sums pairs 0 to 2: full aperture in phases 0, 1 (and 2, 3 of
  // pass 1), half 1 of n2 = 1 in stage-A phase 2. Tree B sums pair 3:
  // half 0 in phases 0, 1, half 1 of n2 = 0 in phase 2.
  logic       tree_valid;
  logic [1:0] tree_phase;
  logic       sum_valid;
  logic [1:0] sum_phase;
  logic       tree_a_clk;
  logic       tree_b_clk;
  logic       sum_a_clk;
  logic       sum_b_clk;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      tree_valid <= 1'b0;
      sum_valid  <= 1'b0;
    end else begin
      tree_valid <= cw_active;
      sum_valid  <= tree_valid;
    end
  end

  always_ff @(posedge gclk) begin
    tree_phase <= cw_offset;
    sum_phase  <= tree_phase;
  end

  pmi_clock_gate u_cg_tree_a (
    .clk     (clk),
    .enable  (unit_enable & (tree_valid | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (tree_a_clk)
  );

  pmi_clock_gate u_cg_tree_b (
    .clk     (clk),
    .enable  (unit_enable & ((tree_valid & ~run_pass1) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (tree_b_clk)
  );

  pmi_clock_gate u_cg_sum_a (
    .clk     (clk),
    .enable  (unit_enable & (sum_valid | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (sum_a_clk)
  );

  pmi_clock_gate u_cg_sum_b (
    .clk     (clk),
    .enable  (unit_enable & ((sum_valid & ~run_pass1) | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (sum_b_clk)
  );

  logic [15:0] za_re;
  logic [15:0] za_im;
  logic [15:0] zb_re;
  logic [15:0] zb_im;

  pmi_fft_sum #(
    .UNITS (3)
  ) u_sum_a (
    .partial_clk  (tree_a_clk),
    .held_clk     (sum_a_clk),
    .p            (pre_p[2:0]),
    .q            (pre_q[2:0]),
    .r            (pre_r[2:0]),
    .s            (pre_s[2:0]),
    .digits_c     (pre_digits_c[2:0]),
    .digits_s     (pre_digits_s[2:0]),
    .scale_re     (scale_a_re),
    .scale_im     (scale_a_im),
    .scale_odd    (scale_a_odd),
    .scale_neg_re (scale_a_neg_re),
    .scale_neg_im (scale_a_neg_im),
    .unit         (unit_a),
    .z_re         (za_re),
    .z_im         (za_im)
  );

  pmi_fft_sum #(
    .UNITS (1)
  ) u_sum_b (
    .partial_clk  (tree_b_clk),
    .held_clk     (sum_b_clk),
    .p            (pre_p[3]),
    .q            (pre_q[3]),
    .r            (pre_r[3]),
    .s            (pre_s[3]),
    .digits_c     (pre_digits_c[3]),
    .digits_s     (pre_digits_s[3]),
    .scale_re     (scale_b_re),
    .scale_im     (scale_b_im),
    .scale_odd    (scale_b_odd),
    .scale_neg_re (scale_b_neg_re),
    .scale_neg_im (scale_b_neg_im),
    .unit         (unit_b),
    .z_re         (zb_re),
    .z_im         (zb_im)
  );

  // ----------------------------------------------------------------------
  // z pairs for the beam stage
  // ----------------------------------------------------------------------

  // The z values are registered, then paired for the beam stage.
  // Pass 1: n2 = 0 waits in hold A for n2 = 1, and the pair serves two
  // beam cycles. Stage A: full aperture at phase 1, half 1 at phase 2,
  // half 0 one cycle later from holds B and B1.
  logic        z_valid;
  logic [1:0]  z_phase;
  logic        zq_valid;
  logic [1:0]  zq_phase;
  logic        zq_after;
  logic        z_clk;
  logic [31:0] zq_a;
  logic [31:0] zq_b;
  logic        load_hold_a;
  logic        load_hold_b;
  logic        load_hold_b1;
  logic        take_pair;
  logic [31:0] hold_a;
  logic [31:0] hold_b;
  logic [31:0] hold_b1;
  logic [31:0] pair_z0;
  logic [31:0] pair_z1;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      z_valid  <= 1'b0;
      zq_valid <= 1'b0;
      zq_after <= 1'b0;
    end else begin
      z_valid  <= sum_valid;
      zq_valid <= z_valid;
      zq_after <= zq_valid & ~run_pass1 & (zq_phase == 2'd2);
    end
  end

  always_ff @(posedge gclk) begin
    z_phase  <= sum_phase;
    zq_phase <= z_phase;
  end

  pmi_clock_gate u_cg_z (
    .clk     (clk),
    .enable  (unit_enable & (z_valid | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (z_clk)
  );

  always_ff @(posedge z_clk) begin
    zq_a <= {za_im, za_re};
    zq_b <= {zb_im, zb_re};
  end

  assign load_hold_a  = zq_valid & (run_pass1 ? ~zq_phase[0] : (zq_phase == 2'd0));
  assign load_hold_b  = zq_valid & ~run_pass1 & (zq_phase == 2'd0);
  assign load_hold_b1 = zq_valid & ~run_pass1 & (zq_phase == 2'd1);
  assign take_pair    = (zq_valid & (run_pass1 ? zq_phase[0] : (zq_phase != 2'd0))) | zq_after;

  logic hold_a_clk;
  logic hold_b_clk;
  logic hold_b1_clk;

  pmi_clock_gate u_cg_hold_a (
    .clk     (clk),
    .enable  (unit_enable & (load_hold_a | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (hold_a_clk)
  );

  pmi_clock_gate u_cg_hold_b (
    .clk     (clk),
    .enable  (unit_enable & (load_hold_b | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (hold_b_clk)
  );

  pmi_clock_gate u_cg_hold_b1 (
    .clk     (clk),
    .enable  (unit_enable & (load_hold_b1 | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (hold_b1_clk)
  );

  // The holds are copies of z, kept inverted, because the kit's flip-flop
  // has an inverted output alone, so a copy needs no inverter.
  logic [31:0] hold_a_n;
  logic [31:0] hold_b_n;
  logic [31:0] hold_b1_n;

  always_ff @(posedge hold_a_clk) begin
    hold_a_n <= ~zq_a;
  end

  always_ff @(posedge hold_b_clk) begin
    hold_b_n <= ~zq_b;
  end

  always_ff @(posedge hold_b1_clk) begin
    hold_b1_n <= ~zq_b;
  end

  assign hold_a  = ~hold_a_n;
  assign hold_b  = ~hold_b_n;
  assign hold_b1 = ~hold_b1_n;

  // The pair selects are registered one cycle ahead, one copy for each
  // half of each side, because they steer 64 bits straight into the beam
  // adders.
  logic [3:0] pick_after;
  logic [1:0] pick_b;

  for (genvar half = 0; half < 4; half++) begin : g_pick_after
    (* keep *)
    always_ff @(posedge gclk) begin
      pick_after[half] <= zq_valid & ~run_pass1 & (zq_phase == 2'd2);
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_pick_b
    (* keep *)
    always_ff @(posedge gclk) begin
      pick_b[half] <= z_valid & ~run_pass1 & (z_phase == 2'd2);
    end
  end

  assign pair_z0[15:0]  = pick_after[0] ? hold_b[15:0] : (pick_b[0] ? zq_b[15:0] : hold_a[15:0]);
  assign pair_z0[31:16] = pick_after[1] ? hold_b[31:16] : (pick_b[1] ? zq_b[31:16] : hold_a[31:16]);
  assign pair_z1[15:0]  = pick_after[2] ? hold_b1[15:0] : zq_a[15:0];
  assign pair_z1[31:16] = pick_after[3] ? hold_b1[31:16] : zq_a[31:16];

  // ----------------------------------------------------------------------
  // Beams
  // ----------------------------------------------------------------------

  logic [4:0] yw_slot;
  logic [8:0] yw_next_job;
  logic [4:0] yw_next_slot;
  logic [7:0] yw_next_beam;
  logic [3:0] flip;
  logic [1:0] beam_lane;
  logic       pair_taken;
  logic       y1_clk;
  logic       y2_clk;
  logic       y3_clk;

  assign yw_slot      = run_reeval ? (yw_job[0] ? win_partner_slot : win_slot) : yw_job[4:0];
  assign yw_next_slot = run_reeval ? (yw_next_job[0] ? win_partner_slot : win_slot) : yw_next_job[4:0];
  assign yw_next_beam = cand_beam[8*yw_next_slot +: 8];

  // flip is run_pass1 ? yw_offset[0] : the candidate's m / 4, loaded from
  // the beam walker's next state, one copy for each lane, because it sets
  // the sign of every lane adder and a mux in front of that fanout misses
  // the beam stage
  for (genvar lane = 0; lane < 4; lane++) begin : g_flip
    (* keep *)
    always_ff @(posedge gclk) begin
      flip[lane] <= run_pass1 ? yw_next_offset[0] : yw_next_beam[2];
    end
  end

  always_ff @(posedge gclk) begin
    beam_lane <= yw_next_beam[1:0];
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      pair_taken <= 1'b0;
    end else begin
      pair_taken <= take_pair;
    end
  end

  pmi_clock_gate u_cg_y1 (
    .clk     (clk),
    .enable  (unit_enable & (take_pair | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (y1_clk)
  );

  pmi_clock_gate u_cg_y2 (
    .clk     (clk),
    .enable  (unit_enable & (pair_taken | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (y2_clk)
  );

  pmi_clock_gate u_cg_y3 (
    .clk     (clk),
    .enable  (unit_enable & (yw_active | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (y3_clk)
  );

  pmi_fft_beam u_beam (
    .y1_clk (y1_clk),
    .y2_clk (y2_clk),
    .y3_clk (y3_clk),
    .z0_re  (pair_z0[15:0]),
    .z0_im  (pair_z0[31:16]),
    .z1_re  (pair_z1[15:0]),
    .z1_im  (pair_z1[31:16]),
    .flip   (flip),
    .y      (beam_y)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      beam_valid <= 1'b0;
    end else begin
      beam_valid <= yw_active & run_pass1;
    end
  end

  always_ff @(posedge y3_clk) begin
    if (!rst_n_unit) begin
      beam_base <= 8'd0;
      beam_vec  <= 3'd0;
      beam_sub  <= 5'd0;
    end else begin
      beam_base <= {yw_job[3:0], yw_offset, 2'b00};
      beam_vec  <= yw_vector;
      beam_sub  <= yw_job[8:4];
    end
  end

  // ----------------------------------------------------------------------
  // Coefficient shift
  // ----------------------------------------------------------------------

  // s_c = max(0, bitlen(maxabs) - FREE_BITS). FREE_BITS = 8 keeps one
  // guard bit, because a half-aperture coefficient can exceed the largest
  // full-aperture beam. Flag i is set once some |y| >= 2^(FREE_BITS + i),
  // and s_c counts the flags.
  localparam int FREE_BITS = 8;

  function automatic logic [6:0] magnitude_flags(input logic [15:0] value);
    logic [14:0] below;
    for (int i = 0; i < 7; i++) begin
      below = 15'((16'd1 << (FREE_BITS + i)) - 16'd1);
      if (value[15]) begin
        magnitude_flags[i] = ((value[14:0] | below) != 15'h7FFF) | ((value[14:0] & below) == 15'd0);
      end else begin
        magnitude_flags[i] = (value[14:0] & ~below) != 15'd0;
      end
    end
  endfunction

  logic [6:0] seen;
  logic [6:0] flags;
  logic [2:0] shift;

  always_comb begin
    flags = 7'd0;
    for (int i = 0; i < 8; i++) begin
      flags = flags | magnitude_flags(beam_y[16*i +: 16]);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_unit || p1_start) begin
      seen <= 7'd0;
    end else if (beam_valid) begin
      seen <= seen | flags;
    end
  end

  always_comb begin
    shift = 3'd0;
    for (int i = 0; i < 7; i++) begin
      if (seen[i]) begin
        shift = 3'(i + 1);
      end
    end
  end

  // s_c is registered, because it steers every coefficient's rounding
  // shift. It settles in pass 1, long before stage A or the capacity unit
  // reads it.
  always_ff @(posedge gclk) begin
    s_c <= shift;
  end

  // ----------------------------------------------------------------------
  // Coefficient words
  // ----------------------------------------------------------------------

  logic       coef_valid;
  logic [1:0] coef_order;
  logic [2:0] coef_vector;
  logic [4:0] coef_slot;
  logic [1:0] coef_lane;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= yw_active & ~run_pass1;
    end
  end

  always_ff @(posedge gclk) begin
    coef_order  <= yw_offset;
    coef_vector <= yw_vector;
    coef_slot   <= yw_slot;
    coef_lane   <= beam_lane;
  end

  pmi_fft_coef u_coef (
    .clk         (clk),
    .gclk        (gclk),
    .rst_n       (rst_n_unit),
    .unit_enable (unit_enable),
    .scan_en     (scan_en),
    .valid       (coef_valid),
    .order       (coef_order),
    .vector      (coef_vector),
    .slot        (coef_slot),
    .lane        (coef_lane),
    .bank        (run_sub[0]),
    .shift       (s_c),
    .y           (beam_y),
    .coef0_ce    (coef0_ce),
    .coef0_we    (coef0_we),
    .coef0_addr  (coef0_addr),
    .coef1_ce    (coef1_ce),
    .coef1_we    (coef1_we),
    .coef1_addr  (coef1_addr),
    .coef_wdata  (coef_wdata)
  );

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  logic busy;

  assign busy = (|start_d) | rw_active | cw_active | tree_valid | sum_valid | z_valid | zq_valid
              | zq_after | pair_taken | yw_active | coef_valid | coef0_ce | coef1_ce;

  // a run must have ended before the next period or pass 1 starts
  always_ff @(posedge clk) begin
    if (rst_n_unit && (p1_start || period_start)) begin
      assert (!busy);
    end
  end

  // the registered l and flip match their definitions in every product
  // and beam cycle
  logic [4:0] cw_slot;
  logic [7:0] cw_beam;
  logic [7:0] yw_beam;

  assign cw_slot = run_reeval ? (cw_job[0] ? win_partner_slot : win_slot) : cw_job[4:0];
  assign cw_beam = cand_beam[8*cw_slot +: 8];
  assign yw_beam = cand_beam[8*yw_slot +: 8];

  always_ff @(posedge clk) begin
    if (rst_n_unit && cw_active) begin
      assert (l == (run_pass1 ? {cw_job[3:0], cw_offset[1]} : cw_beam[7:3]));
    end
    if (rst_n_unit && yw_active) begin
      assert (flip == {4{run_pass1 ? yw_offset[0] : yw_beam[2]}});
    end
  end

endmodule
