// ============================================================================
// pass_stage_tb.sv  Two-stage pass-through latency and hold check
// ============================================================================

module pass_stage_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int WIDTH  = 512;
  localparam int BEATS  = 20000;
  localparam int LATENCY = 2;

  logic             clk = 1'b0;
  logic             scan_en = 1'b0;
  logic             in_valid = 1'b0;
  logic [WIDTH-1:0] in_data = '0;
  logic             mid_valid;
  logic [WIDTH-1:0] mid_data;
  logic             out_valid;
  logic [WIDTH-1:0] out_data;

  always #354.6 clk = ~clk;

  pass_stage u_pt_west (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (mid_valid),
    .out_data  (mid_data)
  );

  pass_stage u_pt_east (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (mid_valid),
    .in_data   (mid_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // input history
  logic             valid_history [LATENCY+1];
  logic [WIDTH-1:0] data_history  [LATENCY+1];
  logic [WIDTH-1:0] last_beat;
  int               beats_seen;
  int               errors;
  int               density;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH / 32; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  // stimulus
  // Inputs change on the falling edge. The valid density changes every
  // 1,000 cycles, from idle to back-to-back beats.
  initial begin
    errors     = 0;
    beats_seen = 0;
    for (int cycle = 0; cycle < BEATS; cycle++) begin
      @(negedge clk);
      if (cycle % 1000 == 0)
        density = $urandom_range(0, 100);
      in_valid = ($urandom_range(0, 99) < density);
      in_data  = random_word();
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (4) @(negedge clk);
    if (beats_seen < BEATS / 4)
      errors++;
    $display("pass_stage_tb: %0d beats checked, %0d errors", beats_seen, errors);
    if (errors != 0)
      $fatal(1, "pass_stage_tb FAILED");
    $display("pass_stage_tb PASSED");
    $finish;
  end

  // checker
  // After edge n the output must show what was sampled at the input at
  // edge n-1, and hold the last valid beat while out_valid is low.
  int cycle_count = 0;

  always @(posedge clk) begin
    for (int i = LATENCY; i > 0; i--) begin
      valid_history[i] = valid_history[i-1];
      data_history[i]  = data_history[i-1];
    end
    valid_history[0] = in_valid;
    data_history[0]  = in_data;
    cycle_count++;

    #1;
    if (cycle_count > LATENCY) begin
      if (out_valid !== valid_history[LATENCY-1]) begin
        errors++;
        if (errors < 10)
          $display("%t: out_valid %b, expected %b", $time, out_valid, valid_history[LATENCY-1]);
      end
      if (out_valid) begin
        beats_seen++;
        last_beat = data_history[LATENCY-1];
        if (out_data !== last_beat) begin
          errors++;
          if (errors < 10)
            $display("%t: out_data differs from the input beat", $time);
        end
      end else if (beats_seen > 0 && out_data !== last_beat) begin
        errors++;
        if (errors < 10)
          $display("%t: out_data changed while out_valid was low", $time);
      end
    end
  end

endmodule
