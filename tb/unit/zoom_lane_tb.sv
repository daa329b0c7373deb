// ============================================================================
// zoom_lane_tb.sv  Bit-exact zoom lane sums and lane power check
// ============================================================================

module zoom_lane_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int ELEMENTS  = 816;
  localparam int MAX_CASES = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #354.6 clk = ~clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        flush = 1'b0;
  logic [12:0] delay = '0;
  logic        element_valid = 1'b0;
  logic [31:0] element = '0;
  logic        element_first = 1'b0;
  logic        element_last = 1'b0;
  logic        power_clear = 1'b0;
  logic        power_last = 1'b0;
  logic [39:0] z_re;
  logic [39:0] z_im;
  logic        z_ready;
  logic [81:0] power;
  logic        power_ready;

  zoom_lane u_lane (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .flush         (flush),
    .delay         (delay),
    .element_valid (element_valid),
    .element       (element),
    .element_first (element_first),
    .element_last  (element_last),
    .power_clear   (power_clear),
    .power_last    (power_last),
    .z_re          (z_re),
    .z_im          (z_im),
    .z_ready       (z_ready),
    .power         (power),
    .power_ready   (power_ready)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string       vector_dir;
  logic [15:0] case_count [1];
  logic [31:0] elements [MAX_CASES*4*ELEMENTS];
  logic [15:0] delays [MAX_CASES];
  logic [39:0] z_expect [MAX_CASES*8];
  logic [81:0] power_expect [MAX_CASES];
  int          cases;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "build/unit/zoom";
    $readmemh({vector_dir, "/lane_count.hex"}, case_count);
    $readmemh({vector_dir, "/lane_elements.hex"}, elements);
    $readmemh({vector_dir, "/lane_delays.hex"}, delays);
    $readmemh({vector_dir, "/lane_z.hex"}, z_expect);
    $readmemh({vector_dir, "/lane_power.hex"}, power_expect);
    cases = int'(case_count[0]);
  end

  // ==========================================================================
  // Checkers
  // ==========================================================================

  int z_seen = 0;
  int power_seen = 0;
  int errors = 0;
  bit checking = 1'b0;

  // control outputs are known from the first edge after reset
  always @(posedge clk) begin
    if (!rst && $isunknown({z_ready, power_ready})) begin
      $display("FAIL control output unknown at %0t", $time);
      errors++;
    end
  end


  always @(posedge clk) begin
    if (checking && z_ready) begin
      if (z_re !== z_expect[2*z_seen] || z_im !== z_expect[2*z_seen+1]) begin
        $display("FAIL z %0d: got %h %h expected %h %h", z_seen, z_re, z_im,
                 z_expect[2*z_seen], z_expect[2*z_seen+1]);
        errors++;
      end
      z_seen++;
    end
    if (checking && power_ready) begin
      if (power !== power_expect[power_seen]) begin
        $display("FAIL power %0d: got %h expected %h", power_seen, power,
                 power_expect[power_seen]);
        errors++;
      end
      power_seen++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      element_valid = 1'b0;
      element_first = 1'b0;
      element_last  = 1'b0;
    end
  endtask

  // Gaps inside a pass enter the accumulator as zero products
  task automatic send_pass(int case_index, int antenna, bit with_gaps);
    for (int k = 0; k < ELEMENTS; k++) begin
      if (with_gaps && (k % 97 == 5))
        idle(1 + k % 3);
      @(negedge clk);
      if (k == 0 && antenna == 0)
        delay = delays[case_index][12:0];
      element_valid = 1'b1;
      element       = elements[(case_index*4 + antenna)*ELEMENTS + k];
      element_first = (k == 0);
      element_last  = (k == ELEMENTS - 1);
      power_clear   = (antenna == 0);
      power_last    = (antenna == 3);
    end
  endtask

  initial begin
    repeat (6) @(negedge clk);
    rst = 1'b0;
    idle(3);

    // a flush during squaring must leave no power behind
    for (int k = 0; k < ELEMENTS; k++) begin
      @(negedge clk);
      delay         = 13'd1234;
      element_valid = 1'b1;
      element       = 32'h7fff_8000;
      element_first = (k == 0);
      element_last  = (k == ELEMENTS - 1);
      power_clear   = 1'b1;
      power_last    = 1'b1;
    end
    idle(30);
    @(negedge clk);
    flush    = 1'b1;
    checking = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    idle(100);

    // cases back to back, then with gaps between and inside passes
    for (int c = 0; c < cases; c++) begin
      for (int a = 0; a < 4; a++)
        send_pass(c, a, (c % 3 == 2));
      if (c % 2 == 1)
        idle(7 + c);
    end
    idle(200);

    if (z_seen != 4*cases || power_seen != cases) begin
      $display("FAIL counts: %0d sums and %0d powers, expected %0d and %0d",
               z_seen, power_seen, 4*cases, cases);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS zoom_lane: %0d cases, %0d sums, %0d powers", cases, z_seen, power_seen);
      $finish;
    end else begin
      $display("FAIL zoom_lane: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
