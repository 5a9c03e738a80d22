// ======================================================================
// pmi_fft_beam.sv : four beams y(l, m) from z(l, 0) and z(l, 1)
// ======================================================================

module pmi_fft_beam (
  input  logic         y1_clk,
  input  logic         y2_clk,
  input  logic         y3_clk,
  input  logic [15:0]  z0_re,
  input  logic [15:0]  z0_im,
  input  logic [15:0]  z1_re,
  input  logic [15:0]  z1_im,
  input  logic [3:0]   flip,
  output logic [127:0] y
);

  // y(l, m) = RNE(256 z0 + z1 T8[m], 9) for m = 4 flip + lane. T8 is
  // 256, 181 (1 + j), 256 j and 181 (j - 1) on lanes 0 to 3, negated when
  // flip is set. With u = z1.re - z1.im and w = z1.re + z1.im:
  //   lane 0: RNE(z0 + z1, 1)               lane 2: RNE(z0 + j z1, 1)
  //   lane 1: RNE(256 z0 + 181 (u, w), 9)    lane 3: RNE(256 z0 + 181 (-w, u), 9)
  // Rounding adds half first (z0 + 1 for both shifts) and clears the
  // result LSB on a tie.

  // ----------------------------------------------------------------------
  // First stage: z0 + 1, u and w
  // ----------------------------------------------------------------------

  logic [16:0] z0p_re_1;
  logic [16:0] z0p_im_1;
  logic [16:0] u;
  logic [16:0] w;
  logic [15:0] h_re_1;
  logic [15:0] h_im_1;

  always_ff @(posedge y1_clk) begin
    z0p_re_1 <= {z0_re[15], z0_re} + 17'd1;
    z0p_im_1 <= {z0_im[15], z0_im} + 17'd1;
    u        <= {z1_re[15], z1_re} - {z1_im[15], z1_im};
    w        <= {z1_re[15], z1_re} + {z1_im[15], z1_im};
    h_re_1   <= z1_re;
    h_im_1   <= z1_im;
  end

  // ----------------------------------------------------------------------
  // Second stage: 181 u and 181 w
  // ----------------------------------------------------------------------

  // Only 181 x / 256, rounded down, and whether x / 256 is whole are
  // kept: 256 z0 has no bits below 256, so the low byte of 181 x reaches
  // the lane only through the negation carry and the tie, and it is zero
  // exactly when the low byte of x is, since 181 is odd.
  logic [16:0] z0p_re;
  logic [16:0] z0p_im;
  logic [16:0] u181;
  logic [16:0] w181;
  logic        u_whole;
  logic        w_whole;
  logic [15:0] h_re;
  logic [15:0] h_im;

  // 181 x = 128 x + 32 x + 16 x + 4 x + x
  function automatic logic [24:0] times181(input logic [16:0] x);
    logic [24:0] xs;
    xs = 25'(signed'(x));
    return (xs << 7) + (xs << 5) + (xs << 4) + (xs << 2) + xs;
  endfunction

  logic [24:0] u_times;
  logic [24:0] w_times;

  assign u_times = times181(u);
  assign w_times = times181(w);

  always_ff @(posedge y2_clk) begin
    z0p_re  <= z0p_re_1;
    z0p_im  <= z0p_im_1;
    u181    <= u_times[24:8];
    w181    <= w_times[24:8];
    u_whole <= (u[7:0] == 8'd0);
    w_whole <= (w[7:0] == 8'd0);
    h_re    <= h_re_1;
    h_im    <= h_im_1;
  end

  // ----------------------------------------------------------------------
  // Third stage: lanes
  // ----------------------------------------------------------------------

  // z0 + 1 + (x or -x); the low 1 carries the negation's +1 into the sum
  function automatic logic [15:0] near(input logic [16:0] z0p, input logic [15:0] x, input logic neg);
    logic [18:0] t;
    t = {z0p[16], z0p, 1'b1} + {{{2{x[15]}}, x} ^ {18{neg}}, neg};
    return {t[17:3], t[2] & t[1]};
  endfunction

  // 256 (z0 + 1) + (x or -x) on the bits from 256 up, with x = 256 xh
  // plus a low byte that is zero when whole; the negation carries into
  // bit 8 only then
  function automatic logic [15:0] far(input logic [16:0] z0p, input logic [16:0] xh, input logic whole,
                                      input logic neg);
    logic [18:0] t;
    t = {z0p[16], z0p, 1'b1} + {{xh[16], xh} ^ {18{neg}}, neg & whole};
    return {t[17:3], t[2] & (t[1] | ~whole)};
  endfunction

  // The lanes are held inverted, because the kit's flip-flop has an
  // inverted output alone, so they leave the unit without an inverter.
  logic [127:0] y_n;

  always_ff @(posedge y3_clk) begin
    y_n[15:0]    <= ~near(z0p_re, h_re, flip[0]);
    y_n[31:16]   <= ~near(z0p_im, h_im, flip[0]);
    y_n[47:32]   <= ~far(z0p_re, u181, u_whole, flip[1]);
    y_n[63:48]   <= ~far(z0p_im, w181, w_whole, flip[1]);
    y_n[79:64]   <= ~near(z0p_re, h_im, ~flip[2]);
    y_n[95:80]   <= ~near(z0p_im, h_re, flip[2]);
    y_n[111:96]  <= ~far(z0p_re, w181, w_whole, ~flip[3]);
    y_n[127:112] <= ~far(z0p_im, u181, u_whole, flip[3]);
  end

  assign y = ~y_n;

endmodule
