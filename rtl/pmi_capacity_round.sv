// ======================================================================
// pmi_capacity_round.sv : adjugate component rounded to 25 bits
// ======================================================================

module pmi_capacity_round (
  input  logic [37:0] x,
  input  logic [3:0]  shift,
  input  logic [13:0] half,
  input  logic [13:0] below,
  output logic [24:0] y
);

  // RNE(x, shift) for shift 0..14. The masks of the round bit and of the
  // bits below it come with the shift, so the rounding is one right shift
  // and one increment.

  logic [37:0] q;
  logic        round_bit;
  logic        sticky;

  assign q         = $signed(x) >>> shift;
  assign round_bit = |(x[13:0] & half);
  assign sticky    = |(x[13:0] & below);
  assign y         = q[24:0] + {24'd0, round_bit & (sticky | q[0])};

endmodule
