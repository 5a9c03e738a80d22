// ======================================================================
// pmi_covariance_tree.sv : Dadda reduction of Booth rows
// ======================================================================

module pmi_covariance_tree #(
  parameter int          TERMS    = 4,
  parameter bit          CHAINED  = 1'b0,
  parameter logic [22:0] CONSTANT = 23'd0
) (
  input  logic                        clk,
  input  logic [TERMS-1:0][4:0][10:0] rows,
  input  logic [TERMS-1:0][4:0]       carries,
  input  logic [1:0][22:0]            chain,
  output logic [1:0][22:0]            sum
);

  // sum[0] + sum[1] = CONSTANT + the Booth rows + the chain of the
  // previous cycle, modulo 2^23. Row (t, k) is an 11-bit two's
  // complement value of weight 4^k, and carries[t][k] adds 4^k. The
  // sign bit of every row enters inverted, which adds 2^(2k+10) that
  // CONSTANT, here or in a later tree, has to take off again. A chained
  // tree takes the two rows of the other antenna pair's tree, which
  // runs one cycle ahead.

  localparam int W     = 23;
  localparam int EXTRA = CHAINED ? 2 : 0;

  // ------------------------------------------------------------------
  // Column heights
  // ------------------------------------------------------------------
  // Bits of a column, in order of arrival: the constant bit, the chain
  // rows, the carries by term, then the row bits by term and digit.

  function automatic int first_digit(input int c);
    return (c > 10) ? (c - 9) / 2 : 0;
  endfunction

  function automatic int last_digit(input int c);
    return (c / 2 < 4) ? c / 2 : 4;
  endfunction

  function automatic int digits_at(input int c);
    return (last_digit(c) >= first_digit(c)) ? last_digit(c) - first_digit(c) + 1 : 0;
  endfunction

  function automatic int carries_at(input int c);
    return (c % 2 == 0 && c <= 8) ? TERMS : 0;
  endfunction

  function automatic int initial_height(input int c);
    return TERMS * digits_at(c) + carries_at(c) + EXTRA + int'(CONSTANT[c]);
  endfunction

  function automatic int tallest();
    int top;
    top = 0;
    for (int c = 0; c < W; c++) begin
      if (initial_height(c) > top) begin
        top = initial_height(c);
      end
    end
    return top;
  endfunction

  localparam int HEIGHT = tallest();

  // ------------------------------------------------------------------
  // Reduction plan
  // ------------------------------------------------------------------
  // Each stage brings every column down to the largest Dadda number
  // below the tallest column, counting the carries that arrive from
  // the column below. Per stage and column the plan holds the height,
  // the full adders and the half adders, eight bits each.

  localparam int STAGES_MAX = 12;

  function automatic logic [STAGES_MAX*W*24-1:0] plan();
    int height [W];
    int full [W];
    int half [W];
    int top;
    int target;
    int need;
    int arriving;
    plan = '0;
    for (int c = 0; c < W; c++) begin
      height[c] = initial_height(c);
      full[c]   = 0;
      half[c]   = 0;
    end
    for (int s = 0; s < STAGES_MAX; s++) begin
      top = 0;
      for (int c = 0; c < W; c++) begin
        if (height[c] > top) begin
          top = height[c];
        end
      end
      target = 2;
      while ((3 * target) / 2 < top) begin
        target = (3 * target) / 2;
      end
      for (int c = 0; c < W; c++) begin
        arriving = (c > 0) ? full[c-1] + half[c-1] : 0;
        need     = height[c] + arriving - target;
        full[c]  = 0;
        half[c]  = 0;
        if (top > 2 && need > 0) begin
          full[c] = (need / 2 < height[c] / 3) ? need / 2 : height[c] / 3;
          if (need > 2 * full[c] && height[c] - 3 * full[c] >= 2) begin
            half[c] = 1;
          end
        end
        plan[(s*W + c)*24 +: 24] = {8'(height[c]), 8'(full[c]), 8'(half[c])};
      end
      for (int c = W - 1; c >= 0; c--) begin
        arriving  = (c > 0) ? full[c-1] + half[c-1] : 0;
        height[c] = height[c] - 2 * full[c] - half[c] + arriving;
      end
    end
    return plan;
  endfunction

  localparam logic [STAGES_MAX*W*24-1:0] PLAN = plan();

  function automatic int height_of(input int s, input int c);
    return (c < 0 || c >= W) ? 0 : int'(PLAN[(s*W + c)*24 + 16 +: 8]);
  endfunction

  function automatic int full_of(input int s, input int c);
    return (c < 0 || c >= W) ? 0 : int'(PLAN[(s*W + c)*24 + 8 +: 8]);
  endfunction

  function automatic int half_of(input int s, input int c);
    return (c < 0 || c >= W) ? 0 : int'(PLAN[(s*W + c)*24 +: 8]);
  endfunction

  function automatic int stage_count();
    int n;
    n = 0;
    for (int s = 0; s < STAGES_MAX; s++) begin
      for (int c = 0; c < W; c++) begin
        if (full_of(s, c) + half_of(s, c) > 0) begin
          n = s + 1;
        end
      end
    end
    return n;
  endfunction

  localparam int STAGES = stage_count();

  // ------------------------------------------------------------------
  // Initial bits
  // ------------------------------------------------------------------

  logic [1:0][22:0]         chain_q;
  logic [W-1:0][HEIGHT-1:0] heap;

  if (CHAINED) begin : g_chain
    always_ff @(posedge clk) begin
      chain_q <= chain;
    end
  end else begin : g_open
    assign chain_q = '0;
  end

  for (genvar c = 0; c < W; c++) begin : g_column
    localparam int DIGITS = digits_at(c);
    localparam int FIRST  = first_digit(c);
    localparam int ONE    = int'(CONSTANT[c]);
    localparam int BASE   = ONE + EXTRA + carries_at(c);

    if (CONSTANT[c]) begin : g_one
      assign heap[c][0] = 1'b1;
    end

    for (genvar r = 0; r < EXTRA; r++) begin : g_chained
      assign heap[c][ONE + r] = chain_q[r][c];
    end

    for (genvar t = 0; t < TERMS; t++) begin : g_term
      if (carries_at(c) > 0) begin : g_carry
        assign heap[c][ONE + EXTRA + t] = carries[t][c/2];
      end
      for (genvar d = 0; d < DIGITS; d++) begin : g_digit
        localparam int K = FIRST + d;
        localparam int I = c - 2 * K;
        if (I == 10) begin : g_sign
          assign heap[c][BASE + t*DIGITS + d] = ~rows[t][K][I];
        end else begin : g_bit
          assign heap[c][BASE + t*DIGITS + d] = rows[t][K][I];
        end
      end
    end

    for (genvar j = initial_height(c); j < HEIGHT; j++) begin : g_empty
      assign heap[c][j] = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Stages
  // ------------------------------------------------------------------
  // Adders take a column's bits from the front and the rest pass
  // through, so the next bits are placed in order of arrival: the bits
  // passed through, the carries from the column below, the half adder
  // sums and the full adder sums. The latest bits then skip a stage
  // where a column has bits to spare.

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [W-1:0][HEIGHT-1:0] source;
    logic [W-1:0][HEIGHT-1:0] result;

    if (s == 0) begin : g_first
      assign source = heap;
    end else begin : g_next
      assign source = g_stage[s-1].result;
    end

    for (genvar c = 0; c < W; c++) begin : g_column
      localparam int FULL       = full_of(s, c);
      localparam int HALF       = half_of(s, c);
      localparam int PASS       = height_of(s, c) - 3 * FULL - 2 * HALF;
      localparam int ARRIVING   = full_of(s, c - 1) + half_of(s, c - 1);
      localparam int ABOVE_PASS = height_of(s, c + 1) - 3 * full_of(s, c + 1) - 2 * half_of(s, c + 1);
      localparam int SUMS       = PASS + ARRIVING;

      for (genvar p = 0; p < PASS; p++) begin : g_pass
        assign result[c][p] = source[c][3*FULL + 2*HALF + p];
      end

      for (genvar f = 0; f < HALF; f++) begin : g_half
        logic x;
        logic y;
        assign x                   = source[c][3*FULL + 2*f];
        assign y                   = source[c][3*FULL + 2*f + 1];
        assign result[c][SUMS + f] = x ^ y;
        if (c + 1 < W) begin : g_up
          assign result[c+1][ABOVE_PASS + FULL + f] = x & y;
        end
      end

      for (genvar f = 0; f < FULL; f++) begin : g_full
        logic x;
        logic y;
        logic z;
        assign x                          = source[c][3*f];
        assign y                          = source[c][3*f + 1];
        assign z                          = source[c][3*f + 2];
        assign result[c][SUMS + HALF + f] = x ^ y ^ z;
        if (c + 1 < W) begin : g_up
          assign result[c+1][ABOVE_PASS + f] = (x & y) | (x & z) | (y & z);
        end
      end

      for (genvar j = PASS + ARRIVING + HALF + FULL; j < HEIGHT; j++) begin : g_empty
        assign result[c][j] = 1'b0;
      end
    end
  end

  for (genvar c = 0; c < W; c++) begin : g_sum
    assign sum[0][c] = g_stage[STAGES-1].result[c][0];
    assign sum[1][c] = g_stage[STAGES-1].result[c][1];
  end

endmodule
