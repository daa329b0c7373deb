// ============================================================================
// srspm.sv  SRS positioning measurement unit, top level
// ============================================================================

module srspm #(
  parameter int LANES = 4
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  // SRS stream in
  input  logic [31:0]  s_axis_tdata,
  input  logic [2:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // reports out
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // pass-through
  input  logic [511:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [511:0] pt_out_data,
  output logic         pt_out_valid,

  // register ring
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,
  input  logic [3:0]   ring_node_id,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Below 4 lanes a measurement exceeds its cycle limit.
  if (LANES < 4 || LANES > 8) begin : g_lanes_check
    $fatal(1, "srspm: LANES is %0d, legal values are 4 to 8", LANES);
  end

  // Chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core_hs;
  logic rst_core;
  logic rst_ring_hs;
  logic rst_ring;

  reset_sync u_rst_core (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .rst_hs (rst_core_hs),
    .rst    (rst_core)
  );

  reset_sync u_rst_ring (
    .clk    (clk_ring),
    .rst_n  (rst_ring_n),
    .rst_hs (rst_ring_hs),
    .rst    (rst_ring)
  );

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  logic         pt_mid_valid;
  logic [511:0] pt_mid_data;

  pass_stage u_pt_west (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_mid_valid),
    .out_data  (pt_mid_data)
  );

  pass_stage u_pt_east (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .in_valid  (pt_mid_valid),
    .in_data   (pt_mid_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // ==========================================================================
  // Register ring and crossings
  // ==========================================================================

  logic         reg_write;
  logic         reg_read;
  logic [7:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic [15:0]  reg_rdata;
  logic         ring_cfg_offer;
  logic [30:0]  ring_cfg_set;
  logic         ring_cfg_loaded;
  logic         ring_cfg_taken;
  logic [203:0] ring_res_set;
  logic         ring_res_arrived;
  logic [30:0]  cfg_set;
  logic         cfg_arrived;
  logic         res_offer;
  logic [203:0] res_set;
  logic         res_loaded;

  ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_hs         (rst_ring_hs),
    .rst            (rst_ring),
    .node_id        (ring_node_id),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  ring_regs u_ring_regs (
    .clk         (clk_ring),
    .rst         (rst_ring),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .cfg_offer   (ring_cfg_offer),
    .cfg_set     (ring_cfg_set),
    .cfg_loaded  (ring_cfg_loaded),
    .cfg_taken   (ring_cfg_taken),
    .res_set     (ring_res_set),
    .res_arrived (ring_res_arrived)
  );

  handshake #(
    .WIDTH  (31),
    .SETTLE (4)
  ) u_cfg_xfer (
    .src_clk  (clk_ring),
    .src_rst  (rst_ring),
    .offer    (ring_cfg_offer),
    .src_data (ring_cfg_set),
    .loaded   (ring_cfg_loaded),
    .taken    (ring_cfg_taken),
    .dst_clk  (clk_core),
    .dst_rst  (rst_core),
    .dst_data (cfg_set),
    .arrived  (cfg_arrived)
  );

  logic res_taken;

  handshake #(
    .WIDTH  (204),
    .SETTLE (48)
  ) u_res_xfer (
    .src_clk  (clk_core),
    .src_rst  (rst_core),
    .offer    (res_offer),
    .src_data (res_set),
    .loaded   (res_loaded),
    .taken    (res_taken),
    .dst_clk  (clk_ring),
    .dst_rst  (rst_ring),
    .dst_data (ring_res_set),
    .arrived  (ring_res_arrived)
  );

  // ==========================================================================
  // Input, sequence and correlator
  // ==========================================================================

  logic         buf_free;
  logic         buf_busy;
  logic         flush;
  logic         sym_start;
  logic         frame_error;
  logic         elem_valid;
  logic [31:0]  elem_data;
  logic [1:0]   elem_antenna;
  logic [9:0]   elem_index;
  logic [4:0]   seq_group;
  logic         seq_base;
  logic [3:0]   seq_shift;
  logic [9:0]   win_start;
  logic [2:0]   win_len_code;
  logic [7:0]   factor;

  srs_ingest u_ingest (
    .clk           (clk_core),
    .rst           (rst_core),
    .rst_hs        (rst_core_hs),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .cfg_arrived   (cfg_arrived),
    .cfg_set       (cfg_set),
    .buf_free      (buf_free),
    .buf_busy      (buf_busy),
    .sym_start     (sym_start),
    .frame_error   (frame_error),
    .elem_valid    (elem_valid),
    .elem_data     (elem_data),
    .elem_antenna  (elem_antenna),
    .elem_index    (elem_index),
    .seq_group     (seq_group),
    .seq_base      (seq_base),
    .seq_shift     (seq_shift),
    .win_start     (win_start),
    .win_len_code  (win_len_code),
    .factor        (factor)
  );

  logic               ref_valid;
  logic signed [11:0] ref_cos;
  logic signed [11:0] ref_sin;
  logic [31:0]        ref_data;
  logic [1:0]         ref_antenna;
  logic [9:0]         ref_index;

  seq_gen u_seq (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .flush        (flush),
    .group        (seq_group),
    .base         (seq_base),
    .shift        (seq_shift),
    .elem_valid   (elem_valid),
    .elem_data    (elem_data),
    .elem_antenna (elem_antenna),
    .elem_index   (elem_index),
    .ref_valid    (ref_valid),
    .ref_cos      (ref_cos),
    .ref_sin      (ref_sin),
    .ref_data     (ref_data),
    .ref_antenna  (ref_antenna),
    .ref_index    (ref_index)
  );

  logic [3:0]   corr_ce;
  logic         corr_we;
  logic [7:0]   corr_addr;
  logic [127:0] corr_wdata;
  logic [3:0]   ant_written;

  correlator u_corr (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .flush       (flush),
    .ref_valid   (ref_valid),
    .ref_cos     (ref_cos),
    .ref_sin     (ref_sin),
    .ref_data    (ref_data),
    .ref_antenna (ref_antenna),
    .ref_index   (ref_index),
    .corr_ce     (corr_ce),
    .corr_we     (corr_we),
    .corr_addr   (corr_addr),
    .corr_wdata  (corr_wdata),
    .ant_written (ant_written)
  );

  // ==========================================================================
  // Transform, power and detection
  // ==========================================================================

  logic         ifft_start;
  logic [1:0]   ifft_antenna;
  logic         setb_allow;
  logic         ifft_busy;
  logic         ifft_done;
  logic [3:0]   ifft_ant_ce;
  logic [7:0]   ifft_ant_addr;
  logic [511:0] ant_rdata;
  logic [3:0]   ifft_a_ce;
  logic [3:0]   ifft_a_we;
  logic [31:0]  ifft_a_addr;
  logic [127:0] ifft_a_wdata;
  logic [127:0] bank_a_rdata;
  logic [3:0]   ifft_b_ce;
  logic [3:0]   ifft_b_we;
  logic [31:0]  ifft_b_addr;
  logic [127:0] ifft_b_wdata;
  logic [127:0] bank_b_rdata;

  ifft_engine u_ifft (
    .clk        (clk_core),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .flush      (flush),
    .start      (ifft_start),
    .antenna    (ifft_antenna),
    .setb_allow (setb_allow),
    .busy       (ifft_busy),
    .done       (ifft_done),
    .ant_ce     (ifft_ant_ce),
    .ant_addr   (ifft_ant_addr),
    .ant_rdata  (ant_rdata),
    .a_ce       (ifft_a_ce),
    .a_we       (ifft_a_we),
    .a_addr     (ifft_a_addr),
    .a_wdata    (ifft_a_wdata),
    .a_rdata    (bank_a_rdata),
    .b_ce       (ifft_b_ce),
    .b_we       (ifft_b_we),
    .b_addr     (ifft_b_addr),
    .b_wdata    (ifft_b_wdata),
    .b_rdata    (bank_b_rdata)
  );

  logic         pacc_start;
  logic [1:0]   pacc_antenna;
  logic         pacc_busy;
  logic         setb_free;
  logic         pacc_done;
  logic [3:0]   pacc_b_ce;
  logic [31:0]  pacc_b_addr;
  logic         pacc_pw_ce;
  logic         pacc_pw_we;
  logic [7:0]   pacc_pw_addr;
  logic [127:0] pacc_pw_wdata;
  logic [127:0] pow_rdata;

  power_accum u_pacc (
    .clk       (clk_core),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .flush     (flush),
    .start     (pacc_start),
    .antenna   (pacc_antenna),
    .busy      (pacc_busy),
    .setb_free (setb_free),
    .done      (pacc_done),
    .b_ce      (pacc_b_ce),
    .b_addr    (pacc_b_addr),
    .b_rdata   (bank_b_rdata),
    .pw_ce     (pacc_pw_ce),
    .pw_we     (pacc_pw_we),
    .pw_addr   (pacc_pw_addr),
    .pw_wdata  (pacc_pw_wdata),
    .pw_rdata  (pow_rdata)
  );

  logic         det_start;
  logic         det_busy;
  logic         det_done;
  logic         det_found;
  logic [9:0]   det_peak_bin;
  logic [31:0]  det_noise_floor;
  logic         det_pw_ce;
  logic [7:0]   det_pw_addr;

  // An input error only ever meets this symbol's ingest, transform and power
  // accumulation, so the later units are never flushed.
  detector u_det (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .flush        (1'b0),
    .start        (det_start),
    .win_start    (win_start),
    .win_len_code (win_len_code),
    .factor       (factor),
    .busy         (det_busy),
    .done         (det_done),
    .found        (det_found),
    .peak_bin     (det_peak_bin),
    .noise_floor  (det_noise_floor),
    .pw_ce        (det_pw_ce),
    .pw_addr      (det_pw_addr),
    .pw_rdata     (pow_rdata)
  );

  // ==========================================================================
  // Zoom, CORDIC and report
  // ==========================================================================

  logic         zoom_start;
  logic         final_allow;
  logic         zoom_busy;
  logic         zoom_rounds_done;
  logic         zoom_released;
  logic         zoom_done;
  logic [12:0]  zoom_best_delay;
  logic [81:0]  zoom_best_power;
  logic [159:0] zoom_re;
  logic [159:0] zoom_im;
  logic [3:0]   zoom_ant_ce;
  logic [7:0]   zoom_ant_addr;

  zoom_ctrl #(
    .LANES (LANES)
  ) u_zctrl (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .flush       (1'b0),
    .start       (zoom_start),
    .peak_bin    (det_peak_bin),
    .final_allow (final_allow),
    .busy        (zoom_busy),
    .rounds_done (zoom_rounds_done),
    .released    (zoom_released),
    .done        (zoom_done),
    .best_delay  (zoom_best_delay),
    .best_power  (zoom_best_power),
    .z_re        (zoom_re),
    .z_im        (zoom_im),
    .ant_ce      (zoom_ant_ce),
    .ant_addr    (zoom_ant_addr),
    .ant_rdata   (ant_rdata)
  );

  logic         cordic_start;
  logic         cordic_busy;
  logic         cordic_done;
  logic [47:0]  cordic_phase;

  cordic u_cordic (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .flush   (1'b0),
    .start   (cordic_start),
    .z_re    (zoom_re),
    .z_im    (zoom_im),
    .busy    (cordic_busy),
    .done    (cordic_done),
    .phase   (cordic_phase)
  );

  logic         report_load;
  logic [63:0]  report_word;
  logic         report_empty;

  report_out u_report (
    .clk           (clk_core),
    .rst           (rst_core),
    .rst_hs        (rst_core_hs),
    .load          (report_load),
    .word          (report_word),
    .empty         (report_empty),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // ==========================================================================
  // Measurement sequencer
  // ==========================================================================

  meas_ctrl u_ctrl (
    .clk             (clk_core),
    .rst             (rst_core),
    .sym_start       (sym_start),
    .frame_error     (frame_error),
    .ant_written     (ant_written),
    .buf_free        (buf_free),
    .buf_busy        (buf_busy),
    .flush           (flush),
    .ifft_start      (ifft_start),
    .ifft_antenna    (ifft_antenna),
    .setb_allow      (setb_allow),
    .ifft_done       (ifft_done),
    .pacc_start      (pacc_start),
    .pacc_antenna    (pacc_antenna),
    .setb_free       (setb_free),
    .pacc_done       (pacc_done),
    .det_start       (det_start),
    .det_done        (det_done),
    .det_found       (det_found),
    .det_peak_bin    (det_peak_bin),
    .det_noise_floor (det_noise_floor),
    .zoom_start      (zoom_start),
    .final_allow     (final_allow),
    .zoom_released   (zoom_released),
    .zoom_done       (zoom_done),
    .zoom_best_delay (zoom_best_delay),
    .zoom_best_power (zoom_best_power),
    .cordic_start    (cordic_start),
    .cordic_done     (cordic_done),
    .cordic_phase    (cordic_phase),
    .report_load     (report_load),
    .report_word     (report_word),
    .report_empty    (report_empty),
    .res_offer       (res_offer),
    .res_set         (res_set),
    .res_loaded      (res_loaded),
    .corr_ce         (corr_ce),
    .ifft_ant_ce     (ifft_ant_ce),
    .ifft_a_ce       (ifft_a_ce),
    .ifft_b_ce       (ifft_b_ce),
    .pacc_b_ce       (pacc_b_ce),
    .pacc_pw_ce      (pacc_pw_ce),
    .det_pw_ce       (det_pw_ce),
    .zoom_ant_ce     (zoom_ant_ce)
  );

  // ==========================================================================
  // SRAM requests
  // ==========================================================================

  // Each SRAM input is the OR of its requesters, each qualified by its own
  // chip enable, because the antenna address buses are shared by four
  // buffers and a requester may hold an address for another buffer.
  logic [3:0] ant_ce;
  logic [3:0] ant_we;
  logic [7:0] ant_addr [4];
  logic [3:0] bank_b_ce;
  logic [7:0] bank_b_addr [4];
  logic       pow_ce;
  logic [7:0] pow_addr;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      ant_ce[a]   = corr_ce[a] | ifft_ant_ce[a] | zoom_ant_ce[a];
      ant_we[a]   = corr_ce[a] & corr_we;
      ant_addr[a] = ({8{corr_ce[a]}} & corr_addr)
                  | ({8{ifft_ant_ce[a]}} & ifft_ant_addr)
                  | ({8{zoom_ant_ce[a]}} & zoom_ant_addr);
    end
    for (int i = 0; i < 4; i++) begin
      bank_b_ce[i]   = ifft_b_ce[i] | pacc_b_ce[i];
      bank_b_addr[i] = ({8{ifft_b_ce[i]}} & ifft_b_addr[8*i +: 8])
                     | ({8{pacc_b_ce[i]}} & pacc_b_addr[8*i +: 8]);
    end
  end

  assign pow_ce   = pacc_pw_ce | det_pw_ce;
  assign pow_addr = ({8{pacc_pw_ce}} & pacc_pw_addr) | ({8{det_pw_ce}} & det_pw_addr);

  // one requester at a time on every shared SRAM
  for (genvar a = 0; a < 4; a++) begin : g_ant_check
    ant_mem_one_requester : assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0)
      $onehot0({corr_ce[a], ifft_ant_ce[a], zoom_ant_ce[a]}));
  end

  for (genvar i = 0; i < 4; i++) begin : g_bank_check
    bank_b_one_requester : assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0)
      !(ifft_b_ce[i] && pacc_b_ce[i]));
  end

  pow_mem_one_requester : assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0)
    !(pacc_pw_ce && det_pw_ce));

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  sram_256x128 u_ant_mem0 (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .ce      (ant_ce[0]),
    .we      (ant_we[0]),
    .addr    (ant_addr[0]),
    .wdata   (corr_wdata),
    .rdata   (ant_rdata[127:0])
  );

  sram_256x128 u_ant_mem1 (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .ce      (ant_ce[1]),
    .we      (ant_we[1]),
    .addr    (ant_addr[1]),
    .wdata   (corr_wdata),
    .rdata   (ant_rdata[255:128])
  );

  sram_256x128 u_ant_mem2 (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .ce      (ant_ce[2]),
    .we      (ant_we[2]),
    .addr    (ant_addr[2]),
    .wdata   (corr_wdata),
    .rdata   (ant_rdata[383:256])
  );

  sram_256x128 u_ant_mem3 (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .ce      (ant_ce[3]),
    .we      (ant_we[3]),
    .addr    (ant_addr[3]),
    .wdata   (corr_wdata),
    .rdata   (ant_rdata[511:384])
  );

  sram_256x32 u_bank_a0 (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .ce      (ifft_a_ce[0]),
    .we      (ifft_a_we[0]),
    .addr    (ifft_a_addr[7:0]),
    .wdata   (ifft_a_wdata[31:0]),
    .rdata   (bank_a_rdata[31:0])
  );

  sram_256x32 u_bank_a1 (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .ce      (ifft_a_ce[1]),
    .we      (ifft_a_we[1]),
    .addr    (ifft_a_addr[15:8]),
    .wdata   (ifft_a_wdata[63:32]),
    .rdata   (bank_a_rdata[63:32])
  );

  sram_256x32 u_bank_a2 (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .ce      (ifft_a_ce[2]),
    .we      (ifft_a_we[2]),
    .addr    (ifft_a_addr[23:16]),
    .wdata   (ifft_a_wdata[95:64]),
    .rdata   (bank_a_rdata[95:64])
  );

  sram_256x32 u_bank_a3 (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .ce      (ifft_a_ce[3]),
    .we      (ifft_a_we[3]),
    .addr    (ifft_a_addr[31:24]),
    .wdata   (ifft_a_wdata[127:96]),
    .rdata   (bank_a_rdata[127:96])
  );

  sram_256x32 u_bank_b0 (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .ce      (bank_b_ce[0]),
    .we      (ifft_b_we[0]),
    .addr    (bank_b_addr[0]),
    .wdata   (ifft_b_wdata[31:0]),
    .rdata   (bank_b_rdata[31:0])
  );

  sram_256x32 u_bank_b1 (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .ce      (bank_b_ce[1]),
    .we      (ifft_b_we[1]),
    .addr    (bank_b_addr[1]),
    .wdata   (ifft_b_wdata[63:32]),
    .rdata   (bank_b_rdata[63:32])
  );

  sram_256x32 u_bank_b2 (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .ce      (bank_b_ce[2]),
    .we      (ifft_b_we[2]),
    .addr    (bank_b_addr[2]),
    .wdata   (ifft_b_wdata[95:64]),
    .rdata   (bank_b_rdata[95:64])
  );

  sram_256x32 u_bank_b3 (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .ce      (bank_b_ce[3]),
    .we      (ifft_b_we[3]),
    .addr    (bank_b_addr[3]),
    .wdata   (ifft_b_wdata[127:96]),
    .rdata   (bank_b_rdata[127:96])
  );
  sram_256x128 u_pow_mem (
    .clk     (clk_core),
    .rst     (rst_core),
    .scan_en (scan_en),
    .ce      (pow_ce),
    .we      (pacc_pw_we),
    .addr    (pow_addr),
    .wdata   (pacc_pw_wdata),
    .rdata   (pow_rdata)
  );

endmodule
