// ======================================================================
// pmi_capacity_rotate.sv : RNE(v 46,341, 16) in two stages
// ======================================================================

module pmi_capacity_rotate (
  input  logic        clk,
  input  logic [25:0] v,
  output logic [24:0] r
);

  // 46,341 = 2^15 + 2^13 + 2^12 + 2^10 + 2^8 + 2^2 + 1. The first stage
  // reduces the seven shifted rows to two, the second adds them and
  // rounds half to even. The result of v in cycle t is on r at t + 2.

  logic [25:0] v_q;

  always_ff @(posedge clk) begin
    v_q <= v;
  end

  function automatic logic [41:0] csa_sum(input logic [41:0] a, input logic [41:0] b, input logic [41:0] c);
    csa_sum = a ^ b ^ c;
  endfunction

  function automatic logic [41:0] csa_carry(input logic [41:0] a, input logic [41:0] b, input logic [41:0] c);
    csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [41:0] x;
  logic [41:0] s1;
  logic [41:0] c1;
  logic [41:0] s2;
  logic [41:0] c2;
  logic [41:0] s3;
  logic [41:0] c3;
  logic [41:0] s4;
  logic [41:0] c4;

  assign x  = 42'($signed(v_q));
  assign s1 = csa_sum(x, x << 2, x << 8);
  assign c1 = csa_carry(x, x << 2, x << 8);
  assign s2 = csa_sum(x << 10, x << 12, x << 13);
  assign c2 = csa_carry(x << 10, x << 12, x << 13);
  assign s3 = csa_sum(s1, c1, s2);
  assign c3 = csa_carry(s1, c1, s2);
  assign s4 = csa_sum(s3, c3, c2);
  assign c4 = csa_carry(s3, c3, c2);

  logic [41:0] row_s;
  logic [41:0] row_c;

  always_ff @(posedge clk) begin
    row_s <= csa_sum(s4, c4, x << 15);
    row_c <= csa_carry(s4, c4, x << 15);
  end

  logic [41:0] p;
  logic [25:0] q;
  logic [15:0] low;

  assign p   = row_s + row_c;
  assign q   = p[41:16];
  assign low = p[15:0];
  assign r   = 25'(q + {25'd0, (low > 16'h8000) | ((low == 16'h8000) & q[0])});

endmodule
