// ============================================================================
// meas_ctrl.sv  Measurement phase sequencer and report ordering
// ============================================================================

module meas_ctrl (
  input  logic         clk,
  input  logic         rst,

  // ingest
  input  logic         sym_start,
  input  logic         frame_error,
  input  logic [3:0]   ant_written,
  output logic         buf_free,
  output logic         buf_busy,
  output logic         flush,

  // IFFT
  output logic         ifft_start,
  output logic [1:0]   ifft_antenna,
  output logic         setb_allow,
  input  logic         ifft_done,

  // power accumulation
  output logic         pacc_start,
  output logic [1:0]   pacc_antenna,
  input  logic         setb_free,
  input  logic         pacc_done,

  // detector
  output logic         det_start,
  input  logic         det_done,
  input  logic         det_found,
  input  logic [9:0]   det_peak_bin,
  input  logic [31:0]  det_noise_floor,

  // zoom
  output logic         zoom_start,
  output logic         final_allow,
  input  logic         zoom_released,
  input  logic         zoom_done,
  input  logic [12:0]  zoom_best_delay,
  input  logic [81:0]  zoom_best_power,

  // CORDIC
  output logic         cordic_start,
  input  logic         cordic_done,
  input  logic [47:0]  cordic_phase,

  // report
  output logic         report_load,
  output logic [63:0]  report_word,
  input  logic         report_empty,

  // result set to the ring
  output logic         res_offer,
  output logic [203:0] res_set,
  input  logic         res_loaded,

  // SRAM requests, watched by the assertions only
  input  logic [3:0]   corr_ce,
  input  logic [3:0]   ifft_ant_ce,
  input  logic [3:0]   ifft_a_ce,
  input  logic [3:0]   ifft_b_ce,
  input  logic [3:0]   pacc_b_ce,
  input  logic         pacc_pw_ce,
  input  logic         det_pw_ce,
  input  logic [3:0]   zoom_ant_ce
);

  localparam logic [15:0] VALID_BIT        = 16'h2000;
  localparam logic [15:0] NO_DETECTION_BIT = 16'h4000;
  localparam logic [15:0] INPUT_ERROR_BIT  = 16'h8000;

  // ==========================================================================
  // Buffers and abort
  // ==========================================================================

  // The antenna buffers belong to a measurement from its start element to
  // the release by the final zoom pass, or to the load of its no-detection
  // report, so a second no-detection result never meets a waiting one.
  logic owned_q;
  logic error_pending_q;
  logic nodet_found;
  logic load_nodet;

  always_ff @(posedge clk)
    if (rst) flush <= 1'b0;
    else     flush <= frame_error;

  always_ff @(posedge clk)
    if (rst || flush || zoom_released || load_nodet) owned_q <= 1'b0;
    else if (sym_start)                              owned_q <= 1'b1;

  assign buf_free = ~owned_q & ~error_pending_q;
  assign buf_busy = owned_q;

  // ==========================================================================
  // IFFT and power accumulation
  // ==========================================================================

  logic [3:0] written_q;
  logic       ifft_running_q;
  logic       ifft_go;
  logic       pacc_running_q;
  logic       pacc_waiting_q;
  logic [1:0] pacc_next_q;
  logic       pacc_go;
  logic       setb_live_q;

  assign ifft_go = ~ifft_running_q & written_q[ifft_antenna];

  always_ff @(posedge clk)
    if (rst || flush) begin
      written_q      <= 4'd0;
      ifft_running_q <= 1'b0;
      ifft_start     <= 1'b0;
      ifft_antenna   <= 2'd0;
    end else begin
      ifft_start <= ifft_go;
      if (sym_start)
        ifft_antenna <= 2'd0;
      else if (ifft_done)
        ifft_antenna <= ifft_antenna + 2'd1;
      if (ifft_go)
        ifft_running_q <= 1'b1;
      else if (ifft_done)
        ifft_running_q <= 1'b0;
      written_q <= (written_q | ant_written) & ~(ifft_go ? 4'd1 << ifft_antenna : 4'd0);
    end

  // A transform must not write set B again before power accumulation has
  // read the previous profile there, so pass 1 waits for setb_free.
  always_ff @(posedge clk)
    if (rst || flush)   setb_live_q <= 1'b0;
    else if (ifft_done) setb_live_q <= 1'b1;
    else if (setb_free) setb_live_q <= 1'b0;

  assign setb_allow = ~setb_live_q;

  assign pacc_go = pacc_waiting_q & ~pacc_running_q;

  always_ff @(posedge clk)
    if (rst || flush) begin
      pacc_running_q <= 1'b0;
      pacc_waiting_q <= 1'b0;
      pacc_next_q    <= 2'd0;
      pacc_start     <= 1'b0;
      pacc_antenna   <= 2'd0;
    end else begin
      pacc_start <= pacc_go;
      if (ifft_done) begin
        pacc_waiting_q <= 1'b1;
        pacc_next_q    <= ifft_antenna;
      end else if (pacc_go) begin
        pacc_waiting_q <= 1'b0;
      end
      if (pacc_go) begin
        pacc_running_q <= 1'b1;
        pacc_antenna   <= pacc_next_q;
      end else if (pacc_done) begin
        pacc_running_q <= 1'b0;
      end
    end

  // ==========================================================================
  // Detector, zoom and CORDIC
  // ==========================================================================

  logic        det_running_q;
  logic        zoom_running_q;
  logic        cordic_running_q;
  logic [9:0]  peak_bin_q;
  logic [31:0] floor_q;

  always_ff @(posedge clk)
    if (rst || flush) begin
      det_start     <= 1'b0;
      det_running_q <= 1'b0;
    end else begin
      det_start <= pacc_done & (pacc_antenna == 2'd3);
      if (det_start)
        det_running_q <= 1'b1;
      else if (det_done)
        det_running_q <= 1'b0;
    end

  always_ff @(posedge clk)
    if (det_done) begin
      peak_bin_q <= det_peak_bin;
      floor_q    <= det_noise_floor;
    end

  assign nodet_found = det_done & ~det_found;

  // The zoom and the CORDIC may still finish the previous measurement while
  // the next symbol comes in, so an input error never flushes them.
  always_ff @(posedge clk)
    if (rst) begin
      zoom_start       <= 1'b0;
      zoom_running_q   <= 1'b0;
      cordic_start     <= 1'b0;
      cordic_running_q <= 1'b0;
    end else begin
      zoom_start   <= det_done & det_found;
      cordic_start <= zoom_done;
      if (zoom_start)
        zoom_running_q <= 1'b1;
      else if (zoom_done)
        zoom_running_q <= 1'b0;
      if (cordic_start)
        cordic_running_q <= 1'b1;
      else if (cordic_done)
        cordic_running_q <= 1'b0;
    end

  // ==========================================================================
  // Reports
  // ==========================================================================

  // A found measurement holds its result from the zoom start until its
  // report is loaded. A no-detection or input-error report of a later
  // symbol waits behind it, so reports keep the order of their symbols.
  logic        result_pending_q;
  logic        result_ready_q;
  logic        nodet_pending_q;
  logic [63:0] result_word_q;
  logic [9:0]  result_bin_q;
  logic [31:0] result_floor_q;
  logic [81:0] result_power_q;
  logic        report_free;
  logic        load_result;
  logic        load_error;

  // The choice of report is registered before the word and the status set
  // load, so report_empty never reaches their 270 enables in one cycle.
  logic load_result_q;
  logic load_nodet_q;
  logic load_error_q;
  logic load_any_q;

  assign report_free = report_empty & ~report_load & ~load_any_q;
  assign load_result = report_free & result_ready_q;
  assign load_nodet  = report_free & ~result_pending_q & nodet_pending_q;
  assign load_error  = report_free & ~result_pending_q & ~nodet_pending_q & error_pending_q;

  always_ff @(posedge clk)
    if (rst) begin
      result_pending_q <= 1'b0;
      result_ready_q   <= 1'b0;
      nodet_pending_q  <= 1'b0;
      error_pending_q  <= 1'b0;
    end else begin
      if (zoom_start)
        result_pending_q <= 1'b1;
      else if (load_result)
        result_pending_q <= 1'b0;
      if (cordic_done)
        result_ready_q <= 1'b1;
      else if (load_result)
        result_ready_q <= 1'b0;
      if (nodet_found)
        nodet_pending_q <= 1'b1;
      else if (load_nodet)
        nodet_pending_q <= 1'b0;
      if (frame_error)
        error_pending_q <= 1'b1;
      else if (load_error)
        error_pending_q <= 1'b0;
    end

  always_ff @(posedge clk)
    if (cordic_done) begin
      result_word_q  <= {cordic_phase, 2'b00, VALID_BIT[13], zoom_best_delay};
      result_bin_q   <= peak_bin_q;
      result_floor_q <= floor_q;
      result_power_q <= zoom_best_power;
    end

  // The final pass overwrites the lanes' sums, so it waits until the
  // previous result has left the CORDIC and the report register.
  always_ff @(posedge clk)
    if (rst) final_allow <= 1'b0;
    else     final_allow <= ~cordic_running_q & ~result_ready_q & ~cordic_start & report_free;

  // report word and its status set
  logic [15:0] sequence_q;

  always_ff @(posedge clk)
    if (rst) begin
      load_result_q <= 1'b0;
      load_nodet_q  <= 1'b0;
      load_error_q  <= 1'b0;
      load_any_q    <= 1'b0;
      report_load   <= 1'b0;
      sequence_q    <= 16'd0;
      res_offer     <= 1'b0;
    end else begin
      load_result_q <= load_result;
      load_nodet_q  <= load_nodet;
      load_error_q  <= load_error;
      load_any_q    <= load_result | load_nodet | load_error;
      report_load   <= load_any_q;
      if (load_any_q)
        sequence_q <= sequence_q + 16'd1;
      if (load_any_q)
        res_offer <= 1'b1;
      else if (res_loaded)
        res_offer <= 1'b0;
    end

  always_ff @(posedge clk)
    if (load_result_q) begin
      report_word <= result_word_q;
      res_set     <= {result_word_q[63:16], result_power_q, result_floor_q, result_bin_q,
                      result_word_q[15:0], sequence_q + 16'd1};
    end else if (load_nodet_q) begin
      report_word <= {48'd0, NO_DETECTION_BIT};
      res_set     <= {48'd0, 82'd0, floor_q, 10'd0, NO_DETECTION_BIT, sequence_q + 16'd1};
    end else if (load_error_q) begin
      report_word <= {48'd0, INPUT_ERROR_BIT};
      res_set     <= {48'd0, 82'd0, 32'd0, 10'd0, INPUT_ERROR_BIT, sequence_q + 16'd1};
    end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks wait for a known, released reset, because in a four-state
  // run the first edges see the reset itself unknown.

  // A unit drives an SRAM only between its start and its done.
  corr_owns_buffers : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    corr_ce != 4'd0 |-> owned_q);
  ifft_owns_memories : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (ifft_ant_ce | ifft_a_ce | ifft_b_ce) != 4'd0 |-> ifft_running_q);
  pacc_owns_memories : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (pacc_b_ce != 4'd0 || pacc_pw_ce) |-> pacc_running_q);
  det_owns_power : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    det_pw_ce |-> det_running_q);
  zoom_owns_buffers : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    zoom_ant_ce != 4'd0 |-> zoom_running_q);

  // Set B holds a delay profile from the end of its transform until power
  // accumulation has read it, and nothing writes it meanwhile.
  setb_profile_kept : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    setb_live_q |-> ifft_b_ce == 4'd0);
  setb_read_in_life : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pacc_b_ce != 4'd0 |-> setb_live_q);

endmodule
