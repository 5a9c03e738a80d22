// ======================================================================
// pmi_power.sv : beam-power accumulator and map ping-pong
// ======================================================================

module pmi_power (
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         scan_en,
  input  logic         p1_start,
  input  logic [4:0]   cfg_n_sb,
  input  logic         ph_pass1,
  input  logic         beam_valid,
  input  logic [7:0]   beam_base,
  input  logic [127:0] beam_y,
  input  logic [2:0]   beam_vec,
  input  logic [4:0]   beam_sub,
  output logic         map0_ce,
  output logic         map0_we,
  output logic [7:0]   map0_addr,
  output logic [31:0]  map0_wdata,
  input  logic [31:0]  map0_rdata,
  output logic         map1_ce,
  output logic         map1_we,
  output logic [7:0]   map1_addr,
  output logic [31:0]  map1_wdata,
  input  logic [31:0]  map1_rdata,
  output logic         key_valid,
  output logic [7:0]   key_beam,
  output logic [31:0]  key_power
);

  // ----------------------------------------------------------------------
  // Reset stage and clock gates
  // ----------------------------------------------------------------------

  logic rst_n_unit;

  always_ff @(posedge clk) rst_n_unit <= rst_n_q;

  logic unit_enable;
  logic gclk;

  // Group gates run on clk and AND in unit_enable, so they keep the edges
  // of a gate below gclk without a second level in the clock tree.
  assign unit_enable = ph_pass1 | p1_start | ~rst_n_unit;

  pmi_clock_gate u_cg (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  logic in_valid;
  logic input_clk;
  logic i_valid;
  logic square_clk;
  logic a_valid;
  logic total_clk;

  assign in_valid = beam_valid & ph_pass1;

  pmi_clock_gate u_cg_input (
    .clk     (clk),
    .enable  (unit_enable & (in_valid | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  pmi_clock_gate u_cg_square (
    .clk     (clk),
    .enable  (unit_enable & (i_valid | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (square_clk)
  );

  pmi_clock_gate u_cg_total (
    .clk     (clk),
    .enable  (unit_enable & (a_valid | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (total_clk)
  );

  // ----------------------------------------------------------------------
  // Stage I: beam stream from the FFT
  // ----------------------------------------------------------------------

  logic [2:0] i_vec;
  logic [1:0] i_group;

  always_ff @(posedge input_clk) begin
    i_vec   <= beam_vec;
    i_group <= beam_base[3:2];
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) i_valid <= 1'b0;
    else             i_valid <= in_valid;
  end

  // ----------------------------------------------------------------------
  // Stages A and B: running sums of four beams
  // ----------------------------------------------------------------------

  // Within a block the sums are kept exact on 35 bits, because eight beam
  // powers stay below 2^35. The four beat groups of a block arrive in a
  // fixed rotation, so the running sums circulate through stages A and B
  // and a two-deep ring, four registers in all, and the ring head holds
  // the arriving group's sums. Each lane keeps its sums in chunks of
  // CHUNK bits with the carries between them apart.
  localparam int CHUNK   = 12;
  localparam int CARRIES = 34 / CHUNK;
  localparam int HELD    = 32 + CARRIES;

  logic                 a_last;
  logic [1:0]           a_group;
  logic                 b_valid;
  logic                 b_last;
  logic [1:0]           b_group;
  logic                 tail_clk;
  logic [3:0][HELD-1:0] held_n;

  pmi_clock_gate u_cg_tail (
    .clk     (clk),
    .enable  (unit_enable & (b_valid | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (tail_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    pmi_power_square #(
      .CHUNK (CHUNK)
    ) u_square (
      .input_clk  (input_clk),
      .square_clk (square_clk),
      .total_clk  (total_clk),
      .tail_clk   (tail_clk),
      .beam_y     (beam_y[32*lane +: 32]),
      .first      (i_vec == 3'd0),
      .held_n     (held_n[lane])
    );
  end

  always_ff @(posedge square_clk) begin
    a_last  <= (i_vec == 3'd7);
    a_group <= i_group;
  end

  always_ff @(posedge total_clk) begin
    b_last  <= a_last;
    b_group <= a_group;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= i_valid;
      b_valid <= a_valid;
    end
  end

  // ----------------------------------------------------------------------
  // Hold
  // ----------------------------------------------------------------------

  // The block sums arrive four per beat of the last vector and leave one
  // per cycle, so at most twelve wait at once. Sum i is picked i cycles
  // after group 0 reaches stage B, and sum 0 comes straight from lane 0's
  // stage B. The shared slot of lane l holds its group 0 sum and takes its
  // group l sum in the cycle that picks the first. Nine more slots hold
  // one sum each, so every slot loads from one lane only. The slots keep
  // complements of the sums with their chunk carries, three bits dropped.
  // source(i) is the pick input of sum i: 0 for lane 0's stage B, 1 to 3
  // for the shared slots and 4 to 12 for the others.
  function automatic int source(input int beam);
    int group;
    int lane;
    group = beam / 4;
    lane  = beam % 4;
    if (group == 0 || group == lane) return lane;
    return 4 + 3 * (group - 1) + ((lane < group) ? lane : lane - 1);
  endfunction

  logic [12:0][HELD-1:0] source_n;

  assign source_n[0] = held_n[0];

  for (genvar lane = 1; lane < 4; lane++) begin : g_shared
    logic            shared_clk;
    logic [HELD-1:0] slot;

    pmi_clock_gate u_cg_shared (
      .clk     (clk),
      .enable  (unit_enable & ((b_valid & b_last & (b_group == 2'd0 || b_group == 2'(lane))) |
                               ~rst_n_unit)),
      .scan_en (scan_en),
      .gclk    (shared_clk)
    );

    always_ff @(posedge shared_clk) begin
      slot <= held_n[lane];
    end

    assign source_n[lane] = slot;
  end

  for (genvar group = 1; group < 4; group++) begin : g_hold
    logic hold_clk;

    pmi_clock_gate u_cg_hold (
      .clk     (clk),
      .enable  (unit_enable & ((b_valid & b_last & (b_group == 2'(group))) | ~rst_n_unit)),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      if (lane != group) begin : g_slot
        logic [HELD-1:0] slot;

        always_ff @(posedge hold_clk) begin
          slot <= held_n[lane];
        end

        assign source_n[source(4*group+lane)] = slot;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Map update: request, read data, sum, write or key
  // ----------------------------------------------------------------------

  // The block, its bank and its place in the pass are taken from the first
  // beat of the last vector and stay for the whole update, which ends
  // well before the next block's last vector. use_old names the bank that
  // is read, none in subband 0. The same beat starts the requests from
  // stage I, so that the old sum 0 arrives in the cycle that picks the
  // new one from stage B.
  logic       latch;
  logic [3:0] block;
  logic       bank;
  logic [1:0] use_old;
  logic       last_sub;

  assign latch = in_valid & (beam_vec == 3'd7) & (beam_base[3:2] == 2'd0);

  always_ff @(posedge input_clk) begin
    if (latch) begin
      block      <= beam_base[7:4];
      bank       <= beam_sub[0];
      use_old[0] <= (beam_sub != 5'd0) & ~beam_sub[0];
      use_old[1] <= (beam_sub != 5'd0) &  beam_sub[0];
      last_sub   <= (beam_sub == cfg_n_sb - 5'd1);
    end
  end

  logic       start;
  logic       q_valid;
  logic [3:0] q_index;

  assign start = i_valid & (i_vec == 3'd7) & (i_group == 2'd0);

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      q_valid <= 1'b0;
    end else if (start) begin
      q_valid <= 1'b1;
    end else if (q_index == 4'd15) begin
      q_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      q_index <= 4'd0;
    end else if (q_valid) begin
      q_index <= q_index + 4'd1;
    end
  end

  // per-stage valid and pick select
  logic        d_valid;
  logic [12:0] d_select;
  logic        s_valid;

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      d_valid <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      d_valid <= q_valid;
      s_valid <= d_valid;
    end
  end

  always_ff @(posedge gclk) begin
    d_select <= 13'd1 << source(int'(q_index));
  end

  // read data straight into flip-flops, beside the block sum it meets
  logic            pick_clk;
  logic [HELD-1:0] picked;
  logic [31:0]     carried;
  logic [31:0]     old0;
  logic [31:0]     old1;
  logic [31:0]     pick;

  pmi_clock_gate u_cg_pick (
    .clk     (clk),
    .enable  (unit_enable & (d_valid | ~rst_n_unit)),
    .scan_en (scan_en),
    .gclk    (pick_clk)
  );

  // The held sum is picked by a one-hot select, which maps to a plain
  // AND-OR and is half the size of an indexed mux.
  always_comb begin
    picked = '1;
    for (int slot = 0; slot < 13; slot++) begin
      picked = picked & ~(source_n[slot] & {HELD{d_select[slot]}});
    end
  end

  // The chunk carries go back to their columns, three bits lower, and
  // the sum is taken modulo 2^32 like the running sum it comes from.
  always_comb begin
    carried = '0;
    for (int k = 0; k < CARRIES; k++) begin
      carried[CHUNK*(k+1)-3] = picked[32+k];
    end
  end

  always_ff @(posedge pick_clk) begin
    old0 <= map0_rdata;
    old1 <= map1_rdata;
    pick <= picked[31:0] + carried;
  end

  // The sum is saturated behind its register, which keeps the adder alone
  // in stage S.
  logic [31:0] old;
  logic        w_write;
  logic [3:0]  w_index;
  logic [32:0] w_total;
  logic [31:0] w_sum;

  assign old = (old0 & {32{use_old[0]}}) | (old1 & {32{use_old[1]}});

  always_ff @(posedge gclk) begin
    if (!rst_n_unit) begin
      w_write   <= 1'b0;
      key_valid <= 1'b0;
    end else begin
      w_write   <= s_valid & ~last_sub;
      key_valid <= s_valid & last_sub;
    end
  end

  always_ff @(posedge gclk) begin
    if (s_valid) begin
      w_total <= {1'b0, pick} + {1'b0, old};
    end
  end

  // The beam of stage W counts on its own and wraps to 0 on sum 0.
  always_ff @(posedge gclk) begin
    if (start) begin
      w_index <= 4'd15;
    end else if (s_valid) begin
      w_index <= w_index + 4'd1;
    end
  end

  assign w_sum     = w_total[32] ? 32'hFFFF_FFFF : w_total[31:0];
  assign key_beam  = {block, w_index};
  assign key_power = w_sum;

  // ----------------------------------------------------------------------
  // Map bundles
  // ----------------------------------------------------------------------

  logic read0;
  logic read1;
  logic write0;
  logic write1;

  assign read0  = q_valid & use_old[0];
  assign read1  = q_valid & use_old[1];
  assign write0 = w_write &  bank;
  assign write1 = w_write & ~bank;

  assign map0_ce    = read0 | write0;
  assign map0_we    = write0;
  assign map0_addr  = read0 ? {block, q_index} : (write0 ? {block, w_index} : 8'd0);
  assign map0_wdata = write0 ? w_sum : 32'd0;
  assign map1_ce    = read1 | write1;
  assign map1_we    = write1;
  assign map1_addr  = read1 ? {block, q_index} : (write1 ? {block, w_index} : 8'd0);
  assign map1_wdata = write1 ? w_sum : 32'd0;

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // gap-free blocks, which the ring, the reads and the hold rely on
  logic beat_due;

  always_ff @(posedge clk) beat_due <= in_valid & ~(beam_vec == 3'd7 && beam_base[3:2] == 2'd3);

  always_ff @(posedge clk) begin
    if (rst_n_unit) begin
      a_block_gap_free  : assert (!beat_due || in_valid);
      a_group_order     : assert (!(i_valid && a_valid) || i_group == a_group + 2'd1);
      a_beat_aligned    : assert (!in_valid || beam_base[1:0] == 2'd0);
      a_one_access_map0 : assert (!(read0 && write0));
      a_one_access_map1 : assert (!(read1 && write1));
    end
  end

endmodule
