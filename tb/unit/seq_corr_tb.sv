// ============================================================================
// seq_corr_tb.sv  Bit-exact sequence generator and correlator check
// ============================================================================

module seq_corr_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int ELEMENTS = 205632;
  localparam int WORDS    = 51408;
  localparam int JUNK     = 36;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic flush = 1'b0;

  always #354.6 clk = ~clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [4:0]         group;
  logic               base;
  logic [3:0]         shift;
  logic               elem_valid = 1'b0;
  logic [31:0]        elem_data;
  logic [1:0]         elem_antenna;
  logic [9:0]         elem_index;
  logic               ref_valid;
  logic signed [11:0] ref_cos;
  logic signed [11:0] ref_sin;
  logic [31:0]        ref_data;
  logic [1:0]         ref_antenna;
  logic [9:0]         ref_index;
  logic [3:0]         corr_ce;
  logic               corr_we;
  logic [7:0]         corr_addr;
  logic [127:0]       corr_wdata;
  logic [3:0]         ant_written;

  seq_gen u_seq (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .flush        (flush),
    .group        (group),
    .base         (base),
    .shift        (shift),
    .elem_valid   (elem_valid),
    .elem_data    (elem_data),
    .elem_antenna (elem_antenna),
    .elem_index   (elem_index),
    .ref_valid    (ref_valid),
    .ref_cos      (ref_cos),
    .ref_sin      (ref_sin),
    .ref_data     (ref_data),
    .ref_antenna  (ref_antenna),
    .ref_index    (ref_index)
  );

  correlator u_corr (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .flush       (flush),
    .ref_valid   (ref_valid),
    .ref_cos     (ref_cos),
    .ref_sin     (ref_sin),
    .ref_data    (ref_data),
    .ref_antenna (ref_antenna),
    .ref_index   (ref_index),
    .corr_ce     (corr_ce),
    .corr_we     (corr_we),
    .corr_addr   (corr_addr),
    .corr_wdata  (corr_wdata),
    .ant_written (ant_written)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [63:0]  in_vectors     [ELEMENTS];
  logic [143:0] expect_vectors [WORDS];
  string        vector_dir;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "build/rtl-ctrl/seq_corr";
    $readmemh({vector_dir, "/seq_corr_in.hex"}, in_vectors);
    $readmemh({vector_dir, "/seq_corr_expect.hex"}, expect_vectors);
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  // Writes are ignored while junk is in flight, until the flush has taken.
  int   words_seen = 0;
  int   errors = 0;
  int   written_pulses = 0;
  logic checking = 1'b1;
  logic [1:0] last_antenna;
  logic [7:0] last_address;
  logic       last_was_write = 1'b0;

  always @(posedge clk) begin
    if (!rst && ant_written != 4'd0) begin
      written_pulses++;
      if (!(checking && last_was_write && last_address == 8'd203 && ant_written == (4'd1 << last_antenna))) begin
        errors++;
        $display("ERROR: ant_written %b without the last word just before it", ant_written);
      end
    end
    last_was_write = 1'b0;
    if (!rst && corr_ce != 4'd0 && checking) begin
      if (words_seen >= WORDS) begin
        errors++;
        $display("ERROR: extra write antenna mask %b address %0d", corr_ce, corr_addr);
      end else begin
        logic [143:0] expected;
        expected = expect_vectors[words_seen];
        if (!corr_we || corr_ce != (4'd1 << expected[137:136]) || corr_addr != expected[135:128]
            || corr_wdata !== expected[127:0]) begin
          errors++;
          if (errors < 10)
            $display("ERROR: word %0d: got ce %b addr %0d data %h, expected antenna %0d addr %0d data %h",
                     words_seen, corr_ce, corr_addr, corr_wdata, expected[137:136],
                     expected[135:128], expected[127:0]);
        end
        last_antenna = expected[137:136];
        last_address = corr_addr;
        last_was_write = 1'b1;
      end
      words_seen++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change on the falling edge, because the units' registers are
  // clocked by gated clocks that a rising-edge stimulus would race.
  // Elements arrive with random gaps. Before every fifth symbol a partial
  // symbol of junk is flushed after a delay that walks through the pipeline
  // stages, and none of its words may be written after the flush.
  task automatic drive(input logic [63:0] vector);
    group        <= vector[52:48];
    base         <= vector[53];
    shift        <= vector[59:56];
    elem_antenna <= vector[45:44];
    elem_index   <= vector[41:32];
    elem_data    <= vector[31:0];
    elem_valid   <= 1'b1;
    @(negedge clk);
    elem_valid   <= 1'b0;
    if ($urandom_range(0, 9) == 0)
      repeat ($urandom_range(1, 3)) @(negedge clk);
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    for (int e = 0; e < ELEMENTS; e++) begin
      if (e > 0 && e % (5 * 3264) == 0) begin
        repeat (12) @(negedge clk);
        checking <= 1'b0;
        for (int k = 0; k < JUNK; k++)
          drive({in_vectors[e][63:44], 12'(k), $urandom});
        repeat (e / (5 * 3264) % 8) @(negedge clk);
        flush <= 1'b1;
        @(negedge clk);
        flush <= 1'b0;
        checking <= 1'b1;
      end
      drive(in_vectors[e]);
    end
    repeat (20) @(negedge clk);
    if (words_seen != WORDS) begin
      errors++;
      $display("ERROR: %0d words written, expected %0d", words_seen, WORDS);
    end
    if (written_pulses != 4 * 63) begin
      errors++;
      $display("ERROR: %0d antenna-written pulses, expected %0d", written_pulses, 4 * 63);
    end
    if (errors == 0)
      $display("PASS: %0d words bit-exact, %0d antenna-written pulses", words_seen, written_pulses);
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
