// ======================================================================
// pmi_fft_tb.sv : unit testbench of the FFT, pass 1 and stage A
// ======================================================================

`timescale 1ns/1ps

module pmi_fft_tb;

  parameter int K = pmi_pkg::K;

  localparam int PERIOD_RE = 80;
  localparam int MAX_SUB   = 18;

  int period_len = 25 * K + 40;

  // ==================================================================
  // Clock, options, report
  // ==================================================================

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  string case_file;
  string dump_dir;
  bit    reset_mid;
  int    errors;
  int    shown;
  int    checked_groups;
  int    checked_words;
  longint cycle;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    if (shown < 20) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, text);
      shown++;
    end
  endtask

  // ==================================================================
  // Unit under test
  // ==================================================================

  logic           rst_n_q;
  logic           scan_en;
  logic           p1_start;
  logic [4:0]     cfg_n_sb;
  logic           period_start;
  logic [4:0]     period_index;
  logic           reeval;
  logic           ph_pass1;
  logic           ph_pipe;
  logic           ph_reeval;
  logic [K*8-1:0] cand_beam;
  logic [4:0]     win_slot;
  logic [4:0]     win_partner_slot;
  logic           chbuf_ce    [2];
  logic [7:0]     chbuf_addr  [2];
  logic [127:0]   chbuf_rdata [2];
  logic           coef_ce     [2];
  logic           coef_we     [2];
  logic [5:0]     coef_addr   [2];
  logic [239:0]   coef_wdata;
  logic [2:0]     s_c;
  logic           beam_valid;
  logic [7:0]     beam_base;
  logic [127:0]   beam_y;
  logic [2:0]     beam_vec;
  logic [4:0]     beam_sub;

  pmi_fft #(
    .K (K)
  ) dut (
    .clk              (clk),
    .rst_n_q          (rst_n_q),
    .scan_en          (scan_en),
    .p1_start         (p1_start),
    .cfg_n_sb         (cfg_n_sb),
    .period_start     (period_start),
    .period_index     (period_index),
    .reeval           (reeval),
    .ph_pass1         (ph_pass1),
    .ph_pipe          (ph_pipe),
    .ph_reeval        (ph_reeval),
    .cand_beam        (cand_beam),
    .win_slot         (win_slot),
    .win_partner_slot (win_partner_slot),
    .chbuf0_ce        (chbuf_ce[0]),
    .chbuf0_addr      (chbuf_addr[0]),
    .chbuf0_rdata     (chbuf_rdata[0]),
    .chbuf1_ce        (chbuf_ce[1]),
    .chbuf1_addr      (chbuf_addr[1]),
    .chbuf1_rdata     (chbuf_rdata[1]),
    .coef0_ce         (coef_ce[0]),
    .coef0_we         (coef_we[0]),
    .coef0_addr       (coef_addr[0]),
    .coef1_ce         (coef_ce[1]),
    .coef1_we         (coef_we[1]),
    .coef1_addr       (coef_addr[1]),
    .coef_wdata       (coef_wdata),
    .s_c              (s_c),
    .beam_valid       (beam_valid),
    .beam_base        (beam_base),
    .beam_y           (beam_y),
    .beam_vec         (beam_vec),
    .beam_sub         (beam_sub)
  );

  // ==================================================================
  // Channel buffer
  // ==================================================================

  // Read data is valid only in the cycle after a read; any other cycle
  // shows noise, so a late or early capture is seen.
  logic [127:0] chbuf [2][256];

  for (genvar bank = 0; bank < 2; bank++) begin : g_chbuf
    always_ff @(posedge clk) begin
      if (chbuf_ce[bank]) begin
        chbuf_rdata[bank] <= chbuf[bank][chbuf_addr[bank]];
      end else begin
        chbuf_rdata[bank] <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // ==================================================================
  // Case and reference data
  // ==================================================================

  logic [131:0] beats [1024];
  logic [383:0] vectors [8*MAX_SUB];
  int           n_sb;
  logic [31:0]  power_rows [3*256];
  logic [31:0]  cand_rows [3*K];
  logic [255:0] coef_ref [MAX_SUB][2*K];
  int           ref_s_c;
  int           ref_maxabs;
  int           ref_slot;
  int           ref_partner;

  function automatic int field_of(input string path, input string key, input bit decimal);
    int    fd;
    int    value;
    string line;
    string prefix;
    value = -1;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    prefix = {key, "="};
    while (!$feof(fd)) begin
      if ($fgets(line, fd) > 0 && line.len() > prefix.len()
          && line.substr(0, prefix.len() - 1) == prefix) begin
        if (decimal) begin
          void'($sscanf(line.substr(prefix.len(), line.len() - 1), "%d", value));
        end else begin
          void'($sscanf(line.substr(prefix.len(), line.len() - 1), "%h", value));
        end
        break;
      end
    end
    $fclose(fd);
    return value;
  endfunction

  task automatic load_case();
    int beat;
    int config_beats;
    int channel;
    logic [127:0] data;
    for (int i = 0; i < 1024; i++) begin
      beats[i] = '0;
    end
    $readmemh(case_file, beats);
    config_beats = 0;
    channel      = 0;
    n_sb         = 0;
    for (int i = 0; i < 8 * MAX_SUB; i++) begin
      vectors[i] = '0;
    end
    for (beat = 0; beat < 1024; beat++) begin
      if (!beats[beat][131]) begin
        break;
      end
      data = beats[beat][127:0];
      if (beats[beat][129]) begin
        if (config_beats == 0) begin
          n_sb = int'(data[36:32]);
        end
        config_beats++;
      end else begin
        // beat j: vector j / 4, ports 4 (j % 4) .. + 3 of the vector
        for (int lane = 0; lane < 4; lane++) begin
          int port;
          port = 4 * (channel % 4) + lane;
          vectors[channel / 4][24*port +: 12]      = data[32*lane +: 12];
          vectors[channel / 4][24*port + 12 +: 12] = data[32*lane + 16 +: 12];
        end
        channel++;
      end
    end
    if (n_sb < 1 || n_sb > MAX_SUB || channel != 32 * n_sb) begin
      $display("BENCH FAIL: case %s is not a well-formed report (n_sb %0d, %0d beats)",
               case_file, n_sb, channel);
      $finish;
    end
    for (int v = 0; v < 8 * n_sb; v++) begin
      for (int w = 0; w < 3; w++) begin
        chbuf[v % 2][3 * (v / 2) + w] = vectors[v][128*w +: 128];
      end
    end
  endtask

  task automatic load_reference();
    string path;
    path = {dump_dir, "/beam_power.hex"};
    $readmemh(path, power_rows);
    path = {dump_dir, "/candidates.hex"};
    $readmemh(path, cand_rows);
    for (int s = 0; s < n_sb; s++) begin
      path = $sformatf("%s/coef_s%02d.hex", dump_dir, s);
      $readmemh(path, coef_ref[s]);
    end
    ref_s_c     = field_of({dump_dir, "/status.txt"}, "s_c", 1'b0);
    ref_maxabs  = field_of({dump_dir, "/status.txt"}, "maxabs", 1'b0);
    ref_slot    = field_of({dump_dir, "/winner.txt"}, "slot", 1'b1);
    ref_partner = field_of({dump_dir, "/winner.txt"}, "partner_slot", 1'b1);
    if (ref_s_c < 0 || ref_maxabs < 0) begin
      $display("BENCH FAIL: no s_c or maxabs in %s/status.txt", dump_dir);
      $finish;
    end
    for (int c = 0; c < K; c++) begin
      cand_beam[8*c +: 8] = cand_rows[3*c + 1][7:0];
    end
  endtask

  // ==================================================================
  // Beam formula
  // ==================================================================

  function automatic longint rne(input longint x, input int k);
    longint q;
    longint r;
    longint half;
    if (k == 0) begin
      return x;
    end
    q    = x >>> k;
    r    = x - (q <<< k);
    half = longint'(1) <<< (k - 1);
    if (r > half || (r == half && q[0])) begin
      q = q + 1;
    end
    return q;
  endfunction

  function automatic longint part(input logic [383:0] vec, input int port, input bit imag);
    return longint'($signed(vec[24*port + 12*imag +: 12]));
  endfunction

  // y of beam (l, m) over n1 = first .. first + count - 1, phase from first
  function automatic void beam_ref(input logic [383:0] vec, input int l, input int m,
                                   input int first, input int count,
                                   output longint y_re, output longint y_im);
    longint z_re [2];
    longint z_im [2];
    longint sr;
    longint si;
    longint tr;
    longint ti;
    for (int n2 = 0; n2 < 2; n2++) begin
      sr = 0;
      si = 0;
      for (int n1 = first; n1 < first + count; n1++) begin
        tr = longint'(pmi_pkg::tw_re(5'((l * (n1 - first)) % 32)));
        ti = longint'(pmi_pkg::tw_im(5'((l * (n1 - first)) % 32)));
        sr += part(vec, 2*n1 + n2, 0) * tr - part(vec, 2*n1 + n2, 1) * ti;
        si += part(vec, 2*n1 + n2, 0) * ti + part(vec, 2*n1 + n2, 1) * tr;
      end
      z_re[n2] = rne(sr, 8);
      z_im[n2] = rne(si, 8);
    end
    tr = longint'(pmi_pkg::tw_re(5'(4 * m)));
    ti = longint'(pmi_pkg::tw_im(5'(4 * m)));
    y_re = rne(z_re[0] * 256 + z_re[1] * tr - z_im[1] * ti, 9);
    y_im = rne(z_im[0] * 256 + z_re[1] * ti + z_im[1] * tr, 9);
  endfunction

  // coefficient word 2c + w of subband s for beam b at shift k
  function automatic logic [255:0] coef_word(input int s, input int b, input int w, input int k);
    logic [255:0] word;
    int l;
    int m;
    int lh;
    longint y_re [3];
    longint y_im [3];
    l    = b / 8;
    m    = b % 8;
    lh   = 2 * (l / 2);
    word = '0;
    for (int ra = 0; ra < 2; ra++) begin
      for (int pol = 0; pol < 2; pol++) begin
        logic [383:0] vec;
        vec = vectors[8 * s + 2 * (2 * w + ra) + pol];
        beam_ref(vec, l, m, 0, 8, y_re[0], y_im[0]);
        beam_ref(vec, lh, m, 0, 4, y_re[1], y_im[1]);
        beam_ref(vec, lh, m, 4, 4, y_re[2], y_im[2]);
        for (int kind = 0; kind < 3; kind++) begin
          int i;
          i = (ra * 2 + pol) * 3 + kind;
          word[20*i +: 10]      = 10'(sat10(rne(y_re[kind], k)));
          word[20*i + 10 +: 10] = 10'(sat10(rne(y_im[kind], k)));
        end
      end
    end
    return word;
  endfunction

  function automatic longint sat10(input longint x);
    return (x > 511) ? 511 : ((x < -512) ? -512 : x);
  endfunction

  // ==================================================================
  // Port checks
  // ==================================================================

  bit in_reset;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!chbuf_ce[bank] && chbuf_addr[bank] != '0) begin
        fail($sformatf("channel bank %0d address not zero while idle", bank));
      end
      if (chbuf_ce[bank] && chbuf_addr[bank] >= 8'd216) begin
        fail($sformatf("channel bank %0d read at %0d", bank, chbuf_addr[bank]));
      end
      if (coef_ce[bank] != coef_we[bank]) begin
        fail($sformatf("coefficient bank %0d read", bank));
      end
      // the address is ORed with the covariance unit's reads; the data is
      // not, since the FFT is the only writer
      if (!coef_ce[bank] && coef_addr[bank] != '0) begin
        fail($sformatf("coefficient bank %0d address not zero while idle", bank));
      end
    end
    if (in_reset && (beam_valid || chbuf_ce[0] || chbuf_ce[1] || coef_ce[0] || coef_ce[1])) begin
      fail("access while in reset");
    end
  end

  // ==================================================================
  // Pass-1 stream
  // ==================================================================

  bit      stream_on;
  bit      stream_free;
  longint  last_beam_at;
  longint  stream_t0;
  int      stream_count;
  longint  power [MAX_SUB][256];
  int      maxabs_seen;

  always_ff @(posedge clk) begin
    if (stream_on) begin
      longint expected_at;
      int     n;
      int     q;
      int     s;
      int     k;
      int     v;
      n = stream_count / 4;
      q = stream_count % 4;
      v = n % 8;
      k = (n / 8) % 16;
      s = n / 128;
      expected_at = stream_t0 + 14 + stream_count;
      if (stream_count < 512 * n_sb && cycle == expected_at) begin
        if (!beam_valid) begin
          fail($sformatf("beam group %0d missing", stream_count));
        end else begin
          if (beam_base != 8'(16 * k + 4 * q) || beam_vec != 3'(v) || beam_sub != 5'(s)) begin
            fail($sformatf("beam group %0d labelled base %0d vec %0d sub %0d", stream_count,
                           beam_base, beam_vec, beam_sub));
          end
          for (int lane = 0; lane < 4; lane++) begin
            longint y_re;
            longint y_im;
            longint got_re;
            longint got_im;
            int     b;
            b = 16 * k + 4 * q + lane;
            beam_ref(vectors[8 * s + v], b / 8, b % 8, 0, 8, y_re, y_im);
            got_re = longint'($signed(beam_y[32*lane +: 16]));
            got_im = longint'($signed(beam_y[32*lane + 16 +: 16]));
            if (got_re != y_re || got_im != y_im) begin
              fail($sformatf("sub %0d vec %0d beam %0d: y (%0d, %0d), expected (%0d, %0d)",
                             s, v, b, got_re, got_im, y_re, y_im));
            end
            power[s][b] += got_re * got_re + got_im * got_im;
            if (got_re < 0) got_re = -got_re;
            if (got_im < 0) got_im = -got_im;
            if (got_re > maxabs_seen) maxabs_seen = int'(got_re);
            if (got_im > maxabs_seen) maxabs_seen = int'(got_im);
          end
        end
        stream_count <= stream_count + 1;
        checked_groups++;
        last_beam_at = cycle - stream_t0;
      end else if (beam_valid) begin
        fail("beam_valid out of its slot");
      end
    end else if (beam_valid && !stream_free) begin
      fail("beam_valid outside pass 1");
    end
  end

  // ==================================================================
  // Coefficient writes
  // ==================================================================

  bit          write_on;
  int          write_bank;
  longint      period_t0;
  longint      last_write_at;
  longint      worst_write_at;
  logic [255:0] written [64];
  int          write_count [64];
  int          stray_writes;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (coef_ce[bank] && coef_we[bank]) begin
        if (!write_on || bank != write_bank) begin
          stray_writes++;
          fail($sformatf("coefficient write to bank %0d address %0d outside its period",
                         bank, coef_addr[bank]));
        end else begin
          written[coef_addr[bank]] <= {16'd0, coef_wdata};
          last_write_at <= cycle - period_t0;
          write_count[coef_addr[bank]] <= write_count[coef_addr[bank]] + 1;
        end
      end
    end
  end

  // ==================================================================
  // Sequences
  // ==================================================================

  task automatic idle_inputs();
    p1_start     = 1'b0;
    period_start = 1'b0;
    period_index = 5'd0;
    reeval       = 1'b0;
    ph_pass1     = 1'b0;
    ph_pipe      = 1'b0;
    ph_reeval    = 1'b0;
  endtask

  // The unit registers the reset once more, so its outputs may still move
  // for two cycles after rst_n_q falls; from then on they must be quiet.
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n_q  = 1'b0;
    in_reset = 1'b0;
    idle_inputs();
    repeat (2) @(negedge clk);
    stream_free = 1'b0;
    in_reset    = 1'b1;
    repeat (cycles) @(negedge clk);
    rst_n_q = 1'b1;
    @(negedge clk);
    in_reset = 1'b0;
  endtask

  task automatic pass1(input bit check);
    for (int t = 0; t < MAX_SUB; t++) begin
      for (int b = 0; b < 256; b++) begin
        power[t][b] = 0;
      end
    end
    maxabs_seen  = 0;
    stream_count = 0;
    @(negedge clk);
    ph_pass1  = 1'b1;
    p1_start  = 1'b1;
    cfg_n_sb  = 5'(n_sb);
    stream_t0   = cycle;
    stream_on   = check;
    stream_free = !check;
    @(negedge clk);
    p1_start = 1'b0;
    repeat (512 * n_sb + 31) @(negedge clk);
    ph_pass1    = 1'b0;
    stream_on   = 1'b0;
    stream_free = 1'b0;
    if (!check) begin
      return;
    end
    if (stream_count != 512 * n_sb) begin
      fail($sformatf("%0d beam groups in pass 1, expected %0d", stream_count, 512 * n_sb));
    end
    // each subband's power drops three bits before the saturating sum, as
    // in the model's beam power
    for (int b = 0; b < 256; b++) begin
      longint total;
      total = 0;
      for (int t = 0; t < n_sb; t++) begin
        total += power[t][b] >>> 3;
      end
      if (total > 64'hFFFF_FFFF) begin
        total = 64'hFFFF_FFFF;
      end
      if (total != longint'(power_rows[3*b])) begin
        fail($sformatf("beam %0d power %0h, model %0h", b, total, power_rows[3*b]));
      end
    end
    if (maxabs_seen != ref_maxabs) begin
      fail($sformatf("maxabs %0h, model %0h", maxabs_seen, ref_maxabs));
    end
    if (s_c != 3'(ref_s_c)) begin
      fail($sformatf("s_c %0d, model %0d", s_c, ref_s_c));
    end
  endtask

  // one period of stage A; slots lists the candidate slots written
  // expected words from the model's dump, or from the formulas when own
  bit own_reference;

  task automatic period(input int index, input int length,
                        input int slots[$]);
    for (int a = 0; a < 64; a++) begin
      write_count[a] = 0;
    end
    @(negedge clk);
    period_start  = 1'b1;
    period_index  = 5'(index);
    period_t0     = cycle;
    last_write_at = -1;
    write_bank   = index % 2;
    write_on     = 1'b1;
    @(negedge clk);
    period_start = 1'b0;
    repeat (length - 1) @(negedge clk);
    write_on = 1'b0;
    if (last_write_at > worst_write_at) begin
      worst_write_at = last_write_at;
    end
    for (int a = 0; a < 64; a++) begin
      int expected;
      expected = 0;
      if (index < n_sb) begin
        foreach (slots[i]) begin
          if (slots[i] == a / 2) begin
            expected++;
          end
        end
      end
      if (write_count[a] != expected) begin
        fail($sformatf("period %0d: address %0d written %0d times, expected %0d",
                       index, a, write_count[a], expected));
      end else if (expected > 0 && !own_reference && written[a] != coef_ref[index][a]) begin
        fail($sformatf("period %0d: word %0d is %h, model %h", index, a, written[a],
                       coef_ref[index][a]));
      end else if (expected > 0 && own_reference
                   && written[a] != coef_word(index, int'(cand_beam[8*(a/2) +: 8]), a % 2, int'(s_c))) begin
        fail($sformatf("period %0d: word %0d is %h, expected %h", index, a, written[a],
                       coef_word(index, int'(cand_beam[8*(a/2) +: 8]), a % 2, int'(s_c))));
      end else if (expected > 0) begin
        checked_words++;
      end
    end
  endtask

  task automatic pipe();
    int slots[$];
    for (int c = 0; c < K; c++) begin
      slots.push_back(c);
    end
    @(negedge clk);
    ph_pipe = 1'b1;
    for (int j = 0; j < n_sb + 2; j++) begin
      period(j, period_len, slots);
    end
    @(negedge clk);
    ph_pipe = 1'b0;
  endtask

  task automatic reevaluate(input int first, input int second);
    int slots[$];
    slots.push_back(first);
    slots.push_back(second);
    win_slot         = 5'(first);
    win_partner_slot = 5'(second);
    @(negedge clk);
    ph_reeval = 1'b1;
    reeval    = 1'b1;
    for (int j = 0; j < n_sb + 2; j++) begin
      period(j, PERIOD_RE, slots);
    end
    @(negedge clk);
    ph_reeval = 1'b0;
    reeval    = 1'b0;
  endtask

  // ==================================================================
  // Main
  // ==================================================================

  initial begin
    errors    = 0;
    shown     = 0;
    checked_groups = 0;
    checked_words  = 0;
    cycle     = 0;
    stream_on = 1'b0;
    stream_free = 1'b0;
    own_reference = 1'b0;
    worst_write_at = -1;
    write_on  = 1'b0;
    in_reset  = 1'b0;
    scan_en   = 1'b0;
    rst_n_q   = 1'b0;
    cand_beam = '0;
    win_slot  = 5'd0;
    win_partner_slot = 5'd0;
    cfg_n_sb  = 5'd1;
    idle_inputs();
    // +case names a NAME.in.hex, +dump the model's dump of it (made with
    // the same K); +reset_mid cuts runs by reset first, +period changes P
    if (!$value$plusargs("case=%s", case_file) || !$value$plusargs("dump=%s", dump_dir)) begin
      $display("BENCH FAIL: +case=FILE and +dump=DIR are needed");
      $finish;
    end
    reset_mid = $test$plusargs("reset_mid");
    void'($value$plusargs("period=%d", period_len));
    load_case();
    load_reference();

    apply_reset(4);

    // runs cut by reset, each followed by checked runs
    if (reset_mid) begin
      fork
        pass1(1'b0);
        begin
          repeat (300 + $urandom_range(0, 200)) @(negedge clk);
          apply_reset(3);
        end
      join_any
      disable fork;
      idle_inputs();
      repeat (5) @(negedge clk);
      pass1(1'b1);
      fork
        pipe();
        begin
          repeat (period_len + 100 + $urandom_range(0, 200)) @(negedge clk);
          apply_reset(3);
        end
      join_any
      disable fork;
      idle_inputs();
      write_on = 1'b0;
      repeat (5) @(negedge clk);
    end

    pass1(1'b1);
    repeat (4 * K + 32) @(negedge clk);
    pipe();
    repeat (8 * K + 16) @(negedge clk);
    if (ref_slot >= 0 && ref_slot < K && ref_partner >= 0 && ref_partner < K) begin
      reevaluate(ref_slot, ref_partner);
    end
    reevaluate(K - 1, 3);

    // every l and m as a candidate beam, checked against the formulas
    own_reference = 1'b1;
    for (int set = 0; set < (256 + K - 1) / K; set++) begin
      for (int c = 0; c < K; c++) begin
        cand_beam[8*c +: 8] = 8'((37 * (K * set + c) + 11) % 256);
      end
      repeat (8 * K + 16) @(negedge clk);
      pipe();
    end
    own_reference = 1'b0;

    repeat (20) @(negedge clk);
    $display("n_sb %0d, s_c %0d: checked %0d beam groups and %0d coefficient words",
             n_sb, s_c, checked_groups, checked_words);
    $display("last beam in cycle %0d after p1_start, last coefficient write in cycle %0d after period_start",
             last_beam_at, worst_write_at);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
