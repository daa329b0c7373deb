// ============================================================================
// handshake_tb.sv  Word crossing under random resets of each side
// ============================================================================

module handshake_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int     WIDTH     = 64;
  localparam realtime CORE_HALF = 354.6;
  localparam realtime RING_HALF = 5000.0;
  localparam realtime RUN_TIME  = 400_000_000.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_core_hs;
  logic rst_core;
  logic rst_ring_hs;
  logic rst_ring;

  initial begin
    #($urandom_range(0, 9999));
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  always #(CORE_HALF) clk_core = ~clk_core;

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
  // Crossings in both directions
  // ==========================================================================

  logic             cfg_offer = 1'b0;
  logic [WIDTH-1:0] cfg_src_data = '0;
  logic             cfg_loaded;
  logic             cfg_taken;
  logic [WIDTH-1:0] cfg_dst_data;
  logic             cfg_arrived;

  logic             res_offer = 1'b0;
  logic [WIDTH-1:0] res_src_data = '0;
  logic             res_loaded;
  logic             res_taken;
  logic [WIDTH-1:0] res_dst_data;
  logic             res_arrived;

  handshake #(.WIDTH(WIDTH), .SETTLE(4)) u_cfg_xfer (
    .src_clk  (clk_ring),
    .src_rst  (rst_ring),
    .offer    (cfg_offer),
    .src_data (cfg_src_data),
    .loaded   (cfg_loaded),
    .taken    (cfg_taken),
    .dst_clk  (clk_core),
    .dst_rst  (rst_core),
    .dst_data (cfg_dst_data),
    .arrived  (cfg_arrived)
  );

  handshake #(.WIDTH(WIDTH), .SETTLE(48)) u_res_xfer (
    .src_clk  (clk_core),
    .src_rst  (rst_core),
    .offer    (res_offer),
    .src_data (res_src_data),
    .loaded   (res_loaded),
    .taken    (res_taken),
    .dst_clk  (clk_ring),
    .dst_rst  (rst_ring),
    .dst_data (res_dst_data),
    .arrived  (res_arrived)
  );

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH/2-1:0] half;
    half = (WIDTH/2)'({$urandom, $urandom});
    return {half, ~half};
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Source words change every source cycle. Offer is dropped for one
  // 2 us slice in five, so that the watchdog sees long offered stretches.
  always @(negedge clk_ring)
    cfg_src_data <= random_word();

  always @(negedge clk_core)
    res_src_data <= random_word();

  initial
    forever begin
      #(2_000_000.0);
      cfg_offer = ($urandom_range(0, 4) != 0);
      res_offer = ($urandom_range(0, 4) != 0);
    end

  // Each port reset is pulsed alone at random times, low for 5 to 40 of
  // its own cycles, and both are released 5 us before the end. At power-up
  // both ports stay low until the slower clock has run eight edges, because
  // a side that has not been reset yet can offer an undefined word.
  bit stop_resets = 1'b0;

  initial begin
    repeat (8) @(posedge clk_ring);
    #($urandom_range(0, 9999));
    rst_ring_n = 1'b1;
    while (!stop_resets) begin
      #($urandom_range(20_000, 3_000_000));
      if (stop_resets) break;
      @(negedge clk_ring);
      rst_ring_n = 1'b0;
      repeat ($urandom_range(5, 40)) @(posedge clk_ring);
      #($urandom_range(0, 9999));
      rst_ring_n = 1'b1;
    end
  end

  initial begin
    repeat (8) @(posedge clk_ring);
    #($urandom_range(0, 9999));
    rst_core_n = 1'b1;
    while (!stop_resets) begin
      #($urandom_range(1_000, 3_000_000));
      if (stop_resets) break;
      #($urandom_range(0, 708));
      rst_core_n = 1'b0;
      repeat ($urandom_range(5, 40)) @(posedge clk_core);
      #($urandom_range(0, 708));
      rst_core_n = 1'b1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Every arrival must be the word loaded last, whole, and each direction
  // must keep delivering while both of its sides are out of reset.
  int     errors = 0;
  int     cfg_arrivals = 0;
  int     res_arrivals = 0;
  int     cfg_late_arrivals = 0;
  int     res_late_arrivals = 0;
  int     src_resets_in_flight [2] = '{0, 0};
  int     dst_resets_acked [2] = '{0, 0};
  logic [WIDTH-1:0] cfg_last_loaded;
  logic [WIDTH-1:0] res_last_loaded;
  realtime cfg_last_seen = 0;
  realtime res_last_seen = 0;
  localparam realtime HANG_LIMIT = 1_000_000.0;

  realtime cfg_load_time = 0;
  realtime res_load_time = 0;

  always @(posedge clk_ring)
    if (cfg_loaded) begin
      cfg_last_loaded = cfg_src_data;
      cfg_load_time   = $realtime;
    end

  always @(posedge clk_core)
    if (res_loaded) begin
      res_last_loaded = res_src_data;
      res_load_time   = $realtime;
    end

  // The captured word must already have been stable when the destination
  // synchronizer first sampled req high, two destination edges before the
  // capture. A later load would be a torn word in silicon even though the
  // RTL copies it whole.
  task automatic check_word(string name, logic [WIDTH-1:0] word, logic [WIDTH-1:0] expected,
                            realtime load_time, realtime dst_period);
    if (word[WIDTH-1:WIDTH/2] !== ~word[WIDTH/2-1:0]) begin
      errors++;
      $display("%t: %s torn word %h", $time, name, word);
    end else if (word !== expected) begin
      errors++;
      $display("%t: %s arrived %h, last loaded %h", $time, name, word, expected);
    end else if (load_time >= $realtime - 1 - 2 * dst_period) begin
      errors++;
      $display("%t: %s word loaded at %0t, inside the synchronizer window", $time, name, load_time);
    end
  endtask

  // The destinations are defined from F3 of their power-up reset, the
  // fourth edge, so earlier arrivals are not counted.
  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge clk_core) begin
    core_edges++;
    #1;
    if (cfg_arrived && core_edges > 3) begin
      cfg_arrivals++;
      cfg_last_seen = $realtime;
      check_word("cfg", cfg_dst_data, cfg_last_loaded, cfg_load_time, 2 * CORE_HALF);
    end
  end

  always @(posedge clk_ring) begin
    ring_edges++;
    #1;
    if (res_arrived && ring_edges > 3) begin
      res_arrivals++;
      res_last_seen = $realtime;
      check_word("res", res_dst_data, res_last_loaded, res_load_time, 2 * RING_HALF);
    end
  end

  // reset coverage
  logic rst_ring_d = 1'b1;
  logic rst_core_d = 1'b1;

  always @(posedge clk_ring) begin
    if (rst_ring && !rst_ring_d) begin
      if (u_cfg_xfer.req_q)
        src_resets_in_flight[0]++;
      if (u_res_xfer.ack_q)
        dst_resets_acked[1]++;
    end
    rst_ring_d = rst_ring;
  end

  always @(posedge clk_core) begin
    if (rst_core && !rst_core_d) begin
      if (u_res_xfer.req_q)
        src_resets_in_flight[1]++;
      if (u_cfg_xfer.ack_q)
        dst_resets_acked[0]++;
    end
    rst_core_d = rst_core;
  end

  // watchdog, restarted by any reset or a low offer
  always @(posedge clk_core) begin
    if (rst_core || rst_ring || !cfg_offer)
      cfg_last_seen = $realtime;
    if (rst_core || rst_ring || !res_offer)
      res_last_seen = $realtime;
    if ($realtime - cfg_last_seen > HANG_LIMIT || $realtime - res_last_seen > HANG_LIMIT) begin
      $display("%t: crossing hung (cfg %0t, res %0t)", $time, cfg_last_seen, res_last_seen);
      $fatal(1, "handshake_tb FAILED");
    end
  end

  // end of run
  initial begin
    #(RUN_TIME - 5_000_000.0);
    stop_resets = 1'b1;
    #(5_000_000.0);
    $display("cfg: %0d arrivals, %0d source resets with req high, %0d destination resets with ack high",
             cfg_arrivals, src_resets_in_flight[0], dst_resets_acked[0]);
    $display("res: %0d arrivals, %0d source resets with req high, %0d destination resets with ack high",
             res_arrivals, src_resets_in_flight[1], dst_resets_acked[1]);
    if (src_resets_in_flight[0] == 0 || src_resets_in_flight[1] == 0 ||
        dst_resets_acked[0] == 0 || dst_resets_acked[1] == 0) begin
      errors++;
      $display("reset cases not all reached");
    end
    if (errors != 0)
      $fatal(1, "handshake_tb FAILED with %0d errors", errors);
    $display("handshake_tb PASSED");
    $finish;
  end

endmodule
