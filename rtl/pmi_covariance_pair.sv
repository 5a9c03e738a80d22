// ======================================================================
// pmi_covariance_pair.sv : conj(a) * b summed over two antennas
// ======================================================================

module pmi_covariance_pair #(
  parameter bit          CHAINED  = 1'b0,
  parameter logic [22:0] CONSTANT = 23'd0
) (
  input  logic             clk,
  input  logic             clk_own_full,
  input  logic             clk_own_half,
  input  logic             clk_partner,
  input  logic [79:0]      word_full,
  input  logic [159:0]     word_half,
  input  logic [4:0]       entry,
  input  logic [1:0][22:0] chain_re,
  input  logic [1:0][22:0] chain_im,
  output logic [1:0][22:0] sum_re,
  output logic [1:0][22:0] sum_im
);

  // ------------------------------------------------------------------
  // Operand registers
  // ------------------------------------------------------------------
  // Per antenna n of the pair:
  //   own_full  g(pol0), g(pol1)
  //   own_half  f0..f3 = (pol0 half0, pol0 half1, pol1 half0, pol1 half1)
  //   partner   g'(pol0), g'(pol1)

  logic [79:0]  own_full;
  logic [159:0] own_half;
  logic [79:0]  partner;

  always_ff @(posedge clk_own_full) begin
    own_full <= word_full;
  end

  always_ff @(posedge clk_own_half) begin
    own_half <= word_half;
  end

  always_ff @(posedge clk_partner) begin
    partner <= word_full;
  end

  // ------------------------------------------------------------------
  // Operand selection by entry index
  // ------------------------------------------------------------------
  // Operand codes: 0, 1 own g0, g1; 2 to 5 own f0 to f3; 6, 7 partner
  // g0', g1'. Entries 0 to 12 are the own and half-aperture blocks,
  // entries 13 to 24 the three partner blocks in slot order.

  logic [2:0] left_code;
  logic [2:0] right_code;

  always_comb begin
    case (entry)
      5'd0    : left_code = 3'd0;
      5'd1    : left_code = 3'd1;
      5'd2    : left_code = 3'd0;
      5'd3    : left_code = 3'd2;
      5'd4    : left_code = 3'd3;
      5'd5    : left_code = 3'd4;
      5'd6    : left_code = 3'd5;
      5'd7    : left_code = 3'd2;
      5'd8    : left_code = 3'd2;
      5'd9    : left_code = 3'd2;
      5'd10   : left_code = 3'd3;
      5'd11   : left_code = 3'd3;
      5'd12   : left_code = 3'd4;
      5'd15   : left_code = 3'd1;
      5'd16   : left_code = 3'd1;
      5'd19   : left_code = 3'd1;
      5'd20   : left_code = 3'd1;
      5'd23   : left_code = 3'd1;
      5'd24   : left_code = 3'd1;
      default : left_code = 3'd0;
    endcase
  end

  always_comb begin
    case (entry)
      5'd0    : right_code = 3'd0;
      5'd1    : right_code = 3'd1;
      5'd2    : right_code = 3'd1;
      5'd3    : right_code = 3'd2;
      5'd4    : right_code = 3'd3;
      5'd5    : right_code = 3'd4;
      5'd6    : right_code = 3'd5;
      5'd7    : right_code = 3'd3;
      5'd8    : right_code = 3'd4;
      5'd9    : right_code = 3'd5;
      5'd10   : right_code = 3'd4;
      5'd11   : right_code = 3'd5;
      5'd12   : right_code = 3'd5;
      5'd14   : right_code = 3'd7;
      5'd16   : right_code = 3'd7;
      5'd18   : right_code = 3'd7;
      5'd20   : right_code = 3'd7;
      5'd22   : right_code = 3'd7;
      5'd24   : right_code = 3'd7;
      default : right_code = 3'd6;
    endcase
  end

  // operand table of antenna n, {im, re}
  function automatic logic [19:0] operand(input logic [2:0] code, input int n);
    case (code)
      3'd0    : return own_full[40*n +: 20];
      3'd1    : return own_full[40*n + 20 +: 20];
      3'd2    : return own_half[80*n +: 20];
      3'd3    : return own_half[80*n + 20 +: 20];
      3'd4    : return own_half[80*n + 40 +: 20];
      3'd5    : return own_half[80*n + 60 +: 20];
      3'd6    : return partner[40*n +: 20];
      default : return partner[40*n + 20 +: 20];
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Booth digits of the right operand
  // ------------------------------------------------------------------
  // Digit k of a 10-bit value is -2*v[2k+1] + v[2k] + v[2k-1], held as
  // {negative, two, one}. The digits are formed ahead of the operand
  // register, so the product stage starts at the row selection.

  function automatic logic [4:0][2:0] booth_digits(input logic [9:0] value);
    logic [10:0] extended;
    logic [2:0]  window;
    extended = {value, 1'b0};
    for (int k = 0; k < 5; k++) begin
      window          = extended[2*k +: 3];
      booth_digits[k] = {window[2], (window == 3'b011) | (window == 3'b100), window[1] ^ window[0]};
    end
  endfunction

  // ------------------------------------------------------------------
  // Product operands, one cycle after the entry
  // ------------------------------------------------------------------
  // re = sum of ar*br + ai*bi, im = sum of ar*bi - ai*br

  logic [1:0][19:0]     left_next;
  logic [1:0][19:0]     right_next;
  logic [1:0][19:0]     left;
  logic [1:0][4:0][2:0] right_re;
  logic [1:0][4:0][2:0] right_im;

  for (genvar n = 0; n < 2; n++) begin : g_operand
    assign left_next[n]  = operand(left_code, n);
    assign right_next[n] = operand(right_code, n);

    always_ff @(posedge clk) begin
      left[n]     <= left_next[n];
      right_re[n] <= booth_digits(right_next[n][9:0]);
      right_im[n] <= booth_digits(right_next[n][19:10]);
    end
  end

  // ------------------------------------------------------------------
  // Booth rows
  // ------------------------------------------------------------------
  // A negative digit inverts its row and adds one through the carry.
  // A zero digit with the negative bit set gives -1 + 1.

  function automatic logic [10:0] booth_row(input logic [9:0] value, input logic [2:0] digit);
    logic [10:0] single;
    logic [10:0] double;
    single = {value[9], value};
    double = {value, 1'b0};
    return (({11{digit[0]}} & single) | ({11{digit[1]}} & double)) ^ {11{digit[2]}};
  endfunction

  // the digit of -x
  function automatic logic [2:0] negated(input logic [2:0] digit);
    return {~digit[2], digit[1:0]};
  endfunction

  logic [3:0][4:0][10:0] rows_re;
  logic [3:0][4:0][10:0] rows_im;
  logic [3:0][4:0]       carries_re;
  logic [3:0][4:0]       carries_im;

  for (genvar n = 0; n < 2; n++) begin : g_antenna
    for (genvar k = 0; k < 5; k++) begin : g_digit
      assign rows_re[2*n][k]        = booth_row(left[n][9:0], right_re[n][k]);
      assign rows_re[2*n + 1][k]    = booth_row(left[n][19:10], right_im[n][k]);
      assign rows_im[2*n][k]        = booth_row(left[n][9:0], right_im[n][k]);
      assign rows_im[2*n + 1][k]    = booth_row(left[n][19:10], negated(right_re[n][k]));
      assign carries_re[2*n][k]     = right_re[n][k][2];
      assign carries_re[2*n + 1][k] = right_im[n][k][2];
      assign carries_im[2*n][k]     = right_im[n][k][2];
      assign carries_im[2*n + 1][k] = ~right_re[n][k][2];
    end
  end

  // ------------------------------------------------------------------
  // Sums as two rows each
  // ------------------------------------------------------------------

  pmi_covariance_tree #(
    .TERMS    (4),
    .CHAINED  (CHAINED),
    .CONSTANT (CONSTANT)
  ) u_tree_re (
    .clk     (clk),
    .rows    (rows_re),
    .carries (carries_re),
    .chain   (chain_re),
    .sum     (sum_re)
  );

  pmi_covariance_tree #(
    .TERMS    (4),
    .CHAINED  (CHAINED),
    .CONSTANT (CONSTANT)
  ) u_tree_im (
    .clk     (clk),
    .rows    (rows_im),
    .carries (carries_im),
    .chain   (chain_im),
    .sum     (sum_im)
  );

endmodule
