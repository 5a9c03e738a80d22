// ======================================================================
// pmi_capacity_tb.sv : unit testbench of the capacity evaluator
// ======================================================================

`timescale 1ns/1ps

module pmi_capacity_tb;

  localparam int K      = pmi_pkg::K;
  localparam int NSB    = 18;
  localparam int RE     = 23 + 6 * K * NSB;
  localparam int EXP    = RE + 7 * NSB;
  localparam int WIN    = EXP + 13 * K * NSB;
  localparam int SCL    = WIN + 2;
  localparam int P      = pmi_pkg::PERIOD;
  localparam int PR     = pmi_pkg::PERIOD_RE;

  // ==================================================================
  // Clock, vectors
  // ==================================================================

  logic clk = 1'b0;

  always #0.4445 clk = ~clk;

  logic [127:0] vec [SCL + 4 * K * NSB];
  string        name;

  // ==================================================================
  // Design under test and bank models
  // ==================================================================

  logic            rst_n_q;
  logic            period_start;
  logic [4:0]      period_index;
  logic            reeval;
  logic            decide_start;
  logic [4:0]      cfg_n_sb;
  logic            ph_pipe;
  logic            ph_decide;
  logic            ph_reeval;
  logic [31:0]     cfg_noise_var;
  logic [3:0]      cfg_rank_mask;
  logic [255:0]    cfg_bitmap;
  logic [2:0]      s_c;
  logic [K*8-1:0]  cand_beam;
  logic [K-1:0]    cand_valid;
  logic [K*15-1:0] part_slot;
  logic [K*3-1:0]  part_present;
  logic            cov_ce [2];
  logic            cov_we [2];
  logic [7:0]      cov_addr [2];
  logic [127:0]    cov_wdata [2];
  logic [127:0]    cov_rdata [2];
  logic            map_ce [2];
  logic            map_we [2];
  logic [7:0]      map_addr [2];
  logic [31:0]     map_wdata [2];
  logic [31:0]     map_rdata [2];
  logic [4:0]      win_slot;
  logic [4:0]      win_partner_slot;
  logic [2:0]      win_rank;
  logic [1:0]      win_i13;
  logic [7:0]      win_beam;
  logic            no_pmi;
  logic [35:0]     rep_i2;
  logic [63:0]     rep_sinr;

  pmi_capacity #(
    .K (K)
  ) dut (
    .clk              (clk),
    .rst_n_q          (rst_n_q),
    .scan_en          (1'b0),
    .period_start     (period_start),
    .period_index     (period_index),
    .reeval           (reeval),
    .decide_start     (decide_start),
    .cfg_n_sb         (cfg_n_sb),
    .ph_pipe          (ph_pipe),
    .ph_decide        (ph_decide),
    .ph_reeval        (ph_reeval),
    .cfg_noise_var    (cfg_noise_var),
    .cfg_rank_mask    (cfg_rank_mask),
    .cfg_bitmap       (cfg_bitmap),
    .s_c              (s_c),
    .cand_beam        (cand_beam),
    .cand_valid       (cand_valid),
    .part_slot        (part_slot),
    .part_present     (part_present),
    .cov0_ce          (cov_ce[0]),
    .cov0_we          (cov_we[0]),
    .cov0_addr        (cov_addr[0]),
    .cov0_wdata       (cov_wdata[0]),
    .cov0_rdata       (cov_rdata[0]),
    .cov1_ce          (cov_ce[1]),
    .cov1_we          (cov_we[1]),
    .cov1_addr        (cov_addr[1]),
    .cov1_wdata       (cov_wdata[1]),
    .cov1_rdata       (cov_rdata[1]),
    .map0_ce          (map_ce[0]),
    .map0_we          (map_we[0]),
    .map0_addr        (map_addr[0]),
    .map0_wdata       (map_wdata[0]),
    .map0_rdata       (map_rdata[0]),
    .map1_ce          (map_ce[1]),
    .map1_we          (map_we[1]),
    .map1_addr        (map_addr[1]),
    .map1_wdata       (map_wdata[1]),
    .map1_rdata       (map_rdata[1]),
    .win_slot         (win_slot),
    .win_partner_slot (win_partner_slot),
    .win_rank         (win_rank),
    .win_i13          (win_i13),
    .win_beam         (win_beam),
    .no_pmi           (no_pmi),
    .rep_i2           (rep_i2),
    .rep_sinr         (rep_sinr)
  );

  // Single-port banks: read data the cycle after a read, a write
  // replaces the word. A read and a write in one cycle is an error.

  logic [127:0] cov_mem [2][256];
  logic [31:0]  map_mem [2][256];
  int           errors;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (cov_ce[b]) begin
        if (cov_we[b]) begin
          errors++;
          $display("BENCH: capacity wrote covariance bank %0d", b);
        end
        cov_rdata[b] <= cov_mem[b][cov_addr[b]];
      end
      if (map_ce[b]) begin
        if (map_we[b]) begin
          map_mem[b][map_addr[b]] <= map_wdata[b];
        end else begin
          map_rdata[b] <= map_mem[b][map_addr[b]];
        end
      end
      if (!cov_ce[b] && (cov_addr[b] != 8'd0 || cov_wdata[b] != '0)) begin
        errors++;
        $display("BENCH: covariance bank %0d pins not idle", b);
      end
      if (!map_ce[b] && (map_addr[b] != 8'd0 || map_wdata[b] != '0 || map_we[b])) begin
        errors++;
        $display("BENCH: map bank %0d pins not idle", b);
      end
    end
  end

  // ==================================================================
  // Scaled matrices
  // ==================================================================
  // The engines load M3' and M4' of slot c at its eng_go, one slot after
  // the other from the start of a period, and hold them from then on.

  localparam string ENTRY [16] = '{"Q00", "Q11", "Q22", "Q33", "Q01 re", "Q01 im", "Q02 re", "Q02 im",
                                   "Q03 re", "Q03 im", "Q12 re", "Q12 im", "Q13 re", "Q13 im",
                                   "Q23 re", "Q23 im"};

  int scaled_slot;
  int scaled_bad;
  int scaled_seen;

  task automatic check_scaled(input int s, input int c);
    for (int v = 0; v < 2; v++) begin
      logic [255:0] want;
      logic [223:0] seen;
      logic [3:0]   e_seen;
      want   = {vec[SCL + 4 * (K * s + c) + 2 * v + 1], vec[SCL + 4 * (K * s + c) + 2 * v]};
      seen   = {dut.m_off[v], dut.m_diag[v]};
      e_seen = (v == 0) ? dut.e3 : dut.e4;
      scaled_seen++;
      if (seen !== want[223:0] || dut.n_scaled[v] !== want[236:224] || e_seen !== want[243:240]) begin
        scaled_bad++;
        if (scaled_bad <= 4) begin
          $display("BENCH: subband %0d slot %0d M%0d' (e %0d, n' %0d), model e %0d, n' %0d", s, c, v + 3,
                   e_seen, dut.n_scaled[v], want[243:240], want[236:224]);
          for (int f = 0; f < 16; f++) begin
            if (seen[14*f +: 14] !== want[14*f +: 14]) begin
              $display("BENCH:   %s = %0d, model %0d", ENTRY[f], $signed(seen[14*f +: 14]),
                       $signed(want[14*f +: 14]));
            end
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (period_start) begin
      scaled_slot = 0;
    end
    if (dut.eng_go && ph_pipe) begin
      #0.05;
      check_scaled(int'(period_index) - 2, scaled_slot);
      scaled_slot++;
    end
  end

  // ==================================================================
  // Helpers
  // ==================================================================

  task automatic tick(input int n);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  function automatic logic [31:0] sum_word(input int g);
    return map_mem[g % 2][g / 2];
  endfunction

  task automatic check_sums(input int s);
    int bad;
    bad = 0;
    for (int g = 0; g < 13 * K; g++) begin
      if (sum_word(g) !== vec[EXP + 13 * K * s + g][31:0]) begin
        bad++;
        if (bad <= 4) begin
          $display("BENCH: subband %0d sum %0d = %h, model %h", s, g, sum_word(g), vec[EXP + 13 * K * s + g][31:0]);
        end
      end
    end
    if (bad != 0) begin
      errors++;
      $display("BENCH: subband %0d: %0d sums differ", s, bad);
    end
  endtask

  task automatic load_subband(input int s, input int b);
    for (int a = 0; a < 6 * K; a++) begin
      cov_mem[b][a] = vec[23 + 6 * K * s + a];
    end
  endtask

  task automatic load_reeval(input int s, input int b, input int c, input int cp);
    for (int w = 0; w < 6; w++) begin
      cov_mem[b][6 * c + w] = vec[RE + 7 * s + w];
    end
    if (cp != c) begin
      cov_mem[b][6 * cp] = vec[RE + 7 * s + 6];
    end
  endtask

  // ==================================================================
  // Sequence: subband pipeline, decision, re-evaluation
  // ==================================================================

  initial begin
    int n_sb;
    int exp_rank;
    int exp_slot;
    int exp_i13;
    int exp_beam;
    int exp_part;

    errors      = 0;
    scaled_bad  = 0;
    scaled_seen = 0;
    if (!$value$plusargs("case=%s", name)) begin
      name = "rank1";
    end
    $readmemh({"tests/cases/capacity/", name, ".hex"}, vec);

    rst_n_q       = 1'b0;
    period_start  = 1'b0;
    period_index  = 5'd0;
    reeval        = 1'b0;
    decide_start  = 1'b0;
    ph_pipe       = 1'b0;
    ph_decide     = 1'b0;
    ph_reeval     = 1'b0;
    cfg_noise_var = vec[0][31:0];
    cfg_n_sb      = vec[0][36:32];
    cfg_rank_mask = vec[0][43:40];
    s_c           = vec[0][50:48];
    cfg_bitmap    = {vec[2], vec[1]};
    for (int c = 0; c < K; c++) begin
      cand_beam[8*c +: 8]     = vec[3 + c][7:0];
      cand_valid[c]           = vec[3 + c][8];
      part_present[3*c +: 3]  = vec[3 + c][11:9];
      part_slot[15*c +: 15]   = vec[3 + c][26:12];
    end
    n_sb = cfg_n_sb;
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 256; a++) begin
        map_mem[b][a] = $urandom;
        cov_mem[b][a] = {$urandom, $urandom, $urandom, $urandom};
      end
    end

    tick(4);
    rst_n_q = 1'b1;
    tick(4);

    // Subband pipeline. The rank-3/4 sums of the last slots are written
    // in the first cycles of the next period, so the sums of a subband
    // are checked 24 cycles into the next period (before its own first
    // sum access), and those of the last subband 24 cycles into DECIDE.
    for (int j = 0; j < n_sb + 2; j++) begin
      if (j >= 2) begin
        load_subband(j - 2, j % 2);
      end
      ph_pipe      = 1'b1;
      period_start = 1'b1;
      period_index = 5'(j);
      tick(1);
      period_start = 1'b0;
      tick(23);
      if (j >= 3) begin
        check_sums(j - 3);
      end
      tick(P - 24);
    end
    ph_pipe = 1'b0;

    // Decision
    ph_decide    = 1'b1;
    decide_start = 1'b1;
    tick(1);
    decide_start = 1'b0;
    tick(23);
    check_sums(n_sb - 1);
    tick(pmi_pkg::DECIDE_LEN - 24);
    ph_decide = 1'b0;

    exp_rank = vec[WIN][2:0];
    exp_slot = vec[WIN][7:3];
    exp_i13  = vec[WIN][9:8];
    exp_beam = vec[WIN][17:10];
    exp_part = vec[WIN][22:18];
    if (win_rank !== 3'(exp_rank) || no_pmi !== (exp_rank == 0)) begin
      errors++;
      $display("BENCH: rank %0d no_pmi %0d, model rank %0d", win_rank, no_pmi, exp_rank);
    end else if (exp_rank != 0 && (win_slot !== 5'(exp_slot) || win_i13 !== 2'(exp_i13)
                                   || win_beam !== 8'(exp_beam) || win_partner_slot !== 5'(exp_part))) begin
      errors++;
      $display("BENCH: winner slot %0d i13 %0d beam %0d partner %0d, model %0d %0d %0d %0d",
               win_slot, win_i13, win_beam, win_partner_slot, exp_slot, exp_i13, exp_beam, exp_part);
    end

    // Re-evaluation
    reeval    = 1'b1;
    ph_reeval = 1'b1;
    for (int j = 0; j < n_sb + 2; j++) begin
      if (j >= 2 && exp_rank != 0) begin
        load_reeval(j - 2, j % 2, exp_slot, exp_part);
      end
      period_start = 1'b1;
      period_index = 5'(j);
      tick(1);
      period_start = 1'b0;
      tick(PR - 1);
    end
    reeval    = 1'b0;
    ph_reeval = 1'b0;

    if (scaled_bad != 0 || scaled_seen != 2 * K * n_sb) begin
      errors++;
      $display("BENCH: %0d of %0d scaled matrices differ, %0d expected", scaled_bad, scaled_seen, 2 * K * n_sb);
    end
    if (rep_i2 !== vec[WIN + 1][35:0]) begin
      errors++;
      $display("BENCH: i2 %h, model %h", rep_i2, vec[WIN + 1][35:0]);
    end
    if (rep_sinr !== vec[WIN + 1][127:64]) begin
      errors++;
      $display("BENCH: sinr %h, model %h", rep_sinr, vec[WIN + 1][127:64]);
    end

    $display("BENCH: case %s rank %0d slot %0d i13 %0d i2 %h sinr %h", name, win_rank, win_slot, win_i13,
             rep_i2, rep_sinr);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
