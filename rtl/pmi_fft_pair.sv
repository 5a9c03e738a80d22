// ======================================================================
// pmi_fft_pair.sv : pre-adders and twiddle digits of a port pair
// ======================================================================

module pmi_fft_pair (
  input  logic        clk,
  input  logic        gclk,
  input  logic [23:0] x,
  input  logic [23:0] v,
  input  logic [1:0]  next_rot,
  input  logic [4:0]  index,
  input  logic        zero,
  output logic [12:0] p,
  output logic [12:0] q,
  output logic [12:0] r,
  output logic [12:0] s,
  output logic [14:0] digits_c,
  output logic [14:0] digits_s
);

  // The pair is x T + y conj(T) with y = j^rot v, which is
  // re = c (x.re + y.re) - s (x.im - y.im) and
  // im = c (x.im + y.im) + s (x.re - y.re) for T = (c, s).

  // ----------------------------------------------------------------------
  // Radix-4 Booth digits {neg, two, one} of a 10-bit twiddle part
  // ----------------------------------------------------------------------

  function automatic logic [14:0] booth(input logic signed [9:0] value);
    logic [10:0] bits;
    logic [2:0]  group;
    bits = {value, 1'b0};
    for (int i = 0; i < 5; i++) begin
      group = bits[2*i +: 3];
      case (group)
        3'b001, 3'b010: booth[3*i +: 3] = 3'b001;
        3'b011:         booth[3*i +: 3] = 3'b010;
        3'b100:         booth[3*i +: 3] = 3'b110;
        3'b101, 3'b110: booth[3*i +: 3] = 3'b101;
        default:        booth[3*i +: 3] = 3'b000;
      endcase
    end
  endfunction

  function automatic logic [12:0] add_sub(input logic [11:0] a, input logic [11:0] b, input logic sub);
    logic [13:0] total;
    total = {a[11], a, 1'b1} + {{b[11], b} ^ {13{sub}}, sub};
    return total[13:1];
  endfunction

  // ----------------------------------------------------------------------
  // Partner rotation and pre-adders
  // ----------------------------------------------------------------------

  logic [1:0]  rot;
  logic [11:0] u;
  logic [11:0] w;
  logic        neg_re;
  logic        neg_im;

  // the rotation is registered here from next-cycle values and kept
  // apart from equal copies in other pairs, because it steers the whole
  // operand
  (* keep *)
  always_ff @(posedge gclk) begin
    rot <= next_rot;
  end

  // y.re = +-u and y.im = +-w
  assign u      = rot[0] ? v[23:12] : v[11:0];
  assign w      = rot[0] ? v[11:0]  : v[23:12];
  assign neg_re = rot[0] ^ rot[1];
  assign neg_im = rot[1];

  // The operands and digits are held inverted, because the kit's
  // flip-flop has an inverted output alone, so they leave the pair
  // without an inverter.
  logic [12:0] p_n;
  logic [12:0] q_n;
  logic [12:0] r_n;
  logic [12:0] s_n;
  logic [14:0] digits_c_n;
  logic [14:0] digits_s_n;

  always_ff @(posedge clk) begin
    p_n <= ~add_sub(x[11:0],  u, neg_re);
    s_n <= ~add_sub(x[11:0],  u, ~neg_re);
    r_n <= ~add_sub(x[23:12], w, neg_im);
    q_n <= ~add_sub(x[23:12], w, ~neg_im);
  end

  assign p = ~p_n;
  assign q = ~q_n;
  assign r = ~r_n;
  assign s = ~s_n;

  // ----------------------------------------------------------------------
  // Twiddle digits
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    digits_c_n <= ~(zero ? 15'd0 : booth(pmi_pkg::tw_re(index)));
    digits_s_n <= ~(zero ? 15'd0 : booth(pmi_pkg::tw_im(index)));
  end

  assign digits_c = ~digits_c_n;
  assign digits_s = ~digits_s_n;

endmodule
