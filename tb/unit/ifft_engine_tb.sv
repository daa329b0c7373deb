// ============================================================================
// ifft_engine_tb.sv  Bit-exact IFFT pass check against the model
// ============================================================================

module ifft_engine_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CASES        = 3;
  localparam int POINTS       = 1024;
  localparam int PASSES       = 10;
  localparam int TIMEOUT      = 10000;
  localparam int SET_B_DELAY  = 600;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         flush = 1'b0;
  logic         start = 1'b0;
  logic [1:0]   antenna = 2'd0;
  logic         setb_allow = 1'b0;
  logic         busy;
  logic         done;
  logic [3:0]   ant_ce;
  logic [7:0]   ant_addr;
  logic [511:0] ant_rdata;
  logic [3:0]   a_ce;
  logic [3:0]   a_we;
  logic [31:0]  a_addr;
  logic [127:0] a_wdata;
  logic [127:0] a_rdata;
  logic [3:0]   b_ce;
  logic [3:0]   b_we;
  logic [31:0]  b_addr;
  logic [127:0] b_wdata;
  logic [127:0] b_rdata;

  always #354.6 clk = ~clk;

  ifft_engine u_ifft (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .flush      (flush),
    .start      (start),
    .antenna    (antenna),
    .setb_allow (setb_allow),
    .busy       (busy),
    .done       (done),
    .ant_ce     (ant_ce),
    .ant_addr   (ant_addr),
    .ant_rdata  (ant_rdata),
    .a_ce       (a_ce),
    .a_we       (a_we),
    .a_addr     (a_addr),
    .a_wdata    (a_wdata),
    .a_rdata    (a_rdata),
    .b_ce       (b_ce),
    .b_we       (b_we),
    .b_addr     (b_addr),
    .b_wdata    (b_wdata),
    .b_rdata    (b_rdata)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  // Each memory gives read data two cycles after the access and holds it
  // until the cycle after its next access. A write returns garbage there,
  // as the macro's read port does, so a unit that relies on held data
  // across a write fails.
  logic [127:0] antenna_memory [4][256];
  logic [31:0]  set_a_memory   [4][256];
  logic [31:0]  set_b_memory   [4][256];
  logic [127:0] antenna_out    [4];
  logic [127:0] antenna_hold   [4];
  logic [3:0]   antenna_access;
  logic [31:0]  set_a_out      [4];
  logic [31:0]  set_b_out      [4];
  logic [31:0]  set_a_hold     [4];
  logic [31:0]  set_b_hold     [4];
  logic [3:0]   set_a_access;
  logic [3:0]   set_b_access;

  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (ant_ce[m])
        antenna_out[m] <= antenna_memory[m][ant_addr];
      antenna_access[m] <= ant_ce[m];
      if (antenna_access[m])
        antenna_hold[m] <= antenna_out[m];

      if (a_ce[m]) begin
        if (a_we[m])
          set_a_memory[m][a_addr[8*m +: 8]] <= a_wdata[32*m +: 32];
        set_a_out[m] <= a_we[m] ? $urandom : set_a_memory[m][a_addr[8*m +: 8]];
      end
      set_a_access[m] <= a_ce[m];
      if (set_a_access[m])
        set_a_hold[m] <= set_a_out[m];

      if (b_ce[m]) begin
        if (b_we[m])
          set_b_memory[m][b_addr[8*m +: 8]] <= b_wdata[32*m +: 32];
        set_b_out[m] <= b_we[m] ? $urandom : set_b_memory[m][b_addr[8*m +: 8]];
      end
      set_b_access[m] <= b_ce[m];
      if (set_b_access[m])
        set_b_hold[m] <= set_b_out[m];
    end
  end

  always_comb
    for (int m = 0; m < 4; m++) begin
      ant_rdata[128*m +: 128] = antenna_hold[m];
      a_rdata[32*m +: 32]     = set_a_hold[m];
      b_rdata[32*m +: 32]     = set_b_hold[m];
    end

  // ==========================================================================
  // Write checker
  // ==========================================================================

  logic [127:0] antenna_image [256];
  logic [31:0]  expected      [PASSES*POINTS];
  int           written       [PASSES*POINTS];
  int           write_count;
  int           errors;
  int           reported;
  int           selected;
  bit           set_b_free;

  function automatic void mismatch(input string text);
    errors++;
    if (reported < 10) begin
      $display("ERROR %s", text);
      reported++;
    end
  endfunction

  task automatic check_write(input bit set_b, input int bank, input logic [7:0] address,
                             input logic [31:0] data);
    int pass;
    int index;
    pass  = write_count / POINTS;
    index = pass * POINTS + 256 * bank + int'(address);
    write_count++;
    if (pass >= PASSES) begin
      mismatch($sformatf("write beyond pass 9, bank %0d address %0d", bank, address));
      return;
    end
    if (set_b != pass[0])
      mismatch($sformatf("pass %0d wrote set %s", pass, set_b ? "B" : "A"));
    if (data !== expected[index])
      mismatch($sformatf("pass %0d bank %0d address %0d: got %08x expected %08x",
                         pass, bank, address, data, expected[index]));
    written[index]++;
  endtask

  always @(posedge clk)
    if (!rst) begin
      for (int m = 0; m < 4; m++) begin
        if (a_ce[m] && a_we[m])
          check_write(1'b0, m, a_addr[8*m +: 8], a_wdata[32*m +: 32]);
        if (b_ce[m] && b_we[m])
          check_write(1'b1, m, b_addr[8*m +: 8], b_wdata[32*m +: 32]);
      end

      if ($isunknown({busy, done, ant_ce, a_ce, a_we, b_ce, b_we}))
        mismatch("unknown control output");
      if (ant_ce != 4'd0 && ant_ce != (4'd1 << selected))
        mismatch($sformatf("antenna select %b for antenna %0d", ant_ce, selected));
      if (ant_ce != 4'd0 && ant_addr >= 8'd204)
        mismatch($sformatf("antenna word %0d read", ant_addr));
      if (!set_b_free && (b_ce != 4'd0 || b_we != 4'd0 || b_addr != '0 || b_wdata != '0))
        mismatch("set B driven before it was released");
      if (!busy && !start && (ant_ce != 4'd0 || ant_addr != 8'd0 || a_ce != 4'd0
                              || a_we != 4'd0 || a_addr != '0 || a_wdata != '0
                              || b_ce != 4'd0 || b_we != 4'd0 || b_addr != '0 || b_wdata != '0))
        mismatch("memory request driven while idle");
    end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string vectors;

  task automatic load_case(input int number, input int ant);
    $readmemh($sformatf("%s/ifft_%0d.antenna.hex", vectors, number), antenna_image);
    $readmemh($sformatf("%s/ifft_%0d.passes.hex", vectors, number), expected);
    for (int m = 0; m < 4; m++)
      for (int w = 0; w < 256; w++) begin
        antenna_memory[m][w] = (m == ant) ? antenna_image[w]
                                          : {$urandom, $urandom, $urandom, $urandom};
        set_a_memory[m][w]   = $urandom;
        set_b_memory[m][w]   = $urandom;
      end
    for (int i = 0; i < PASSES * POINTS; i++)
      written[i] = 0;
    write_count = 0;
    selected    = ant;
  endtask

  task automatic launch(input int ant);
    @(negedge clk);
    antenna = 2'(ant);
    start   = 1'b1;
    @(negedge clk);
    start   = 1'b0;
  endtask

  // Returns the cycles from the start pulse to the done pulse.
  task automatic finish(output int cycles, input bit release_set_b);
    int done_cycles;
    cycles      = 1;
    done_cycles = 0;
    while (!done && cycles < TIMEOUT) begin
      if (release_set_b && cycles == SET_B_DELAY) begin
        setb_allow = 1'b1;
        set_b_free = 1'b1;
      end
      @(negedge clk);
      cycles++;
    end
    if (!done)
      mismatch("no done pulse");
    while (done) begin
      @(negedge clk);
      done_cycles++;
    end
    if (done_cycles != 1)
      mismatch($sformatf("done high for %0d cycles", done_cycles));
    if (busy)
      mismatch("busy after done");
  endtask

  task automatic check_result(input int number);
    int missing;
    missing = 0;
    for (int i = 0; i < PASSES * POINTS; i++)
      if (written[i] != 1)
        missing++;
    if (missing != 0)
      mismatch($sformatf("case %0d: %0d points not written exactly once", number, missing));
    for (int m = 0; m < 4; m++)
      for (int w = 0; w < 256; w++)
        if (set_b_memory[m][w] !== expected[9 * POINTS + 256 * m + w])
          mismatch($sformatf("case %0d: final set B bank %0d word %0d", number, m, w));
  endtask

  int cycles_waiting;
  int cycles_free;
  int cycles_flushed;

  initial begin
    errors     = 0;
    reported   = 0;
    set_b_free = 1'b0;
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/unit";

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // case 0, pass 1 waits for set B
    load_case(0, 2);
    launch(2);
    finish(cycles_waiting, 1'b1);
    check_result(0);
    $display("case 0: antenna 2, set B released at cycle %0d, done at cycle %0d",
             SET_B_DELAY, cycles_waiting);

    // case 1, flushed during pass 5 and started again
    load_case(1, 1);
    launch(1);
    repeat (1400) @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    if (busy)
      mismatch("busy after flush");
    repeat (20) @(negedge clk);
    load_case(1, 3);
    launch(3);
    finish(cycles_flushed, 1'b0);
    check_result(1);
    $display("case 1: antenna 3 after a flush, done at cycle %0d", cycles_flushed);

    // case 2, set B free from the start
    load_case(2, 0);
    launch(0);
    finish(cycles_free, 1'b0);
    check_result(2);
    $display("case 2: antenna 0, done at cycle %0d", cycles_free);

    $display("FIGURE ifft_cycles %0d", cycles_free);
    if (errors == 0)
      $display("PASS ifft_engine_tb");
    else
      $display("FAIL ifft_engine_tb: %0d errors", errors);
    if (errors != 0)
      $fatal(1, "ifft_engine_tb failed");
    $finish;
  end

endmodule
