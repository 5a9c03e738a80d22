// ======================================================================
// pmi_fft_input.sv : channel words, vector view and port operands
// ======================================================================

module pmi_fft_input (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         unit_enable,
  input  logic         scan_en,
  input  logic [127:0] rdata0,
  input  logic [127:0] rdata1,
  input  logic [1:0]   capture,
  input  logic         hold_valid,
  input  logic [1:0]   hold_word,
  input  logic         hold_bank,
  input  logic         next_view_bank,
  input  logic         next_n2,
  input  logic         next_second_half,
  output logic [3:0][23:0] pair_x,
  output logic [3:0][23:0] pair_v,
  output logic [23:0]  scale_a,
  output logic [23:0]  scale_b,
  output logic [23:0]  unit_a,
  output logic [23:0]  unit_b
);

  // ----------------------------------------------------------------------
  // Read data and word holders
  // ----------------------------------------------------------------------

  // Each bank's read data is taken in the cycle after its read, and word 0
  // of the vector is kept per bank, because a four-cycle slot still uses
  // it when the next vector, in the other bank, has delivered two words.
  // Words 0 and 1 are copied inverted, because the kit's flip-flop has an
  // inverted output alone, so a copy needs no inverter.
  logic [127:0] word_last  [2];
  logic [127:0] word_first [2];
  logic [127:0] word_mid;
  logic         load_first [2];
  logic         load_mid;
  logic [127:0] mid_n;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic         last_clk;
    logic         first_clk;
    logic [127:0] last;
    logic [127:0] first_n;

    assign load_first[bank] = hold_valid & (hold_word == 2'd0) & (hold_bank == bank);

    pmi_clock_gate u_cg_last (
      .clk     (clk),
      .enable  (unit_enable & (capture[bank] | ~rst_n)),
      .scan_en (scan_en),
      .gclk    (last_clk)
    );

    pmi_clock_gate u_cg_first (
      .clk     (clk),
      .enable  (unit_enable & (load_first[bank] | ~rst_n)),
      .scan_en (scan_en),
      .gclk    (first_clk)
    );

    always_ff @(posedge last_clk) begin
      last <= bank ? rdata1 : rdata0;
    end

    always_ff @(posedge first_clk) begin
      first_n <= ~last;
    end

    assign word_last[bank]  = last;
    assign word_first[bank] = ~first_n;
  end

  logic mid_clk;

  assign load_mid = hold_valid & (hold_word == 2'd1);

  pmi_clock_gate u_cg_mid (
    .clk     (clk),
    .enable  (unit_enable & (load_mid | ~rst_n)),
    .scan_en (scan_en),
    .gclk    (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_n <= ~word_last[hold_bank];
  end

  assign word_mid = ~mid_n;

  // ----------------------------------------------------------------------
  // Selects and vector view
  // ----------------------------------------------------------------------

  // The bank select has one copy for each quarter of the view, and each
  // operand group its own copy of the n2 and half selects. All are loaded
  // from next-cycle values and kept apart in synthesis, so that no select
  // net spans the whole datapath ahead of the pre-adders.
  localparam int GROUPS = 6;

  logic [3:0]        view_bank;
  logic [GROUPS-1:0] n2;
  logic [GROUPS-1:0] second_half;

  for (genvar q = 0; q < 4; q++) begin : g_view_select
    (* keep *)
    always_ff @(posedge gclk) begin
      view_bank[q] <= next_view_bank;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    (* keep *)
    always_ff @(posedge gclk) begin
      n2[g]          <= next_n2;
      second_half[g] <= next_second_half;
    end
  end

  logic [383:0] vector;
  logic [23:0]  port [16];

  assign vector[63:0]    = word_first[view_bank[0]][63:0];
  assign vector[127:64]  = word_first[view_bank[1]][127:64];
  assign vector[255:128] = word_mid;
  assign vector[319:256] = word_last[view_bank[2]][63:0];
  assign vector[383:320] = word_last[view_bank[3]][127:64];

  for (genvar k = 0; k < 16; k++) begin : g_port
    assign port[k] = vector[24*k +: 24];
  end

  // n1 = 1..3 pairs with 8 - n1 for the full aperture, (1, 3) and (5, 7)
  // for the halves; the second half of a stage-A slot serves half 1.
  always_comb begin
    pair_x[0] = n2[0] ? port[3] : port[2];
    pair_v[0] = n2[0] ? port[15] : port[14];
    pair_x[1] = second_half[1] ? port[11] : (n2[1] ? port[5] : port[4]);
    pair_v[1] = second_half[1] ? port[15] : (n2[1] ? port[13] : port[12]);
    pair_x[2] = n2[2] ? port[7] : port[6];
    pair_v[2] = n2[2] ? port[11] : port[10];
    pair_x[3] = second_half[3] ? port[10] : (n2[3] ? port[3] : port[2]);
    pair_v[3] = second_half[3] ? port[14] : (n2[3] ? port[7] : port[6]);
    scale_a   = second_half[4] ? port[13] : (n2[4] ? port[9] : port[8]);
    scale_b   = second_half[4] ? port[12] : (n2[4] ? port[5] : port[4]);
    unit_a    = second_half[5] ? port[9] : (n2[5] ? port[1] : port[0]);
    unit_b    = second_half[5] ? port[8] : (n2[5] ? port[1] : port[0]);
  end

endmodule
