// ============================================================================
// zoom_ctrl_tb.sv  Zoom rounds, best delay and final pass check
// ============================================================================

module zoom_ctrl_tb;

  timeunit 1ps;
  timeprecision 1ps;

  parameter int LANES = 6;

  localparam int MAX_CASES = 16;
  localparam int ROUNDS    = (32 + LANES - 1) / LANES;
  localparam int PLANNED   = ROUNDS * 3264 + ((4 + LANES - 1) / LANES) * 816;
  localparam int OVERHEAD  = 200;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #354.6 clk = ~clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         flush = 1'b0;
  logic         start = 1'b0;
  logic [9:0]   peak_bin = '0;
  logic         final_allow = 1'b0;
  logic         busy;
  logic         rounds_done;
  logic         released;
  logic         done;
  logic [12:0]  best_delay;
  logic [81:0]  best_power;
  logic [159:0] z_re;
  logic [159:0] z_im;
  logic [3:0]   ant_ce;
  logic [7:0]   ant_addr;
  logic [511:0] ant_rdata;

  zoom_ctrl #(.LANES(LANES)) u_zctrl (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .flush       (flush),
    .start       (start),
    .peak_bin    (peak_bin),
    .final_allow (final_allow),
    .busy        (busy),
    .rounds_done (rounds_done),
    .released    (released),
    .done        (done),
    .best_delay  (best_delay),
    .best_power  (best_power),
    .z_re        (z_re),
    .z_im        (z_im),
    .ant_ce      (ant_ce),
    .ant_addr    (ant_addr),
    .ant_rdata   (ant_rdata)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string        vector_dir;
  logic [15:0]  case_count [1];
  logic [127:0] buffers [MAX_CASES*4*256];
  logic [15:0]  peaks [MAX_CASES];
  logic [15:0]  delay_expect [MAX_CASES];
  logic [81:0]  power_expect [MAX_CASES];
  logic [39:0]  z_expect [MAX_CASES*8];
  int           cases;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "build/unit/zoom";
    $readmemh({vector_dir, "/ctrl_count.hex"}, case_count);
    $readmemh({vector_dir, "/ctrl_buffers.hex"}, buffers);
    $readmemh({vector_dir, "/ctrl_peak.hex"}, peaks);
    $readmemh({vector_dir, "/ctrl_delay.hex"}, delay_expect);
    $readmemh({vector_dir, "/ctrl_power.hex"}, power_expect);
    $readmemh({vector_dir, "/ctrl_z.hex"}, z_expect);
    cases = int'(case_count[0]);
  end

  // ==========================================================================
  // Antenna buffers
  // ==========================================================================

  // Behaves as the SRAM wrapper: data two cycles after the request, then held
  int         current_case = 0;
  logic [3:0] read_pending = '0;
  logic [7:0] read_addr [4];
  int         errors = 0;
  bit         in_final = 1'b0;
  bit         was_released = 1'b0;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      read_pending[b] <= ant_ce[b];
      read_addr[b]    <= ant_addr;
      if (read_pending[b])
        ant_rdata[128*b +: 128] <= buffers[(current_case*4 + b)*256 + int'(read_addr[b])];
    end
  end

  always @(posedge clk) begin
    if (!rst && ant_ce != 4'd0) begin
      if (ant_addr >= 8'd204) begin
        $display("FAIL read of unused word %0d", ant_addr);
        errors++;
      end
      if (was_released) begin
        $display("FAIL buffer read after release");
        errors++;
      end
      if (in_final && ant_ce != 4'b1111) begin
        $display("FAIL final pass read %b", ant_ce);
        errors++;
      end
      if (!in_final && !$onehot(ant_ce)) begin
        $display("FAIL round read %b", ant_ce);
        errors++;
      end
    end
    if (!rst && ant_ce == 4'd0 && ant_addr != 8'd0) begin
      $display("FAIL address %0d without a read", ant_addr);
      errors++;
    end
  end

  // control outputs are known from the first edge after reset
  always @(posedge clk) begin
    if (!rst && $isunknown({busy, rounds_done, released, done, ant_ce})) begin
      $display("FAIL control output unknown at %0t", $time);
      errors++;
    end
  end

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  task automatic pulse_start(int c);
    @(negedge clk);
    current_case = c;
    peak_bin     = peaks[c][9:0];
    start        = 1'b1;
    @(negedge clk);
    start        = 1'b0;
    peak_bin     = '0;
  endtask

  task automatic run_case(int c, int final_hold, output int cycles);
    int count;
    count        = 0;
    in_final     = 1'b0;
    was_released = 1'b0;
    final_allow  = (final_hold < 0);
    pulse_start(c);
    count = 1;
    while (!rounds_done) begin
      @(negedge clk);
      count++;
    end
    if (best_delay !== delay_expect[c][12:0] || best_power !== power_expect[c]) begin
      $display("FAIL case %0d best: got %h %h expected %h %h", c, best_delay, best_power,
               delay_expect[c][12:0], power_expect[c]);
      errors++;
    end
    repeat (final_hold > 0 ? final_hold : 0) begin
      @(negedge clk);
      count++;
      if (ant_ce != 4'd0) begin
        $display("FAIL case %0d read before final_allow", c);
        errors++;
      end
    end
    final_allow = 1'b1;
    in_final    = 1'b1;
    while (!done) begin
      @(negedge clk);
      count++;
      if (released)
        was_released = 1'b1;
    end
    final_allow = 1'b0;
    if (!was_released) begin
      $display("FAIL case %0d done before released", c);
      errors++;
    end
    for (int a = 0; a < 4; a++) begin
      if (z_re[40*a +: 40] !== z_expect[8*c + 2*a] || z_im[40*a +: 40] !== z_expect[8*c + 2*a + 1]) begin
        $display("FAIL case %0d antenna %0d: got %h %h expected %h %h", c, a,
                 z_re[40*a +: 40], z_im[40*a +: 40], z_expect[8*c + 2*a], z_expect[8*c + 2*a + 1]);
        errors++;
      end
    end
    if (busy) begin
      $display("FAIL case %0d busy after done", c);
      errors++;
    end
    cycles = count - (final_hold > 0 ? final_hold : 0);
  endtask

  initial begin
    int cycles;
    int longest;
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // a flush in the middle of the rounds returns to idle
    pulse_start(cases - 1);
    repeat (5000) @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    repeat (20) @(negedge clk);
    if (busy || ant_ce != 4'd0) begin
      $display("FAIL busy after flush");
      errors++;
    end

    longest = 0;
    for (int c = 0; c < cases; c++) begin
      run_case(c, (c % 3 == 1) ? 37 : ((c % 3 == 2) ? -1 : 0), cycles);
      $display("case %0d: start to done %0d cycles", c, cycles);
      if (cycles > longest)
        longest = cycles;
    end

    $display("LANES %0d: longest %0d cycles, planned %0d, overhead %0d", LANES, longest,
             PLANNED, longest - PLANNED);
    if (longest < PLANNED || longest > PLANNED + OVERHEAD) begin
      $display("FAIL cycle count outside %0d to %0d", PLANNED, PLANNED + OVERHEAD);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS zoom_ctrl LANES %0d: %0d cases", LANES, cases);
      $finish;
    end else begin
      $display("FAIL zoom_ctrl LANES %0d: %0d errors", LANES, errors);
      $fatal(1);
    end
  end

endmodule
