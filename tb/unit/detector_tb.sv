// ============================================================================
// detector_tb.sv  Bit-exact detector check against model vectors
// ============================================================================

module detector_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_CASES = 64;
  localparam int TIMEOUT   = 2000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #354.6 clk = ~clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         flush = 1'b0;
  logic         start = 1'b0;
  logic [9:0]   win_start = '0;
  logic [2:0]   win_len_code = '0;
  logic [7:0]   factor = '0;
  logic         busy;
  logic         done;
  logic         found;
  logic [9:0]   peak_bin;
  logic [31:0]  noise_floor;
  logic         pw_ce;
  logic [7:0]   pw_addr;
  logic [127:0] pw_rdata;

  detector u_det (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .flush        (flush),
    .start        (start),
    .win_start    (win_start),
    .win_len_code (win_len_code),
    .factor       (factor),
    .busy         (busy),
    .done         (done),
    .found        (found),
    .peak_bin     (peak_bin),
    .noise_floor  (noise_floor),
    .pw_ce        (pw_ce),
    .pw_addr      (pw_addr),
    .pw_rdata     (pw_rdata)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string        vector_dir;
  logic [15:0]  case_count [1];
  logic [127:0] profile [MAX_CASES*256];
  logic [31:0]  configs [MAX_CASES];
  logic [51:0]  expect_result [MAX_CASES];
  int           cases;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "build/unit/zoom";
    $readmemh({vector_dir, "/det_count.hex"}, case_count);
    $readmemh({vector_dir, "/det_profile.hex"}, profile);
    $readmemh({vector_dir, "/det_config.hex"}, configs);
    $readmemh({vector_dir, "/det_expect.hex"}, expect_result);
    cases = int'(case_count[0]);
  end

  // ==========================================================================
  // Power profile RAM
  // ==========================================================================

  // Behaves as the SRAM wrapper: data two cycles after the request, then held
  int         current_case = 0;
  logic       read_pending = 1'b0;
  logic [7:0] read_addr;
  int         errors = 0;

  always @(posedge clk) begin
    read_pending <= pw_ce;
    read_addr    <= pw_addr;
    if (read_pending)
      pw_rdata <= profile[current_case*256 + int'(read_addr)];
    if (!rst && !pw_ce && pw_addr != 8'd0) begin
      $display("FAIL address %0d without a read", pw_addr);
      errors++;
    end
  end

  // control outputs are known from the first edge after reset
  always @(posedge clk) begin
    if (!rst && $isunknown({busy, done, found, pw_ce})) begin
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
    win_start    = configs[c][25:16];
    win_len_code = configs[c][10:8];
    factor       = configs[c][7:0];
    start        = 1'b1;
    @(negedge clk);
    start        = 1'b0;
    win_start    = '0;
    win_len_code = '0;
    factor       = '0;
  endtask

  initial begin
    int cycles;
    int longest;
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // a flush in the middle of the scan returns to idle without done
    pulse_start(0);
    repeat (150) @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    repeat (10) begin
      @(negedge clk);
      if (busy || done || pw_ce) begin
        $display("FAIL active after flush");
        errors++;
      end
    end

    longest = 0;
    for (int c = 0; c < cases; c++) begin
      pulse_start(c);
      cycles = 1;
      while (!done && cycles < TIMEOUT) begin
        @(negedge clk);
        cycles++;
      end
      if (!done) begin
        $display("FAIL case %0d timed out", c);
        errors++;
      end
      if (found !== expect_result[c][48] || noise_floor !== expect_result[c][31:0]
          || peak_bin !== expect_result[c][41:32]) begin
        $display("FAIL case %0d: got found %b peak %0d floor %h expected %b %0d %h", c,
                 found, peak_bin, noise_floor, expect_result[c][48], expect_result[c][41:32],
                 expect_result[c][31:0]);
        errors++;
      end
      if (cycles > longest)
        longest = cycles;
      repeat (c % 4) @(negedge clk);
    end

    $display("detector: longest %0d cycles from start to done", longest);
    if (errors == 0) begin
      $display("PASS detector: %0d cases", cases);
      $finish;
    end else begin
      $display("FAIL detector: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
