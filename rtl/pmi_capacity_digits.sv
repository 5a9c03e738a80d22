// ======================================================================
// pmi_capacity_digits.sv : radix-4 Booth digits of a signed factor
// ======================================================================

module pmi_capacity_digits #(
  parameter int A_W = 14
) (
  input  logic [A_W-1:0]       a,
  input  logic                 neg,
  output logic [3*A_W/2-1:0]   d
);

  // Digit i is 3 bits: magnitude 1, magnitude 2, and the sign of the
  // digit after negation by neg, which is 0 for a zero digit.

  logic [A_W:0] ax;

  assign ax = {a, 1'b0};

  for (genvar i = 0; i < A_W / 2; i++) begin : g_digit
    logic one;
    logic two;
    logic below;

    assign one   = ax[2*i+1] ^ ax[2*i];
    assign two   = ax[2*i+2] ? ~(ax[2*i+1] | ax[2*i]) : (ax[2*i+1] & ax[2*i]);
    assign below = ax[2*i+2] & ~(ax[2*i+1] & ax[2*i]);

    assign d[3*i]     = one;
    assign d[3*i + 1] = two;
    assign d[3*i + 2] = (below ^ neg) & (one | two);
  end

endmodule
