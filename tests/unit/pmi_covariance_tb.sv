// ======================================================================
// pmi_covariance_tb.sv : unit testbench of the covariance stage
// ======================================================================

`timescale 1ns/1ps

module pmi_covariance_tb;

  parameter int K = pmi_pkg::K;

  localparam int PERIOD_RE = pmi_pkg::PERIOD_RE;
  localparam int WORDS     = 6 * K;

  // ==================================================================
  // Clock, reset and run options
  // ==================================================================

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // Loop bounds held in variables keep Verilator from unrolling the
  // loops whose bodies call the reference, which makes the build slow.
  int period;
  int seed;
  int plan_steps;
  int bank_words;
  int slot_entries;
  int errors;
  int checked_words;
  int checked_jobs;

  // ==================================================================
  // Unit under test
  // ==================================================================

  logic            rst_n_q;
  logic            scan_en;
  logic            period_start;
  logic [4:0]      period_index;
  logic            reeval;
  logic [4:0]      cfg_n_sb;
  logic            ph_pipe;
  logic            ph_reeval;
  logic [4:0]      win_slot;
  logic [4:0]      win_partner_slot;
  logic [K*15-1:0] part_slot;
  logic            coef_ce    [2];
  logic [5:0]      coef_addr  [2];
  logic [255:0]    coef_rdata [2];
  logic            cov_ce     [2];
  logic            cov_we     [2];
  logic [7:0]      cov_addr   [2];
  logic [127:0]    cov_wdata  [2];
  logic [127:0]    cov_rdata  [2];

  pmi_covariance #(.K(K)) dut (
    .clk          (clk),
    .rst_n_q      (rst_n_q),
    .scan_en      (scan_en),
    .period_start (period_start),
    .period_index (period_index),
    .reeval       (reeval),
    .cfg_n_sb     (cfg_n_sb),
    .ph_pipe      (ph_pipe),
    .ph_reeval    (ph_reeval),
    .win_slot         (win_slot),
    .win_partner_slot (win_partner_slot),
    .part_slot    (part_slot),
    .coef0_ce     (coef_ce[0]),
    .coef0_addr   (coef_addr[0]),
    .coef0_rdata  (coef_rdata[0]),
    .coef1_ce     (coef_ce[1]),
    .coef1_addr   (coef_addr[1]),
    .coef1_rdata  (coef_rdata[1]),
    .cov0_ce      (cov_ce[0]),
    .cov0_we      (cov_we[0]),
    .cov0_addr    (cov_addr[0]),
    .cov0_wdata   (cov_wdata[0]),
    .cov0_rdata   (cov_rdata[0]),
    .cov1_ce      (cov_ce[1]),
    .cov1_we      (cov_we[1]),
    .cov1_addr    (cov_addr[1]),
    .cov1_wdata   (cov_wdata[1]),
    .cov1_rdata   (cov_rdata[1])
  );

  // ==================================================================
  // Memory models
  // ==================================================================
  // Read data is valid only in the cycle after a read; every other
  // cycle it carries noise, so a late or early capture shows up.

  logic [255:0] coef_mem [2][64];
  logic [127:0] cov_mem  [2][256];
  int           cov_writes [2][256];

  function automatic logic [255:0] noise256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always @(posedge clk) begin
      if (coef_ce[b]) begin
        coef_rdata[b] <= coef_mem[b][coef_addr[b]];
      end else begin
        coef_rdata[b] <= noise256();
      end
      if (cov_ce[b] && cov_we[b]) begin
        cov_mem[b][cov_addr[b]]    <= cov_wdata[b];
        cov_writes[b][cov_addr[b]] <= cov_writes[b][cov_addr[b]] + 1;
      end
      cov_rdata[b] <= 128'(noise256());
    end
  end

  // ==================================================================
  // Port rules
  // ==================================================================
  // Coefficient banks are only read, covariance banks only written,
  // and an idle bundle is all zeros. A job may touch only the banks
  // of its subband, and nothing is accessed while the unit is reset.

  int  job_bank;
  int  job_active;
  int  quiet;
  int  read_limit;

  always @(negedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (coef_ce[b] !== 1'b1 && coef_addr[b] !== 6'd0) begin
        $display("BENCH ERROR: coef%0d idle address not zero at %0t", b, $time);
        errors++;
      end
      if (cov_ce[b] !== cov_we[b]) begin
        $display("BENCH ERROR: cov%0d ce/we mismatch (a read) at %0t", b, $time);
        errors++;
      end
      if (cov_ce[b] !== 1'b1 && (cov_addr[b] !== 8'd0 || cov_wdata[b] !== 128'd0)) begin
        $display("BENCH ERROR: cov%0d idle bundle not zero at %0t", b, $time);
        errors++;
      end
      if (coef_ce[b] === 1'b1 || cov_ce[b] === 1'b1) begin
        if (quiet != 0 || job_active == 0 || b != job_bank) begin
          $display("BENCH ERROR: bank %0d accessed outside its job at %0t", b, $time);
          errors++;
        end
      end
      if (coef_ce[b] === 1'b1 && coef_addr[b] >= read_limit) begin
        $display("BENCH ERROR: coef%0d read of unused word %0d at %0t", b, coef_addr[b], $time);
        errors++;
      end
    end
  end

  // ==================================================================
  // Reference
  // ==================================================================

  typedef struct packed {
    longint re;
    longint im;
  } cplx_t;

  function automatic cplx_t coefficient(int t, int c, int r, int pol, int kind);
    logic [255:0] word;
    int           i;
    cplx_t        value;
    word     = subband_coef[t][2 * c + r / 2];
    i        = ((r % 2) * 2 + pol) * 3 + kind;
    value.re = longint'($signed(word[20 * i +: 10]));
    value.im = longint'($signed(word[20 * i + 10 +: 10]));
    return value;
  endfunction

  // operand n of slot c: 0 g0, 1 g1, 2..5 f0..f3
  function automatic cplx_t operand(int t, int c, int r, int n);
    if (n < 2) begin
      return coefficient(t, c, r, n, 0);
    end
    return coefficient(t, c, r, (n - 2) / 2, 1 + (n - 2) % 2);
  endfunction

  function automatic longint rne(longint x, int k);
    longint q;
    longint rem;
    q   = x >>> k;
    rem = x - (q <<< k);
    if (rem > (longint'(1) <<< (k - 1)) || (rem == (longint'(1) <<< (k - 1)) && q[0])) begin
      q = q + 1;
    end
    return q;
  endfunction

  function automatic logic [15:0] sat16(longint x);
    if (x > 32767) begin
      return 16'h7fff;
    end
    if (x < -32768) begin
      return 16'h8000;
    end
    return x[15:0];
  endfunction

  // Entry(a, b) of slots (ca, cb) as {im, re}
  function automatic logic [31:0] entry_value(int t, int ca, int na, int cb, int nb);
    cplx_t  a;
    cplx_t  b;
    longint sum_re;
    longint sum_im;
    sum_re = 0;
    sum_im = 0;
    for (int r = 0; r < 4; r++) begin
      a = operand(t, ca, r, na);
      b = operand(t, cb, r, nb);
      sum_re += a.re * b.re + a.im * b.im;
      sum_im += a.re * b.im - a.im * b.re;
    end
    return {sat16(rne(sum_im, 6)), sat16(rne(sum_re, 6))};
  endfunction

  // Entries in field order: operands (na, nb), nb of the partner
  // slot when partner > 0, real entries take one field
  function automatic void expected_words(int t, int c, output logic [127:0] words [6]);
    logic [15:0] fields [48];
    logic [31:0] value;
    int          n;
    int          na;
    int          nb;
    int          cb;
    bit          real_only;
    n = 0;
    for (int e = 0; e < slot_entries; e++) begin
      real_only = 1'b0;
      cb        = c;
      if (e < 2) begin
        na        = e;
        nb        = e;
        real_only = 1'b1;
      end else if (e == 2) begin
        na = 0;
        nb = 1;
      end else if (e < 7) begin
        na        = e - 1;
        nb        = e - 1;
        real_only = 1'b1;
      end else if (e < 13) begin
        na = 2 + ((e < 10) ? 0 : (e < 12) ? 1 : 2);
        nb = 2 + ((e == 7) ? 1 : (e == 8 || e == 10) ? 2 : 3);
      end else begin
        na = ((e - 13) % 4) / 2;
        nb = (e - 13) % 2;
        cb = part_slot[15 * c + 5 * ((e - 13) / 4) +: 5];
      end
      value = entry_value(t, c, na, cb, nb);
      fields[n++] = value[15:0];
      if (!real_only) begin
        fields[n++] = value[31:16];
      end
    end
    while (n < 48) begin
      fields[n++] = 16'd0;
    end
    for (int w = 0; w < 6; w++) begin
      for (int f = 0; f < 8; f++) begin
        words[w][16 * f +: 16] = fields[8 * w + f];
      end
    end
  endfunction

  // ==================================================================
  // Stimulus
  // ==================================================================
  // Inputs change on the falling edge. Driven on the rising edge, the
  // gated flops would see them one edge early in Verilator.

  logic [255:0] subband_coef [18][64];
  logic [127:0] file_cov     [18][256];
  int           use_files;

  // 0 uniform, 1 extremes, 2 small (many ties), 3 all -512-512j
  function automatic logic [9:0] draw(int style);
    int pick;
    pick = $urandom_range(3);
    case (style)
      1       : return (pick == 0) ? 10'h200 : (pick == 1) ? 10'h1ff : (pick == 2) ? 10'h000 : 10'h3ff;
      2       : return 10'($urandom_range(16) - 8);
      3       : return 10'h200;
      default : return 10'($urandom);
    endcase
  endfunction

  task automatic make_subbands(int n_sb, int style);
    for (int t = 0; t < n_sb; t++) begin
      for (int a = 0; a < bank_words; a++) begin
        subband_coef[t][a] = noise256();
        if (a < 2 * K) begin
          for (int f = 0; f < 24; f++) begin
            subband_coef[t][a][10 * f +: 10] = draw(style);
          end
          subband_coef[t][a][255:240] = 16'd0;
        end
      end
    end
  endtask

  task automatic make_partners();
    for (int c = 0; c < K; c++) begin
      for (int s = 0; s < 3; s++) begin
        if ($urandom_range(3) == 0) begin
          part_slot[15 * c + 5 * s +: 5] = 5'(c);
        end else begin
          part_slot[15 * c + 5 * s +: 5] = 5'($urandom_range(K - 1));
        end
      end
    end
  endtask

  task automatic clear_writes();
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 256; a++) begin
        cov_writes[b][a] = 0;
      end
    end
  endtask

  // compare the bank of subband t after its job: slots 0..K-1, or the
  // slots first and second of a re-evaluation job
  task automatic check_job(int t, bit single, int first, int second);
    logic [127:0] words [6];
    logic [127:0] want;
    int           b;
    int           a;
    int           c;
    int           expected;
    b = t % 2;
    for (int address = 0; address < 256; address++) begin
      c = address / 6;
      if (single) begin
        expected = (c == first) + (c == second);
      end else begin
        expected = (c < K) ? 1 : 0;
      end
      if (cov_writes[b][address] != expected) begin
        $display("BENCH ERROR: subband %0d word %0d written %0d times, not %0d", t, address, cov_writes[b][address], expected);
        errors++;
      end
    end
    for (int n = 0; n < (single ? 2 : K); n++) begin
      c = single ? ((n == 0) ? first : second) : n;
      expected_words(t, c, words);
      for (int w = 0; w < 6; w++) begin
        a    = 6 * c + w;
        want = use_files ? file_cov[t][a] : words[w];
        if (use_files && file_cov[t][a] !== words[w]) begin
          $display("BENCH ERROR: subband %0d word %0d bench reference %h, file %h", t, a, words[w], file_cov[t][a]);
          errors++;
        end
        if (cov_mem[b][a] !== want) begin
          $display("BENCH ERROR: subband %0d slot %0d word %0d got %h want %h", t, c, w, cov_mem[b][a], want);
          errors++;
        end
        checked_words++;
      end
    end
    checked_jobs++;
  endtask

  task automatic pulse_period(int j);
    period_start <= 1'b1;
    period_index <= 5'(j);
    @(negedge clk);
    period_start <= 1'b0;
  endtask

  // One phase: periods first..n_sb+1. Stage A of period j is modelled
  // by loading subband j into coefficient bank j%2 as the period opens.
  // The phase levels rise with the first period_start.
  task automatic run_phase(int n_sb, bit mode_reeval, int slot, int partner_of, int length, int first);
    cfg_n_sb         <= 5'(n_sb);
    reeval           <= mode_reeval;
    win_slot         <= 5'(slot);
    win_partner_slot <= 5'(partner_of);
    ph_pipe   <= !mode_reeval;
    ph_reeval <= mode_reeval;
    if (first == 1) begin
      coef_mem[0] = subband_coef[0];
    end
    for (int j = first; j < n_sb + 2; j++) begin
      if (j >= 2) begin
        check_job(j - 2, mode_reeval, slot, partner_of);
      end
      clear_writes();
      if (j < n_sb) begin
        coef_mem[j % 2] = subband_coef[j];
      end
      job_active = (j >= 1 && j <= n_sb);
      job_bank   = (j + 1) % 2;
      pulse_period(j);
      repeat (length - 1) @(negedge clk);
    end
    job_active = 0;
    ph_pipe   <= 1'b0;
    ph_reeval <= 1'b0;
    reeval    <= 1'b0;
    @(negedge clk);
  endtask

  // returns in the last cycle of the unit's reset stage
  task automatic do_reset(int cycles);
    quiet    = 1;
    rst_n_q <= 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n_q <= 1'b1;
    @(negedge clk);
    quiet    = 0;
  endtask

  // a job cut by reset; nothing may be accessed from two edges later
  task automatic cut_by_reset(int n_sb, int cut);
    make_subbands(n_sb, 0);
    cfg_n_sb  <= 5'(n_sb);
    ph_pipe   <= 1'b1;
    coef_mem[0] = subband_coef[0];
    @(negedge clk);
    pulse_period(0);
    repeat (period - 1) @(negedge clk);
    coef_mem[1] = subband_coef[1];
    job_active = 1;
    job_bank   = 0;
    pulse_period(1);
    repeat (cut) @(negedge clk);
    rst_n_q <= 1'b0;
    @(negedge clk);
    @(negedge clk);
    quiet      = 1;
    job_active = 0;
    ph_pipe   <= 1'b0;
    repeat (5) @(negedge clk);
    rst_n_q <= 1'b1;
    @(negedge clk);
    quiet = 0;
    repeat (200) @(negedge clk);
    clear_writes();
  endtask

  // ==================================================================
  // Reference model dump
  // ==================================================================
  // +dump=DIR names a directory written by the model's dump command:
  // status.txt (n_sb), winner.txt (slot, partner_slot), partners.hex,
  // coef_sNN.hex and cov_sNN.hex.

  int dump_slot;
  int dump_partner;

  task automatic load_dump(string dir, output int n_sb);
    int           fd;
    int           present [3];
    int           partner_of [3];
    string        line;
    string        name;
    logic [255:0] coef_lines [2 * K];
    logic [127:0] cov_lines  [WORDS];
    n_sb = 0;
    fd   = $fopen({dir, "/status.txt"}, "r");
    if (fd == 0) begin
      $display("BENCH ERROR: cannot open %s/status.txt", dir);
      errors++;
      return;
    end
    while ($fgets(line, fd) > 0) begin
      void'($sscanf(line, "n_sb=%d", n_sb));
    end
    $fclose(fd);
    dump_slot    = 0;
    dump_partner = 0;
    fd           = $fopen({dir, "/winner.txt"}, "r");
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        void'($sscanf(line, "slot=%d", dump_slot));
        void'($sscanf(line, "partner_slot=%d", dump_partner));
      end
      $fclose(fd);
    end
    fd = $fopen({dir, "/partners.hex"}, "r");
    if (fd == 0) begin
      $display("BENCH ERROR: cannot open %s/partners.hex", dir);
      errors++;
      n_sb = 0;
      return;
    end
    for (int c = 0; c < K; c++) begin
      if ($fscanf(fd, "%h %h %h %h %h %h", present[0], partner_of[0], present[1], partner_of[1],
                  present[2], partner_of[2]) != 6) begin
        $display("BENCH ERROR: partners.hex row %0d unreadable", c);
        errors++;
      end
      for (int i = 0; i < 3; i++) begin
        part_slot[15 * c + 5 * i +: 5] = 5'(partner_of[i]);
      end
    end
    $fclose(fd);
    for (int t = 0; t < n_sb; t++) begin
      name = $sformatf("%s/coef_s%02d.hex", dir, t);
      $readmemh(name, coef_lines);
      name = $sformatf("%s/cov_s%02d.hex", dir, t);
      $readmemh(name, cov_lines);
      for (int a = 0; a < 64; a++) begin
        subband_coef[t][a] = (a < 2 * K) ? coef_lines[a] : noise256();
      end
      for (int a = 0; a < WORDS; a++) begin
        file_cov[t][a] = cov_lines[a];
      end
    end
    use_files = 1;
  endtask

  // ==================================================================
  // Sequence
  // ==================================================================

  // Test plan. style: coefficient values (-1 keeps the last subbands),
  // slot: re-evaluated slot (-1 random), reset: cycles of reset just
  // before the phase, whose first job then opens in the first cycle
  // after it, cut: a job cut by reset first.
  typedef struct packed {
    int n_sb;
    bit reeval;
    int slot;
    int style;
    bit partners;
    int reset;
    int gap;
    bit cut;
  } step_t;

  localparam int STEPS = 12;

  step_t plan [STEPS] = '{
    '{18, 1'b0,  0,  0, 1'b1, 0,  0, 1'b0},
    '{18, 1'b1, -1, -1, 1'b0, 0, 30, 1'b0},
    '{ 5, 1'b0,  0,  1, 1'b1, 0,  0, 1'b0},
    '{ 3, 1'b0,  0,  3, 1'b0, 0,  0, 1'b0},
    '{ 3, 1'b1, 99, -1, 1'b0, 0,  7, 1'b0},
    '{ 4, 1'b0,  0,  2, 1'b0, 0,  0, 1'b0},
    '{ 1, 1'b0,  0,  0, 1'b0, 0,  0, 1'b0},
    '{ 1, 1'b1,  0, -1, 1'b0, 0,  0, 1'b0},
    '{ 2, 1'b0,  0,  0, 1'b1, 0,  0, 1'b1},
    '{ 2, 1'b1, -1,  2, 1'b0, 3,  0, 1'b0},
    '{ 3, 1'b0,  0,  0, 1'b0, 2,  0, 1'b0},
    '{ 2, 1'b0,  0,  1, 1'b1, 0,  0, 1'b0}
  };

  initial begin
    int    n_sb;
    int    slot;
    int    partner_of;
    string dump_dir;
    period        = 25 * K + 40;
    seed          = 1;
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    plan_steps    = STEPS;
    bank_words    = 64;
    slot_entries  = 25;
    errors        = 0;
    checked_words = 0;
    checked_jobs  = 0;
    use_files     = 0;
    quiet         = 1;
    job_active    = 0;
    job_bank      = 0;
    read_limit    = 2 * K;
    rst_n_q       = 1'b0;
    scan_en       = 1'b0;
    period_start  = 1'b0;
    period_index  = 5'd0;
    reeval        = 1'b0;
    cfg_n_sb      = 5'd18;
    ph_pipe       = 1'b0;
    ph_reeval     = 1'b0;
    win_slot      = 5'd0;
    win_partner_slot = 5'd0;
    part_slot     = '0;
    clear_writes();
    repeat (4) @(negedge clk);
    rst_n_q <= 1'b1;
    @(negedge clk);
    quiet = 0;

    if ($value$plusargs("dump=%s", dump_dir)) begin
      load_dump(dump_dir, n_sb);
      if (n_sb > 0) begin
        run_phase(n_sb, 1'b0, 0, 0, period, 0);
        run_phase(n_sb, 1'b1, dump_slot, dump_partner, PERIOD_RE, 0);
      end
    end else begin
      for (int i = 0; i < plan_steps; i++) begin
        if (plan[i].cut) begin
          cut_by_reset(4, $urandom_range(25 * K));
        end
        if (plan[i].partners) begin
          make_partners();
        end
        if (plan[i].style >= 0) begin
          make_subbands(plan[i].n_sb, plan[i].style);
        end
        if (plan[i].reset > 0) begin
          do_reset(plan[i].reset);
        end else begin
          repeat (plan[i].gap) @(negedge clk);
        end
        slot       = (plan[i].slot < 0) ? $urandom_range(K - 1) : (plan[i].slot >= K) ? K - 1 : plan[i].slot;
        partner_of = ($urandom_range(2) == 0) ? slot : $urandom_range(K - 1);
        run_phase(plan[i].n_sb, plan[i].reeval, slot, partner_of, plan[i].reeval ? PERIOD_RE : period,
                  (plan[i].reset > 0) ? 1 : 0);
      end
    end

    $display("jobs checked %0d, words checked %0d, errors %0d", checked_jobs, checked_words, errors);
    if (errors == 0 && checked_jobs > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
