// ======================================================================
// pmi_capacity_booth.sv : sum of Booth-coded products as carry-save rows
// ======================================================================

module pmi_capacity_booth #(
  parameter int N = 1,
  parameter int A_W = 14,
  parameter int B_W = 14,
  parameter int E = 0,
  parameter int W = 28,
  parameter int R = 2
) (
  input  logic [N*3*A_W/2-1:0]         d,
  input  logic [N*B_W-1:0]             b,
  input  logic [(E > 0 ? E : 1)*W-1:0] extra,
  output logic [R*W-1:0]               rows
);

  // Each product is the sum of A_W/2 rows d_i b 4^i, where the digits
  // d_i come decoded from pmi_capacity_digits. A negative row is the
  // ones' complement of |d_i| b; its +1 sits in the free low bits of the
  // next row, or in a row of its own for the last digit. The sign bit of
  // every row is inverted and the weight this moves is one constant row.
  // All rows are reduced together, modulo 2^W.

  localparam int ND = A_W / 2;
  localparam int NI = N * ND + N + 1 + E;

  // ==================================================================
  // Row counts of the reduction
  // ==================================================================

  // A level applies 3:2 compressors to groups of three rows, only as
  // many as bring the count down to R in the last level.

  function automatic int groups(input int n);
    groups = (n - R >= n / 3) ? n / 3 : ((n > R) ? n - R : 0);
  endfunction

  function automatic int count(input int n, input int l);
    count = n;
    for (int i = 0; i < l; i++) begin
      count = count - groups(count);
    end
  endfunction

  function automatic int levels(input int n);
    levels = 0;
    for (int i = 0; i < 16; i++) begin
      if (count(n, i) > R) levels = i + 1;
    end
  endfunction

  localparam int L = levels(NI);

  function automatic logic [W-1:0] constant_row();
    logic [W-1:0] c;
    c = '0;
    for (int m = 0; m < N; m++) begin
      for (int i = 0; i < ND; i++) begin
        c = c - (W'(1) << (B_W + 2*i));
      end
    end
    return c;
  endfunction

  // ==================================================================
  // Digit rows
  // ==================================================================

  logic [W-1:0] level [L+1][NI] /* verilator split_var */;

  for (genvar m = 0; m < N; m++) begin : g_product
    logic [B_W+1:0] bx;
    logic [ND-1:0]  sgn;

    assign bx = {b[B_W*m + B_W-1], b[B_W*m +: B_W], 1'b0};

    for (genvar i = 0; i < ND; i++) begin : g_digit
      logic           one;
      logic           two;
      logic [B_W+1:0] bf;
      logic [B_W:0]   x;
      logic [W-1:0]   row;

      assign one    = d[3*(ND*m + i)];
      assign two    = d[3*(ND*m + i) + 1];
      assign sgn[i] = d[3*(ND*m + i) + 2];
      assign bf     = bx ^ {(B_W+2){sgn[i]}};

      for (genvar j = 0; j <= B_W; j++) begin : g_bit
        assign x[j] = (one & bf[j+1]) | (two & bf[j]);
      end

      if (i == 0) begin : g_low
        assign row = W'({~x[B_W], x[B_W-1:0]});
      end else begin : g_high
        always_comb begin
          row          = W'({~x[B_W], x[B_W-1:0]}) << (2*i);
          row[2*i - 2] = sgn[i-1];
        end
      end

      assign level[0][m*ND + i] = row;
    end

    assign level[0][N*ND + m] = W'(sgn[ND-1]) << (2*ND - 2);
  end

  assign level[0][N*ND + N] = constant_row();

  for (genvar e = 0; e < E; e++) begin : g_extra
    assign level[0][N*ND + N + 1 + e] = extra[W*e +: W];
  end

  // ==================================================================
  // Carry-save reduction
  // ==================================================================

  for (genvar l = 0; l < L; l++) begin : g_level
    localparam int M = count(NI, l);
    localparam int G = groups(M);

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

    for (genvar r = M - G; r < NI; r++) begin : g_idle
      assign level[l+1][r] = '0;
    end
  end

  for (genvar r = 0; r < R; r++) begin : g_out
    assign rows[W*r +: W] = level[L][r];
  end

endmodule
