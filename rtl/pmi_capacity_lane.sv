// ======================================================================
// pmi_capacity_lane.sv : multiply-accumulate lane in carry-save form
// ======================================================================

module pmi_capacity_lane #(
  parameter int A_W = 14,
  parameter int B_W = 26,
  parameter int W   = 38
) (
  input  logic           clk,
  input  logic           first,
  input  logic [A_W-1:0] a,
  input  logic [B_W-1:0] b,
  input  logic           neg,
  output logic [W-1:0]   sum_row,
  output logic [W-1:0]   carry_row
);

  // A product issued in cycle t is in the accumulator rows from t + 2.
  // The lane runs every cycle: a sum starts with first, and its rows
  // are read in the cycle after its last product, before the next
  // product replaces them. An idle cycle issues a zero factor.

  localparam int DW = 3 * A_W / 2;

  logic [DW-1:0]  d;
  logic [DW-1:0]  d_q;
  logic [B_W-1:0] b_q;
  logic           first_q;

  pmi_capacity_digits #(
    .A_W (A_W)
  ) u_digits (
    .a   (a),
    .neg (neg),
    .d   (d)
  );

  always_ff @(posedge clk) begin
    d_q     <= d;
    b_q     <= b;
    first_q <= first;
  end

  logic [2*W-1:0] acc;
  logic [2*W-1:0] next;

  pmi_capacity_booth #(
    .N   (1),
    .A_W (A_W),
    .B_W (B_W),
    .E   (2),
    .W   (W),
    .R   (2)
  ) u_product (
    .d     (d_q),
    .b     (b_q),
    .extra (first_q ? '0 : acc),
    .rows  (next)
  );

  always_ff @(posedge clk) begin
    acc <= next;
  end

  assign sum_row   = acc[W-1:0];
  assign carry_row = acc[2*W-1:W];

endmodule
