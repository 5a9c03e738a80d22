// ======================================================================
// pmi_power_square.sv : one lane of beam squares and running sums
// ======================================================================

module pmi_power_square #(
  parameter int CHUNK = 12
) (
  input  logic                   input_clk,
  input  logic                   square_clk,
  input  logic                   total_clk,
  input  logic                   tail_clk,
  input  logic [31:0]            beam_y,
  input  logic                   first,
  output logic [31+(34/CHUNK):0] held_n
);

  localparam int W       = 35;
  localparam int CARRIES = (W - 1) / CHUNK;

  // ----------------------------------------------------------------------
  // Stage I: beam from the FFT
  // ----------------------------------------------------------------------

  // The beam is registered before the squares, so that the wire from the
  // FFT does not share a cycle with the carry-save tree.
  logic [31:0] i_y;

  always_ff @(posedge input_clk) i_y <= beam_y;

  // ----------------------------------------------------------------------
  // Partial products
  // ----------------------------------------------------------------------

  // Each 16-bit part x is squared in folded form: bit x_i alone at column
  // 2i, and x_i x_j for i < j < 15 once at column i + j + 1. The sign bit
  // has weight -2^15, so its cross terms are negative. They enter inverted
  // at column i + 16, and the constant -(2^31 - 2^16) a part that this
  // leaves is added as fixed ones, -(2^32 - 2^17) modulo 2^35 for both.
  localparam int ADDEND = 0;
  localparam int ONE    = 1;
  localparam int SQUARE = 2;
  localparam int CROSS  = 3;
  localparam int SIGN   = 4;
  localparam int CARRY  = 5;

  function automatic int item(input int kind, input int part, input int i, input int j);
    return 4096 * kind + 1024 * part + 32 * i + j;
  endfunction

  function automatic bit constant_one(input int c);
    return c == 17 || c >= 32;
  endfunction

  // Code of the term at place k of column c, in a fixed order, or the
  // height of the column when k is negative.
  function automatic int term(input int c, input int k);
    int n;
    n = 0;
    if (k == n) return item(ADDEND, 0, c, 0);
    n++;
    if (c > 0 && c % CHUNK == 0) begin
      if (k == n) return item(CARRY, 0, c / CHUNK - 1, 0);
      n++;
    end
    if (constant_one(c)) begin
      if (k == n) return item(ONE, 0, c, 0);
      n++;
    end
    for (int part = 0; part < 2; part++) begin
      for (int i = 0; i < 16; i++) begin
        if (2 * i == c) begin
          if (k == n) return item(SQUARE, part, i, 0);
          n++;
        end
      end
      for (int i = 0; i < 14; i++) begin
        for (int j = i + 1; j < 15; j++) begin
          if (i + j + 1 == c) begin
            if (k == n) return item(CROSS, part, i, j);
            n++;
          end
        end
      end
      if (c >= 16 && c < 31) begin
        if (k == n) return item(SIGN, part, c - 16, 15);
        n++;
      end
    end
    return n;
  endfunction

  // ----------------------------------------------------------------------
  // Reduction plan
  // ----------------------------------------------------------------------

  // Dadda reduction: stage s brings every column down to the height
  // limit(STAGES - 1 - s), using as few full and half adders as that
  // allows, so the tree ends in two rows with no spare adders. The plan
  // is worked out once into a table of 8-bit fields.
  function automatic int limit(input int s);
    int d;
    d = 2;
    for (int t = 0; t < s; t++) d = 3 * d / 2;
    return d;
  endfunction

  function automatic logic [8*W-1:0] leaf_heights();
    logic [8*W-1:0] table_;
    for (int c = 0; c < W; c++) table_[8*c +: 8] = 8'(term(c, -1));
    return table_;
  endfunction

  localparam logic [8*W-1:0] LEAF = leaf_heights();

  function automatic int stage_count();
    int s;
    s = 0;
    for (int c = 0; c < W; c++) begin
      while (limit(s) < int'(LEAF[8*c +: 8])) s++;
    end
    return s;
  endfunction

  localparam int STAGES = stage_count();

  localparam int HEIGHT = 0;
  localparam int FULL   = 1;
  localparam int HALF   = 2;

  // field (3 (W s + c) + what): height of column c at the input of stage
  // s, or the number of full or half adders that stage s places in it
  function automatic logic [24*W*(STAGES+1)-1:0] make_plan();
    logic [24*W*(STAGES+1)-1:0] table_;
    int height [W];
    int full;
    int half;
    int carries;
    int excess;
    table_ = '0;
    for (int c = 0; c < W; c++) height[c] = int'(LEAF[8*c +: 8]);
    for (int s = 0; s <= STAGES; s++) begin
      carries = 0;
      for (int c = 0; c < W; c++) begin
        excess  = (s < STAGES) ? height[c] + carries - limit(STAGES - 1 - s) : 0;
        full    = (excess > 1) ? excess / 2 : 0;
        half    = (excess == 1 || (excess > 1 && excess % 2 == 1)) ? 1 : 0;
        table_[8*(3*(W*s+c)+HEIGHT) +: 8] = 8'(height[c]);
        table_[8*(3*(W*s+c)+FULL)   +: 8] = 8'(full);
        table_[8*(3*(W*s+c)+HALF)   +: 8] = 8'(half);
        height[c] = height[c] - 2 * full - half + carries;
        carries   = full + half;
      end
    end
    return table_;
  endfunction

  localparam logic [24*W*(STAGES+1)-1:0] PLAN = make_plan();

  function automatic int plan(input int s, input int c, input int what);
    return int'(PLAN[8*(3*(W*s+c)+what) +: 8]);
  endfunction

  // ----------------------------------------------------------------------
  // Tree
  // ----------------------------------------------------------------------

  // Each column of a stage lists the bits that pass, then the sums of its
  // own adders, then the carries from the column below.
  logic [1:0][15:0]   x;
  logic [34:0]        addend;
  logic [CARRIES-1:0] addend_carry;

  assign x = i_y;

  for (genvar s = 0; s <= STAGES; s++) begin : g_stage
    for (genvar c = 0; c < W; c++) begin : g_column
      localparam int H = plan(s, c, HEIGHT);
      localparam int F = plan(s, c, FULL);
      localparam int G = plan(s, c, HALF);

      logic [H-1:0] bits;

      if (s == 0) begin : g_leaf
        for (genvar k = 0; k < H; k++) begin : g_term
          localparam int CODE = term(c, k);
          localparam int KIND = CODE / 4096;
          localparam int PART = (CODE / 1024) % 4;
          localparam int I    = (CODE / 32) % 32;
          localparam int J    = CODE % 32;

          if (KIND == ADDEND) begin : g_addend
            assign bits[k] = addend[c];
          end else if (KIND == CARRY) begin : g_carry
            assign bits[k] = addend_carry[I];
          end else if (KIND == ONE) begin : g_one
            assign bits[k] = 1'b1;
          end else if (KIND == SQUARE) begin : g_square
            assign bits[k] = x[PART][I];
          end else if (KIND == CROSS) begin : g_cross
            assign bits[k] = x[PART][I] & x[PART][J];
          end else begin : g_sign
            assign bits[k] = ~(x[PART][I] & x[PART][J]);
          end
        end
      end else begin : g_node
        localparam int PF   = plan(s - 1, c, FULL);
        localparam int PG   = plan(s - 1, c, HALF);
        localparam int PASS = plan(s - 1, c, HEIGHT) - 3 * PF - 2 * PG;
        localparam int CIN  = (c > 0) ? plan(s - 1, c - 1, FULL) + plan(s - 1, c - 1, HALF) : 0;

        for (genvar k = 0; k < PASS; k++) begin : g_pass
          assign bits[k] = g_stage[s-1].g_column[c].bits[3*PF+2*PG+k];
        end
        for (genvar k = 0; k < PF + PG; k++) begin : g_sum
          assign bits[PASS+k] = g_stage[s-1].g_column[c].g_adders.sums[k];
        end
        for (genvar k = 0; k < CIN; k++) begin : g_carry
          assign bits[PASS+PF+PG+k] = g_stage[s-1].g_column[(c > 0) ? c - 1 : 0].g_adders.carries[k];
        end
      end

      // The carries out of the top column would leave the 35 bits, which
      // the running sum and one power never do, so they stay unused.
      if (F + G > 0) begin : g_adders
        logic [F+G-1:0] sums;
        // verilator lint_off UNUSEDSIGNAL
        logic [F+G-1:0] carries;
        // verilator lint_on UNUSEDSIGNAL

        for (genvar k = 0; k < F; k++) begin : g_full
          logic a;
          logic b;
          logic d;

          assign a          = bits[3*k];
          assign b          = bits[3*k+1];
          assign d          = bits[3*k+2];
          assign sums[k]    = a ^ b ^ d;
          assign carries[k] = (a & b) | (a & d) | (b & d);
        end

        if (G > 0) begin : g_half
          assign sums[F]    = bits[3*F] ^ bits[3*F+1];
          assign carries[F] = bits[3*F] & bits[3*F+1];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stage A: two rows
  // ----------------------------------------------------------------------

  logic [34:0] sum;
  logic [34:0] carry;

  for (genvar c = 0; c < W; c++) begin : g_row
    localparam int H = plan(STAGES, c, HEIGHT);

    if (H == 2) begin : g_two
      assign sum[c]   = g_stage[STAGES].g_column[c].bits[0];
      assign carry[c] = g_stage[STAGES].g_column[c].bits[1];
    end else begin : g_one
      assign sum[c]   = g_stage[STAGES].g_column[c].bits[0];
      assign carry[c] = 1'b0;
    end
  end

  logic [34:0] a_sum;
  logic [34:0] a_carry;

  always_ff @(posedge square_clk) begin
    a_sum   <= sum;
    a_carry <= carry;
  end

  // ----------------------------------------------------------------------
  // Stage B: carry-propagate add in chunks
  // ----------------------------------------------------------------------

  // The carry out of each lower chunk is kept beside the sum and goes
  // back into the tree at the next chunk's first column, so no carry
  // crosses a chunk within the loop. The value is the sum modulo 2^35.
  logic [34:0]        b_total;
  logic [CARRIES-1:0] b_carry;

  for (genvar k = 0; k <= CARRIES; k++) begin : g_chunk
    localparam int LOW  = k * CHUNK;
    localparam int HIGH = (k < CARRIES) ? LOW + CHUNK - 1 : W - 1;

    if (k < CARRIES) begin : g_carry
      always_ff @(posedge total_clk) begin
        {b_carry[k], b_total[HIGH:LOW]} <= {1'b0, a_sum[HIGH:LOW]} + {1'b0, a_carry[HIGH:LOW]};
      end
    end else begin : g_top
      always_ff @(posedge total_clk) begin
        b_total[HIGH:LOW] <= a_sum[HIGH:LOW] + a_carry[HIGH:LOW];
      end
    end
  end

  // The block sum and its chunk carries go to the hold as complements,
  // three bits dropped, which is the flip-flops' own output and needs no
  // inverter.
  assign held_n = ~{b_carry, b_total[34:3]};

  // ----------------------------------------------------------------------
  // Ring
  // ----------------------------------------------------------------------

  // The first ring register keeps the complement. The flip-flops have an
  // inverted output only, so a register that copies another one needs an
  // inverter unless the two differ in polarity.
  logic [34:0]        ring_n;
  logic [CARRIES-1:0] ring_carry_n;
  logic [34:0]        ring;
  logic [CARRIES-1:0] ring_carry;

  always_ff @(posedge tail_clk) begin
    ring_n       <= ~b_total;
    ring_carry_n <= ~b_carry;
    ring         <= ~ring_n;
    ring_carry   <= ~ring_carry_n;
  end

  // a block starts from zero
  assign addend       = first ? 35'd0 : ring;
  assign addend_carry = first ? '0 : ring_carry;

endmodule
