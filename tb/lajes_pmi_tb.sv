// ======================================================================
// lajes_pmi_tb.sv : self-checking testbench of the search engine
// ======================================================================

module lajes_pmi_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pmi_pkg::*;

  // ====================================================================
  // Settings
  // ====================================================================

  localparam int    CASE_SLOTS  = 32;
  localparam int    CASE_LINES  = 1024;
  localparam string CASE_DIR    = "tests/cases/";
  localparam int    FAIL_LIMIT  = 40;
  localparam int    LONG_STALL  = 20500;
  localparam int    SHORT_STALL = 3000;
  localparam int    GAP_RATE    = 150;

  typedef string name_list_t[$];
  typedef int    edge_list_t[$];

  // case sets of each run
  function automatic name_list_t cases_of(string test);
    case (test)
      "workload":  return '{"workload0", "workload1", "workload2", "workload3"};
      "ranks":     return '{"rank1", "rank2", "rank3", "rank4", "rank3_over_rank4", "rank4_full",
                            "rank4_round"};
      "ties":      return '{"ties_weak", "ties_sat", "fullscale_paths", "fullscale_noise"};
      "partners":  return '{"partner_present", "partner_absent", "ranks34_only"};
      "subbands":  return '{"nsb1", "nsb18"};
      "stalls":    return '{"nsb1", "early_tlast", "early_tlast_next", "ties_weak", "late_tlast",
                            "rank3_over_rank4", "config_among_channel", "config_among_channel_next",
                            "missing_config", "few_beams", "nsb0", "nsb1"};
      "longstall": return '{"nsb1", "ties_weak", "nsb1"};
      "malformed": return '{"early_tlast", "early_tlast_next", "late_tlast", "missing_config",
                            "repeated_config", "config_among_channel", "config_among_channel_next",
                            "tlast_on_config", "nsb19", "nsb0", "rank_mask0", "bitmap_zero",
                            "few_beams", "nsb1"};
      "reset":     return '{"rank3_over_rank4", "nsb1"};
      "pulse":     return '{"nsb1", "rank4_round"};
      "extremes":  return '{"rank3_sweep", "rank4_sweep", "weak_pair00", "weak_pair01", "weak_pair10",
                            "weak_pair11", "weak_pair20", "weak_pair21", "weak_pair30", "weak_pair31",
                            "half_aperture", "silent", "flat_key", "noise_ceiling", "restricted_win",
                            "restricted_slot"};
      default:     return '{};
    endcase
  endfunction

  // ====================================================================
  // Checks and failures
  // ====================================================================

  typedef enum int {
    CK_CASES,
    CK_REPORT,
    CK_SEQUENCE,
    CK_FRAMING,
    CK_STABLE,
    CK_LATENCY,
    CK_FIGURE,
    CK_ORDER,
    CK_RESET,
    CK_SCENARIO,
    CK_COMPLETE,
    CK_COUNT
  } check_t;

  int unsigned check_pass [CK_COUNT] = '{default: 0};
  int unsigned check_fail [CK_COUNT] = '{default: 0};
  int unsigned fail_total = 0;
  int unsigned cycle      = 0;

  function automatic string check_name(check_t check);
    case (check)
      CK_CASES:    return "cases";
      CK_REPORT:   return "report";
      CK_SEQUENCE: return "sequence";
      CK_FRAMING:  return "framing";
      CK_STABLE:   return "stable";
      CK_LATENCY:  return "latency";
      CK_FIGURE:   return "figure";
      CK_ORDER:    return "order";
      CK_RESET:    return "reset";
      CK_SCENARIO: return "scenario";
      CK_COMPLETE: return "complete";
      default:     return "?";
    endcase
  endfunction

  function automatic string check_text(check_t check);
    case (check)
      CK_CASES:    return "case files readable and consistent with the specification";
      CK_REPORT:   return "report beats bit-exact against the model";
      CK_SEQUENCE: return "sequence number +1 per report, 0 after reset";
      CK_FRAMING:  return "m_axis_tlast on beat 2 only";
      CK_STABLE:   return "TVALID, TDATA and TLAST held while stalled";
      CK_LATENCY:  return "last beat at LAT(N,K) or LAT_ERR after the closing beat";
      CK_FIGURE:   return "latency and interval figures identical within the run";
      CK_ORDER:    return "no beat of the next report but the skid beat while one waits";
      CK_RESET:    return "s_axis_tready and m_axis_tvalid low in reset";
      CK_SCENARIO: return "stimulus reached the intended state";
      CK_COMPLETE: return "every report delivered, none extra";
      default:     return "?";
    endcase
  endfunction

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic void pass(check_t check);
    check_pass[check]++;
  endfunction

  function automatic void fail(check_t check, string what);
    check_fail[check]++;
    fail_total++;
    if (fail_total <= FAIL_LIMIT) begin
      $display("BENCH FAIL %s at cycle %0d: %s", check_name(check), cycle, what);
    end
  endfunction

  function automatic void expect_true(check_t check, bit condition, string what);
    if (condition) begin
      pass(check);
    end else begin
      fail(check, what);
    end
  endfunction

  // ====================================================================
  // Ports and design
  // ====================================================================

  real          period_ns     = 0.889;
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = 8'd0;
  logic [7:0]   scan_out;
  logic [127:0] s_axis_tdata  = 128'd0;
  logic         s_axis_tuser  = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;

  lajes_pmi dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // clock, first rising edge after the low half
  initial begin : clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // ====================================================================
  // Cases
  // ====================================================================

  string        case_name    [CASE_SLOTS];
  int           case_beats   [CASE_SLOTS];
  int           case_nsb     [CASE_SLOTS];
  int           case_status  [CASE_SLOTS];
  int           case_rank    [CASE_SLOTS];
  int           case_close   [CASE_SLOTS];
  logic [63:0]  case_out     [CASE_SLOTS][3];
  logic [131:0] case_in      [CASE_SLOTS][CASE_LINES];
  int           case_count   = 0;
  bit           case_listed  [string];
  logic [131:0] in_image     [0:CASE_LINES-1];
  logic [63:0]  out_image    [0:2];

  function automatic int lat_full(int n_sb);
    return 512 * n_sb + (n_sb + 2) * (25 * K + 136) + 12 * K + 91;
  endfunction

  function automatic int lat_of(int slot);
    return (case_status[slot] >= 8) ? LAT_ERR : lat_full(case_nsb[slot]);
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void read_index();
    int    fd;
    string line;
    string name;
    fd = $fopen({CASE_DIR, "index.txt"}, "r");
    if (fd == 0) begin
      fail(CK_CASES, {"cannot open ", CASE_DIR, "index.txt"});
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if ($sscanf(line, "%s", name) == 1) begin
        case_listed[name] = 1'b1;
      end
    end
    $fclose(fd);
  endfunction

  // value of key=value in a .meta line, -1 for "next", -2 when absent
  function automatic int meta_value(string line, string key);
    string token;
    int    value;
    token = "";
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\n" || line[i] == "\t") begin
        if (token.len() > key.len() && token.substr(0, key.len()) == {key, "="}) begin
          if (token.substr(key.len() + 1, token.len() - 1) == "next") begin
            return -1;
          end
          if ($sscanf(token.substr(key.len() + 1, token.len() - 1), "%d", value) == 1) begin
            return value;
          end
        end
        token = "";
      end else begin
        token = {token, string'(line[i])};
      end
    end
    return -2;
  endfunction

  // Finds the beat that closes a report and its error code (0 for a search result),
  // from the framing rules alone. A case that runs out of beats unclosed is closed by
  // the next report's first configuration beat (-1).
  function automatic void frame_case(input logic [131:0] image [0:CASE_LINES-1], input int beats,
                                     output int close, output int status);
    int configs;
    int channels;
    int n_sb;
    configs  = 0;
    channels = 0;
    n_sb     = 0;
    close    = -1;
    status   = 8;
    for (int j = 0; j < beats; j++) begin
      if (image[j][129]) begin
        if (channels > 0) begin
          close  = j;
          status = -1;
          return;
        end
        if (configs == 3) begin
          close  = j;
          status = 10;
          return;
        end
        configs++;
        if (configs == 1) begin
          n_sb = int'(image[j][36:32]);
          if (n_sb == 0 || n_sb > NSB_MAX) begin
            close  = j;
            status = 11;
            return;
          end
        end
        if (image[j][128]) begin
          close  = j;
          status = 8;
          return;
        end
      end else begin
        if (configs < 3) begin
          close  = j;
          status = 10;
          return;
        end
        channels++;
        if (image[j][128]) begin
          close  = j;
          status = (channels < 32 * n_sb) ? 8 : 0;
          return;
        end
        if (channels == 32 * n_sb) begin
          close  = j;
          status = 9;
          return;
        end
      end
    end
  endfunction

  // loads one case, returns its slot or -1
  function automatic int load_case(string name);
    string       stem;
    string       line;
    int          fd;
    int          fields;
    int          n_sb;
    int          k;
    int          latency;
    int          status;
    int          rank;
    int          beats;
    int          close;
    int          framed_close;
    int          framed_status;
    bit          ended;
    logic [63:0] header;

    for (int slot = 0; slot < case_count; slot++) begin
      if (case_name[slot] == name) begin
        return slot;
      end
    end
    if (case_count == CASE_SLOTS) begin
      fail(CK_CASES, "more cases than slots");
      return -1;
    end
    if (!case_listed.exists(name)) begin
      fail(CK_CASES, {"case ", name, " is not listed in index.txt"});
      return -1;
    end
    stem = {CASE_DIR, name};
    if (!file_exists({stem, ".in.hex"}) || !file_exists({stem, ".out.hex"}) || !file_exists({stem, ".meta"})) begin
      fail(CK_CASES, {"case ", name, " lacks its .in.hex, .out.hex or .meta file"});
      return -1;
    end

    // beats
    for (int j = 0; j < CASE_LINES; j++) begin
      in_image[j] = 132'd0;
    end
    $readmemh({stem, ".in.hex"}, in_image);
    beats = 0;
    ended = 1'b0;
    for (int j = 0; j < CASE_LINES; j++) begin
      if (in_image[j][131]) begin
        if (ended) begin
          fail(CK_CASES, $sformatf("case %s: beat on line %0d after an empty line", name, j + 1));
          return -1;
        end
        if (beats > 0 && in_image[j - 1][128]) begin
          fail(CK_CASES, $sformatf("case %s: beat on line %0d after the TLAST beat", name, j + 1));
          return -1;
        end
        beats++;
      end else begin
        ended = 1'b1;
      end
    end
    if (beats == 0) begin
      fail(CK_CASES, {"case ", name, " has no beats"});
      return -1;
    end

    // expected report
    for (int i = 0; i < 3; i++) begin
      out_image[i] = 64'd0;
    end
    $readmemh({stem, ".out.hex"}, out_image);

    // meta line, after any comment lines
    fd     = $fopen({stem, ".meta"}, "r");
    fields = 0;
    while (fields != 5 && !$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > 0 && line[0] != "#") begin
        fields = $sscanf(line, "n_sb=%d k=%d latency=%d status=%d rank=%d", n_sb, k, latency, status, rank);
      end
    end
    $fclose(fd);
    close = meta_value(line, "close");
    if (fields != 5 || close == -2) begin
      fail(CK_CASES, {"case ", name, ": no readable n_sb, k, latency, status, rank and close in its .meta file"});
      return -1;
    end

    // agreement of the case with the specification
    expect_true(CK_CASES, k == K,
                $sformatf("case %s was generated for K = %0d, pmi_pkg has K = %0d", name, k, K));
    header = out_image[0];
    expect_true(CK_CASES, header[63:48] == SYNC_PATTERN && header[47:40] == 8'd0 && header[17:0] == 18'd0,
                $sformatf("case %s: header %016h lacks the sync pattern or has nonzero fixed fields", name, header));
    expect_true(CK_CASES, header[39:36] == 4'(status) && header[35:33] == 3'(rank),
                $sformatf("case %s: header status %0d rank %0d, .meta says status %0d rank %0d",
                          name, header[39:36], header[35:33], status, rank));
    if (status >= 8 || status == 2) begin
      expect_true(CK_CASES, header[35:23] == 13'd0 && out_image[1] == 64'd0 && out_image[2] == 64'd0,
                  $sformatf("case %s: status %0d report with nonzero rank, i1, i2 or SINR fields", name, status));
    end
    frame_case(in_image, beats, framed_close, framed_status);
    expect_true(CK_CASES, framed_close == close && (framed_status == status || (framed_status == 0 && status < 8)),
                $sformatf("case %s: .meta gives status %0d closed at beat %0d, the framing rules give %0d at beat %0d",
                          name, status, close, framed_status, framed_close));
    expect_true(CK_CASES, close < 0 || close == beats - 1 || status >= 8,
                $sformatf("case %s: status %0d closed at beat %0d of %0d", name, status, close, beats));
    expect_true(CK_CASES, latency == ((status >= 8) ? LAT_ERR : lat_full(n_sb)),
                $sformatf("case %s: .meta latency %0d, the specification gives %0d", name, latency,
                          (status >= 8) ? LAT_ERR : lat_full(n_sb)));

    case_name[case_count]   = name;
    case_beats[case_count]  = beats;
    case_nsb[case_count]    = n_sb;
    case_status[case_count] = status;
    case_rank[case_count]   = rank;
    case_close[case_count]  = close;
    for (int i = 0; i < 3; i++) begin
      case_out[case_count][i] = out_image[i];
    end
    for (int j = 0; j < CASE_LINES; j++) begin
      case_in[case_count][j] = in_image[j];
    end
    case_count++;
    return case_count - 1;
  endfunction

  // ====================================================================
  // Stimulus state
  // ====================================================================

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_LIMIT,
    READY_STALLS
  } ready_mode_t;

  string       test_name         = "";
  int          seed              = 1;
  bit          seeded            = 1'b0;
  bit          rst_request       = 1'b1;
  ready_mode_t ready_mode        = READY_LOW;
  int unsigned ready_limit       = 0;
  int          stall_left        = 0;
  int          long_stall_report = -1;
  bit          seen_valid        = 1'b0;
  int unsigned seen_accepts      = 0;
  int          gap_rate          = 0;
  int          send_queue [$];
  bit          drive_abort       = 1'b0;
  bit          drive_active      = 1'b0;
  bit          drive_shown       = 1'b0;
  int          drive_slot        = 0;
  int          drive_beat        = 0;
  int unsigned drive_mark        = 0;
  int unsigned watchdog          = 0;

  // ====================================================================
  // Monitor
  // ====================================================================

  typedef struct {
    int          slot;
    int unsigned serial;
    int unsigned close_cycle;
    bit          gap_free;
    bit          queued;
  } pending_t;

  logic [1:0]  rst_history     = 2'b11;
  bit          judging         = 1'b0;
  int unsigned s_accepts       = 0;
  int unsigned m_accepts       = 0;
  int unsigned m_valid_edges   = 0;
  int unsigned closes          = 0;
  int unsigned reports_done    = 0;
  int unsigned resets_seen     = 0;
  int unsigned reset_cycle     = 0;
  int unsigned reset_edges     = 0;
  int          started [$];
  pending_t    pending [$];
  int          in_beat         = 0;
  bit          head_closed     = 1'b0;
  bit          awaiting_close  = 1'b0;
  int          awaiting_slot   = 0;
  bit          awaiting_gaps   = 1'b0;
  int unsigned stop_cycle      = 0;
  bit          skid_taken      = 1'b1;
  int unsigned channel_first   = 0;
  int unsigned channel_count   = 0;
  int unsigned last_close      = 0;
  int          last_close_slot = -1;
  int          out_beat        = 0;
  logic [7:0]  seq_expected    = 8'd0;
  int unsigned ready_low_cycle = 0;
  bit          prev_stall      = 1'b0;
  logic [63:0] prev_data       = 64'd0;
  logic        prev_last       = 1'b0;
  int unsigned stall_run       = 0;
  int unsigned longest_stall   = 0;
  int unsigned single_stalls   = 0;
  int unsigned stall_edges     = 0;
  int unsigned held_offers     = 0;
  int          latency_figure  = -1;
  int          interval_figure = -1;
  int unsigned figures_printed = 0;
  int unsigned intervals       = 0;

  function automatic void drop_state();
    started.delete();
    pending.delete();
    in_beat         = 0;
    head_closed     = 1'b0;
    awaiting_close  = 1'b0;
    skid_taken      = 1'b1;
    out_beat        = 0;
    seq_expected    = 8'd0;
    prev_stall      = 1'b0;
    stall_run       = 0;
    last_close_slot = -1;
  endfunction

  // the report of a case is closed: its answer is due
  function automatic void close_report(int slot, bit gap_free);
    pending_t entry;
    int       interval;

    closes++;
    if (test_name == "workload" && last_close_slot >= 0 && gap_free) begin
      interval = int'(cycle - last_close);
      intervals++;
      $display("FIGURE report_interval_cycles %0d", interval);
      expect_true(CK_FIGURE, interval_figure < 0 || interval == interval_figure,
                  $sformatf("report interval %0d cycles, earlier %0d", interval, interval_figure));
      interval_figure = interval;
    end
    entry.slot        = slot;
    entry.serial      = closes;
    entry.close_cycle = cycle;
    entry.gap_free    = gap_free;
    entry.queued      = (pending.size() > 0);
    pending.push_back(entry);
    last_close      = cycle;
    last_close_slot = slot;
  endfunction

  // A report closes at its TLAST beat or at the beat where an error is found. The rest
  // of a report closed early is discarded by the ingress and may enter while its error
  // report waits. Of the next report only one beat, the skid beat, may enter in the
  // cycle after the closed report's last input beat, until the held report has left.
  function automatic void watch_input();
    int slot;
    bit gap_free;
    int held;

    if (!(s_axis_tvalid && s_axis_tready)) begin
      if (s_axis_tvalid && pending.size() > 0) begin
        held_offers++;
      end
      return;
    end
    s_accepts++;
    if (started.size() == 0) begin
      fail(CK_SCENARIO, "input beat accepted with no case in flight");
      return;
    end
    slot = started[0];

    held = pending.size();
    if (head_closed && held > 0 && pending[held - 1].serial == closes) begin
      held--;
    end
    if (held > 0) begin
      if (cycle == stop_cycle + 1 && !skid_taken) begin
        skid_taken = 1'b1;
        pass(CK_ORDER);
      end else begin
        fail(CK_ORDER, $sformatf("beat %0d of %s accepted while the report of %s waits for its m_axis TLAST handshake",
                                 in_beat, case_name[slot], case_name[pending[0].slot]));
      end
    end

    // a configuration beat after channel beats closes the report before it
    if (awaiting_close) begin
      expect_true(CK_SCENARIO, in_beat == 0 && s_axis_tuser,
                  $sformatf("case %s is closed by a beat that is no configuration beat", case_name[awaiting_slot]));
      close_report(awaiting_slot, awaiting_gaps);
      stop_cycle     = cycle;
      skid_taken     = 1'b0;
      awaiting_close = 1'b0;
    end

    if (in_beat == 0) begin
      channel_count = 0;
    end
    if (!s_axis_tuser) begin
      if (channel_count == 0) begin
        channel_first = cycle;
      end
      channel_count++;
    end
    gap_free = (channel_count > 0 && cycle - channel_first + 1 == channel_count);
    if (in_beat == case_close[slot]) begin
      close_report(slot, gap_free);
      head_closed = 1'b1;
    end

    in_beat++;
    if (in_beat < case_beats[slot]) begin
      return;
    end
    void'(started.pop_front());
    if (head_closed) begin
      stop_cycle = cycle;
      skid_taken = 1'b0;
    end else begin
      awaiting_close = 1'b1;
      awaiting_slot  = slot;
      awaiting_gaps  = gap_free;
    end
    head_closed = 1'b0;
    in_beat     = 0;
  endfunction

  function automatic void finish_report(pending_t entry);
    int    latency;
    int    wanted;
    bit    steady;
    int    slot;
    string note;

    slot    = entry.slot;
    latency = int'(cycle - entry.close_cycle);
    wanted  = lat_of(slot);
    steady  = (ready_low_cycle <= entry.close_cycle);
    if (entry.queued) begin
      note = "  closed in the skid register";
    end else if (!steady) begin
      note = "  stalled";
    end else begin
      note = "";
    end
    if (steady && !entry.queued) begin
      expect_true(CK_LATENCY, latency == wanted,
                  $sformatf("case %s: last beat %0d cycles after the closing beat's handshake, the specification gives %0d",
                            case_name[slot], latency, wanted));
    end else begin
      expect_true(CK_LATENCY, latency >= wanted,
                  $sformatf("case %s: last beat %0d cycles after the closing beat's handshake, earlier than %0d",
                            case_name[slot], latency, wanted));
    end
    $display("report %3d  case %s  status %2d  rank %0d  latency %5d%s", reports_done, pad(case_name[slot], 20),
             case_status[slot], case_rank[slot], latency, note);

    if (steady && !entry.queued && entry.gap_free && case_nsb[slot] == NSB_MAX && case_status[slot] < 8) begin
      $display("FIGURE latency_cycles %0d", latency);
      figures_printed++;
      expect_true(CK_FIGURE, latency_figure < 0 || latency == latency_figure,
                  $sformatf("18-subband latency %0d cycles, earlier %0d", latency, latency_figure));
      latency_figure = latency;
    end
  endfunction

  function automatic void watch_output();
    pending_t    entry;
    logic [63:0] wanted;
    logic [63:0] seen;

    if (!(m_axis_tvalid && m_axis_tready)) begin
      return;
    end
    m_accepts++;
    if (pending.size() == 0) begin
      fail(CK_COMPLETE, $sformatf("report beat %016h (TLAST %0d) with no report outstanding", m_axis_tdata, m_axis_tlast));
      return;
    end
    entry  = pending[0];
    wanted = case_out[entry.slot][out_beat];
    seen   = m_axis_tdata;
    if (out_beat == 0) begin
      expect_true(CK_SEQUENCE, seen[47:40] == seq_expected,
                  $sformatf("case %s: sequence number %0d, expected %0d", case_name[entry.slot], seen[47:40], seq_expected));
      seen[47:40] = wanted[47:40];
    end
    expect_true(CK_REPORT, seen == wanted,
                $sformatf("case %s beat %0d: expected %016h, seen %016h (differing bits %016h)",
                          case_name[entry.slot], out_beat, wanted, seen, wanted ^ seen));
    expect_true(CK_FRAMING, m_axis_tlast == (out_beat == 2),
                $sformatf("case %s beat %0d: TLAST %0d", case_name[entry.slot], out_beat, m_axis_tlast));
    if (out_beat < 2) begin
      out_beat++;
      return;
    end
    finish_report(entry);
    void'(pending.pop_front());
    out_beat = 0;
    seq_expected++;
    reports_done++;
  endfunction

  function automatic void watch_stability();
    bit stalled;
    if (prev_stall) begin
      expect_true(CK_STABLE, m_axis_tvalid && m_axis_tdata == prev_data && m_axis_tlast == prev_last,
                  $sformatf("stalled beat %016h TLAST %0d became TVALID %0d %016h TLAST %0d",
                            prev_data, prev_last, m_axis_tvalid, m_axis_tdata, m_axis_tlast));
    end
    stalled = m_axis_tvalid && !m_axis_tready;
    if (stalled) begin
      stall_edges++;
      stall_run++;
      if (stall_run > longest_stall) begin
        longest_stall = stall_run;
      end
    end else begin
      if (stall_run == 1 && m_axis_tvalid) begin
        single_stalls++;
      end
      stall_run = 0;
    end
    prev_stall = stalled;
    prev_data  = m_axis_tdata;
    prev_last  = m_axis_tlast;
  endfunction

  // Outputs are judged only once the reset has acted, because before that the
  // flip-flops may hold anything. The ready and valid outputs must be low from the
  // second edge after rst_n falls until the unit reset stages clear, that is at every
  // edge two edges after one that sampled rst_n low. Handshakes near a reset are not
  // counted, since the report in flight is dropped.
  always @(posedge clk) begin : monitor
    bit in_window;
    bit must_be_low;

    cycle       = cycle + 1;
    in_window   = !rst_n || !rst_history[0] || !rst_history[1];
    must_be_low = !rst_history[1];
    if (!m_axis_tready) begin
      ready_low_cycle = cycle;
    end
    if (!rst_n) begin
      reset_edges++;
    end
    if (!rst_n && rst_history[0]) begin
      resets_seen++;
      reset_cycle = cycle;
      drop_state();
    end
    if (must_be_low) begin
      judging = 1'b1;
    end

    if (judging) begin
      if (must_be_low) begin
        expect_true(CK_RESET, !s_axis_tready,
                    $sformatf("s_axis_tready high two edges after rst_n was sampled low (reset %0d)", resets_seen));
        expect_true(CK_RESET, !m_axis_tvalid,
                    $sformatf("m_axis_tvalid high two edges after rst_n was sampled low (reset %0d)", resets_seen));
      end
      if (in_window) begin
        prev_stall = 1'b0;
        stall_run  = 0;
      end else begin
        if (m_axis_tvalid) begin
          m_valid_edges++;
        end
        watch_stability();
        watch_input();
        watch_output();
      end
    end

    if (watchdog != 0 && cycle >= watchdog) begin
      fail(CK_COMPLETE, $sformatf("watchdog: run still busy after %0d cycles", cycle));
      finish_run();
    end
    rst_history = {rst_history[0], rst_n};
  end

  // ====================================================================
  // Pin driver
  // ====================================================================

  // Stall patterns take turns by report: a long stall on beat 1 with random ready
  // around it, a one-cycle stall on every new beat, and ready toggling every cycle.
  function automatic logic stall_pattern();
    bit new_beat;
    new_beat     = m_axis_tvalid && (!seen_valid || m_accepts != seen_accepts);
    seen_valid   = m_axis_tvalid;
    seen_accepts = m_accepts;
    case (reports_done % 3)
      0: begin
        if (m_axis_tvalid && out_beat == 1 && long_stall_report != int'(reports_done)) begin
          long_stall_report = int'(reports_done);
          stall_left        = $urandom_range(300, 20);
        end
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        return $urandom_range(99) < 50;
      end
      1: return !new_beat;
      default: return !m_axis_tready;
    endcase
  endfunction

  // every input changes on the falling edge
  always @(negedge clk) begin : pins
    if (!seeded) begin
      void'($urandom(seed));
      seeded = 1'b1;
    end
    rst_n = !rst_request;

    case (ready_mode)
      READY_HIGH:   m_axis_tready = 1'b1;
      READY_LOW:    m_axis_tready = 1'b0;
      READY_LIMIT:  m_axis_tready = (m_accepts < ready_limit);
      READY_STALLS: m_axis_tready = stall_pattern();
      default:      m_axis_tready = 1'b1;
    endcase

    if (drive_abort) begin
      send_queue.delete();
      drive_active = 1'b0;
      drive_abort  = 1'b0;
    end
    if (drive_active && drive_shown && s_accepts != drive_mark) begin
      drive_shown = 1'b0;
      drive_beat++;
      if (drive_beat == case_beats[drive_slot]) begin
        drive_active = 1'b0;
      end
    end
    if (!drive_active && send_queue.size() > 0) begin
      drive_slot   = send_queue.pop_front();
      drive_beat   = 0;
      drive_active = 1'b1;
      drive_shown  = 1'b0;
      started.push_back(drive_slot);
    end

    if (drive_active && (drive_shown || gap_rate == 0 || $urandom_range(999) >= gap_rate)) begin
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = case_in[drive_slot][drive_beat][129:0];
      s_axis_tvalid = 1'b1;
      drive_shown   = 1'b1;
      drive_mark    = s_accepts;
    end else begin
      s_axis_tvalid = 1'b0;
    end
  end

  // ====================================================================
  // Sequences
  // ====================================================================

  // test steps run a quarter period after the rising edge
  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  function automatic bit busy();
    return send_queue.size() > 0 || drive_active || started.size() > 0 || pending.size() > 0 || awaiting_close;
  endfunction

  task automatic wait_reports(int unsigned limit);
    int unsigned start;
    start = cycle;
    while (busy()) begin
      if (cycle - start > limit) begin
        fail(CK_COMPLETE, $sformatf("%0d reports not delivered after %0d cycles, first outstanding %s",
                                    pending.size() + started.size() + send_queue.size(), limit,
                                    (pending.size() > 0) ? case_name[pending[0].slot] : "(input)"));
        finish_run();
      end
      tick();
    end
  endtask

  task automatic wait_for(int unsigned limit, ref int unsigned counter, input int unsigned target, input string what);
    int unsigned start;
    start = cycle;
    while (counter < target) begin
      if (cycle - start > limit) begin
        fail(CK_SCENARIO, {"timed out waiting for ", what});
        finish_run();
      end
      tick();
    end
  endtask

  function automatic int budget(int slot);
    return lat_of(slot) + 4 * case_beats[slot] + 2000;
  endfunction

  task automatic play(int slots[$]);
    int unsigned limit;
    limit = 0;
    foreach (slots[i]) begin
      send_queue.push_back(slots[i]);
      limit += budget(slots[i]) * ((ready_mode == READY_STALLS) ? 4 : 1);
    end
    wait_reports(limit);
  endtask

  // rst_n low for `length` edges; the clean report is offered in the first cycle with rst_n high
  task automatic pulse_reset(int length, int clean);
    drive_abort = 1'b1;
    rst_request = 1'b1;
    tick(length);
    rst_request = 1'b0;
    ready_mode  = READY_HIGH;
    send_queue.push_back(clean);
  endtask

  task automatic run_longstall(int slots[$]);
    int unsigned previous;

    // stall before the header, the next report waiting at the input
    ready_mode = READY_LOW;
    send_queue.push_back(slots[0]);
    send_queue.push_back(slots[1]);
    wait_for(budget(slots[0]), m_valid_edges, 1, "the first report's header");
    previous = held_offers;
    tick(LONG_STALL);
    expect_true(CK_SCENARIO, longest_stall >= 20000 && held_offers - previous >= 20000,
                $sformatf("long stall of %0d edges with %0d input offers held, 20,000 wanted",
                          longest_stall, held_offers - previous));
    ready_mode = READY_HIGH;
    wait_reports(budget(slots[0]) + budget(slots[1]));

    // stall after beat 1, again with a report waiting
    ready_limit = m_accepts + 2;
    ready_mode  = READY_LIMIT;
    send_queue.push_back(slots[1]);
    send_queue.push_back(slots[2]);
    wait_for(budget(slots[1]), m_accepts, ready_limit, "beats 0 and 1 of the second report");
    previous = held_offers;
    tick(SHORT_STALL);
    expect_true(CK_SCENARIO, held_offers - previous >= SHORT_STALL - 10,
                $sformatf("%0d input offers held during the stall after beat 1", held_offers - previous));
    ready_mode = READY_HIGH;
    wait_reports(budget(slots[1]) + budget(slots[2]));
  endtask

  // a point in the middle half of a phase, drawn from the seed
  function automatic int inside_phase(int start, int length);
    return start + length / 4 + int'($urandom_range(length / 2));
  endfunction

  task automatic run_resets(int target, int clean);
    string       phases [7];
    int          lengths [7];
    int          n_sb;
    int          pass1;
    int          pipe;
    int          reeval;
    int          offset;
    int unsigned previous;
    int unsigned done;

    phases  = '{"ingress", "pass 1", "drain", "subband pipeline", "decision", "re-evaluation", "report output"};
    lengths = '{4, 3, 1, 6, 2, 5, 4};
    n_sb    = case_nsb[target];
    pass1   = 512 * n_sb + 32;
    pipe    = (n_sb + 2) * (25 * K + 40);
    reeval  = (n_sb + 2) * 96;

    for (int phase = 0; phase < 7; phase++) begin
      ready_mode = READY_HIGH;
      done       = reports_done;
      if (phase == 0) begin
        previous = s_accepts;
        send_queue.push_back(target);
        wait_for(budget(target), s_accepts, previous + inside_phase(0, case_beats[target]), "part of the target's beats");
      end else begin
        previous = closes;
        send_queue.push_back(target);
        send_queue.push_back(clean);
        wait_for(budget(target), closes, previous + 1, "the target's TLAST");
        case (phase)
          1: offset = inside_phase(0, pass1);
          2: offset = inside_phase(pass1, 4 * K + 32);
          3: offset = inside_phase(pass1 + 4 * K + 32, pipe);
          4: offset = inside_phase(pass1 + 4 * K + 32 + pipe, 8 * K + 16);
          5: offset = inside_phase(pass1 + 4 * K + 32 + pipe + 8 * K + 16, reeval);
          default: offset = 0;
        endcase
        if (phase == 6) begin
          ready_limit = m_accepts + 2;
          ready_mode  = READY_LIMIT;
          wait_for(budget(target), m_accepts, ready_limit, "beats 0 and 1 of the target");
          tick(40);
        end else begin
          while (cycle < last_close + offset) begin
            tick();
          end
        end
      end
      expect_true(CK_SCENARIO, reports_done == done && pending.size() + started.size() > 0,
                  $sformatf("reset in %s found no report in flight", phases[phase]));
      if (phase == 0) begin
        $display("reset in %s after %0d beats, rst_n low for %0d cycles", phases[phase], s_accepts - previous, lengths[phase]);
      end else begin
        $display("reset in %s, %0d cycles after the TLAST handshake, rst_n low for %0d cycles",
                 phases[phase], cycle - last_close, lengths[phase]);
      end
      pulse_reset(lengths[phase], clean);
      wait_reports(budget(clean) + budget(target));
      expect_true(CK_SCENARIO, reports_done == done + 1,
                  $sformatf("%0d reports after the reset in %s, one expected", reports_done - done, phases[phase]));
    end
  endtask

  // Edges of the pulse run: some in every phase of a one-subband report, with pass 1
  // at the first and last edges at which a reset meets the accumulator's beat stream
  // (20 and 530) and between them, or a sweep from +pulse_from to +pulse_to by
  // +pulse_step. +pulse_target names another target case for a sweep.
  function automatic edge_list_t pulse_edges();
    edge_list_t edges;
    int         first;
    int         last;
    int         step;
    edges = '{-17, 19, 20, 21, 64, 300, 530, 531, 576, 590, 900, 1370, 1550, 1705, 1706, 1720};
    if ($value$plusargs("pulse_from=%d", first) && $value$plusargs("pulse_to=%d", last)) begin
      step = 1;
      void'($value$plusargs("pulse_step=%d", step));
      edges.delete();
      for (int edge_at = first; edge_at <= last; edge_at += step) begin
        edges.push_back(edge_at);
      end
    end
    return edges;
  endfunction

  // One-edge resets of one report, each at its own edge. An edge is counted from the
  // target's TLAST handshake, and an edge of 0 or less falls among its input beats.
  // Past the target's latency its report is held at the output, with the clean
  // report waiting at the input. rst_n is sampled low at that edge alone, and the
  // clean report is offered in the next cycle.
  task automatic run_pulses(int target, int clean, edge_list_t edges);
    int unsigned previous;
    int unsigned done;
    int unsigned low_before;
    int unsigned closed;

    watchdog += edges.size() * (budget(target) + budget(clean));
    foreach (edges[i]) begin
      ready_mode = READY_HIGH;
      done       = reports_done;
      previous   = s_accepts;
      send_queue.push_back(target);
      if (edges[i] <= 0) begin
        wait_for(budget(target), s_accepts, previous + case_beats[target] + edges[i] - 1,
                 "part of the target's beats");
        closed = 0;
      end else begin
        send_queue.push_back(clean);
        if (edges[i] > lat_of(target)) begin
          ready_mode = READY_LOW;
        end
        wait_for(budget(target), closes, closes + 1, "the target's TLAST");
        closed = last_close;
        while (cycle < closed + edges[i] - 1) begin
          tick();
        end
      end
      expect_true(CK_SCENARIO, reports_done == done && pending.size() + started.size() > 0,
                  $sformatf("one-edge reset at edge %0d found no report in flight", edges[i]));
      low_before = reset_edges;
      pulse_reset(1, clean);
      tick();
      if (edges[i] <= 0) begin
        $display("one-edge reset after %0d input beats of the target", s_accepts - previous);
      end else begin
        $display("one-edge reset at the TLAST handshake + %0d edges", reset_cycle - closed);
        expect_true(CK_SCENARIO, reset_cycle - closed == edges[i],
                    $sformatf("rst_n sampled low %0d edges after the TLAST handshake, %0d wanted",
                              reset_cycle - closed, edges[i]));
      end
      expect_true(CK_SCENARIO, reset_edges - low_before == 1,
                  $sformatf("rst_n sampled low at %0d edges, one wanted", reset_edges - low_before));
      wait_reports(budget(clean) + budget(target));
      expect_true(CK_SCENARIO, reports_done == done + 1,
                  $sformatf("%0d reports after the one-edge reset at edge %0d, one expected",
                            reports_done - done, edges[i]));
    end
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  function automatic void finish_run();
    $display("checks of run %s, seed %0d:", test_name, seed);
    for (int check = 0; check < CK_COUNT; check++) begin
      $display("CHECK %s %8d passed %5d failed   %s", pad(check_name(check_t'(check)), 9),
               check_pass[check], check_fail[check], check_text(check_t'(check)));
    end
    if (fail_total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failed checks", fail_total);
    end
    $finish;
  endfunction

  initial begin : main
    string      name;
    name_list_t names;
    int         slots [$];
    int         slot;
    int unsigned total;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail(CK_SCENARIO, "no +test= plusarg");
      finish_run();
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d, K = %0d, clock %0.3f ns", test_name, seed, K, period_ns);

    read_index();
    names = cases_of(test_name);
    if (names.size() == 0) begin
      fail(CK_SCENARIO, {"unknown test ", test_name});
    end
    foreach (names[i]) begin
      slot = load_case(names[i]);
      if (slot >= 0) begin
        slots.push_back(slot);
      end
    end
    foreach (slots[i]) begin
      if (case_close[slots[i]] < 0) begin
        expect_true(CK_CASES, i + 1 < slots.size() && case_in[slots[(i + 1) % slots.size()]][0][129],
                    {"case ", case_name[slots[i]], " is closed by the next report, and none with a configuration beat follows"});
      end
    end
    if (fail_total > 0) begin
      finish_run();
    end

    total = 0;
    foreach (slots[i]) begin
      total += budget(slots[i]);
    end
    watchdog = 4 * total + 8 * LONG_STALL + 20000;

    // power-up reset
    ready_mode = READY_LOW;
    tick(10);
    rst_request = 1'b0;
    ready_mode  = READY_HIGH;

    case (test_name)
      "stalls": begin
        ready_mode = READY_STALLS;
        gap_rate   = GAP_RATE;
        play(slots);
        gap_rate   = 0;
        expect_true(CK_SCENARIO, single_stalls >= 3 && longest_stall >= 20 && stall_edges >= 100,
                    $sformatf("%0d stalled edges, %0d single-cycle stalls, longest %0d",
                              stall_edges, single_stalls, longest_stall));
      end
      "longstall": run_longstall(slots);
      "reset": begin
        run_resets(slots[0], slots[1]);

        // one-edge resets in pass 1 of the one-subband report
        run_pulses(slots[1], slots[0], '{20, inside_phase(21, 509), 530});
      end
      "pulse": begin
        if ($value$plusargs("pulse_target=%s", name)) begin
          slot = load_case(name);
          expect_true(CK_CASES, slot >= 0, {"no case ", name, " for +pulse_target"});
          slots[0] = (slot >= 0) ? slot : slots[0];
        end
        run_pulses(slots[0], slots[1], pulse_edges());
      end
      default: begin
        play(slots);
      end
    endcase

    // nothing more may come out
    ready_mode = READY_HIGH;
    wait_reports(budget(slots[0]));
    tick(100);
    if (test_name == "workload") begin
      expect_true(CK_SCENARIO, figures_printed == slots.size() && intervals == slots.size() - 1,
                  $sformatf("%0d latency figures and %0d intervals from %0d reports",
                            figures_printed, intervals, slots.size()));
    end
    expect_true(CK_COMPLETE, !busy(), "reports outstanding at the end of the run");
    expect_true(CK_SCENARIO, check_pass[CK_REPORT] > 0 && check_pass[CK_LATENCY] > 0 && check_pass[CK_RESET] > 0,
                "no report, latency or reset was checked");
    finish_run();
  end

endmodule
