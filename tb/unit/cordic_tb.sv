// ============================================================================
// cordic_tb.sv  Bit-exact antenna phase check against model vectors
// ============================================================================

module cordic_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAX_CASES = 128;
  localparam int TIMEOUT   = 500;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #354.6 clk = ~clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         flush = 1'b0;
  logic         start = 1'b0;
  logic [159:0] z_re = '0;
  logic [159:0] z_im = '0;
  logic         busy;
  logic         done;
  logic [47:0]  phase;

  cordic u_cordic (
    .clk     (clk),
    .rst     (rst),
    .scan_en (1'b0),
    .flush   (flush),
    .start   (start),
    .z_re    (z_re),
    .z_im    (z_im),
    .busy    (busy),
    .done    (done),
    .phase   (phase)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string       vector_dir;
  logic [15:0] case_count [1];
  logic [39:0] z_values [MAX_CASES*8];
  logic [15:0] phase_expect [MAX_CASES*3];
  int          cases;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "build/unit/zoom";
    $readmemh({vector_dir, "/cordic_count.hex"}, case_count);
    $readmemh({vector_dir, "/cordic_z.hex"}, z_values);
    $readmemh({vector_dir, "/cordic_phase.hex"}, phase_expect);
    cases = int'(case_count[0]);
  end

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  int errors = 0;

  // control outputs are known from the first edge after reset
  always @(posedge clk) begin
    if (!rst && $isunknown({busy, done})) begin
      $display("FAIL control output unknown at %0t", $time);
      errors++;
    end
  end


  // The inputs change right after start, since the unit samples them there
  task automatic pulse_start(int c);
    @(negedge clk);
    for (int a = 0; a < 4; a++) begin
      z_re[40*a +: 40] = z_values[8*c + 2*a];
      z_im[40*a +: 40] = z_values[8*c + 2*a + 1];
    end
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    z_re  = ~z_re;
    z_im  = ~z_im;
  endtask

  initial begin
    int cycles;
    int longest;
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // a flush in mid-run returns to idle without done
    pulse_start(cases - 1);
    repeat (40) @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    repeat (120) begin
      @(negedge clk);
      if (busy || done) begin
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
      for (int a = 0; a < 3; a++) begin
        if (phase[16*a +: 16] !== phase_expect[3*c + a]) begin
          $display("FAIL case %0d antenna %0d: got %h expected %h", c, a + 1,
                   phase[16*a +: 16], phase_expect[3*c + a]);
          errors++;
        end
      end
      if (cycles > longest)
        longest = cycles;
      repeat (c % 3) @(negedge clk);
    end

    $display("cordic: longest %0d cycles from start to done", longest);
    if (errors == 0) begin
      $display("PASS cordic: %0d cases", cases);
      $finish;
    end else begin
      $display("FAIL cordic: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
