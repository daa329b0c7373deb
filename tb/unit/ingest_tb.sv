// ============================================================================
// ingest_tb.sv  Framing, ready and configuration check of srs_ingest
// ============================================================================

module ingest_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SYMBOL_BEATS = 3264;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_hs = 1'b1;

  always #354.6 clk = ~clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [31:0] s_axis_tdata = '0;
  logic [2:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        cfg_arrived = 1'b0;
  logic [30:0] cfg_set = '0;
  logic        buf_free;
  logic        owned = 1'b0;
  logic        sym_start;
  logic        frame_error;
  logic        elem_valid;
  logic [31:0] elem_data;
  logic [1:0]  elem_antenna;
  logic [9:0]  elem_index;
  logic [4:0]  seq_group;
  logic        seq_base;
  logic [3:0]  seq_shift;
  logic [9:0]  win_start;
  logic [2:0]  win_len_code;
  logic [7:0]  factor;

  srs_ingest u_ingest (
    .clk           (clk),
    .rst           (rst),
    .rst_hs        (rst_hs),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .cfg_arrived   (cfg_arrived),
    .cfg_set       (cfg_set),
    .buf_free      (buf_free),
    .buf_busy      (owned),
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

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string       vector_dir;
  logic [39:0] beats [$];
  logic [47:0] events [$];

  initial begin
    int          file;
    logic [47:0] value;
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "build/rtl-ctrl/ingest";
    file = $fopen({vector_dir, "/ingest_stream.hex"}, "r");
    if (file == 0) $fatal(1, "no stream file in %s", vector_dir);
    while ($fscanf(file, "%h", value) == 1) beats.push_back(value[39:0]);
    $fclose(file);
    file = $fopen({vector_dir, "/ingest_events.hex"}, "r");
    if (file == 0) $fatal(1, "no event file in %s", vector_dir);
    while ($fscanf(file, "%h", value) == 1) events.push_back(value);
    $fclose(file);
  end

  // ==========================================================================
  // Sequencer stand-in
  // ==========================================================================

  // Buffers are taken at a start and released a random time after the
  // symbol ends, or two cycles after an error as by the flush. An error
  // report waits a random time for the report register.
  logic error_pending = 1'b0;
  int   release_wait = -1;
  int   error_wait = -1;

  assign buf_free = ~owned & ~error_pending;

  // ==========================================================================
  // Checker
  // ==========================================================================

  int          errors = 0;
  int          event_index = 0;
  int          symbols_done = 0;
  int          errors_seen = 0;
  int          timed_symbols = 0;
  int          error_beats [$];
  logic [47:0] open_symbol [$];
  logic        buf_free_before = 1'b0;
  logic [30:0] committed = '0;
  logic [30:0] committed_before = '0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20)
      $display("ERROR at %0t: %s", $time, text);
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      // a start is only taken with the buffers free
      if (sym_start) begin
        if (!buf_free_before)
          fail("start taken while the buffers were busy");
        if ({factor, win_len_code, win_start, seq_shift, seq_base, seq_group} !== committed_before)
          fail("configuration copy is not the set held when the start was taken");
        open_symbol.delete();
        owned <= 1'b1;
      end
      if (frame_error) begin
        errors_seen++;
        if (event_index >= events.size() || events[event_index][47:44] != 4'd2)
          fail("unexpected input error");
        else
          event_index++;
        if (error_beats.size() == 0)
          fail("input error with no faulty beat sent");
        else if (fault_beat != error_beats[0])
          fail($sformatf("input error raised at beat %0d, the model faults beat %0d",
                         fault_beat, error_beats[0]));
        if (error_beats.size() != 0)
          void'(error_beats.pop_front());
        open_symbol.delete();
        release_wait = 2;
        error_pending <= 1'b1;
        error_wait = $urandom_range(1, 60);
      end
      if (elem_valid) begin
        open_symbol.push_back({4'd1, elem_antenna, elem_index, elem_data});
        if (elem_antenna == 2'd3 && elem_index == 10'd815) begin
          for (int n = 0; n < SYMBOL_BEATS; n++) begin
            if (event_index >= events.size() || n >= open_symbol.size()
                || events[event_index] !== open_symbol[n]) begin
              fail($sformatf("symbol %0d differs at element %0d", symbols_done, n));
              break;
            end
            event_index++;
          end
          symbols_done++;
          open_symbol.delete();
          release_wait = $urandom_range(0, 300);
        end
      end
    end

    // stand-in timers
    if (release_wait == 0) owned <= 1'b0;
    if (release_wait >= 0) release_wait--;
    if (error_wait == 0) error_pending <= 1'b0;
    if (error_wait >= 0) error_wait--;

    buf_free_before  <= buf_free;
    committed_before <= committed;
    if (cfg_arrived)
      committed <= cfg_set;
  end

  // Beats leave the skid buffer in order, so the pops count the beat at
  // the head. Sampled on the falling edge, away from the design's updates.
  int processed = 0;
  int fault_beat = -1;

  always @(negedge clk) begin
    if (!rst && u_ingest.fault)
      fault_beat = processed;
    if (!rst && u_ingest.pop)
      processed++;
  end

  // ready rules
  // Outside a symbol, and with no beats queued from an earlier wait, tready
  // may only fall while a start could not be taken.
  always @(posedge clk) begin
    if ((rst || rst_hs) && s_axis_tready)
      fail("tready high in reset");
  end

  logic ready_before = 1'b0;
  int   idle_drops = 0;

  always @(negedge clk) begin
    if (!rst && ready_before && !s_axis_tready && !u_ingest.open_q && u_ingest.may_start
        && u_ingest.skid_count_q == 3'd0)
      idle_drops++;
    ready_before = s_axis_tready;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // The first half of the stream is offered back to back, the rest with
  // random gaps. A good symbol offered back to back into free buffers must
  // be taken in 3,264 consecutive cycles, and tready falls in the cycle
  // after its last beat.
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    int     sent;
    longint start_cycle;
    logic   back_to_back;
    logic   free_at_start;

    repeat (4) @(posedge clk);
    rst_hs <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;

    // no input before the first configuration set
    @(negedge clk);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata  <= 32'h0;
    s_axis_tuser  <= 3'd1;
    repeat (20) begin
      @(posedge clk);
      if (s_axis_tready)
        fail("tready before any configuration set");
    end
    s_axis_tvalid <= 1'b0;
    @(negedge clk);
    cfg_set     <= 31'h12345678;
    cfg_arrived <= 1'b1;
    @(negedge clk);
    cfg_arrived <= 1'b0;

    // configuration sets arrive at random times
    fork
      forever begin
        repeat ($urandom_range(500, 5000)) @(negedge clk);
        cfg_set     <= 31'($urandom);
        cfg_arrived <= 1'b1;
        @(negedge clk);
        cfg_arrived <= 1'b0;
      end
    join_none

    sent = 0;
    start_cycle = 0;
    free_at_start = 1'b0;
    while (sent < beats.size()) begin
      back_to_back = (sent < beats.size() / 2) || free_at_start;
      @(negedge clk);
      if (!back_to_back && $urandom_range(0, 7) == 0) begin
        s_axis_tvalid <= 1'b0;
        @(posedge clk);
        continue;
      end
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= beats[sent][31:0];
      s_axis_tuser  <= beats[sent][34:32];
      s_axis_tlast  <= beats[sent][35];
      @(posedge clk);
      if (s_axis_tready) begin
        repeat (beats[sent][39:38])
          error_beats.push_back(sent);
        if (beats[sent][36]) begin
          start_cycle = cycle;
          free_at_start = back_to_back;
        end
        if (beats[sent][37]) begin
          if (free_at_start && cycle - start_cycle != SYMBOL_BEATS - 1)
            fail($sformatf("good symbol took %0d cycles", cycle - start_cycle + 1));
          if (free_at_start)
            timed_symbols++;
          free_at_start = 1'b0;
          @(negedge clk);
          if (s_axis_tready)
            fail("tready high in the cycle after the last beat of a symbol");
          sent++;
          continue;
        end
        sent++;
      end
    end
    @(negedge clk);
    s_axis_tvalid <= 1'b0;
    repeat (400) @(posedge clk);

    if (event_index != events.size())
      fail($sformatf("%0d of %0d event lines matched", event_index, events.size()));
    if (idle_drops != 0)
      fail($sformatf("tready fell %0d times with the input idle and free buffers", idle_drops));
    if (timed_symbols == 0)
      fail("no good symbol was offered back to back into free buffers");
    if (errors == 0)
      $display("PASS: %0d beats, %0d symbols (%0d timed) and %0d input errors as framed by the model",
               beats.size(), symbols_done, timed_symbols, errors_seen);
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
