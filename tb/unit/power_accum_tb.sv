// ============================================================================
// power_accum_tb.sv  Bit-exact power profile check against the model
// ============================================================================

module power_accum_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CASES    = 2;
  localparam int ANTENNAS = 4;
  localparam int WORDS    = 256;
  localparam int TIMEOUT  = 2000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         flush = 1'b0;
  logic         start = 1'b0;
  logic [1:0]   antenna = 2'd0;
  logic         busy;
  logic         setb_free;
  logic         done;
  logic [3:0]   b_ce;
  logic [31:0]  b_addr;
  logic [127:0] b_rdata;
  logic         pw_ce;
  logic         pw_we;
  logic [7:0]   pw_addr;
  logic [127:0] pw_wdata;
  logic [127:0] pw_rdata;

  always #354.6 clk = ~clk;

  power_accum u_pacc (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flush     (flush),
    .start     (start),
    .antenna   (antenna),
    .busy      (busy),
    .setb_free (setb_free),
    .done      (done),
    .b_ce      (b_ce),
    .b_addr    (b_addr),
    .b_rdata   (b_rdata),
    .pw_ce     (pw_ce),
    .pw_we     (pw_we),
    .pw_addr   (pw_addr),
    .pw_wdata  (pw_wdata),
    .pw_rdata  (pw_rdata)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  // Read data comes two cycles after the access and is held until the
  // cycle after the next access. A write returns garbage there, as the
  // macro's read port does.
  logic [31:0]  set_b_memory [4][WORDS];
  logic [127:0] power_memory [WORDS];
  logic [31:0]  set_b_out    [4];
  logic [31:0]  set_b_hold   [4];
  logic [3:0]   set_b_access;
  logic [127:0] power_out;
  logic [127:0] power_hold;
  logic         power_access;

  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (b_ce[m])
        set_b_out[m] <= set_b_memory[m][b_addr[8*m +: 8]];
      set_b_access[m] <= b_ce[m];
      if (set_b_access[m])
        set_b_hold[m] <= set_b_out[m];
    end

    if (pw_ce) begin
      if (pw_we)
        power_memory[pw_addr] <= pw_wdata;
      power_out <= pw_we ? {$urandom, $urandom, $urandom, $urandom} : power_memory[pw_addr];
    end
    power_access <= pw_ce;
    if (power_access)
      power_hold <= power_out;
  end

  always_comb
    for (int m = 0; m < 4; m++)
      b_rdata[32*m +: 32] = set_b_hold[m];

  assign pw_rdata = power_hold;

  // ==========================================================================
  // Access checker
  // ==========================================================================

  logic [127:0] expected [WORDS];
  int           written  [WORDS];
  int           set_b_reads;
  int           power_reads;
  int           free_pulses;
  int           cycle;
  int           last_set_b_read;
  int           errors;
  int           reported;

  function automatic void mismatch(input string text);
    errors++;
    if (reported < 10) begin
      $display("ERROR %s", text);
      reported++;
    end
  endfunction

  always @(posedge clk)
    if (!rst) begin
      cycle++;
      if ($isunknown({busy, done, setb_free, b_ce, pw_ce, pw_we}))
        mismatch("unknown control output");
      if (b_ce != 4'd0) begin
        if (b_ce != 4'hf)
          mismatch($sformatf("set B read with bank enables %b", b_ce));
        if (free_pulses != 0)
          mismatch("set B read after its release");
        set_b_reads++;
        last_set_b_read = cycle;
      end

      if (setb_free) begin
        free_pulses++;
        if (set_b_reads != WORDS || cycle < last_set_b_read + 2)
          mismatch($sformatf("set B released after %0d reads, %0d cycles after the last",
                             set_b_reads, cycle - last_set_b_read));
      end

      if (pw_ce && !pw_we) begin
        power_reads++;
        if (antenna == 2'd0)
          mismatch("antenna 0 read the power memory");
      end

      if (pw_ce && pw_we) begin
        written[pw_addr]++;
        if (pw_wdata !== expected[pw_addr])
          mismatch($sformatf("antenna %0d word %0d: got %032x expected %032x",
                             antenna, pw_addr, pw_wdata, expected[pw_addr]));
      end

      if (done) begin
        for (int w = 0; w < WORDS; w++)
          if (written[w] != 1)
            mismatch($sformatf("antenna %0d word %0d written %0d times", antenna, w, written[w]));
        if (free_pulses != 1)
          mismatch($sformatf("%0d set B release pulses", free_pulses));
      end

      if (!busy && !start && (b_ce != 4'd0 || b_addr != '0 || pw_ce || pw_we
                              || pw_addr != 8'd0 || pw_wdata != '0))
        mismatch("memory request driven while idle");
    end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string        vectors;
  logic [31:0]  bank_image [ANTENNAS*WORDS];
  logic [127:0] power_image [WORDS];

  task automatic load_antenna(input int number, input int ant);
    $readmemh($sformatf("%s/power_%0d.bank%0d.hex", vectors, number, ant), bank_image);
    $readmemh($sformatf("%s/power_%0d.expect%0d.hex", vectors, number, ant), expected);
    for (int m = 0; m < 4; m++)
      for (int w = 0; w < WORDS; w++)
        set_b_memory[m][w] = bank_image[WORDS * m + w];
    for (int w = 0; w < WORDS; w++)
      written[w] = 0;
    set_b_reads = 0;
    power_reads = 0;
    free_pulses = 0;
  endtask

  task automatic load_power(input string name);
    $readmemh($sformatf("%s/%s", vectors, name), power_image);
    for (int w = 0; w < WORDS; w++)
      power_memory[w] = power_image[w];
  endtask

  task automatic launch(input int ant);
    @(negedge clk);
    antenna = 2'(ant);
    start   = 1'b1;
    @(negedge clk);
    start   = 1'b0;
  endtask

  // Returns the cycles from the start pulse to the done pulse.
  task automatic finish(output int cycles);
    cycles = 1;
    while (!done && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (!done)
      mismatch("no done pulse");
    @(negedge clk);
    if (done || busy)
      mismatch("done or busy high after the done pulse");
  endtask

  int cycles;
  int longest;

  initial begin
    errors   = 0;
    reported = 0;
    cycle    = 0;
    longest  = 0;
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/unit";

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    for (int number = 0; number < CASES; number++) begin
      load_power($sformatf("power_%0d.initial.hex", number));
      for (int ant = 0; ant < ANTENNAS; ant++) begin
        // In the second case antenna 2 is flushed part way and run again
        // from the power words that antenna 1 left.
        if (number == 1 && ant == 2) begin
          load_antenna(number, ant);
          launch(ant);
          repeat (300) @(negedge clk);
          flush = 1'b1;
          @(negedge clk);
          flush = 1'b0;
          if (busy)
            mismatch("busy after flush");
          load_power($sformatf("power_%0d.expect1.hex", number));
        end

        load_antenna(number, ant);
        launch(ant);
        finish(cycles);
        if (ant != 0 && power_reads != WORDS)
          mismatch($sformatf("antenna %0d read %0d power words", ant, power_reads));
        if (cycles > longest)
          longest = cycles;
        $display("case %0d antenna %0d: done at cycle %0d", number, ant, cycles);
        repeat (ant + 1) @(negedge clk);
      end

      for (int w = 0; w < WORDS; w++)
        if (power_memory[w] !== expected[w])
          mismatch($sformatf("case %0d: final power word %0d", number, w));
    end

    $display("FIGURE power_accum_cycles %0d", longest);
    if (errors == 0)
      $display("PASS power_accum_tb");
    else
      $display("FAIL power_accum_tb: %0d errors", errors);
    if (errors != 0)
      $fatal(1, "power_accum_tb failed");
    $finish;
  end

endmodule
