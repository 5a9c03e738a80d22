// ======================================================================
// pmi_capacity_minors.sv : 2x2 minors of a scaled 4x4 matrix
// ======================================================================

module pmi_capacity_minors (
  input  logic          clk,
  input  logic          gclk,
  input  logic          unit_enable,
  input  logic          scan_en,
  input  logic          rst_n_unit,
  input  logic          issue,
  input  logic [10:0]   job,
  input  logic [223:0]  ent,
  output logic [519:0]  minor
);

  // Entries: 0..3 d0..d3, then re and im of a = m01, b = m02, c = m03,
  // e = m12, f = m13, g = m23, 14 bits each. Minor components: 0 S01,
  // 1 T23, then re and im of T13, T12, T02, T03, S12, S23, S03, S02,
  // S13, 26 bits each. S refers to rows 0 and 1, T to rows 2 and 3.
  //
  // A job (one-hot) forms one minor: products 0..2 sum to its real
  // part, 3..5 to its imaginary part. Job 3 forms S01 and T23 instead.
  // S23 takes two jobs: job 6 writes the sum of its first three
  // products, and job 10 adds the fourth to the register. Each product
  // is a x b, negated where marked; index 16 is a zero factor.

  localparam int XS [11][6] = '{
    '{10, 13, 14, 14, 11, 12}, '{11, 14,  2, 10, 14,  2}, '{15, 14,  2, 15,  2, 14},
    '{ 5,  0,  4,  3, 15, 14}, '{ 6,  9, 14,  7, 15, 14}, '{ 1,  4, 11, 10,  1,  4},
    '{13, 12,  8, 11,  6, 12}, '{ 5, 12,  8,  4,  0,  8}, '{ 7, 10,  6,  4,  0,  6},
    '{13, 12,  1,  4,  1, 12}, '{11, 16, 16,  9, 16, 16}
  };
  localparam int YS [11][6] = '{
    '{ 3, 15, 12, 13,  3, 15}, '{15, 10, 12, 15, 11, 13}, '{ 7,  6,  8,  6,  9,  7},
    '{ 5,  1,  4,  2, 15, 14}, '{ 3, 15,  8,  3,  8,  9}, '{ 6, 10,  5,  5,  7, 11},
    '{ 7,  6, 10,  8, 13,  7}, '{ 9,  0,  4,  9, 13,  5}, '{ 5,  0,  4,  7, 11,  5},
    '{ 5,  4,  8, 13,  9,  5}, '{ 9, 16, 16, 10, 16, 16}
  };
  localparam logic [5:0] NEG [11] = '{
    6'b110_110, 6'b011_101, 6'b101_101, 6'b110_101, 6'b011_110, 6'b010_101,
    6'b001_101, 6'b001_101, 6'b001_101, 6'b010_101, 6'b001_000
  };

  // Result registers of the real and imaginary sums of each job
  localparam int OUT_A [11] = '{2, 4, 6, 0, 8, 10, 12, 14, 16, 18, 12};
  localparam int OUT_B [11] = '{3, 5, 7, 1, 9, 11, 13, 15, 17, 19, 13};

  // ==================================================================
  // Operands
  // ==================================================================

  logic [13:0] e [17];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      e[i] = ent[14*i +: 14];
    end
    e[16] = '0;
  end

  logic [6*14-1:0] x;
  logic [6*14-1:0] y;
  logic [5:0]      n;
  logic [6*21-1:0] dig;

  always_comb begin
    x = '0;
    y = '0;
    n = '0;
    for (int j = 0; j < 11; j++) begin
      if (job[j]) begin
        for (int k = 0; k < 6; k++) begin
          x[14*k +: 14] = x[14*k +: 14] | e[XS[j][k]];
          y[14*k +: 14] = y[14*k +: 14] | e[YS[j][k]];
        end
        n = n | NEG[j];
      end
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_digits
    pmi_capacity_digits #(
      .A_W (14)
    ) u_digits (
      .a   (x[14*k +: 14]),
      .neg (n[k]),
      .d   (dig[21*k +: 21])
    );
  end

  logic [6*21-1:0] dig_q;
  logic [6*14-1:0] y_q;
  logic [10:0]     job_1;
  logic            issue_1;

  always_ff @(posedge gclk) begin
    dig_q   <= dig;
    y_q     <= y;
    job_1   <= job;
    issue_1 <= issue;
  end

  // ==================================================================
  // Products, four rows a part
  // ==================================================================

  logic         add_s23;
  logic [25:0]  s23_re;
  logic [25:0]  s23_im;
  logic [103:0] rows_a;
  logic [103:0] rows_b;

  assign add_s23 = job_1[10];

  pmi_capacity_booth #(
    .N   (3),
    .A_W (14),
    .B_W (14),
    .E   (1),
    .W   (26),
    .R   (4)
  ) u_real (
    .d     (dig_q[62:0]),
    .b     (y_q[41:0]),
    .extra (add_s23 ? s23_re : 26'd0),
    .rows  (rows_a)
  );

  pmi_capacity_booth #(
    .N   (3),
    .A_W (14),
    .B_W (14),
    .E   (1),
    .W   (26),
    .R   (4)
  ) u_imag (
    .d     (dig_q[125:63]),
    .b     (y_q[83:42]),
    .extra (add_s23 ? s23_im : 26'd0),
    .rows  (rows_b)
  );

  logic [103:0] rows_a_q;
  logic [103:0] rows_b_q;
  logic [10:0]  job_2;
  logic         issue_2;

  always_ff @(posedge gclk) begin
    rows_a_q <= rows_a;
    rows_b_q <= rows_b;
    job_2    <= job_1;
    issue_2  <= issue_1;
  end

  // ==================================================================
  // Sums and minor registers
  // ==================================================================

  function automatic logic [25:0] add4(input logic [103:0] r);
    logic [25:0] s1;
    logic [25:0] c1;
    logic [25:0] s2;
    logic [25:0] c2;
    s1 = r[25:0] ^ r[51:26] ^ r[77:52];
    c1 = ((r[25:0] & r[51:26]) | (r[25:0] & r[77:52]) | (r[51:26] & r[77:52])) << 1;
    s2 = s1 ^ c1 ^ r[103:78];
    c2 = ((s1 & c1) | (s1 & r[103:78]) | (c1 & r[103:78])) << 1;
    add4 = s2 + c2;
  endfunction

  logic [25:0] sum_a;
  logic [25:0] sum_b;
  logic [25:0] m [20];

  assign sum_a = add4(rows_a_q);
  assign sum_b = add4(rows_b_q);

  // One clock gate per minor; S23 is written by jobs 6 and 10
  for (genvar j = 0; j < 10; j++) begin : g_write
    logic write;
    logic wclk;

    assign write = issue_2 & (job_2[j] | ((j == 6) & job_2[10]));

    pmi_clock_gate u_cg (
      .clk     (clk),
      .enable  (unit_enable & (write | ~rst_n_unit)),
      .scan_en (scan_en),
      .gclk    (wclk)
    );

    logic [25:0] value_a;
    logic [25:0] value_b;

    always_ff @(posedge wclk) begin
      value_a <= sum_a;
      value_b <= sum_b;
    end

    assign m[OUT_A[j]] = value_a;
    assign m[OUT_B[j]] = value_b;
  end

  assign s23_re = m[12];
  assign s23_im = m[13];

  always_comb begin
    for (int i = 0; i < 20; i++) begin
      minor[26*i +: 26] = m[i];
    end
  end

endmodule
