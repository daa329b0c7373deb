// ============================================================================
// report_out_tb.sv  Report output under backpressure and core resets
// ============================================================================

module report_out_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam realtime CORE_HALF = 354.6;
  localparam int      CYCLES    = 200000;

  logic        clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_hs;
  logic        rst;
  logic        load = 1'b0;
  logic [63:0] word = '0;
  logic        empty;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  always #(CORE_HALF) clk = ~clk;

  reset_sync u_rst_core (
    .clk    (clk),
    .rst_n  (rst_core_n),
    .rst_hs (rst_hs),
    .rst    (rst)
  );

  report_out u_report (
    .clk           (clk),
    .rst           (rst),
    .rst_hs        (rst_hs),
    .load          (load),
    .word          (word),
    .empty         (empty),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Loads behave like the sequencer: only while out of reset and into an
  // empty buffer, either at once or after a random wait. tready density
  // changes every 500 cycles and includes long stalls.
  int  density = 50;
  int  eager = 0;
  bit  done = 1'b0;

  // Loads offered while rst is asserted must be ignored.
  always @(negedge clk) begin
    load <= 1'b0;
    if (!rst && empty && !load && ($urandom_range(0, 99) < 30 || eager > 0)) begin
      load <= 1'b1;
      word <= {$urandom, $urandom};
    end else if (rst) begin
      load <= 1'($urandom);
      word <= {$urandom, $urandom};
    end
    if (eager > 0)
      eager--;
    m_axis_tready <= ($urandom_range(0, 99) < density);
  end

  always begin
    repeat (500) @(posedge clk);
    case ($urandom_range(0, 4))
      0:       density = 0;
      1:       density = 100;
      default: density = $urandom_range(5, 95);
    endcase
  end

  // Core resets at random times, some during a stall. After each release
  // the loader is eager, so a report is loaded at the first edge allowed.
  int resets = 0;
  int stalled_resets = 0;

  initial begin
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_core_n = 1'b1;
    while (!done) begin
      repeat ($urandom_range(200, 3000)) @(posedge clk);
      @(negedge clk);
      if (m_axis_tvalid && !m_axis_tready)
        stalled_resets++;
      rst_core_n = 1'b0;
      resets++;
      repeat ($urandom_range(5, 12)) @(negedge clk);
      rst_core_n = 1'b1;
      eager = 8;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [63:0] expected [$];
  int          errors = 0;
  int          transfers = 0;
  int          dropped = 0;
  int          first_cycle_loads = 0;
  logic        was_stalled = 1'b0;
  logic [63:0] stalled_data;
  int          high_edges = 0;
  logic        first_cycle_check = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors < 20)
      $display("%t: %s", $time, text);
  endfunction

  // tvalid is only defined from F2 of the power-up reset, the third edge,
  // so transfers are checked from the fourth edge on
  int edges = 0;

  always @(posedge clk) begin
    logic reset_before;
    edges++;
    reset_before = rst_hs || rst;
    was_stalled  = m_axis_tvalid && !m_axis_tready && edges > 3;
    stalled_data = m_axis_tdata;

    // inputs and outputs as sampled at this edge
    if (m_axis_tvalid && m_axis_tready && edges > 3) begin
      transfers++;
      if (rst)
        fail("transfer accepted while the logic is in reset");
      if (expected.size() == 0)
        fail("transfer with no report loaded");
      else if (m_axis_tdata !== expected.pop_front())
        fail("transfer data differs from the loaded report");
    end
    if (m_axis_tvalid && m_axis_tlast !== 1'b1)
      fail("tlast low on a report");
    if (empty !== !m_axis_tvalid)
      fail("empty does not match tvalid");

    // E3, the fourth edge sampling rst_core_n high, is the first edge at
    // which a load is taken, and the report is offered right after it
    high_edges = rst_core_n ? high_edges + 1 : 0;
    first_cycle_check = (high_edges == 4) && load;
    if (first_cycle_check)
      first_cycle_loads++;

    if (load && !rst) begin
      if (!empty)
        fail("test loaded a full buffer");
      expected.push_back(word);
    end

    // stability, after the register update of this edge
    #1;
    if (was_stalled) begin
      if (!m_axis_tvalid) begin
        if (!reset_before)
          fail("tvalid dropped without a transfer");
      end else if (m_axis_tdata !== stalled_data) begin
        fail("tdata changed while stalled");
      end
    end
    if (first_cycle_check && !m_axis_tvalid)
      fail("report loaded at E3 not offered");
    if (reset_before && m_axis_tvalid)
      fail("tvalid high after an edge with reset asserted");
    if (!m_axis_tvalid && expected.size() != 0) begin
      if (!reset_before)
        fail("report lost without a reset");
      dropped += expected.size();
      expected.delete();
    end
  end

  initial begin
    repeat (CYCLES) @(posedge clk);
    done = 1'b1;
    $display("report_out_tb: %0d transfers, %0d resets (%0d during a stall), %0d reports dropped by reset, %0d first-cycle loads",
             transfers, resets, stalled_resets, dropped, first_cycle_loads);
    if (transfers < CYCLES / 10 || stalled_resets == 0 || first_cycle_loads == 0)
      fail("coverage not reached");
    if (errors != 0)
      $fatal(1, "report_out_tb FAILED with %0d errors", errors);
    $display("report_out_tb PASSED");
    $finish;
  end

endmodule
