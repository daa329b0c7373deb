// ============================================================================
// srspm_tb.sv  Self-checking top-level testbench for srspm
// ============================================================================

`timescale 1ns/1ps

module srspm_tb;

  // ==========================================================================
  // Limits and fixed values
  // ==========================================================================

  localparam int          BEATS_MAX        = 131072;
  localparam int          SYMBOLS_MAX      = 64;
  localparam int          STATUS_WORDS     = 13;
  localparam logic [3:0]  NODE_ID          = 4'd5;
  localparam int          ERROR_LIMIT      = 20;

  // register map
  localparam logic [7:0]  REG_ID           = 8'h00;
  localparam logic [7:0]  REG_SEQ_CFG      = 8'h01;
  localparam logic [7:0]  REG_WIN_START    = 8'h02;
  localparam logic [7:0]  REG_WIN_LEN      = 8'h03;
  localparam logic [7:0]  REG_FACTOR       = 8'h04;
  localparam logic [7:0]  REG_COMMIT       = 8'h05;
  localparam logic [7:0]  REG_CFG_STATUS   = 8'h06;
  localparam logic [7:0]  REG_RES_SEQ      = 8'h10;
  localparam logic [7:0]  REG_RES_TOA      = 8'h11;
  localparam logic [7:0]  REG_RES_LAST     = 8'h1D;

  localparam logic [15:0] ID_VALUE         = 16'h5350;
  localparam logic [15:0] DEFAULT_CONFIG [4] = '{16'h0000, 16'h0280, 16'h0005, 16'h0080};
  localparam logic [15:0] CONFIG_MASK    [4] = '{16'h0f3f, 16'h03ff, 16'h0007, 16'h00ff};

  // CFG_STATUS with the set delivered, without and with an unmapped access
  localparam logic [15:0] STATUS_DELIVERED = 16'h0001;
  localparam logic [15:0] STATUS_UNMAPPED  = 16'h0003;

  // Unmapped addresses next to the map's edges, and mapped addresses with a
  // high bit added, which a partial decode would take for their registers
  localparam int          UNMAPPED_COUNT   = 16;
  localparam logic [7:0]  UNMAPPED_ADDRESSES [UNMAPPED_COUNT] = '{
    8'h07, 8'h08, 8'h0f, 8'h1e, 8'h1f, 8'h20, 8'h21, 8'h26,
    8'h40, 8'h7f, 8'h80, 8'h81, 8'h85, 8'h86, 8'h90, 8'hff};

  // report word fields
  localparam logic [63:0] ERROR_REPORT     = 64'h0000_0000_0000_8000;

  // Reset release, in edges after E0, the first rising edge that samples
  // the reset port high. s_axis_tready can first be high after E3, so the
  // earliest input transfer is at E4. The first ring header answered is
  // sampled at E3.
  localparam int          CORE_FIRST_TRANSFER_EDGE = 4;
  localparam int          RING_FIRST_ANSWER_EDGE   = 3;

  // A status set lands on the ring a few clk_ring cycles after its report
  // is loaded. The bench waits this many before it relies on the landing.
  localparam int          STATUS_LANDING   = 24;

  // CFG_STATUS[0] is set within this many clk_ring cycles of a commit
  localparam int          COMMIT_CYCLES    = 32;

  // Aborts on this many successive elements after antenna 0 is complete,
  // so that its last element is at a different input stage at each flush
  localparam int          FLUSH_POINTS     = 10;
  localparam int          ELEMENTS         = 816;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core   = 1'b0;
  logic clk_ring   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  real  core_period_ns = 0.7092;
  real  ring_period_ns = 10.0;
  real  ring_phase_ns  = 3.37;

  // Edges are placed at exact multiples of the half period and rounded to
  // the time precision, so the mean period is exact.
  initial begin : core_clock
    longint unsigned half_periods;
    half_periods = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.7092;
    forever begin
      half_periods++;
      #(half_periods * core_period_ns / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : ring_clock
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [31:0]  s_axis_tdata  = '0;
  logic [2:0]   s_axis_tuser  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;

  logic [511:0] pt_in_data    = '0;
  logic         pt_in_valid   = 1'b0;
  logic [511:0] pt_out_data;
  logic         pt_out_valid;

  logic [15:0]  ring_in_data  = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [3:0]   ring_node_id  = NODE_ID;

  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  srspm dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .pt_in_data     (pt_in_data),
    .pt_in_valid    (pt_in_valid),
    .pt_out_data    (pt_out_data),
    .pt_out_valid   (pt_out_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run control and error reporting
  // ==========================================================================

  string           test_name;
  string           cases_dir;
  int unsigned     seed;
  int              error_count = 0;
  longint          core_cycle  = 0;
  longint          ring_cycle  = 0;
  longint          watchdog_cycles = 400000;
  bit              finishing   = 1'b0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  task automatic finish_bench();
    if (finishing)
      return;
    finishing = 1'b1;
    @(negedge clk_core);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void bench_error(string message);
    error_count++;
    $display("ERROR t=%0t core_cycle=%0d: %s", $time, core_cycle, message);
    if (error_count == ERROR_LIMIT)
      $display("error limit reached");
  endfunction

  always @(posedge clk_core)
    if (error_count >= ERROR_LIMIT && !finishing)
      finish_bench();

  always @(posedge clk_core)
    if (core_cycle == watchdog_cycles && !finishing) begin
      bench_error($sformatf("watchdog: %0d clk_core cycles", watchdog_cycles));
      finish_bench();
    end

  // Xorshift generator, so that runs repeat across simulators for one seed
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================

  typedef struct packed {
    logic [63:0]                   word;
    logic [STATUS_WORDS-1:0][15:0] status;
    logic [15:0]                   truth;
    logic                          has_status;
    logic                          has_truth;
  } report_t;

  // stream beat {tlast, tuser[2:0], tdata[31:0]}
  logic [39:0]   beats       [0:BEATS_MAX-1];
  int            beats_used  = 0;

  int            symbol_first  [SYMBOLS_MAX];
  int            symbol_length [SYMBOLS_MAX];
  report_t       symbol_report [SYMBOLS_MAX];
  logic [15:0]   symbol_config [SYMBOLS_MAX][4];
  int            symbols_used  = 0;

  // One spare bit above each field holds the end marker
  logic [39:0]   file_beats  [0:BEATS_MAX-1];
  logic [64:0]   file_words  [0:SYMBOLS_MAX-1];
  logic [16:0]   file_status [0:SYMBOLS_MAX*STATUS_WORDS-1];
  logic [16:0]   file_short  [0:SYMBOLS_MAX-1];

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // $readmemh leaves entries past the file's end untouched, so the arrays
  // are filled with all ones, which no line of the file can give, and the
  // lines are counted up to the first such entry.
  function automatic int read_beats(string path);
    int count;
    for (int i = 0; i < BEATS_MAX; i++)
      file_beats[i] = '1;
    $readmemh(path, file_beats);
    count = 0;
    while (count < BEATS_MAX && file_beats[count] !== '1)
      count++;
    return count;
  endfunction

  function automatic int read_words(string path);
    int count;
    for (int i = 0; i < SYMBOLS_MAX; i++)
      file_words[i] = '1;
    $readmemh(path, file_words);
    count = 0;
    while (count < SYMBOLS_MAX && file_words[count] !== '1)
      count++;
    return count;
  endfunction

  function automatic int read_status(string path);
    int count;
    for (int i = 0; i < SYMBOLS_MAX * STATUS_WORDS; i++)
      file_status[i] = '1;
    $readmemh(path, file_status);
    count = 0;
    while (count < SYMBOLS_MAX * STATUS_WORDS && file_status[count] !== '1)
      count++;
    return count;
  endfunction

  function automatic int read_short(string path);
    int count;
    for (int i = 0; i < SYMBOLS_MAX; i++)
      file_short[i] = '1;
    $readmemh(path, file_short);
    count = 0;
    while (count < SYMBOLS_MAX && file_short[count] !== '1)
      count++;
    return count;
  endfunction

  // Appends every symbol of a case to the tables and returns the index of
  // its first symbol. Each symbol of a case gives exactly one report.
  task automatic load_case(input string name, output int first, output int count);
    string base;
    int    lines;
    int    reports;
    int    start_beat;

    base  = {cases_dir, "/", name};
    first = symbols_used;
    count = 0;
    if (!file_exists({base, ".stream.hex"}) || !file_exists({base, ".expect.hex"})
        || !file_exists({base, ".config.hex"})) begin
      bench_error($sformatf("case %s: vector files missing in %s", name, cases_dir));
      return;
    end

    // stream, split at start marks
    lines = read_beats({base, ".stream.hex"});
    if (beats_used + lines > BEATS_MAX) begin
      bench_error($sformatf("case %s: %0d beats do not fit", name, lines));
      return;
    end
    for (int i = 0; i < lines; i++) begin
      beats[beats_used + i] = file_beats[i];
      if (file_beats[i][34]) begin
        symbol_first[symbols_used + count] = beats_used + i;
        count++;
      end
    end
    for (int s = 0; s < count; s++) begin
      int next;
      next = (s + 1 < count) ? symbol_first[first + s + 1] : beats_used + lines;
      symbol_length[first + s] = next - symbol_first[first + s];
    end
    if (count == 0 || file_beats[0][34] !== 1'b1) begin
      bench_error($sformatf("case %s: stream does not open with a start mark", name));
      return;
    end
    beats_used += lines;

    // expected reports
    reports = read_words({base, ".expect.hex"});
    if (reports != count)
      bench_error($sformatf("case %s: %0d symbols but %0d expected reports", name, count, reports));
    for (int s = 0; s < count; s++) begin
      symbol_report[first + s]      = '0;
      symbol_report[first + s].word = file_words[s][63:0];
    end

    // status registers, optional
    if (file_exists({base, ".status.hex"})) begin
      lines = read_status({base, ".status.hex"});
      if (lines != count * STATUS_WORDS)
        bench_error($sformatf("case %s: %0d status lines for %0d reports", name, lines, count));
      else
        for (int s = 0; s < count; s++) begin
          symbol_report[first + s].has_status = 1'b1;
          for (int w = 0; w < STATUS_WORDS; w++)
            symbol_report[first + s].status[w] = file_status[s * STATUS_WORDS + w][15:0];
        end
    end

    // true delays, optional
    if (file_exists({base, ".truth.hex"})) begin
      lines = read_short({base, ".truth.hex"});
      if (lines != count)
        bench_error($sformatf("case %s: %0d truth lines for %0d reports", name, lines, count));
      else
        for (int s = 0; s < count; s++) begin
          symbol_report[first + s].has_truth = 1'b1;
          symbol_report[first + s].truth     = file_short[s][15:0];
        end
    end

    // configuration
    lines = read_short({base, ".config.hex"});
    if (lines != 4)
      bench_error($sformatf("case %s: %0d configuration lines", name, lines));
    for (int s = 0; s < count; s++)
      for (int r = 0; r < 4; r++)
        symbol_config[first + s][r] = file_short[r][15:0];

    symbols_used += count;
    $display("case %s: %0d symbols, %0d beats", name, count, beats_used - symbol_first[first]);
  endtask

  // ==========================================================================
  // Reset shadows
  // ==========================================================================

  // Three-stage model of each domain's reset synchronizer, sampled like the
  // design's own. core_run is low before an edge at which the core logic is
  // held in reset at that edge. The shadows start out of reset, because the
  // ports' handshake outputs are only defined from F2 of the first reset.
  logic [2:0] core_sync = '1;
  logic [2:0] ring_sync = '1;
  wire        core_run  = core_sync[2];
  bit         core_reset_seen = 1'b0;
  longint     core_release_edge = -1;
  longint     ring_release_edge = -1;

  always @(posedge clk_core) begin
    core_sync <= {core_sync[1:0], rst_core_n};
    if (!core_run)
      core_reset_seen <= 1'b1;
    if (!rst_core_n)
      core_release_edge <= -1;
    else if (!core_sync[0])
      core_release_edge <= core_cycle;
  end

  // from the reset port's fall until the logic runs again
  logic [2:0] core_low_history = '1;
  always @(posedge clk_core)
    core_low_history <= {core_low_history[1:0], rst_core_n};
  wire core_reset_window = !rst_core_n || !(&core_low_history) || !core_run;

  always @(posedge clk_ring) begin
    ring_sync <= {ring_sync[1:0], rst_ring_n};
    if (!rst_ring_n)
      ring_release_edge <= -1;
    else if (!ring_sync[0])
      ring_release_edge <= ring_cycle;
  end

  // ==========================================================================
  // Input stream player
  // ==========================================================================

  // Queue entries are stream beats with bit 36 set on every beat after the
  // start of a well-formed symbol, where s_axis_tready must stay high.
  logic [39:0] play_queue [$];
  int          play_gap_percent = 0;
  bit          play_flush       = 1'b0;
  bit          play_after_tlast = 1'b1;
  logic        play_inside      = 1'b0;
  longint      accepted_beats   = 0;
  longint      accepted_starts  = 0;
  longint      first_accept_cycle = -1;
  longint      first_release_accept = -1;
  logic [39:0] first_release_beat;

  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready) begin
      accepted_beats <= accepted_beats + 1;
      if (first_release_accept < 0 && core_release_edge >= 0) begin
        first_release_accept <= core_cycle - core_release_edge;
        first_release_beat   <= {4'b0, s_axis_tlast, s_axis_tuser, s_axis_tdata};
      end
      if (first_accept_cycle < 0)
        first_accept_cycle <= core_cycle;
      if (s_axis_tuser[2])
        accepted_starts <= accepted_starts + 1;
    end

    if (s_axis_tvalid && !s_axis_tready && play_inside && !core_reset_window)
      bench_error("s_axis_tready low inside a well-formed symbol");

    if (!rst_core_n)
      first_release_accept <= -1;

    if (play_flush) begin
      play_queue.delete();
      s_axis_tvalid    <= 1'b0;
      play_flush       <= 1'b0;
      play_after_tlast = 1'b1;
    end
    else if (!s_axis_tvalid || s_axis_tready) begin
      if (play_queue.size() > 0
          && (play_gap_percent == 0 || random_below(100) >= play_gap_percent)) begin
        logic [39:0] beat;
        beat = play_queue.pop_front();
        s_axis_tvalid <= 1'b1;
        s_axis_tlast  <= beat[35];
        s_axis_tuser  <= beat[34:32];
        s_axis_tdata  <= beat[31:0];
        play_inside   <= beat[36];
      end
      else
        s_axis_tvalid <= 1'b0;
    end
  end

  // A symbol counts as well-formed when the model reports no input error
  // for it and the beat before it closed a symbol, because a start mark
  // that cuts a symbol short may hold its own symbol after the start.
  function automatic void play_symbol(int symbol);
    logic [39:0] beat;
    bit          well_formed;
    well_formed = play_after_tlast && !symbol_report[symbol].word[15];
    for (int i = 0; i < symbol_length[symbol]; i++) begin
      beat     = beats[symbol_first[symbol] + i];
      beat[36] = well_formed && i > 0;
      play_queue.push_back(beat);
      play_after_tlast = beat[35];
    end
  endfunction

  function automatic void play_beat(logic [39:0] beat);
    play_queue.push_back(beat);
    play_after_tlast = beat[35];
  endfunction

  task automatic wait_stream_drained();
    while (play_queue.size() > 0 || s_axis_tvalid)
      @(negedge clk_core);
  endtask

  task automatic wait_starts(longint count);
    while (accepted_starts < count)
      @(negedge clk_core);
  endtask

  // ==========================================================================
  // Report monitor
  // ==========================================================================

  report_t     expect_queue [$];
  longint      reports_seen     = 0;
  longint      last_report_cycle = -1;
  longint      longest_interval = 0;
  bit          measure_intervals = 1'b0;
  int          tready_percent    = 100;

  // m_axis_tready stays low until the first core reset has acted, because
  // m_axis_tvalid is undefined before it.
  always @(posedge clk_core) begin
    if (!core_reset_seen)
      m_axis_tready <= 1'b0;
    else if (tready_percent >= 100)
      m_axis_tready <= 1'b1;
    else if (tready_percent <= 0)
      m_axis_tready <= 1'b0;
    else
      m_axis_tready <= (random_below(100) < tready_percent);
  end

  always @(posedge clk_core) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      report_t expected;
      if (m_axis_tlast !== 1'b1)
        bench_error("report beat without m_axis_tlast");
      if (expect_queue.size() == 0)
        bench_error($sformatf("report %h with none expected", m_axis_tdata));
      else begin
        expected = expect_queue.pop_front();
        if (m_axis_tdata !== expected.word)
          bench_error($sformatf("report %0d: got %h, expected %h", reports_seen + 1,
                                m_axis_tdata, expected.word));
        if (expected.has_truth && expected.truth != 0)
          check_delay(m_axis_tdata, expected.truth);
      end
      reports_seen <= reports_seen + 1;

      if (measure_intervals) begin
        longint start;
        start = (last_report_cycle >= 0) ? last_report_cycle : first_accept_cycle;
        if (core_cycle - start > longest_interval)
          longest_interval <= core_cycle - start;
        $display("report %0d at cycle %0d, interval %0d", reports_seen + 1, core_cycle,
                 core_cycle - start);
      end
      last_report_cycle <= core_cycle;
    end
  end

  // A reported delay within one bin (8 fine steps) of the true one, modulo
  // the 13-bit delay range.
  function automatic void check_delay(logic [63:0] word, logic [15:0] truth);
    logic [12:0] difference;
    if (!word[13]) begin
      bench_error($sformatf("report %h has no detection, true delay %0d", word, truth[12:0]));
      return;
    end
    difference = word[12:0] - truth[12:0];
    if (difference > 13'd8 && difference < 13'd8184)
      bench_error($sformatf("reported delay %0d, true delay %0d", word[12:0], truth[12:0]));
    else
      $display("delay %0d against true %0d", word[12:0], truth[12:0]);
  endfunction

  function automatic void expect_symbol(int symbol);
    expect_queue.push_back(symbol_report[symbol]);
  endfunction

  function automatic void expect_error();
    report_t error_report;
    error_report            = '0;
    error_report.word       = ERROR_REPORT;
    error_report.status[0]  = ERROR_REPORT[15:0];
    error_report.has_status = 1'b1;
    expect_queue.push_back(error_report);
  endfunction

  task automatic wait_reports(longint count);
    while (reports_seen < count)
      @(negedge clk_core);
  endtask

  // ==========================================================================
  // Stream and report checks
  // ==========================================================================

  // AXI4-Stream rules on the report port, suspended while a core reset
  // clears the port
  a_report_held: assert property (
    @(posedge clk_core) disable iff (core_reset_window)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast)
  ) else bench_error("report changed or dropped while m_axis_tready was low");

  // No input transfer completes at an edge at which the core logic is in
  // reset, and no report is offered from a domain in reset.
  a_no_input_in_reset: assert property (
    @(posedge clk_core) !core_run |-> !(s_axis_tvalid && s_axis_tready)
  ) else bench_error("s_axis transfer while the core logic is in reset");

  a_no_report_in_reset: assert property (
    @(posedge clk_core) !core_run |-> !m_axis_tvalid
  ) else bench_error("m_axis_tvalid while the core logic is in reset");

  // handshake outputs known once the first reset has acted
  always @(posedge clk_core)
    if (core_reset_seen) begin
      if ($isunknown(m_axis_tvalid))
        bench_error("m_axis_tvalid unknown after reset");
      if ($isunknown(s_axis_tready))
        bench_error("s_axis_tready unknown after reset");
    end

  // earliest input transfer after a core reset
  always @(posedge clk_core)
    if (s_axis_tvalid && s_axis_tready && core_release_edge >= 0
        && core_cycle - core_release_edge < CORE_FIRST_TRANSFER_EDGE)
      bench_error($sformatf("s_axis transfer %0d edges after reset release",
                            core_cycle - core_release_edge));

  // ==========================================================================
  // Pass-through monitor
  // ==========================================================================

  logic [1:0]   pt_valid_history = '0;
  logic [511:0] pt_data_history [2];
  logic [1:0]   pt_known_history = '0;
  logic [511:0] pt_out_previous;
  logic         pt_out_previous_known = 1'b0;
  longint       pt_checked_beats = 0;

  always @(posedge clk_core) begin
    pt_valid_history   <= {pt_valid_history[0], pt_in_valid};
    pt_data_history[1] <= pt_data_history[0];
    pt_data_history[0] <= pt_in_data;
    pt_known_history   <= {pt_known_history[0], !$isunknown(pt_in_valid)};
    pt_out_previous    <= pt_out_data;

    if (pt_known_history[1]) begin
      if (pt_out_valid !== pt_valid_history[1])
        bench_error($sformatf("pt_out_valid %b, pt_in_valid two cycles earlier %b",
                              pt_out_valid, pt_valid_history[1]));
      else if (pt_valid_history[1]) begin
        pt_checked_beats <= pt_checked_beats + 1;
        if (pt_out_data !== pt_data_history[1])
          bench_error("pt_out_data differs from pt_in_data two cycles earlier");
      end
      else if (pt_out_previous_known && pt_out_data !== pt_out_previous)
        bench_error("pt_out_data changed while pt_out_valid was low");
    end
    pt_out_previous_known <= pt_known_history[1];
  end

  bit pt_random = 1'b0;

  always @(posedge clk_core)
    if (pt_random) begin
      pt_in_valid <= random_below(100) < 60;
      for (int w = 0; w < 16; w++)
        pt_in_data[32 * w +: 32] <= random32();
    end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  // Forwarding monitor. Every beat comes out one clk_ring cycle after it
  // went in, and a frame that this node may not answer comes out unchanged.
  logic        ring_in_valid_q = 1'b0;
  logic [15:0] ring_in_data_q;
  logic        ring_in_known_q = 1'b0;
  logic        ring_header_q   = 1'b0;
  logic        ring_frame_ours = 1'b0;
  longint      ring_forwarded  = 0;

  always @(posedge clk_ring) begin
    logic is_header;
    is_header       = ring_in_valid && !ring_in_valid_q;
    ring_in_valid_q <= ring_in_valid;
    ring_in_data_q  <= ring_in_data;
    ring_in_known_q <= !$isunknown(ring_in_valid);
    ring_header_q   <= is_header;
    if (is_header)
      ring_frame_ours <= ring_in_data[15:12] == NODE_ID && !ring_in_data[10];

    if (ring_in_known_q) begin
      if (ring_out_valid !== ring_in_valid_q)
        bench_error("ring_out_valid is not ring_in_valid one cycle later");
      else if (!ring_in_valid_q) begin
        if (ring_out_data !== ring_in_data_q)
          bench_error("ring_out_data does not follow ring_in_data while not valid");
      end
      else begin
        ring_forwarded <= ring_forwarded + 1;
        if (ring_header_q) begin
          if (ring_in_data_q[15:12] != NODE_ID || ring_in_data_q[10]) begin
            if (ring_out_data !== ring_in_data_q)
              bench_error($sformatf("ring header %h for another node came out as %h",
                                    ring_in_data_q, ring_out_data));
          end
          else if ((ring_out_data | 16'h0400) !== (ring_in_data_q | 16'h0400))
            bench_error($sformatf("ring header %h came out as %h", ring_in_data_q, ring_out_data));
        end
        else if (!ring_frame_ours && ring_out_data !== ring_in_data_q)
          bench_error($sformatf("ring data %h for another node came out as %h",
                                ring_in_data_q, ring_out_data));
      end
    end
  end

  bit ring_busy = 1'b0;

  // One frame, header then data, with the beats seen on ring_out. Tasks
  // drive and read only at falling edges, because simulators differ in
  // when a process resumed at a rising edge runs against the design's own
  // updates at that edge.
  task automatic ring_frame(input logic [15:0] header, input logic [15:0] data,
                            output logic [15:0] header_out, output logic [15:0] data_out);
    while (ring_busy)
      @(negedge clk_ring);
    ring_busy = 1'b1;
    @(negedge clk_ring);
    ring_frame_now(header, data, header_out, data_out);
  endtask

  // The same, starting at the falling edge the caller stands at
  task automatic ring_frame_now(input logic [15:0] header, input logic [15:0] data,
                                output logic [15:0] header_out, output logic [15:0] data_out);
    ring_busy     = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(negedge clk_ring);
    header_out    = ring_out_valid ? ring_out_data : 16'hxxxx;
    ring_in_data  = data;
    @(negedge clk_ring);
    data_out      = ring_out_valid ? ring_out_data : 16'hxxxx;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'(random32());

    ring_busy = 1'b0;
  endtask

  function automatic logic [15:0] ring_header(logic [3:0] node, logic write, logic ack,
                                              logic [7:0] address);
    return {node, write, ack, 2'b00, address};
  endfunction

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] header;
    logic [15:0] header_out;
    logic [15:0] data_out;
    header = ring_header(NODE_ID, 1'b1, 1'b0, address);
    ring_frame(header, value, header_out, data_out);
    if (header_out !== (header | 16'h0400) || data_out !== value)
      bench_error($sformatf("ring write %h to %h: frame came back as %h %h",
                            value, address, header_out, data_out));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [15:0] header;
    logic [15:0] header_out;
    header = ring_header(NODE_ID, 1'b0, 1'b0, address);
    ring_frame(header, 16'(random32()), header_out, value);
    if (header_out !== (header | 16'h0400))
      bench_error($sformatf("ring read of %h: header came back as %h", address, header_out));
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [15:0] expected,
                             input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected)
      bench_error($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // A frame for another node, or one already answered, passes unchanged
  task automatic ring_foreign(input logic [7:0] address, input logic write, input bit answered);
    logic [3:0]  node;
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] header_out;
    logic [15:0] data_out;
    node = answered ? NODE_ID : 4'(NODE_ID + 1 + random_below(15));
    header = ring_header(node, write, answered, address);
    data   = 16'(random32());
    ring_frame(header, data, header_out, data_out);
    if (header_out !== header || data_out !== data)
      bench_error($sformatf("frame %h %h not for this node came back as %h %h",
                            header, data, header_out, data_out));
  endtask

  // Writes the four configuration registers and commits them
  task automatic ring_configure(input logic [15:0] values [4]);
    ring_write(REG_SEQ_CFG,   values[0]);
    ring_write(REG_WIN_START, values[1]);
    ring_write(REG_WIN_LEN,   values[2]);
    ring_write(REG_FACTOR,    values[3]);
    ring_commit();
  endtask

  // Commits the pending values and waits for CFG_STATUS[0]
  task automatic ring_commit();
    logic [15:0] status;
    longint      commit_cycle;
    ring_write(REG_COMMIT, 16'(random32()));
    commit_cycle = ring_cycle;
    do begin
      ring_read(REG_CFG_STATUS, status);
      if (status[0] === 1'b1)
        return;
    end while (ring_cycle - commit_cycle <= COMMIT_CYCLES);
    bench_error($sformatf("CFG_STATUS[0] still 0 %0d clk_ring cycles after a commit",
                          ring_cycle - commit_cycle));
  endtask

  task automatic configure_symbol(input int symbol);
    logic [15:0] values [4];
    for (int r = 0; r < 4; r++)
      values[r] = symbol_config[symbol][r];
    ring_configure(values);
  endtask

  // Polls RES_SEQ until it shows the given measurement, which also takes
  // the snapshot that registers 0x11 to 0x1D then return.
  task automatic ring_snapshot(input logic [15:0] sequence_number);
    logic [15:0] value;
    for (int poll = 0; poll < 100; poll++) begin
      ring_read(REG_RES_SEQ, value);
      if (value === sequence_number)
        return;
    end
    bench_error($sformatf("RES_SEQ reads %h, expected %h", value, sequence_number));
  endtask

  task automatic ring_check_status(input report_t expected, input string what);
    if (!expected.has_status)
      return;
    for (int w = 0; w < STATUS_WORDS; w++)
      ring_expect(REG_RES_TOA + 8'(w), expected.status[w], what);
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (8) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (3) @(posedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (RING_FIRST_ANSWER_EDGE) @(posedge clk_ring);
  endtask

  // Holds the core reset for the given number of clk_core cycles. The port
  // changes on a falling edge, so the design and its shadow sample alike.
  task automatic pulse_core_reset(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // ==========================================================================
  // Design-review coverage
  // ==========================================================================

  // DR-01  handshake monitor (known, low m_axis_tvalid through every reset),
  //        spurious-report check in every run, runs from random starts
  // DR-02  test=passthrough (core resets under traffic), test=ring_reset
  //        (frames for other nodes during the reset), ring forwarding monitor
  // DR-03  handshake monitor, test=core_reset (stalled report, first access)
  // DR-04  test=workload, FIGURE measurement_cycles
  // DR-05  layout only, not covered by the bench
  // DR-06  layout only, not covered by the bench
  // DR-07  test=backpressure, a_report_held
  // DR-08  test=ring (frames for other node IDs)
  // DR-09  test=workload and test=backpressure (back-to-back symbols, bit-exact)
  // DR-10  every run, the SRAM models start unknown and read X when idle
  // DR-11  test=ring (configuration during a measurement, RES_SEQ snapshot)
  // DR-12  test=scale
  // DR-13  test=truth, and the true-delay check in every run

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Loads several cases one after another, so that their symbols are
  // numbered consecutively from first.
  task automatic load_cases(input string names [$], output int first, output int count);
    int case_first;
    int case_count;
    first = symbols_used;
    count = 0;
    foreach (names[i]) begin
      load_case(names[i], case_first, case_count);
      count += case_count;
    end
  endtask

  // Common flow: configure, offer the symbols back to back, compare every
  // report and, where the case has them, the status registers. A symbol
  // whose set differs from the one before gets it written and committed
  // once the earlier symbol's start is taken, which is long before its own
  // start can be accepted.
  task automatic run_symbols(input int first, input int count, input bit with_status);
    longint starts_before;
    longint reports_before;
    starts_before  = accepted_starts;
    reports_before = reports_seen;
    configure_symbol(first);
    for (int s = 0; s < count; s++) begin
      expect_symbol(first + s);
      play_symbol(first + s);
    end
    fork
      for (int s = 1; s < count; s++)
        if (!same_config(first + s, first + s - 1)) begin
          wait_starts(starts_before + s);
          configure_symbol(first + s);
        end
      for (int s = 0; s < count; s++) begin
        wait_reports(reports_before + s + 1);
        if (with_status) begin
          ring_snapshot(16'(reports_before + s + 1));
          ring_check_status(symbol_report[first + s], $sformatf("report %0d", s + 1));
        end
      end
    join
  endtask

  function automatic bit same_config(int symbol, int other);
    for (int r = 0; r < 4; r++)
      if (symbol_config[symbol][r] !== symbol_config[other][r])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit default_config(int symbol);
    for (int r = 0; r < 4; r++)
      if (symbol_config[symbol][r] !== DEFAULT_CONFIG[r])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_workload();
    int first;
    int count;
    load_cases('{"workload"}, first, count);
    measure_intervals = 1'b1;
    run_symbols(first, count, 1'b0);
    if (reports_seen < 2)
      bench_error("workload gave fewer than two reports");
    $display("FIGURE measurement_cycles %0d", longest_interval);
  endtask

  task automatic test_ring();
    int          first;
    int          count;
    logic [15:0] values [4];

    // identity and defaults
    ring_expect(REG_ID, ID_VALUE, "ID");
    for (int r = 0; r < 4; r++)
      ring_expect(REG_SEQ_CFG + 8'(r), DEFAULT_CONFIG[r], "default");
    ring_expect(REG_RES_SEQ, 16'h0000, "RES_SEQ before any report");

    // frames for other nodes and answered frames change nothing
    for (int i = 0; i < 6; i++) begin
      ring_foreign(REG_SEQ_CFG + 8'(random_below(4)), 1'b1, 1'b0);
      ring_foreign(REG_SEQ_CFG + 8'(random_below(4)), 1'b1, 1'b1);
      ring_foreign(REG_ID, 1'b0, 1'b0);
    end
    ring_foreign(REG_COMMIT, 1'b1, 1'b0);
    for (int r = 0; r < 4; r++)
      ring_expect(REG_SEQ_CFG + 8'(r), DEFAULT_CONFIG[r], "after frames for other nodes");

    // read-back with bits outside the fields as 0
    for (int r = 0; r < 4; r++)
      ring_write(REG_SEQ_CFG + 8'(r), 16'hffff);
    for (int r = 0; r < 4; r++)
      ring_expect(REG_SEQ_CFG + 8'(r), CONFIG_MASK[r], "read-back of all ones");
    values = '{16'h0b3d, 16'd17, 16'd2, 16'd200};
    for (int r = 0; r < 4; r++)
      ring_write(REG_SEQ_CFG + 8'(r), values[r]);
    for (int r = 0; r < 4; r++)
      ring_expect(REG_SEQ_CFG + 8'(r), values[r], "read-back");

    // read-only, write-only and unknown addresses
    ring_write(REG_ID, 16'hffff);
    ring_expect(REG_ID, ID_VALUE, "ID after a write");
    ring_expect(REG_COMMIT, 16'h0000, "COMMIT");
    ring_write(8'h3f, 16'hffff);
    ring_expect(8'h3f, 16'h0000, "unknown address");
    ring_expect(8'hff, 16'h0000, "unknown address");

    // Symbol 1 starts under its own set. The set of symbol 2 is written and
    // committed while symbol 1 is measured and must apply to symbol 2 only.
    load_cases('{"cfgchange_a", "cfgchange_b"}, first, count);
    if (count != 2)
      return;

    // Two commits in a row, with the first set still crossing when the
    // second is taken. The second set is the one the core must hold.
    for (int r = 1; r < 4; r++)
      ring_write(REG_SEQ_CFG + 8'(r), symbol_config[first][r]);
    ring_write(REG_SEQ_CFG, symbol_config[first + 1][0]);
    ring_write(REG_COMMIT, 16'(random32()));
    ring_write(REG_SEQ_CFG, symbol_config[first][0]);
    ring_commit();
    expect_symbol(first);
    expect_symbol(first + 1);
    play_symbol(first);
    play_symbol(first + 1);
    wait_starts(1);
    repeat (200) @(posedge clk_core);
    configure_symbol(first + 1);

    // A status set landing between the RES_SEQ read and the other reads
    // must not reach them.
    wait_reports(1);
    ring_snapshot(16'd1);
    wait_reports(2);
    repeat (STATUS_LANDING) @(posedge clk_ring);
    ring_check_status(symbol_report[first], "snapshot of report 1 after report 2 landed");
    ring_snapshot(16'd2);
    ring_check_status(symbol_report[first + 1], "report 2");
  endtask

  task automatic test_core_reset();
    int          first;
    int          count;
    int          other;
    real         ring_limit;
    longint      release_cycle;
    longint      reports_before;
    logic [15:0] status;

    load_cases('{"workload"}, first, count);
    if (count < 2)
      return;
    if (default_config(first))
      bench_error("core reset case uses the default configuration, so a lost set would not show");
    configure_symbol(first);
    pt_random = 1'b1;

    // report 1 stalled while symbol 2 streams in
    tready_percent = 0;
    expect_symbol(first);
    play_symbol(first);
    play_symbol(first + 1);
    while (m_axis_tvalid !== 1'b1)
      @(negedge clk_core);
    if (m_axis_tdata !== symbol_report[first].word)
      bench_error($sformatf("stalled report %h, expected %h", m_axis_tdata, symbol_report[first].word));
    while (accepted_beats < symbol_length[first] + 1000)
      @(negedge clk_core);

    // Core reset alone, held until the ring traffic through it is done. The
    // stalled report and the aborted symbol must never show. Symbol 2 is
    // offered again from its first beat while the reset is still held, and
    // continuously, so the first transfer lands in the first cycle that
    // s_axis_tready is high.
    @(negedge clk_core);
    rst_core_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk_core);
        expect_queue.delete();
        play_flush = 1'b1;
        @(posedge clk_core);
        expect_symbol(first + 1);
        play_symbol(first + 1);
      end
      begin
        ring_foreign(REG_SEQ_CFG, 1'b1, 1'b0);
        ring_expect(REG_ID, ID_VALUE, "during core reset");
        ring_expect(REG_SEQ_CFG, symbol_config[first][0], "during core reset");
        ring_snapshot(16'd1);
        ring_check_status(symbol_report[first], "last status set during core reset");

        // a commit cannot reach a core in reset
        ring_write(REG_COMMIT, 16'(random32()));
        repeat (COMMIT_CYCLES) @(posedge clk_ring);
        ring_expect(REG_CFG_STATUS, 16'h0000, "CFG_STATUS after a commit during core reset");
      end
    join
    @(negedge clk_core);
    rst_core_n = 1'b1;
    fork
      begin
        repeat (COMMIT_CYCLES) @(posedge clk_ring);
        ring_expect(REG_CFG_STATUS, 16'h0001, "CFG_STATUS after the core reset");
      end
    join_none
    tready_percent = 100;

    wait_starts(3);
    ring_limit = 16.0 * ring_period_ns / core_period_ns;
    $display("first transfer at E%0d of the core reset", first_release_accept);
    if (first_release_accept - 3 > ring_limit)
      bench_error($sformatf("first transfer at E%0d, later than 16 clk_ring periods after E3",
                            first_release_accept));
    if (first_release_beat !== beats[symbol_first[first + 1]])
      bench_error($sformatf("first beat taken after the core reset is %h, not the first one offered",
                            first_release_beat));

    // sequence number restarts, configuration kept
    wait_reports(1);
    repeat (STATUS_LANDING) @(posedge clk_ring);
    ring_snapshot(16'd1);
    ring_check_status(symbol_report[first + 1], "first report after core reset");
    ring_expect(REG_SEQ_CFG, symbol_config[first][0], "after core reset");
    pt_random = 1'b0;

    // A new set committed during a second core reset, while the crossing
    // holds a copy of the old one. The old copy reaches the core first, and
    // the first start element after CFG_STATUS[0] reads 1 must use the new.
    load_cases('{"cfgchange_a"}, other, count);
    if (count != 1)
      return;
    if (same_config(other, first))
      bench_error("second core reset case uses the configuration it replaces");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    for (int r = 0; r < 4; r++)
      ring_write(REG_SEQ_CFG + 8'(r), symbol_config[other][r]);
    ring_write(REG_COMMIT, 16'(random32()));
    repeat (COMMIT_CYCLES) @(posedge clk_ring);
    ring_expect(REG_CFG_STATUS, 16'h0000, "CFG_STATUS after a new set is committed during core reset");
    @(negedge clk_core);
    rst_core_n = 1'b1;
    release_cycle = ring_cycle;
    do
      ring_read(REG_CFG_STATUS, status);
    while (status[0] !== 1'b1 && ring_cycle - release_cycle <= COMMIT_CYCLES);
    if (status[0] !== 1'b1)
      bench_error("CFG_STATUS[0] still 0 after the second core reset");
    reports_before = reports_seen;
    expect_symbol(other);
    play_symbol(other);
    wait_reports(reports_before + 1);
    repeat (STATUS_LANDING) @(posedge clk_ring);
    ring_snapshot(16'd1);
    ring_check_status(symbol_report[other], "first report under a set committed during core reset");
  endtask

  task automatic test_ring_reset();
    int          first;
    int          count;
    logic [15:0] status;
    logic [15:0] header;
    logic [15:0] header_out;
    logic [15:0] data_out;

    load_cases('{"workload"}, first, count);
    if (count < 2)
      return;
    configure_symbol(first);
    expect_symbol(first);
    play_symbol(first);
    wait_stream_drained();

    // A frame whose header is sampled at F1 is still answered in full.
    header = ring_header(NODE_ID, 1'b0, 1'b0, REG_ID);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_frame(header, 16'h1234, header_out, data_out);
    if (header_out !== (header | 16'h0400) || data_out !== ID_VALUE)
      bench_error($sformatf("frame sampled at F1 came back as %h %h", header_out, data_out));

    // inside the reset every frame passes unchanged
    for (int i = 0; i < 3; i++) begin
      ring_foreign(REG_SEQ_CFG, 1'b1, 1'b0);
      ring_foreign(REG_ID, 1'b0, 1'b0);
    end
    ring_frame(header, 16'h1234, header_out, data_out);
    if (header_out !== header || data_out !== 16'h1234)
      bench_error($sformatf("frame for this node during ring reset came back as %h %h",
                            header_out, data_out));
    @(negedge clk_ring);
    rst_ring_n = 1'b1;

    // Frame for this node in the first cycle that may be answered. At the
    // falling edge after E(n-1) the header goes on the wire for E(n).
    @(negedge clk_ring);
    while (ring_release_edge < 0 || ring_cycle < ring_release_edge + RING_FIRST_ANSWER_EDGE)
      @(negedge clk_ring);
    ring_frame_now(header, 16'h1234, header_out, data_out);
    if (header_out !== (header | 16'h0400) || data_out !== ID_VALUE)
      bench_error($sformatf("first frame after ring reset came back as %h %h", header_out, data_out));

    // registers and status back to their reset values
    for (int r = 0; r < 4; r++)
      ring_expect(REG_SEQ_CFG + 8'(r), DEFAULT_CONFIG[r], "after ring reset");
    ring_expect(REG_RES_SEQ, 16'h0000, "RES_SEQ after ring reset");
    for (int w = 0; w < STATUS_WORDS; w++)
      ring_expect(REG_RES_TOA + 8'(w), 16'h0000, "status after ring reset");
    while (ring_cycle < ring_release_edge + 3 + 16 + 1)
      @(negedge clk_ring);
    ring_expect(REG_CFG_STATUS, 16'h0001, "CFG_STATUS 16 cycles after the ring reset");

    // the measurement in progress ends as it was configured
    wait_reports(1);
    ring_snapshot(16'd1);
    ring_check_status(symbol_report[first], "report after ring reset");

    // and the core takes a newly committed set
    run_symbols(first + 1, 1, 1'b1);
  endtask

  task automatic test_backpressure();
    int     first;
    int     count;
    longint interval;

    load_cases('{"workload"}, first, count);
    if (count < 3)
      return;
    configure_symbol(first);
    tready_percent = 40;
    for (int s = 0; s < count; s++) begin
      expect_symbol(first + s);
      play_symbol(first + s);
    end
    wait_reports(1);

    // hold m_axis_tready low for three measurement intervals
    interval = last_report_cycle - first_accept_cycle;
    tready_percent = 0;
    repeat (3 * interval) @(posedge clk_core);
    @(negedge clk_core);
    if (m_axis_tvalid !== 1'b1)
      bench_error("no report waiting at the end of the stall");
    $display("%0d of %0d symbols started during a stall of %0d cycles",
             accepted_starts, count, 3 * interval);
    tready_percent = 40;
    wait_reports(count);
  endtask

  // The model's malformed case, with three more cases cut from its good
  // symbols ahead of its last symbol: tlast early, and a start element that
  // carries antenna mark 1 or tlast. Each gives one input-error report.
  task automatic test_malformed();
    int          first;
    int          count;
    int          good;
    int          earlier;
    logic [39:0] beat;

    load_cases('{"malformed"}, first, count);
    if (count < 2)
      return;
    good = symbol_first[first + count - 1];
    configure_symbol(first);
    for (int s = 0; s < count - 1; s++) begin
      expect_symbol(first + s);
      play_symbol(first + s);
    end

    // tlast on element 2000
    expect_error();
    for (int i = 0; i <= 2000; i++) begin
      beat = beats[good + i];
      if (i == 2000)
        beat[35] = 1'b1;
      play_beat(beat);
    end
    for (int i = 2001; i < 2011; i++)
      play_beat(beats[good + i]);

    // start element with antenna mark 1, then elements without a start
    expect_error();
    beat = beats[good];
    beat[33:32] = 2'd1;
    play_beat(beat);
    for (int i = 1; i < 20; i++)
      play_beat(beats[good + i]);

    // start element with tlast
    expect_error();
    beat = beats[good];
    beat[35] = 1'b1;
    play_beat(beat);

    expect_symbol(first + count - 1);
    play_symbol(first + count - 1);
    wait_reports(count + 3);

    // An abort at each point of the input pipeline, just after antenna 0
    // is complete, each followed by the last good symbol with its status.
    // The aborted symbol has an earlier path than the good one, so any of
    // its elements that survives the flush moves the good symbol's result.
    earlier = -1;
    for (int s = 0; s < count - 1; s++)
      if (symbol_report[first + s].has_truth && symbol_report[first + s].truth != 0
          && symbol_length[first + s] == 4 * ELEMENTS
          && symbol_report[first + s].truth < symbol_report[first + count - 1].truth
          && (earlier < 0 || symbol_report[first + s].truth < symbol_report[earlier].truth))
        earlier = first + s;
    if (earlier < 0) begin
      bench_error("malformed case has no good symbol with a path before its last one");
      return;
    end
    for (int point = 0; point < FLUSH_POINTS; point++) begin
      expect_error();
      for (int i = 0; i < ELEMENTS + point; i++)
        play_beat(beats[symbol_first[earlier] + i]);
      beat = beats[symbol_first[earlier] + ELEMENTS + point];
      beat[33:32] = 2'd3;
      play_beat(beat);
      expect_symbol(first + count - 1);
      play_symbol(first + count - 1);
      wait_reports(reports_seen + 2);
      ring_snapshot(16'(reports_seen));
      ring_check_status(symbol_report[first + count - 1],
                        $sformatf("good symbol after an abort at element %0d of antenna 1", point));
    end
  endtask

  task automatic test_passthrough();
    pt_random = 1'b1;
    repeat (600) @(posedge clk_core);
    pulse_core_reset(12);
    repeat (600) @(posedge clk_core);
    pulse_core_reset(5);
    repeat (600) @(posedge clk_core);
    pt_random = 1'b0;
    @(negedge clk_core);
    pt_in_valid = 1'b0;
    repeat (20) @(posedge clk_core);
    if (pt_checked_beats < 500)
      bench_error($sformatf("only %0d pass-through beats checked", pt_checked_beats));
    $display("%0d pass-through beats checked", pt_checked_beats);
  endtask

  // Cases run back to back, with the given share of input cycles idle
  task automatic test_cases(input string names [$], input int gap_percent);
    int first;
    int count;
    play_gap_percent = gap_percent;
    load_cases(names, first, count);
    run_symbols(first, count, 1'b1);
  endtask

  // ==========================================================================
  // Unmapped access
  // ==========================================================================

  // Reads CFG_STATUS, and after a flagged read once more to see the flag
  // cleared by it. The committed set must have been delivered.
  task automatic expect_unmapped_flag(input bit flagged, input string what);
    if (flagged) begin
      ring_expect(REG_CFG_STATUS, STATUS_UNMAPPED, what);
      ring_expect(REG_CFG_STATUS, STATUS_DELIVERED, {what, ", read again"});
    end
    else
      ring_expect(REG_CFG_STATUS, STATUS_DELIVERED, what);
  endtask

  // every register but CFG_STATUS, whose read clears the flag
  task automatic expect_registers(input logic [15:0] config_values [4],
                                  input logic [15:0] sequence_number,
                                  input logic [15:0] status [STATUS_WORDS],
                                  input string what);
    ring_expect(REG_ID, ID_VALUE, what);
    for (int r = 0; r < 4; r++)
      ring_expect(REG_SEQ_CFG + 8'(r), config_values[r], what);
    ring_expect(REG_COMMIT, 16'h0000, what);
    ring_expect(REG_RES_SEQ, sequence_number, what);
    for (int w = 0; w < STATUS_WORDS; w++)
      ring_expect(REG_RES_TOA + 8'(w), status[w], what);
  endtask

  task automatic unmapped_read(input logic [7:0] address);
    ring_expect(address, 16'h0000, $sformatf("unmapped read of %h", address));
  endtask

  // Writes a value with both end bits set, so that a write taken by any
  // register would show in its read-back.
  task automatic unmapped_write(input logic [7:0] address);
    ring_write(address, 16'(random32()) | 16'h8001);
  endtask

  // Reads CFG_STATUS from the falling edge the caller stands at, as the
  // first frames after a ring reset must. CFG_STATUS[0] may still be on its
  // way back to 1 then, so it is left out of the compare.
  task automatic expect_status_now(input logic [15:0] expected, input string what);
    logic [15:0] header;
    logic [15:0] header_out;
    logic [15:0] data_out;
    header = ring_header(NODE_ID, 1'b0, 1'b0, REG_CFG_STATUS);
    ring_frame_now(header, 16'(random32()), header_out, data_out);
    if (header_out !== (header | 16'h0400) || (data_out & 16'hfffe) !== expected)
      bench_error($sformatf("%s: CFG_STATUS read after a ring reset came back as %h %h",
                            what, header_out, data_out));
  endtask

  // Enters a ring reset with an unmapped read whose header is sampled at
  // F1, which is still answered in full, and sends unmapped frames for this
  // node that must pass unanswered. Returns at the falling edge from which
  // a header is sampled at E3, the first edge that answers.
  task automatic ring_reset_unmapped(input logic [7:0] address);
    logic [15:0] header;
    logic [15:0] header_out;
    logic [15:0] data_out;

    header = ring_header(NODE_ID, 1'b0, 1'b0, address);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_frame(header, 16'h1234, header_out, data_out);
    if (header_out !== (header | 16'h0400) || data_out !== 16'h0000)
      bench_error($sformatf("unmapped read sampled at F1 came back as %h %h",
                            header_out, data_out));

    for (int i = 0; i < 2; i++) begin
      header = ring_header(NODE_ID, 1'(i), 1'b0, address);
      ring_frame(header, 16'h1234, header_out, data_out);
      if (header_out !== header || data_out !== 16'h1234)
        bench_error($sformatf("frame %h during ring reset came back as %h %h",
                              header, header_out, data_out));
    end
    @(negedge clk_ring);
    rst_ring_n = 1'b1;

    @(negedge clk_ring);
    while (ring_release_edge < 0 || ring_cycle < ring_release_edge + RING_FIRST_ANSWER_EDGE)
      @(negedge clk_ring);
  endtask

  // CFG_STATUS[0] is set again within 16 clk_ring cycles after E3
  task automatic wait_ring_reset_delivery();
    while (ring_cycle < ring_release_edge + 3 + 16 + 1)
      @(negedge clk_ring);
  endtask

  // Runs the whole ring test first, so that this run can replace it in the
  // list of runs, and then checks CFG_STATUS[1] around unmapped frames.
  task automatic test_unmapped();
    logic [15:0] config_values [4];
    logic [15:0] status        [STATUS_WORDS];
    logic [15:0] sequence_number;
    logic [15:0] header;
    logic [15:0] header_out;
    logic [15:0] data_out;
    int          last;

    test_ring();
    if (symbols_used == 0)
      return;

    // The ring test ends with its last symbol's set committed and that
    // symbol's status set in the holding registers.
    last = symbols_used - 1;
    for (int r = 0; r < 4; r++)
      config_values[r] = symbol_config[last][r];
    sequence_number = 16'(reports_seen);
    for (int w = 0; w < STATUS_WORDS; w++)
      status[w] = symbol_report[last].status[w];
    expect_unmapped_flag(1'b0, "CFG_STATUS after the ring test");
    expect_registers(config_values, sequence_number, status, "after the ring test");

    // one read, one write
    unmapped_read(8'h07);
    expect_unmapped_flag(1'b1, "CFG_STATUS after an unmapped read of 07");
    unmapped_write(8'h0f);
    expect_unmapped_flag(1'b1, "CFG_STATUS after an unmapped write to 0f");
    expect_registers(config_values, sequence_number, status, "after an unmapped write");

    // Each edge address is read and written. COMMIT's aliases would clear
    // CFG_STATUS[0], which the exact compare would show.
    for (int i = 0; i < UNMAPPED_COUNT; i++) begin
      unmapped_read(UNMAPPED_ADDRESSES[i]);
      expect_unmapped_flag(1'b1, $sformatf("CFG_STATUS after an unmapped read of %h",
                                           UNMAPPED_ADDRESSES[i]));
      unmapped_write(UNMAPPED_ADDRESSES[i]);
      expect_unmapped_flag(1'b1, $sformatf("CFG_STATUS after an unmapped write to %h",
                                           UNMAPPED_ADDRESSES[i]));
    end
    expect_registers(config_values, sequence_number, status, "after the edge addresses");

    // mapped neighbours leave the flag clear
    ring_expect(REG_ID, ID_VALUE, "ID");
    expect_unmapped_flag(1'b0, "CFG_STATUS after a read of 00");
    ring_expect(REG_COMMIT, 16'h0000, "COMMIT");
    expect_unmapped_flag(1'b0, "CFG_STATUS after a read of 05");
    ring_expect(REG_RES_SEQ, sequence_number, "RES_SEQ");
    expect_unmapped_flag(1'b0, "CFG_STATUS after a read of 10");
    ring_expect(REG_RES_TOA, status[0], "RES_TOA");
    expect_unmapped_flag(1'b0, "CFG_STATUS after a read of 11");
    ring_expect(REG_RES_LAST, status[STATUS_WORDS - 1], "RES_PHASE3");
    expect_unmapped_flag(1'b0, "CFG_STATUS after a read of 1d");
    ring_write(REG_ID, 16'hffff);
    ring_write(REG_CFG_STATUS, 16'hffff);
    ring_write(REG_RES_SEQ, 16'hffff);
    ring_write(REG_RES_TOA, 16'hffff);
    ring_write(REG_RES_LAST, 16'hffff);
    expect_unmapped_flag(1'b0, "CFG_STATUS after writes to 00, 06, 10, 11 and 1d");
    expect_registers(config_values, sequence_number, status, "after writes to read-only registers");

    // Only a read of CFG_STATUS clears the flag, and a write to it does not
    unmapped_read(8'h1e);
    ring_expect(REG_ID, ID_VALUE, "ID with the flag set");
    ring_expect(REG_RES_SEQ, sequence_number, "RES_SEQ with the flag set");
    ring_expect(REG_RES_LAST, status[STATUS_WORDS - 1], "RES_PHASE3 with the flag set");
    ring_write(REG_CFG_STATUS, 16'h0000);
    ring_write(REG_SEQ_CFG, config_values[0]);
    expect_unmapped_flag(1'b1, "CFG_STATUS after mapped frames that follow an unmapped read");

    // Frames for other nodes and frames already answered pass unchanged
    for (int i = 0; i < 4; i++) begin
      ring_foreign(UNMAPPED_ADDRESSES[random_below(UNMAPPED_COUNT)], 1'(i), 1'b0);
      ring_foreign(UNMAPPED_ADDRESSES[random_below(UNMAPPED_COUNT)], 1'(i), 1'b1);
    end
    expect_unmapped_flag(1'b0, "CFG_STATUS after unmapped frames not for this node");

    // Unmapped frames in normal traffic, at the closest frame spacing. The
    // frames on both sides of each one are compared exactly.
    config_values = '{16'h0a1c, 16'h0123, 16'h0006, 16'h0033};
    ring_write(REG_SEQ_CFG, config_values[0]);
    unmapped_write(8'h07);
    ring_expect(REG_SEQ_CFG, config_values[0], "SEQ_CFG after an unmapped write");
    ring_expect(REG_ID, ID_VALUE, "ID before an unmapped read");
    unmapped_read(8'hff);
    ring_write(REG_WIN_START, config_values[1]);
    ring_expect(REG_WIN_START, config_values[1], "WIN_START between unmapped frames");
    unmapped_write(8'h1e);
    ring_write(REG_WIN_LEN, config_values[2]);
    ring_expect(REG_CFG_STATUS, STATUS_UNMAPPED, "CFG_STATUS in traffic");
    unmapped_read(8'h86);
    ring_expect(REG_RES_TOA, status[0], "RES_TOA after an unmapped read");
    ring_write(REG_FACTOR, config_values[3]);
    ring_expect(REG_CFG_STATUS, STATUS_UNMAPPED, "CFG_STATUS in traffic, read again after an unmapped read");
    ring_expect(REG_CFG_STATUS, STATUS_DELIVERED, "CFG_STATUS in traffic after it was read");
    ring_write(REG_COMMIT, 16'(random32()));
    unmapped_read(8'h20);
    repeat (COMMIT_CYCLES) @(posedge clk_ring);
    expect_unmapped_flag(1'b1, "CFG_STATUS after a commit and an unmapped read");
    expect_registers(config_values, sequence_number, status, "after traffic with unmapped frames");

    // Core reset alone keeps the flag, set before it and set during it
    unmapped_write(8'h1f);
    pulse_core_reset(20);
    repeat (COMMIT_CYCLES) @(posedge clk_ring);
    expect_unmapped_flag(1'b1, "CFG_STATUS after a core reset");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    unmapped_read(8'h08);
    expect_unmapped_flag(1'b1, "CFG_STATUS after an unmapped read during a core reset");
    unmapped_write(8'h80);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (COMMIT_CYCLES) @(posedge clk_ring);
    expect_unmapped_flag(1'b1, "CFG_STATUS after an unmapped write during a core reset");
    expect_registers(config_values, sequence_number, status, "after core resets");

    // Ring reset with the flag set before it and at F2. The first frame
    // answered after it reads CFG_STATUS, which must show the flag clear.
    for (int r = 0; r < 4; r++)
      config_values[r] = DEFAULT_CONFIG[r];
    for (int w = 0; w < STATUS_WORDS; w++)
      status[w] = 16'h0000;
    unmapped_write(8'hff);
    ring_reset_unmapped(8'h7f);
    expect_status_now(16'h0000, "first frame answered");
    wait_ring_reset_delivery();
    expect_unmapped_flag(1'b0, "CFG_STATUS after a ring reset");
    expect_registers(config_values, 16'h0000, status, "after a ring reset");

    // An unmapped frame as the first frame answered after a ring reset
    ring_reset_unmapped(8'h1e);
    header = ring_header(NODE_ID, 1'b1, 1'b0, 8'h1e);
    ring_frame_now(header, 16'hffff, header_out, data_out);
    if (header_out !== (header | 16'h0400) || data_out !== 16'hffff)
      bench_error($sformatf("unmapped write as the first frame after a ring reset came back as %h %h",
                            header_out, data_out));
    @(negedge clk_ring);
    expect_status_now(16'h0002, "after an unmapped write as the first frame answered");
    wait_ring_reset_delivery();
    expect_unmapped_flag(1'b0, "CFG_STATUS after the first frames of a ring reset");
    expect_registers(config_values, 16'h0000, status, "after a second ring reset");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    $display("test=%s seed=%0d clk_core period %f ns", test_name, seed, core_period_ns);

    case (test_name)
      "backpressure": watchdog_cycles = 400000;
      "malformed":    watchdog_cycles = 900000;
      "passthrough":  watchdog_cycles = 20000;
      default:        watchdog_cycles = 300000;
    endcase

    reset_both();

    case (test_name)
      "workload":     test_workload();
      "ring":         test_ring();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "backpressure": test_backpressure();
      "malformed":    test_malformed();
      "nodetect":     test_cases('{"nodetect"}, 0);
      "edges":        test_cases('{"edges"}, 20);
      "passthrough":  test_passthrough();
      "truth":        test_cases('{"truth"}, 20);
      "scale":        test_cases('{"weak", "fullscale", "window"}, 0);
      "cfgchange":    test_cases('{"cfgchange_b", "cfgchange_a", "echo", "fullscale"}, 0);
      "unmapped":     test_unmapped();
      default:        bench_error({"unknown test ", test_name});
    endcase

    // quiet end, in which a late spurious report still shows
    repeat (200) @(posedge clk_core);
    $display("%0d reports, %0d ring beats forwarded, %0d clk_core cycles",
             reports_seen, ring_forwarded, core_cycle);
    finish_bench();
  end

endmodule
