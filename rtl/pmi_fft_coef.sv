// ======================================================================
// pmi_fft_coef.sv : coefficient rounding and coefficient-bank words
// ======================================================================

module pmi_fft_coef (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,
  input  logic         unit_enable,
  input  logic         scan_en,
  input  logic         valid,
  input  logic [1:0]   order,
  input  logic [2:0]   vector,
  input  logic [4:0]   slot,
  input  logic [1:0]   lane,
  input  logic         bank,
  input  logic [2:0]   shift,
  input  logic [127:0] y,
  output logic         coef0_ce,
  output logic         coef0_we,
  output logic [5:0]   coef0_addr,
  output logic         coef1_ce,
  output logic         coef1_we,
  output logic [5:0]   coef1_addr,
  output logic [239:0] coef_wdata
);

  // ----------------------------------------------------------------------
  // RNE by the coefficient shift, saturation to 10 bits
  // ----------------------------------------------------------------------

  function automatic logic [9:0] scale(input logic [15:0] value, input logic [2:0] k);
    logic [15:0] below;
    logic [15:0] under_half;
    logic [16:0] shifted;
    logic        half;
    logic        sticky;
    logic [16:0] rounded;
    below      = (16'd1 << k) - 16'd1;
    under_half = below >> 1;
    shifted    = 17'(signed'(value)) >>> k;
    half       = (value & below & ~under_half) != 16'd0;
    sticky     = (value & under_half) != 16'd0;
    rounded    = shifted + {16'd0, half & (sticky | shifted[0])};
    if ($signed(rounded) > 17'sd511) begin
      return 10'h1FF;
    end else if ($signed(rounded) < -17'sd512) begin
      return 10'h200;
    end
    return rounded[9:0];
  endfunction

  logic [15:0] y_re;
  logic [15:0] y_im;
  logic [19:0] field;

  assign y_re  = y[32*lane +: 16];
  assign y_im  = y[32*lane+16 +: 16];
  assign field = {scale(y_im, shift), scale(y_re, shift)};

  // ----------------------------------------------------------------------
  // Field registers
  // ----------------------------------------------------------------------

  // A slot delivers full, half 1 and half 0 in that order (order 0 to 2),
  // and a word holds four vectors. Each field has its own gate and is
  // loaded once a word. The fields are held inverted, because the kit's
  // flip-flop has an inverted output alone, so the word leaves the
  // flip-flops without an inverter.
  logic [19:0] fields_n [3][4];

  for (genvar position = 0; position < 3; position++) begin : g_order
    for (genvar vec = 0; vec < 4; vec++) begin : g_vector
      logic        field_clk;
      logic        load;
      logic [19:0] held_n;

      assign load = valid & (order == position[1:0]) & (vector[1:0] == vec[1:0]);

      pmi_clock_gate u_cg (
        .clk     (clk),
        .enable  (unit_enable & (load | ~rst_n)),
        .scan_en (scan_en),
        .gclk    (field_clk)
      );

      always_ff @(posedge field_clk) begin
        held_n <= ~field;
      end

      assign fields_n[position][vec] = held_n;
    end
  end

  // field (ra * 2 + pol) * 3 + kind, kinds full, half 0, half 1
  logic [239:0] word;

  always_comb begin
    for (int vec = 0; vec < 4; vec++) begin
      word[60*vec      +: 20] = ~fields_n[0][vec];
      word[60*vec + 20 +: 20] = ~fields_n[2][vec];
      word[60*vec + 40 +: 20] = ~fields_n[1][vec];
    end
  end

  // ----------------------------------------------------------------------
  // Write ports
  // ----------------------------------------------------------------------

  // Each bank gets its own enable and address register, so that no select
  // crosses to the far bank in the cycle of the write. Both banks take the
  // one word, ungated, because the FFT is the only writer of both.
  logic       last_field;
  logic [5:0] address;

  assign last_field = valid & (order == 2'd2) & (vector[1:0] == 2'd3);
  assign address    = {slot, vector[2]};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      coef0_ce   <= 1'b0;
      coef1_ce   <= 1'b0;
      coef0_addr <= 6'd0;
      coef1_addr <= 6'd0;
    end else begin
      coef0_ce   <= last_field & ~bank;
      coef1_ce   <= last_field & bank;
      coef0_addr <= (last_field & ~bank) ? address : 6'd0;
      coef1_addr <= (last_field & bank) ? address : 6'd0;
    end
  end

  assign coef0_we   = coef0_ce;
  assign coef1_we   = coef1_ce;
  assign coef_wdata = word;

endmodule
