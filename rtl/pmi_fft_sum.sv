// ======================================================================
// pmi_fft_sum.sv : Booth product tree of one z value, RNE by 8
// ======================================================================

module pmi_fft_sum #(
  parameter int UNITS = 3
) (
  input  logic                   partial_clk,
  input  logic                   held_clk,
  input  logic [UNITS-1:0][12:0] p,
  input  logic [UNITS-1:0][12:0] q,
  input  logic [UNITS-1:0][12:0] r,
  input  logic [UNITS-1:0][12:0] s,
  input  logic [UNITS-1:0][14:0] digits_c,
  input  logic [UNITS-1:0][14:0] digits_s,
  input  logic [12:0]            scale_re,
  input  logic [12:0]            scale_im,
  input  logic                   scale_odd,
  input  logic                   scale_neg_re,
  input  logic                   scale_neg_im,
  input  logic [23:0]            unit,
  output logic [15:0]            z_re,
  output logic [15:0]            z_im
);

  localparam int W        = 24;
  localparam int PRODUCTS = 2 * UNITS + 1;
  localparam int DIGITS   = 5;
  localparam int MAXH     = PRODUCTS * (DIGITS + 1) + 2;

  // Every Booth row is taken with its sign bit inverted, worth 2^13 less
  // at its weight, and the 256 h row likewise 2^19 less. The constant
  // bits put that back and add 128 for rounding.
  localparam logic [W-1:0] OFFSET = W'(PRODUCTS * 341 * (1 << 13) + (1 << 19));
  localparam logic [W-1:0] BIAS   = W'(128) - OFFSET;

  // Booth digits of 181 and 256, {neg, two, one} from digit 0
  localparam logic [14:0] DIGITS_181 = 15'b001_101_101_001_001;
  localparam logic [14:0] DIGITS_256 = 15'b001_000_000_000_000;

  // ----------------------------------------------------------------------
  // Bit matrix
  // ----------------------------------------------------------------------

  // The products, the 256 h row and the constant are placed bit by bit
  // in columns, and the columns are reduced in the manner of Dadda, so
  // that no adder is spent on a constant zero and half adders are rare.
  typedef logic [MAXH-1:0] column_t;
  typedef column_t [W-1:0] matrix_t;

  // Row i of x d spans columns 2i to 2i + 13, and the negation bit of
  // digit i sits in column 2i.
  function automatic int start_height(input int c);
    int h;
    h = 0;
    for (int j = 0; j < PRODUCTS; j++) begin
      for (int i = 0; i < DIGITS; i++) begin
        if (c >= 2 * i && c < 2 * i + 14) begin
          h++;
        end
        if (c == 2 * i) begin
          h++;
        end
      end
    end
    if (c >= 8 && c < 20) begin
      h++;
    end
    if (BIAS[c]) begin
      h++;
    end
    return h;
  endfunction

  // negative of a digit set: flip the sign of every non-zero digit
  function automatic logic [14:0] negate(input logic [14:0] d);
    negate = d;
    for (int i = 0; i < DIGITS; i++) begin
      negate[3*i+2] = d[3*i+2] ^ (d[3*i+1] | d[3*i]);
    end
  endfunction

  // The two and one selects of a Booth digit never hold together.
  function automatic matrix_t build(input logic [UNITS-1:0][12:0] x_c,
                                    input logic [UNITS-1:0][12:0] x_s,
                                    input logic [UNITS-1:0][14:0] d_c,
                                    input logic [UNITS-1:0][14:0] d_s,
                                    input logic [12:0]            x_scale,
                                    input logic [14:0]            d_scale,
                                    input logic [11:0]            h_unit);
    matrix_t     m;
    int          h [W];
    logic [12:0] x [PRODUCTS];
    logic [14:0] d [PRODUCTS];
    logic [13:0] row;
    logic        one;
    logic        two;
    logic        neg;
    m = '0;
    for (int c = 0; c < W; c++) begin
      h[c] = 0;
    end
    for (int u = 0; u < UNITS; u++) begin
      x[2*u]   = x_c[u];
      d[2*u]   = d_c[u];
      x[2*u+1] = x_s[u];
      d[2*u+1] = d_s[u];
    end
    x[PRODUCTS-1] = x_scale;
    d[PRODUCTS-1] = d_scale;
    for (int j = 0; j < PRODUCTS; j++) begin
      for (int i = 0; i < DIGITS; i++) begin
        {neg, two, one} = d[j][3*i +: 3];
        row     = (({14{one}} & {x[j][12], x[j]}) | ({14{two}} & {x[j], 1'b0})) ^ {14{neg}};
        row[13] = ~row[13];
        for (int b = 0; b < 14; b++) begin
          m[2*i+b][h[2*i+b]] = row[b];
          h[2*i+b]++;
        end
        m[2*i][h[2*i]] = neg;
        h[2*i]++;
      end
    end
    for (int b = 0; b < 12; b++) begin
      m[8+b][h[8+b]] = (b == 11) ? ~h_unit[b] : h_unit[b];
      h[8+b]++;
    end
    for (int c = 0; c < W; c++) begin
      if (BIAS[c]) begin
        m[c][h[c]] = 1'b1;
        h[c]++;
      end
    end
    return m;
  endfunction

  // ----------------------------------------------------------------------
  // Dadda plan
  // ----------------------------------------------------------------------

  // The plan is worked out once on column heights: in each level every
  // column is brought down to that level's target, the Dadda numbers 2,
  // 3, 4, 6, 9, 13 ... below the tallest column taken largest first.
  localparam int LEVELS_MAX = 10;

  typedef logic [7:0]                   count_t;
  typedef count_t [W-1:0]               counts_t;
  typedef counts_t [LEVELS_MAX:0]       plan_t;

  function automatic int level_count();
    int top;
    int d;
    int n;
    top = 0;
    for (int c = 0; c < W; c++) begin
      if (start_height(c) > top) begin
        top = start_height(c);
      end
    end
    d = 2;
    n = 0;
    while (d < top) begin
      d = d * 3 / 2;
      n++;
    end
    return n;
  endfunction

  localparam int LEVELS = level_count();

  // what = 0: height of each column before a level, 1: full adders and
  // 2: half adders of each column in a level
  function automatic plan_t make_plan(input int what);
    plan_t height;
    plan_t full;
    plan_t half;
    int    h [W];
    int    d;
    int    n;
    int    f;
    int    a;
    int    carries;
    height = '0;
    full   = '0;
    half   = '0;
    for (int c = 0; c < W; c++) begin
      h[c] = start_height(c);
    end
    for (int level = 0; level < LEVELS; level++) begin
      d = 2;
      for (int k = 0; k < LEVELS - 1 - level; k++) begin
        d = d * 3 / 2;
      end
      for (int c = 0; c < W; c++) begin
        height[level][c] = count_t'(h[c]);
      end
      carries = 0;
      for (int c = 0; c < W; c++) begin
        n = h[c] + carries;
        f = 0;
        a = 0;
        while (n > d && 3 * f + 2 * a + 2 <= h[c]) begin
          if (n - d >= 2 && 3 * f + 2 * a + 3 <= h[c]) begin
            f++;
            n = n - 2;
          end else begin
            a++;
            n = n - 1;
          end
        end
        full[level][c] = count_t'(f);
        half[level][c] = count_t'(a);
        h[c]           = n;
        carries        = f + a;
      end
    end
    for (int c = 0; c < W; c++) begin
      height[LEVELS][c] = count_t'(h[c]);
    end
    case (what)
      0:       return height;
      1:       return full;
      default: return half;
    endcase
  endfunction

  localparam plan_t HEIGHT = make_plan(0);
  localparam plan_t FULL   = make_plan(1);
  localparam plan_t HALF   = make_plan(2);

  // ----------------------------------------------------------------------
  // Rows of each part
  // ----------------------------------------------------------------------

  logic [14:0] scale_digits;
  logic [14:0] scale_digits_re;
  logic [14:0] scale_digits_im;

  assign scale_digits    = scale_odd ? DIGITS_181 : DIGITS_256;
  assign scale_digits_re = scale_neg_re ? negate(scale_digits) : scale_digits;
  assign scale_digits_im = scale_neg_im ? negate(scale_digits) : scale_digits;

  // re = c P - s Q, im = c R + s S
  logic [UNITS-1:0][14:0] digits_s_neg;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      digits_s_neg[u] = negate(digits_s[u]);
    end
  end

  matrix_t matrix_re;
  matrix_t matrix_im;

  assign matrix_re = build(p, q, digits_c, digits_s_neg, scale_re, scale_digits_re, unit[11:0]);
  assign matrix_im = build(r, s, digits_c, digits_s, scale_im, scale_digits_im, unit[23:12]);

  // ----------------------------------------------------------------------
  // First and second stages: carry-save sum
  // ----------------------------------------------------------------------

  // The Booth rows and all levels do not fit one cycle once placed, so
  // the columns are registered after level SPLIT, by when no column is
  // taller than nine bits.
  localparam int SPLIT = 5;

  wire [1:0][W-1:0] held [2];

  for (genvar part = 0; part < 2; part++) begin : g_part
    // Level l reads its columns from in and writes out: in each column
    // first the carries of the column below, then its own sums, then the
    // bits it leaves.
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
      wire [MAXH-1:0] in  [W];
      wire [MAXH-1:0] out [W];

      for (genvar c = 0; c < W; c++) begin : g_column
        if (l == 0) begin : g_matrix
          assign in[c] = (part == 0) ? matrix_re[c] : matrix_im[c];
        end else if (l == SPLIT) begin : g_cut
          for (genvar k = 0; k < MAXH; k++) begin : g_bit
            if (k < int'(HEIGHT[l][c])) begin : g_held
              logic stored;

              always_ff @(posedge partial_clk) begin
                stored <= g_level[l-1].out[c][k];
              end

              assign in[c][k] = stored;
            end else begin : g_zero
              assign in[c][k] = 1'b0;
            end
          end
        end else begin : g_wire
          assign in[c] = g_level[l-1].out[c];
        end

        if (l < LEVELS) begin : g_adders
          localparam int H   = int'(HEIGHT[l][c]);
          localparam int F   = int'(FULL[l][c]);
          localparam int A   = int'(HALF[l][c]);
          localparam int CIN = (c == 0) ? 0 : int'(FULL[l][c-1]) + int'(HALF[l][c-1]);

          for (genvar k = 0; k < F; k++) begin : g_full
            logic x;
            logic y;
            logic v;

            assign x = in[c][3*k];
            assign y = in[c][3*k+1];
            assign v = in[c][3*k+2];
            assign out[c][CIN+k] = x ^ y ^ v;

            if (c + 1 < W) begin : g_carry
              assign out[c+1][k] = (x & y) | (x & v) | (y & v);
            end
          end

          for (genvar k = 0; k < A; k++) begin : g_half
            logic x;
            logic y;

            assign x = in[c][3*F+2*k];
            assign y = in[c][3*F+2*k+1];
            assign out[c][CIN+F+k] = x ^ y;

            if (c + 1 < W) begin : g_carry
              assign out[c+1][F+k] = x & y;
            end
          end

          for (genvar t = 3 * F + 2 * A; t < H; t++) begin : g_pass
            assign out[c][CIN+F+A+t-3*F-2*A] = in[c][t];
          end
        end
      end
    end

    // The third stage is the final add alone, which synthesis maps to a
    // fast adder only when no compressor sits in front of it.
    for (genvar c = 0; c < W; c++) begin : g_held
      for (genvar k = 0; k < 2; k++) begin : g_row
        if (k < int'(HEIGHT[LEVELS][c])) begin : g_bit
          logic stored;

          always_ff @(posedge held_clk) begin
            stored <= g_level[LEVELS].in[c][k];
          end

          assign held[part][k][c] = stored;
        end else begin : g_zero
          assign held[part][k][c] = 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Third stage: final add and RNE by 8
  // ----------------------------------------------------------------------

  // t = raw + 128; t[23:8] rounds half up, and a tie (t[7:0] = 0) clears
  // the LSB, which gives half to even.
  logic [W-1:0] total_re;
  logic [W-1:0] total_im;

  assign total_re = held[0][0] + held[0][1];
  assign total_im = held[1][0] + held[1][1];
  assign z_re     = {total_re[23:9], total_re[8] & (total_re[7:0] != 8'd0)};
  assign z_im     = {total_im[23:9], total_im[8] & (total_im[7:0] != 8'd0)};

endmodule
