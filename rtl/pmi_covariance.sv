// ======================================================================
// pmi_covariance.sv : per-subband candidate cross-covariance
// ======================================================================

module pmi_covariance #(
  parameter int K = pmi_pkg::K
) (
  input  logic            clk,
  input  logic            rst_n_q,
  input  logic            scan_en,
  input  logic            period_start,
  input  logic [4:0]      period_index,
  input  logic            reeval,
  input  logic [4:0]      cfg_n_sb,
  input  logic            ph_pipe,
  input  logic            ph_reeval,
  input  logic [4:0]      win_slot,
  input  logic [4:0]      win_partner_slot,
  input  logic [K*15-1:0] part_slot,
  output logic            coef0_ce,
  output logic [5:0]      coef0_addr,
  input  logic [255:0]    coef0_rdata,
  output logic            coef1_ce,
  output logic [5:0]      coef1_addr,
  input  logic [255:0]    coef1_rdata,
  output logic            cov0_ce,
  output logic            cov0_we,
  output logic [7:0]      cov0_addr,
  output logic [127:0]    cov0_wdata,
  input  logic [127:0]    cov0_rdata,
  output logic            cov1_ce,
  output logic            cov1_we,
  output logic [7:0]      cov1_addr,
  output logic [127:0]    cov1_wdata,
  input  logic [127:0]    cov1_rdata
);

  // ==================================================================
  // Reset stage and unit clock
  // ==================================================================

  logic rst_n_unit;

  always_ff @(posedge clk) begin
    rst_n_unit <= rst_n_q;
  end

  logic unit_enable;
  logic gclk;

  assign unit_enable = ph_pipe | ph_reeval | ~rst_n_unit;

  pmi_clock_gate u_cg (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==================================================================
  // Slot and step counters
  // ==================================================================
  // The counters run one cycle ahead: while they hold (slot, step), the
  // registered controls are set up for that step in the next cycle.
  // A job opens with two preload steps (23 and 24) that fetch the first
  // slot's full-aperture words. A pipeline job takes slots 0 to K-1, a
  // re-evaluation job win_slot and then win_partner_slot.

  logic       start;
  logic       run;
  logic       preload;
  logic       single;
  logic       second;
  logic       bank;
  logic [4:0] step;
  logic [4:0] slot;
  logic [4:0] next_slot;
  logic       last_slot;
  logic       slot_end;

  assign start     = period_start & (period_index != 5'd0) & (period_index <= cfg_n_sb);
  assign next_slot = single ? win_partner_slot : slot + 5'd1;
  assign last_slot = single ? second : (slot == 5'(K - 1));
  assign slot_end  = run & (step == 5'd24);

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      run     <= 1'b0;
      preload <= 1'b0;
      single  <= 1'b0;
      second  <= 1'b0;
      bank    <= 1'b0;
      step    <= 5'd0;
      slot    <= 5'd0;
    end else if (start) begin
      run     <= 1'b1;
      preload <= 1'b1;
      single  <= reeval;
      second  <= 1'b0;
      bank    <= ~period_index[0];
      step    <= 5'd23;
      slot    <= reeval ? win_slot : 5'd0;
    end else if (slot_end) begin
      run     <= preload | ~last_slot;
      preload <= 1'b0;
      second  <= ~preload;
      step    <= 5'd0;
      slot    <= preload ? slot : next_slot;
    end else if (run) begin
      step    <= step + 5'd1;
    end
  end

  // ==================================================================
  // Coefficient reads
  // ==================================================================
  // Word w0 of a slot feeds antenna pair 0 (antennas 0 and 1), word w1
  // pair 1, which runs one cycle behind. Reads, w0 then w1:
  //   steps  0, 1   own words, half-aperture fields
  //   steps  5, 6   partner of i13 = 1
  //   steps 15, 16  partner of i13 = 2
  //   steps 19, 20  partner of i13 = 3
  //   steps 23, 24  next slot's words, full-aperture fields
  // A register group loads in the cycle after its read, and the full-
  // aperture and partner groups load right after their last use.

  logic [14:0] partners;

  always_comb begin
    partners = 15'd0;
    for (int c = 0; c < K; c++) begin
      partners = partners | (part_slot[15*c +: 15] & {15{slot == 5'(c)}});
    end
  end

  logic       fetch_next;
  logic       read_next;
  logic       read_word;
  logic [4:0] read_slot;

  assign fetch_next = preload | ~last_slot;

  always_comb begin
    read_next = 1'b0;
    read_word = 1'b0;
    read_slot = slot;
    case (step)
      5'd0 : begin
        read_next = 1'b1;
      end
      5'd1 : begin
        read_next = 1'b1;
        read_word = 1'b1;
      end
      5'd5 : begin
        read_next = 1'b1;
        read_slot = partners[4:0];
      end
      5'd6 : begin
        read_next = 1'b1;
        read_word = 1'b1;
        read_slot = partners[4:0];
      end
      5'd15 : begin
        read_next = 1'b1;
        read_slot = partners[9:5];
      end
      5'd16 : begin
        read_next = 1'b1;
        read_word = 1'b1;
        read_slot = partners[9:5];
      end
      5'd19 : begin
        read_next = 1'b1;
        read_slot = partners[14:10];
      end
      5'd20 : begin
        read_next = 1'b1;
        read_word = 1'b1;
        read_slot = partners[14:10];
      end
      5'd23 : begin
        read_next = fetch_next;
        read_slot = preload ? slot : next_slot;
      end
      5'd24 : begin
        read_next = fetch_next;
        read_word = 1'b1;
        read_slot = preload ? slot : next_slot;
      end
      default : ;
    endcase
    read_next = read_next & run;
  end

  logic [5:0] read_address;

  assign read_address = {read_slot, read_word};

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      coef0_ce   <= 1'b0;
      coef1_ce   <= 1'b0;
      coef0_addr <= 6'd0;
      coef1_addr <= 6'd0;
    end else begin
      coef0_ce   <= read_next & ~bank;
      coef1_ce   <= read_next & bank;
      coef0_addr <= (read_next & ~bank) ? read_address : 6'd0;
      coef1_addr <= (read_next & bank) ? read_address : 6'd0;
    end
  end

  // load enables, one cycle after each read
  logic [1:0] load_own_full;
  logic [1:0] load_own_half;
  logic [1:0] load_partner;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      load_own_full <= 2'b00;
      load_own_half <= 2'b00;
      load_partner  <= 2'b00;
    end else begin
      load_own_full[0] <= slot_end & fetch_next;
      load_own_full[1] <= run & (step == 5'd0);
      load_own_half[0] <= run & (step == 5'd1);
      load_own_half[1] <= run & (step == 5'd2);
      load_partner[0]  <= run & ((step == 5'd6) | (step == 5'd16) | (step == 5'd20));
      load_partner[1]  <= run & ((step == 5'd7) | (step == 5'd17) | (step == 5'd21));
    end
  end

  // ==================================================================
  // Operand words
  // ==================================================================
  // Field (2*antenna + pol)*3 + kind of the word. The full-aperture
  // fields go to the own_full and partner groups of a pair, the half-
  // aperture fields to its own_half group. The bank select is constant
  // for a whole job.

  logic [255:0] coef_word;
  logic [79:0]  word_full;
  logic [159:0] word_half;

  assign coef_word = bank ? coef1_rdata : coef0_rdata;
  assign word_full = {coef_word[180 +: 20], coef_word[120 +: 20], coef_word[60 +: 20], coef_word[0 +: 20]};
  assign word_half = {coef_word[220 +: 20], coef_word[200 +: 20], coef_word[160 +: 20], coef_word[140 +: 20],
                      coef_word[100 +: 20], coef_word[80 +: 20], coef_word[40 +: 20], coef_word[20 +: 20]};

  logic [1:0] gclk_own_full;
  logic [1:0] gclk_own_half;
  logic [1:0] gclk_partner;

  for (genvar h = 0; h < 2; h++) begin : g_operands

    pmi_clock_gate u_cg_own_full (
      .clk     (clk),
      .enable  (load_own_full[h] | ~rst_n_unit),
      .scan_en (scan_en),
      .gclk    (gclk_own_full[h])
    );

    pmi_clock_gate u_cg_own_half (
      .clk     (clk),
      .enable  (load_own_half[h] | ~rst_n_unit),
      .scan_en (scan_en),
      .gclk    (gclk_own_half[h])
    );

    pmi_clock_gate u_cg_partner (
      .clk     (clk),
      .enable  (load_partner[h] | ~rst_n_unit),
      .scan_en (scan_en),
      .gclk    (gclk_partner[h])
    );

  end

  // ==================================================================
  // Entry issue
  // ==================================================================
  // Pair 1 takes each entry one cycle after pair 0.

  logic [1:0][4:0] entry;
  logic [1:0]      issue;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      issue <= 2'b00;
    end else begin
      issue[0] <= run & ~preload;
      issue[1] <= issue[0];
    end
  end

  always_ff @(posedge gclk) begin
    entry[0] <= step;
    entry[1] <= entry[0];
  end

  // ==================================================================
  // Antenna pairs
  // ==================================================================
  // Pair 0 leaves its sums as two rows one cycle early, and pair 1
  // takes them into its own reduction, so the four antennas meet in
  // carry-save form. The trees of pair 0 carry no constant. Pair 1
  // adds the sign corrections of both pairs' Booth rows and 32, which
  // turns the final shift into round half up. A zero remainder then
  // marks the ties that go back to even.

  function automatic logic [22:0] sign_correction();
    logic [22:0] value;
    value = 23'd0;
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 5; k++) begin
        value = value - (23'd1 << (2 * k + 10));
      end
    end
    return value;
  endfunction

  localparam logic [22:0] CORRECTION = 23'd32 + sign_correction() + sign_correction();

  logic [1:0][1:0][22:0] sums_re;
  logic [1:0][1:0][22:0] sums_im;

  pmi_covariance_pair #(
    .CHAINED  (1'b0),
    .CONSTANT (23'd0)
  ) u_pair0 (
    .clk          (gclk),
    .clk_own_full (gclk_own_full[0]),
    .clk_own_half (gclk_own_half[0]),
    .clk_partner  (gclk_partner[0]),
    .word_full    (word_full),
    .word_half    (word_half),
    .entry        (entry[0]),
    .chain_re     ('0),
    .chain_im     ('0),
    .sum_re       (sums_re[0]),
    .sum_im       (sums_im[0])
  );

  pmi_covariance_pair #(
    .CHAINED  (1'b1),
    .CONSTANT (CORRECTION)
  ) u_pair1 (
    .clk          (gclk),
    .clk_own_full (gclk_own_full[1]),
    .clk_own_half (gclk_own_half[1]),
    .clk_partner  (gclk_partner[1]),
    .word_full    (word_full),
    .word_half    (word_half),
    .entry        (entry[1]),
    .chain_re     (sums_re[0]),
    .chain_im     (sums_im[0]),
    .sum_re       (sums_re[1]),
    .sum_im       (sums_im[1])
  );

  // ==================================================================
  // Rounding
  // ==================================================================

  logic [1:0][22:0] total_re;
  logic [1:0][22:0] total_im;

  always_ff @(posedge gclk) begin
    total_re <= sums_re[1];
    total_im <= sums_im[1];
  end

  logic [15:0] entry_re;
  logic [15:0] entry_im;

  assign entry_re = round_saturate(total_re[0] + total_re[1]);
  assign entry_im = round_saturate(total_im[0] + total_im[1]);

  // Only +32768 can leave the 16-bit range: with 10-bit coefficients
  // the most negative sum rounds to -32736, so no lower clamp is built.
  function automatic logic [15:0] round_saturate(input logic [22:0] biased);
    logic [16:0] quotient;
    logic        tie;
    quotient = biased[22:6];
    tie      = (biased[5:0] == 6'd0);
    if (quotient[15] & ~quotient[16]) begin
      round_saturate = 16'h7fff;
    end else begin
      round_saturate = {quotient[15:1], quotient[0] & ~tie};
    end
  endfunction

  // ==================================================================
  // Word assembly
  // ==================================================================
  // Entries arrive in field order. Real entries (E00, E11, Qii) take
  // one field, complex ones two, re below im. A word is written the
  // cycle after its last field. Word 5 holds four fields, so it is
  // written from the upper half of the register.

  logic [1:0] narrow;
  logic [1:0] word_end;
  logic [1:0] tail;
  logic       entry_narrow;
  logic       entry_word_end;

  always_comb begin
    entry_narrow   = 1'b0;
    entry_word_end = 1'b0;
    case (entry[1])
      5'd0, 5'd1, 5'd3, 5'd4, 5'd5 : begin
        entry_narrow = 1'b1;
      end
      5'd6 : begin
        entry_narrow   = 1'b1;
        entry_word_end = 1'b1;
      end
      5'd10, 5'd14, 5'd18, 5'd22, 5'd24 : begin
        entry_word_end = 1'b1;
      end
      default : ;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      word_end <= 2'b00;
    end else begin
      word_end <= {word_end[0], issue[1] & entry_word_end};
    end
  end

  always_ff @(posedge gclk) begin
    narrow <= {narrow[0], entry_narrow};
    tail   <= {tail[0], entry[1] == 5'd24};
  end

  logic [127:0] assembly;

  always_ff @(posedge gclk) begin
    if (narrow[1]) begin
      assembly <= {entry_re, assembly[127:16]};
    end else begin
      assembly <= {entry_im, entry_re, assembly[127:32]};
    end
  end

  // ==================================================================
  // Covariance writes
  // ==================================================================
  // Words of a slot go to 6 * slot + w. The address counts up through
  // a pipeline job and is reloaded with the partner slot's base in a
  // re-evaluation job after the first slot's last word.

  logic       write_tail;
  logic [7:0] write_address;
  logic [4:0] base_slot;
  logic [7:0] base_address;

  assign base_slot    = start ? win_slot : win_partner_slot;
  assign base_address = {1'b0, base_slot, 2'b00} + {2'b00, base_slot, 1'b0};

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      cov0_ce <= 1'b0;
      cov1_ce <= 1'b0;
    end else begin
      cov0_ce <= word_end[1] & ~bank;
      cov1_ce <= word_end[1] & bank;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      write_address <= reeval ? base_address : 8'd0;
    end else if (cov0_ce | cov1_ce) begin
      write_address <= (single & write_tail) ? base_address : write_address + 8'd1;
    end
  end

  always_ff @(posedge gclk) begin
    write_tail <= tail[1];
  end

  logic [127:0] write_word;

  assign write_word = write_tail ? {64'd0, assembly[127:64]} : assembly;
  assign cov0_we    = cov0_ce;
  assign cov1_we    = cov1_ce;
  assign cov0_addr  = write_address & {8{cov0_ce}};
  assign cov1_addr  = write_address & {8{cov1_ce}};
  assign cov0_wdata = write_word & {128{cov0_ce}};
  assign cov1_wdata = write_word & {128{cov1_ce}};

  // ==================================================================
  // Job completion
  // ==================================================================

  logic busy;

  assign busy = run | (|issue) | (|word_end) | cov0_ce | cov1_ce;

  always_ff @(posedge clk) begin
    if (rst_n_unit & period_start) begin
      assert (!busy);
    end
  end

endmodule
