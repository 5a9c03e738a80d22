// ======================================================================
// lajes_pmi.sv : top of the PMI and rank search engine
// ======================================================================

module lajes_pmi #(
  parameter int K = pmi_pkg::K
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // scan_in is connected when the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // ====================================================================
  // Reset and scan
  // ====================================================================

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // the chains are stitched after placement
  assign scan_out = 8'd0;

  // ====================================================================
  // Nets between units
  // ====================================================================

  // configuration and report status
  logic [31:0]    cfg_noise_var;
  logic [4:0]     cfg_n_sb;
  logic [3:0]     cfg_rank_mask;
  logic [255:0]   cfg_bitmap;
  logic           rpt_done;
  logic [3:0]     rpt_status;
  logic [3:0]     report_status;

  // schedule
  logic           accept;
  logic           p1_start;
  logic           drain_start;
  logic           period_start;
  logic [4:0]     period_index;
  logic           reeval;
  logic           decide_start;
  logic           report_start;
  logic           egress_done;
  logic           ph_pass1;
  logic           ph_drain;
  logic           ph_pipe;
  logic           ph_decide;
  logic           ph_reeval;

  // pass 1 beams and keys
  logic           beam_valid;
  logic [7:0]     beam_base;
  logic [127:0]   beam_y;
  logic [2:0]     beam_vec;
  logic [4:0]     beam_sub;
  logic           key_valid;
  logic [7:0]     key_beam;
  logic [31:0]    key_power;
  logic [2:0]     s_c;

  // candidates
  logic [K*8-1:0]  cand_beam;
  logic [K-1:0]    cand_valid;
  logic [K*15-1:0] part_slot;
  logic [K*3-1:0]  part_present;
  logic            few;

  // winner and report fields
  logic [4:0]     win_slot;
  logic [4:0]     win_partner_slot;
  logic [2:0]     win_rank;
  logic [1:0]     win_i13;
  logic [7:0]     win_beam;
  logic           no_pmi;
  logic [35:0]    rep_i2;
  logic [63:0]    rep_sinr;

  // ====================================================================
  // SRAM access bundles by owner
  // ====================================================================

  logic         ingress_chbuf0_ce,    ingress_chbuf1_ce;
  logic         ingress_chbuf0_we,    ingress_chbuf1_we;
  logic [7:0]   ingress_chbuf0_addr,  ingress_chbuf1_addr;
  logic [127:0] ingress_chbuf0_wdata, ingress_chbuf1_wdata;

  logic         fft_chbuf0_ce,        fft_chbuf1_ce;
  logic [7:0]   fft_chbuf0_addr,      fft_chbuf1_addr;

  logic         fft_coef0_ce,         fft_coef1_ce;
  logic         fft_coef0_we,         fft_coef1_we;
  logic [5:0]   fft_coef0_addr,       fft_coef1_addr;
  logic [239:0] fft_coef_wdata;

  logic         cov_coef0_ce,         cov_coef1_ce;
  logic [5:0]   cov_coef0_addr,       cov_coef1_addr;

  logic         cov_cov0_ce,          cov_cov1_ce;
  logic         cov_cov0_we,          cov_cov1_we;
  logic [7:0]   cov_cov0_addr,        cov_cov1_addr;
  logic [127:0] cov_cov0_wdata,       cov_cov1_wdata;

  logic         cap_cov0_ce,          cap_cov1_ce;
  logic         cap_cov0_we,          cap_cov1_we;
  logic [7:0]   cap_cov0_addr,        cap_cov1_addr;
  logic [127:0] cap_cov0_wdata,       cap_cov1_wdata;

  logic         power_map0_ce,        power_map1_ce;
  logic         power_map0_we,        power_map1_we;
  logic [7:0]   power_map0_addr,      power_map1_addr;
  logic [31:0]  power_map0_wdata,     power_map1_wdata;

  logic         cap_map0_ce,          cap_map1_ce;
  logic         cap_map0_we,          cap_map1_we;
  logic [7:0]   cap_map0_addr,        cap_map1_addr;
  logic [31:0]  cap_map0_wdata,       cap_map1_wdata;

  logic         topk_cand_ce;
  logic         topk_cand_we;
  logic [5:0]   topk_cand_addr;
  logic [27:0]  topk_cand_wdata;

  logic [127:0] chbuf0_rdata,         chbuf1_rdata;
  logic [255:0] coef0_rdata,          coef1_rdata;
  logic [127:0] cov0_rdata,           cov1_rdata;
  logic [31:0]  map0_rdata,           map1_rdata;
  logic [27:0]  cand_rdata;

  // ====================================================================
  // Units
  // ====================================================================

  pmi_sequencer #(
    .K (K)
  ) u_sequencer (
    .clk           (clk),
    .rst_n_q       (rst_n_q),
    .scan_en       (scan_en),
    .cfg_n_sb      (cfg_n_sb),
    .rpt_done      (rpt_done),
    .rpt_status    (rpt_status),
    .few           (few),
    .no_pmi        (no_pmi),
    .egress_done   (egress_done),
    .accept        (accept),
    .p1_start      (p1_start),
    .drain_start   (drain_start),
    .period_start  (period_start),
    .period_index  (period_index),
    .reeval        (reeval),
    .decide_start  (decide_start),
    .report_start  (report_start),
    .report_status (report_status),
    .ph_pass1      (ph_pass1),
    .ph_drain      (ph_drain),
    .ph_pipe       (ph_pipe),
    .ph_decide     (ph_decide),
    .ph_reeval     (ph_reeval)
  );

  pmi_ingress u_ingress (
    .clk           (clk),
    .rst_n_q       (rst_n_q),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .accept        (accept),
    .chbuf0_ce     (ingress_chbuf0_ce),
    .chbuf0_we     (ingress_chbuf0_we),
    .chbuf0_addr   (ingress_chbuf0_addr),
    .chbuf0_wdata  (ingress_chbuf0_wdata),
    .chbuf1_ce     (ingress_chbuf1_ce),
    .chbuf1_we     (ingress_chbuf1_we),
    .chbuf1_addr   (ingress_chbuf1_addr),
    .chbuf1_wdata  (ingress_chbuf1_wdata),
    .cfg_noise_var (cfg_noise_var),
    .cfg_n_sb      (cfg_n_sb),
    .cfg_rank_mask (cfg_rank_mask),
    .cfg_bitmap    (cfg_bitmap),
    .rpt_done      (rpt_done),
    .rpt_status    (rpt_status)
  );

  pmi_fft #(
    .K (K)
  ) u_fft (
    .clk              (clk),
    .rst_n_q          (rst_n_q),
    .scan_en          (scan_en),
    .p1_start         (p1_start),
    .cfg_n_sb         (cfg_n_sb),
    .period_start     (period_start),
    .period_index     (period_index),
    .reeval           (reeval),
    .ph_pass1         (ph_pass1),
    .ph_pipe          (ph_pipe),
    .ph_reeval        (ph_reeval),
    .cand_beam        (cand_beam),
    .win_slot         (win_slot),
    .win_partner_slot (win_partner_slot),
    .chbuf0_ce        (fft_chbuf0_ce),
    .chbuf0_addr      (fft_chbuf0_addr),
    .chbuf0_rdata     (chbuf0_rdata),
    .chbuf1_ce        (fft_chbuf1_ce),
    .chbuf1_addr      (fft_chbuf1_addr),
    .chbuf1_rdata     (chbuf1_rdata),
    .coef0_ce         (fft_coef0_ce),
    .coef0_we         (fft_coef0_we),
    .coef0_addr       (fft_coef0_addr),
    .coef1_ce         (fft_coef1_ce),
    .coef1_we         (fft_coef1_we),
    .coef1_addr       (fft_coef1_addr),
    .coef_wdata       (fft_coef_wdata),
    .s_c              (s_c),
    .beam_valid       (beam_valid),
    .beam_base        (beam_base),
    .beam_y           (beam_y),
    .beam_vec         (beam_vec),
    .beam_sub         (beam_sub)
  );

  pmi_power u_power (
    .clk        (clk),
    .rst_n_q    (rst_n_q),
    .scan_en    (scan_en),
    .p1_start   (p1_start),
    .cfg_n_sb   (cfg_n_sb),
    .ph_pass1   (ph_pass1),
    .beam_valid (beam_valid),
    .beam_base  (beam_base),
    .beam_y     (beam_y),
    .beam_vec   (beam_vec),
    .beam_sub   (beam_sub),
    .map0_ce    (power_map0_ce),
    .map0_we    (power_map0_we),
    .map0_addr  (power_map0_addr),
    .map0_wdata (power_map0_wdata),
    .map0_rdata (map0_rdata),
    .map1_ce    (power_map1_ce),
    .map1_we    (power_map1_we),
    .map1_addr  (power_map1_addr),
    .map1_wdata (power_map1_wdata),
    .map1_rdata (map1_rdata),
    .key_valid  (key_valid),
    .key_beam   (key_beam),
    .key_power  (key_power)
  );

  pmi_topk #(
    .K (K)
  ) u_topk (
    .clk           (clk),
    .rst_n_q       (rst_n_q),
    .scan_en       (scan_en),
    .p1_start      (p1_start),
    .drain_start   (drain_start),
    .ph_pass1      (ph_pass1),
    .ph_drain      (ph_drain),
    .key_valid     (key_valid),
    .key_beam      (key_beam),
    .key_power     (key_power),
    .cfg_rank_mask (cfg_rank_mask),
    .cfg_bitmap    (cfg_bitmap),
    .cand_ce       (topk_cand_ce),
    .cand_we       (topk_cand_we),
    .cand_addr     (topk_cand_addr),
    .cand_wdata    (topk_cand_wdata),
    .cand_rdata    (cand_rdata),
    .cand_beam     (cand_beam),
    .cand_valid    (cand_valid),
    .part_slot     (part_slot),
    .part_present  (part_present),
    .few           (few)
  );

  pmi_covariance #(
    .K                (K)
  ) u_covariance (
    .clk              (clk),
    .rst_n_q          (rst_n_q),
    .scan_en          (scan_en),
    .period_start     (period_start),
    .period_index     (period_index),
    .reeval           (reeval),
    .cfg_n_sb         (cfg_n_sb),
    .ph_pipe          (ph_pipe),
    .ph_reeval        (ph_reeval),
    .win_slot         (win_slot),
    .win_partner_slot (win_partner_slot),
    .part_slot        (part_slot),
    .coef0_ce         (cov_coef0_ce),
    .coef0_addr       (cov_coef0_addr),
    .coef0_rdata      (coef0_rdata),
    .coef1_ce         (cov_coef1_ce),
    .coef1_addr       (cov_coef1_addr),
    .coef1_rdata      (coef1_rdata),
    .cov0_ce          (cov_cov0_ce),
    .cov0_we          (cov_cov0_we),
    .cov0_addr        (cov_cov0_addr),
    .cov0_wdata       (cov_cov0_wdata),
    .cov0_rdata       (cov0_rdata),
    .cov1_ce          (cov_cov1_ce),
    .cov1_we          (cov_cov1_we),
    .cov1_addr        (cov_cov1_addr),
    .cov1_wdata       (cov_cov1_wdata),
    .cov1_rdata       (cov1_rdata)
  );

  pmi_capacity #(
    .K (K)
  ) u_capacity (
    .clk              (clk),
    .rst_n_q          (rst_n_q),
    .scan_en          (scan_en),
    .period_start     (period_start),
    .period_index     (period_index),
    .reeval           (reeval),
    .decide_start     (decide_start),
    .cfg_n_sb         (cfg_n_sb),
    .ph_pipe          (ph_pipe),
    .ph_decide        (ph_decide),
    .ph_reeval        (ph_reeval),
    .cfg_noise_var    (cfg_noise_var),
    .cfg_rank_mask    (cfg_rank_mask),
    .cfg_bitmap       (cfg_bitmap),
    .s_c              (s_c),
    .cand_beam        (cand_beam),
    .cand_valid       (cand_valid),
    .part_slot        (part_slot),
    .part_present     (part_present),
    .cov0_ce          (cap_cov0_ce),
    .cov0_we          (cap_cov0_we),
    .cov0_addr        (cap_cov0_addr),
    .cov0_wdata       (cap_cov0_wdata),
    .cov0_rdata       (cov0_rdata),
    .cov1_ce          (cap_cov1_ce),
    .cov1_we          (cap_cov1_we),
    .cov1_addr        (cap_cov1_addr),
    .cov1_wdata       (cap_cov1_wdata),
    .cov1_rdata       (cov1_rdata),
    .map0_ce          (cap_map0_ce),
    .map0_we          (cap_map0_we),
    .map0_addr        (cap_map0_addr),
    .map0_wdata       (cap_map0_wdata),
    .map0_rdata       (map0_rdata),
    .map1_ce          (cap_map1_ce),
    .map1_we          (cap_map1_we),
    .map1_addr        (cap_map1_addr),
    .map1_wdata       (cap_map1_wdata),
    .map1_rdata       (map1_rdata),
    .win_slot         (win_slot),
    .win_partner_slot (win_partner_slot),
    .win_rank         (win_rank),
    .win_i13          (win_i13),
    .win_beam         (win_beam),
    .no_pmi           (no_pmi),
    .rep_i2           (rep_i2),
    .rep_sinr         (rep_sinr)
  );

  pmi_egress u_egress (
    .clk           (clk),
    .rst_n_q       (rst_n_q),
    .scan_en       (scan_en),
    .report_start  (report_start),
    .rpt_status    (report_status),
    .win_rank      (win_rank),
    .win_beam      (win_beam),
    .win_i13       (win_i13),
    .cfg_n_sb      (cfg_n_sb),
    .rep_i2        (rep_i2),
    .rep_sinr      (rep_sinr),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .egress_done   (egress_done)
  );

  // ====================================================================
  // Memories
  // ====================================================================

  // Each owner drives zeros while it does not access a bank, so the
  // bundles are ORed. The FFT only reads the channel banks, and it is the
  // only writer of the coefficient banks, whose write data it drives
  // ungated.
  pmi_sram_256x128 u_chbuf0 (
    .clk   (clk),
    .ce    (ingress_chbuf0_ce    | fft_chbuf0_ce),
    .we    (ingress_chbuf0_we),
    .addr  (ingress_chbuf0_addr  | fft_chbuf0_addr),
    .wdata (ingress_chbuf0_wdata),
    .rdata (chbuf0_rdata)
  );

  pmi_sram_256x128 u_chbuf1 (
    .clk   (clk),
    .ce    (ingress_chbuf1_ce    | fft_chbuf1_ce),
    .we    (ingress_chbuf1_we),
    .addr  (ingress_chbuf1_addr  | fft_chbuf1_addr),
    .wdata (ingress_chbuf1_wdata),
    .rdata (chbuf1_rdata)
  );

  pmi_sram_256x32 u_map0 (
    .clk   (clk),
    .ce    (power_map0_ce    | cap_map0_ce),
    .we    (power_map0_we    | cap_map0_we),
    .addr  (power_map0_addr  | cap_map0_addr),
    .wdata (power_map0_wdata | cap_map0_wdata),
    .rdata (map0_rdata)
  );

  pmi_sram_256x32 u_map1 (
    .clk   (clk),
    .ce    (power_map1_ce    | cap_map1_ce),
    .we    (power_map1_we    | cap_map1_we),
    .addr  (power_map1_addr  | cap_map1_addr),
    .wdata (power_map1_wdata | cap_map1_wdata),
    .rdata (map1_rdata)
  );

  pmi_sram_64x28 u_cand (
    .clk   (clk),
    .ce    (topk_cand_ce),
    .we    (topk_cand_we),
    .addr  (topk_cand_addr),
    .wdata (topk_cand_wdata),
    .rdata (cand_rdata)
  );

  pmi_sram_64x256 u_coef0 (
    .clk   (clk),
    .ce    (fft_coef0_ce    | cov_coef0_ce),
    .we    (fft_coef0_we),
    .addr  (fft_coef0_addr  | cov_coef0_addr),
    .wdata ({16'd0, fft_coef_wdata}),
    .rdata (coef0_rdata)
  );

  pmi_sram_64x256 u_coef1 (
    .clk   (clk),
    .ce    (fft_coef1_ce    | cov_coef1_ce),
    .we    (fft_coef1_we),
    .addr  (fft_coef1_addr  | cov_coef1_addr),
    .wdata ({16'd0, fft_coef_wdata}),
    .rdata (coef1_rdata)
  );

  pmi_sram_256x128 u_cov0 (
    .clk   (clk),
    .ce    (cov_cov0_ce    | cap_cov0_ce),
    .we    (cov_cov0_we    | cap_cov0_we),
    .addr  (cov_cov0_addr  | cap_cov0_addr),
    .wdata (cov_cov0_wdata | cap_cov0_wdata),
    .rdata (cov0_rdata)
  );

  pmi_sram_256x128 u_cov1 (
    .clk   (clk),
    .ce    (cov_cov1_ce    | cap_cov1_ce),
    .we    (cov_cov1_we    | cap_cov1_we),
    .addr  (cov_cov1_addr  | cap_cov1_addr),
    .wdata (cov_cov1_wdata | cap_cov1_wdata),
    .rdata (cov1_rdata)
  );

  // ====================================================================
  // Checks
  // ====================================================================

  // one owner per bank and cycle
  always_ff @(posedge clk) begin
    if (rst_n_q) begin
      chbuf0_owner : assert (!(ingress_chbuf0_ce && fft_chbuf0_ce));
      chbuf1_owner : assert (!(ingress_chbuf1_ce && fft_chbuf1_ce));
      map0_owner   : assert (!(power_map0_ce && cap_map0_ce));
      map1_owner   : assert (!(power_map1_ce && cap_map1_ce));
      coef0_owner  : assert (!(fft_coef0_ce && cov_coef0_ce));
      coef1_owner  : assert (!(fft_coef1_ce && cov_coef1_ce));
      cov0_owner   : assert (!(cov_cov0_ce && cap_cov0_ce));
      cov1_owner   : assert (!(cov_cov1_ce && cap_cov1_ce));
    end
  end

endmodule
