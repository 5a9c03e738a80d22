// ======================================================================
// pmi_power_tb.sv : unit testbench of the beam-power accumulator
// ======================================================================

`timescale 1ns / 1ps

module pmi_power_tb;

  // FFT delay from p1_start to its first beam, and the fixed delay from
  // the last beam of a pass to the last key
  parameter int FFT_LAT = 6;

  localparam int KEY_DELAY = 17;
  localparam int NSB_MAX   = 18;

  // ----------------------------------------------------------------------
  // Clock, reset and unit
  // ----------------------------------------------------------------------

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic         rst_n_q;
  logic         p1_start;
  logic [4:0]   cfg_n_sb;
  logic         ph_pass1;
  logic         beam_valid;
  logic [7:0]   beam_base;
  logic [127:0] beam_y;
  logic [2:0]   beam_vec;
  logic [4:0]   beam_sub;
  logic         map_ce    [2];
  logic         map_we    [2];
  logic [7:0]   map_addr  [2];
  logic [31:0]  map_wdata [2];
  logic [31:0]  map_rdata [2];
  logic         key_valid;
  logic [7:0]   key_beam;
  logic [31:0]  key_power;

  pmi_power dut (
    .clk        (clk),
    .rst_n_q    (rst_n_q),
    .scan_en    (1'b0),
    .p1_start   (p1_start),
    .cfg_n_sb   (cfg_n_sb),
    .ph_pass1   (ph_pass1),
    .beam_valid (beam_valid),
    .beam_base  (beam_base),
    .beam_y     (beam_y),
    .beam_vec   (beam_vec),
    .beam_sub   (beam_sub),
    .map0_ce    (map_ce[0]),
    .map0_we    (map_we[0]),
    .map0_addr  (map_addr[0]),
    .map0_wdata (map_wdata[0]),
    .map0_rdata (map_rdata[0]),
    .map1_ce    (map_ce[1]),
    .map1_we    (map_we[1]),
    .map1_addr  (map_addr[1]),
    .map1_wdata (map_wdata[1]),
    .map1_rdata (map_rdata[1]),
    .key_valid  (key_valid),
    .key_beam   (key_beam),
    .key_power  (key_power)
  );

  // ----------------------------------------------------------------------
  // Reference sums
  // ----------------------------------------------------------------------

  // beam values of the pass, indexed [subband][vector][beam]
  logic [31:0] beam_value [NSB_MAX][8][256];
  longint      cumulative [NSB_MAX][256];
  int          n_sb;
  int          errors = 0;

  function automatic longint beam_power(input logic [31:0] y);
    longint re;
    longint im;
    re = longint'($signed(y[15:0]));
    im = longint'($signed(y[31:16]));
    return re * re + im * im;
  endfunction

  function automatic logic [31:0] saturate(input longint value);
    return (value > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : value[31:0];
  endfunction

  // each subband's block sum drops three bits before the saturating sum
  task automatic reference();
    for (int b = 0; b < 256; b++) begin
      longint sum;
      sum = 0;
      for (int s = 0; s < n_sb; s++) begin
        longint block;
        block = 0;
        for (int v = 0; v < 8; v++) block += beam_power(beam_value[s][v][b]);
        sum += block >>> 3;
        cumulative[s][b] = sum;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Map banks and scoreboard
  // ----------------------------------------------------------------------

  logic [31:0] map_mem [2][256];
  int          cycle;
  int          read_count;
  int          write_count;
  int          key_count;
  int          last_beat_cycle;
  int          last_key_cycle;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always @(posedge clk) begin
      if (map_ce[bank] && map_we[bank]) map_mem[bank][map_addr[bank]] <= map_wdata[bank];
      if (map_ce[bank] && !map_we[bank]) map_rdata[bank] <= map_mem[bank][map_addr[bank]];
      else                               map_rdata[bank] <= $urandom;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reads come in beam order for subbands 1 to n_sb-1 from bank s%2,
  // writes in beam order for subbands 0 to n_sb-2 to bank (s+1)%2, keys
  // in beam order in the last subband.
  always @(posedge clk) begin
    if (rst_n_q) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (!map_ce[bank] && (map_we[bank] || map_addr[bank] != 8'd0 || map_wdata[bank] != 32'd0)) begin
          $display("FAIL map%0d bundle not zero while idle at cycle %0d", bank, cycle);
          errors++;
        end
        if (map_ce[bank] && !map_we[bank]) begin
          int s;
          int b;
          s = read_count / 256 + 1;
          b = read_count % 256;
          if (bank != s % 2 || map_addr[bank] != 8'(b) || map_wdata[bank] != 32'd0) begin
            $display("FAIL read %0d: bank %0d addr %0d, expected bank %0d addr %0d", read_count, bank,
                     map_addr[bank], s % 2, b);
            errors++;
          end
          read_count <= read_count + 1;
        end
        if (map_ce[bank] && map_we[bank]) begin
          int s;
          int b;
          s = write_count / 256;
          b = write_count % 256;
          if (bank != (s + 1) % 2 || map_addr[bank] != 8'(b) ||
              map_wdata[bank] != saturate(cumulative[s][b])) begin
            $display("FAIL write %0d: bank %0d addr %0d data %h, expected bank %0d addr %0d data %h",
                     write_count, bank, map_addr[bank], map_wdata[bank], (s + 1) % 2, b,
                     saturate(cumulative[s][b]));
            errors++;
          end
          write_count <= write_count + 1;
        end
      end
      if (key_valid) begin
        if (key_beam != 8'(key_count) || key_power != saturate(cumulative[n_sb-1][key_count])) begin
          $display("FAIL key %0d: beam %0d power %h, expected %h", key_count, key_beam, key_power,
                   saturate(cumulative[n_sb-1][key_count]));
          errors++;
        end
        key_count      <= key_count + 1;
        last_key_cycle <= cycle;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sequencing
  // ----------------------------------------------------------------------

  // Inputs change on the falling edge. Driving them at the rising edge
  // races the flip-flops behind two levels of clock gates in Verilator.
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic clear_stream();
    beam_valid <= 1'b0;
    beam_base  <= 8'($urandom);
    beam_vec   <= 3'($urandom);
    beam_sub   <= 5'($urandom);
    beam_y     <= {$urandom, $urandom, $urandom, $urandom};
  endtask

  // The sequencer leaves its phase one cycle after rst_n_q falls, as the
  // unit's own reset stage does.
  task automatic reset_unit(input int cycles);
    rst_n_q <= 1'b0;
    idle(1);
    ph_pass1 <= 1'b0;
    p1_start <= 1'b0;
    clear_stream();
    idle(cycles);
    rst_n_q <= 1'b1;
    idle(2);
  endtask

  // Here the phase ends with the cycle that takes the reset, so the unit
  // gate is shut and only the reset stage's own term opens it.
  task automatic reset_shut_gate(input int cycles);
    ph_pass1 <= 1'b0;
    p1_start <= 1'b0;
    clear_stream();
    idle(cycles);
    rst_n_q <= 1'b1;
    idle(2);
  endtask

  // One pass 1 of n_sb subbands. gap idle cycles follow every block. With
  // cut_at >= 0, rst_n_q falls at that beat and the stream stops one beat
  // later, when the unit's reset stage has taken it.
  task automatic run_pass(input int gap, input int cut_at);
    int beats;
    read_count  = 0;
    write_count = 0;
    key_count   = 0;
    beats       = 0;
    cfg_n_sb <= 5'(n_sb);
    p1_start <= 1'b1;
    ph_pass1 <= 1'b1;
    idle(1);
    p1_start <= 1'b0;
    idle(FFT_LAT - 1);
    for (int s = 0; s < n_sb; s++) begin
      for (int k = 0; k < 16; k++) begin
        for (int v = 0; v < 8; v++) begin
          for (int q = 0; q < 4; q++) begin
            if (cut_at >= 0 && beats == cut_at) rst_n_q <= 1'b0;
            if (cut_at >= 0 && beats == cut_at + 1) return;
            beam_valid <= 1'b1;
            beam_base  <= 8'(16 * k + 4 * q);
            beam_vec   <= 3'(v);
            beam_sub   <= 5'(s);
            for (int lane = 0; lane < 4; lane++) begin
              beam_y[32*lane +: 32] <= beam_value[s][v][16*k + 4*q + lane];
            end
            idle(1);
            beats++;
          end
        end
        last_beat_cycle = cycle - 1;
        if (gap > 0) begin
          clear_stream();
          idle(gap);
        end
      end
    end
    clear_stream();
    idle(40);
    ph_pass1 <= 1'b0;
    idle(4);
  endtask

  task automatic check_counts(input string name);
    int saturated;
    if (read_count != 256 * (n_sb - 1) || write_count != 256 * (n_sb - 1) || key_count != 256) begin
      $display("FAIL %s: %0d reads, %0d writes, %0d keys", name, read_count, write_count, key_count);
      errors++;
    end
    if (last_key_cycle - last_beat_cycle != KEY_DELAY) begin
      $display("FAIL %s: last key %0d cycles after the last beat", name, last_key_cycle - last_beat_cycle);
      errors++;
    end
    saturated = 0;
    for (int b = 0; b < 256; b++) saturated += int'(cumulative[n_sb-1][b] > 64'hFFFF_FFFF);
    $display("DONE %s n_sb=%0d keys=%0d saturated=%0d", name, n_sb, key_count, saturated);
  endtask

  // beam values: 0 random, 1 zero, 2 full scale, 3 near half scale,
  // 4 the most negative part, whose block sum reaches 2^34
  task automatic fill(input int mode);
    for (int s = 0; s < NSB_MAX; s++) begin
      for (int v = 0; v < 8; v++) begin
        for (int b = 0; b < 256; b++) begin
          case (mode)
            0:       beam_value[s][v][b] = $urandom;
            1:       beam_value[s][v][b] = 32'd0;
            2:       beam_value[s][v][b] = {($urandom_range(0, 1) != 0) ? 16'sd32767 : -16'sd32767,
                                            ($urandom_range(0, 1) != 0) ? 16'sd32767 : -16'sd32767};
            3:       beam_value[s][v][b] = {16'(15000 + $urandom_range(0, 1000)),
                                            16'(-15000 - $urandom_range(0, 1000))};
            default: beam_value[s][v][b] = 32'h8000_8000;
          endcase
        end
      end
    end
  endtask

  task automatic scenario(input string name, input int subbands, input int mode, input int gap);
    n_sb = subbands;
    fill(mode);
    reference();
    run_pass(gap, -1);
    check_counts(name);
  endtask

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  initial begin
    rst_n_q  = 1'b0;
    p1_start = 1'b0;
    ph_pass1 = 1'b0;
    cfg_n_sb = 5'd1;
    cycle    = 0;
    clear_stream();
    idle(4);
    rst_n_q <= 1'b1;
    idle(4);

    scenario("random_1", 1, 0, 0);
    scenario("random_3", 3, 0, 0);
    scenario("zero_2", 2, 1, 0);
    scenario("full_scale", 3, 2, 0);
    scenario("map_saturation", 10, 3, 0);
    scenario("most_negative", 2, 4, 0);
    scenario("block_gaps", 2, 0, 3);
    scenario("random_18", 18, 0, 0);

    // reset in the middle of a pass, then a clean pass
    n_sb = 3;
    fill(0);
    reference();
    run_pass(0, 700);
    reset_unit(2);
    scenario("after_reset", 2, 0, 0);

    // reset during a map update, with the phase ending at once
    n_sb = 2;
    fill(0);
    reference();
    run_pass(0, 40);
    reset_shut_gate(3);
    scenario("after_shut_reset", 2, 0, 0);

    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
