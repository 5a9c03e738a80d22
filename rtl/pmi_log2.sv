// ======================================================================
// pmi_log2.sv : three-stage log2 in Q.12 from the mantissa table
// ======================================================================

module pmi_log2 #(
  parameter int W = 58
) (
  input  logic                 clk,
  input  logic signed [W-1:0]  x,
  output logic [18:0]          l
);

  // Values below 1 give 0. The leading one of x is found by a
  // normalizing left shift in halving steps, split over two register
  // stages, and the eight bits after it index the mantissa table. After
  // each step only the bits that can still reach the top nine are kept.

  localparam int NW = 128;

  // ------------------------------------------------------------------
  // Stage 1: steps of 64, 32 and 16
  // ------------------------------------------------------------------

  logic [NW-1:0] a0;
  logic [71:0]   a1;
  logic [39:0]   a2;
  logic [23:0]   a3;
  logic [2:0]    z1;

  assign a0 = NW'(x) << (NW - W);

  always_comb begin
    z1[2] = ~|a0[NW-1 -: 64];
    a1    = z1[2] ? {a0[63:0], 8'd0} : a0[NW-1 -: 72];
    z1[1] = ~|a1[71 -: 32];
    a2    = z1[1] ? a1[39:0] : a1[71 -: 40];
    z1[0] = ~|a2[39 -: 16];
    a3    = z1[0] ? a2[23:0] : a2[39 -: 24];
  end

  logic        positive_1;
  logic [2:0]  shift_1;
  logic [23:0] norm_1;

  always_ff @(posedge clk) begin
    positive_1 <= ~x[W-1] & |x;
    shift_1    <= z1;
    norm_1     <= a3;
  end

  // ------------------------------------------------------------------
  // Stage 2: steps of 8, 4, 2 and 1
  // ------------------------------------------------------------------

  logic [15:0] b1;
  logic [11:0] b2;
  logic [9:0]  b3;
  logic [8:0]  b4;
  logic [3:0]  z2;

  always_comb begin
    z2[3] = ~|norm_1[23 -: 8];
    b1    = z2[3] ? norm_1[15:0] : norm_1[23 -: 16];
    z2[2] = ~|b1[15 -: 4];
    b2    = z2[2] ? b1[11:0] : b1[15 -: 12];
    z2[1] = ~|b2[11 -: 2];
    b3    = z2[1] ? b2[9:0] : b2[11 -: 10];
    z2[0] = ~b3[9];
    b4    = z2[0] ? b3[8:0] : b3[9 -: 9];
  end

  logic       positive_2;
  logic [6:0] zeros_2;
  logic [7:0] index_2;

  always_ff @(posedge clk) begin
    positive_2 <= positive_1;
    zeros_2    <= {shift_1, z2};
    index_2    <= b4[7:0];
  end

  // ------------------------------------------------------------------
  // Stage 3: exponent and table
  // ------------------------------------------------------------------

  // The sign bit sits at the top of the normalized word, so a value of
  // 1 has W-1 leading zeros and exponent 0. The table is kept as its
  // distance from 16 i, which fits nine bits, and 16 i is added back.

  typedef logic [8:0] residual_t [256];

  function automatic residual_t residuals();
    for (int i = 0; i < 256; i++) begin
      residuals[i] = 9'(pmi_pkg::log_mant(8'(i)) - 12'(16 * i));
    end
  endfunction

  localparam residual_t RESIDUAL = residuals();

  logic [6:0]  exponent;
  logic [8:0]  residual;
  logic [11:0] mantissa;

  assign exponent = 7'(W - 1) - zeros_2;
  assign residual = RESIDUAL[index_2];
  assign mantissa = {index_2 + 8'(residual[8:4]), residual[3:0]};

  always_ff @(posedge clk) begin
    l <= positive_2 ? {exponent, mantissa} : 19'd0;
  end

endmodule
