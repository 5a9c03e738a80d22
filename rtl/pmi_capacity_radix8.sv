// ======================================================================
// pmi_capacity_radix8.sv : radix-8 Booth product as two carry-save rows
// ======================================================================

module pmi_capacity_radix8 #(
  parameter int A_W = 26,
  parameter int B_W = 26,
  parameter int W   = 51
) (
  input  logic signed [A_W-1:0] a,
  input  logic signed [A_W+1:0] a3,
  input  logic signed [B_W-1:0] b,
  input  logic                  negate,
  output logic [W-1:0]          sum_row,
  output logic [W-1:0]          carry_row
);

  // a3 must be 3 a, formed by the caller in the cycle before. The top
  // digit of b must not be negative after negate, which holds for b in
  // -2^(B_W-4) .. 2^(B_W-1) - 1 without negate and for b in
  // -2^(B_W-4) .. 2^(B_W-4) - 1 with it. Its correction bit has no free
  // place in the rows, so it is left out.

  localparam int N  = (B_W + 2) / 3;
  localparam int PW = A_W + 2;
  localparam int BX = 3 * N + 1;

  // ==================================================================
  // Digits and partial products
  // ==================================================================
  // Digit i = -4 b[3i+2] + 2 b[3i+1] + b[3i] + b[3i-1] selects 0, a, 2a,
  // 3a or 4a. Row i sits at bit 3i. Its sign is inverted and the sign
  // extension becomes the constant prefix 1 1 (row 0: s s s), and the +1
  // of a negative digit goes into the free bits below the next row.

  logic [BX-1:0] bx;
  logic [W-1:0]  rows [N];
  logic [N-1:0]  sgn;

  assign bx = {{(BX - B_W - 1){b[B_W-1]}}, b, 1'b0};

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic          low;
      logic          b0;
      logic          b1;
      logic          b2;
      logic          odd;
      logic          m1;
      logic          m2;
      logic          m3;
      logic          m4;
      logic [PW-1:0] mag;
      logic [PW-1:0] pp;
      logic [W-1:0]  row;
      low = bx[3*i];
      b0  = bx[3*i + 1];
      b1  = bx[3*i + 2];
      b2  = bx[3*i + 3];
      odd = b0 ^ low;
      m1  = odd & ~(b1 ^ b2);
      m3  = odd & (b1 ^ b2);
      m2  = ~odd & (b1 ^ b0);
      m4  = ~odd & ~(b1 ^ b0) & (b1 ^ b2);
      sgn[i] = (b2 ^ negate) & (m1 | m2 | m3 | m4);
      mag = ({PW{m1}} & PW'(a)) | ({PW{m2}} & (PW'(a) << 1)) | ({PW{m3}} & PW'(a3))
          | ({PW{m4}} & (PW'(a) << 2));
      pp  = mag ^ {PW{sgn[i]}};
      row = '0;
      row[PW-2:0] = pp[PW-2:0];
      if (i == 0) begin
        row[PW-1] = pp[PW-1];
        row[PW]   = pp[PW-1];
        row[PW+1] = pp[PW-1];
        row[PW+2] = ~pp[PW-1];
      end else begin
        row[PW-1] = ~pp[PW-1];
        row[PW]   = 1'b1;
        row[PW+1] = 1'b1;
      end
      rows[i] = row << (3 * i);
      if (i > 0) begin
        rows[i][3*i-3] = sgn[i-1];
      end
    end
  end

  // ==================================================================
  // Reduction to two rows
  // ==================================================================

  function automatic int after(input int n);
    after = (n / 3) * 2 + n % 3;
  endfunction

  function automatic int count(input int n, input int l);
    count = n;
    for (int i = 0; i < l; i++) begin
      count = after(count);
    end
  endfunction

  function automatic int levels(input int n);
    levels = 0;
    for (int i = 0; i < 16; i++) begin
      if (count(n, i) > 2) levels = i + 1;
    end
  endfunction

  localparam int L = levels(N);

  logic [W-1:0] level [L+1][N] /* verilator split_var */;

  for (genvar r = 0; r < N; r++) begin : g_in
    assign level[0][r] = rows[r];
  end

  for (genvar l = 0; l < L; l++) begin : g_level
    localparam int M = count(N, l);
    localparam int G = M / 3;

    for (genvar g = 0; g < G; g++) begin : g_csa
      logic [W-1:0] x;
      logic [W-1:0] y;
      logic [W-1:0] z;

      assign x = level[l][3*g];
      assign y = level[l][3*g + 1];
      assign z = level[l][3*g + 2];

      assign level[l+1][2*g]     = x ^ y ^ z;
      assign level[l+1][2*g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3*G; r < M; r++) begin : g_pass
      assign level[l+1][r - G] = level[l][r];
    end

    for (genvar r = M - G; r < N; r++) begin : g_idle
      assign level[l+1][r] = '0;
    end
  end

  assign sum_row   = level[L][0];
  assign carry_row = level[L][1];

endmodule
