// ======================================================================
// pmi_fft_scale.sv : operand of a product by T32[4 step]
// ======================================================================

module pmi_fft_scale (
  input  logic        clk,
  input  logic        gclk,
  input  logic [23:0] h,
  input  logic [2:0]  next_step,
  output logic [12:0] op_re,
  output logic [12:0] op_im,
  output logic        odd,
  output logic        neg_re,
  output logic        neg_im
);

  // T32[4 step] is j^(step/2) 256 for an even step and
  // j^((step-1)/2) 181 (1 + j) for an odd one, so each part of the
  // product is a signed multiple of a, b, a - b or a + b:
  //   quarter  0       1        2        3
  //   odd      a - b   -(a + b) -(a - b) a + b
  //            a + b   a - b    -(a + b) -(a - b)
  //   even     a       -b       -a       b
  //            b       a        -b       -a
  // The operand is formed by one add or subtract, the sign is kept apart.

  function automatic logic [12:0] add_sub(input logic [11:0] a, input logic [11:0] b, input logic sub);
    logic [13:0] total;
    total = {a[11], a, 1'b1} + {{b[11], b} ^ {13{sub}}, sub};
    return total[13:1];
  endfunction

  logic [2:0]  step;
  logic [11:0] a;
  logic [11:0] b;
  logic [1:0]  quarter;
  logic [11:0] first_re;
  logic [11:0] first_im;
  logic [11:0] second;

  (* keep *)
  always_ff @(posedge gclk) begin
    step <= next_step;
  end

  assign a        = h[11:0];
  assign b        = h[23:12];
  assign quarter  = step[2:1];
  assign first_re = (step[0] | ~quarter[0]) ? a : b;
  assign first_im = (step[0] | quarter[0]) ? a : b;
  assign second   = step[0] ? b : 12'd0;

  // The operands are held inverted, because the kit's flip-flop has an
  // inverted output alone, so they leave the unit without an inverter.
  logic [12:0] op_re_n;
  logic [12:0] op_im_n;

  always_ff @(posedge clk) begin
    op_re_n <= ~add_sub(first_re, second, ~quarter[0]);
    op_im_n <= ~add_sub(first_im, second, quarter[0]);
    odd     <= step[0];
    neg_re  <= quarter[0] ^ quarter[1];
    neg_im  <= quarter[1];
  end

  assign op_re = ~op_re_n;
  assign op_im = ~op_im_n;

endmodule
