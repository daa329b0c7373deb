// ============================================================================
// netlist_tb.sv  Scan shift, X and pass-through checks on a netlist
// ============================================================================

`timescale 1ps/1ps

module netlist_tb;

  localparam int CHAINS      = 16;
  localparam int CORE_CHAINS = 15;
  localparam int SHIFT_HALF  = 5000;
  localparam int CORE_HALF   = 355;
  localparam int RING_HALF   = 5000;
  localparam int RING_PHASE  = 3370;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  int   core_half = CORE_HALF;
  int   ring_half = RING_HALF;

  initial forever begin
    #(core_half);
    clk_core = ~clk_core;
  end

  initial begin
    #(RING_PHASE);
    forever begin
      #(ring_half);
      clk_ring = ~clk_ring;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         rst_core_n    = 1'b0;
  logic         rst_ring_n    = 1'b0;
  logic [31:0]  s_axis_tdata  = '0;
  logic [2:0]   s_axis_tuser  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [511:0] pt_in_data    = '0;
  logic         pt_in_valid   = 1'b0;
  logic [511:0] pt_out_data;
  logic         pt_out_valid;
  logic [15:0]  ring_in_data  = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [3:0]   ring_node_id  = 4'd5;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  srspm dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .pt_in_data     (pt_in_data),
    .pt_in_valid    (pt_in_valid),
    .pt_out_data    (pt_out_data),
    .pt_out_valid   (pt_out_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------

  int chain_length [CHAINS];
  int chain_parity [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int    file;
    int    chain, length, parity, ring;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    for (int index = 0; index < CHAINS; index++)
      chain_length[index] = -1;
    while ($fscanf(file, "%d %d %d %d", chain, length, parity, ring) == 4) begin
      chain_length[chain] = length;
      chain_parity[chain] = parity;
    end
    $fclose(file);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (chain_length[index] < 0)
        $fatal(1, "chain %0d missing from %s", index, path);
      if (chain_length[index] > longest)
        longest = chain_length[index];
    end
  endtask

  int failures = 0;

  // --------------------------------------------------------------------------
  // Scan shift
  // --------------------------------------------------------------------------

  // Every chain shifts its own stream: 0, 1, 1, 0 for 64 bits, then random.
  // A flop loads at its rising edge, so after edge k the output shows the
  // bit loaded at edge k - length + 1, inverted by the chain's parity.
  localparam int LEADIN = 64;
  localparam int TAIL   = 512;

  bit stream   [CHAINS][];
  bit observed [CHAINS][];
  int shift_cycles;
  int first_miss;

  task automatic shift_domain(input bit ring);
    int first = ring ? CORE_CHAINS : 0;
    int last  = ring ? CHAINS - 1 : CORE_CHAINS - 1;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      if (ring) @(negedge clk_ring);
      else      @(negedge clk_core);
      for (int chain = first; chain <= last; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle + 1 < shift_cycles)
          scan_in[chain] = stream[chain][cycle + 1];
      end
    end
  endtask

  function automatic int mismatches(int chain, int length, int parity);
    int count = 0;
    for (int cycle = length - 1; cycle < shift_cycles; cycle++)
      if (observed[chain][cycle] !== (stream[chain][cycle - length + 1] ^ parity[0])) begin
        if (count == 0) first_miss = cycle;
        count++;
      end
    return count;
  endfunction

  task automatic test_shift();
    read_chains();
    shift_cycles = longest + TAIL;
    core_half = SHIFT_HALF;
    ring_half = SHIFT_HALF;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain]   = new[shift_cycles];
      observed[chain] = new[shift_cycles];
      for (int cycle = 0; cycle < shift_cycles; cycle++)
        stream[chain][cycle] = cycle < LEADIN ? ((cycle % 4 == 1) || (cycle % 4 == 2))
                                              : 1'($urandom);
      scan_in[chain] = stream[chain][0];
    end

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    $display("chain  length  parity  mismatches  seen at");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors = chain_length[chain] > 0
                 ? mismatches(chain, chain_length[chain], chain_parity[chain])
                 : shift_cycles;
      string seen = "none";

      // Where the stream does appear, for the report.
      for (int length = 1; length <= longest + TAIL / 2; length++)
        for (int parity = 0; parity < 2; parity++)
          if (seen == "none" && mismatches(chain, length, parity) == 0)
            seen = $sformatf("%0d/%0d", length, parity);
      $display("%5d  %6d  %6d  %10d  %s", chain, chain_length[chain], chain_parity[chain],
               errors, seen);
      if (errors != 0) begin
        void'(mismatches(chain, chain_length[chain], chain_parity[chain]));
        $display("ERROR chain %0d: %0d of %0d bits differ at length %0d, parity %0d, first after edge %0d",
                 chain, errors, shift_cycles - chain_length[chain] + 1,
                 chain_length[chain], chain_parity[chain], first_miss);
        failures++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Pass-through latency
  // --------------------------------------------------------------------------

  // A beat driven before core edge k is at pt_out after edge k + 1, two
  // cycles port to port. Between beats the data outputs hold the last one.
  localparam int PASS_CYCLES = 2000;
  localparam int RESET_AT    = 900;
  localparam int RESET_LONG  = 12;

  task automatic test_pass();
    logic         in_valid [PASS_CYCLES];
    logic [511:0] in_data  [PASS_CYCLES];
    logic [511:0] held;
    bit           have_beat = 0;
    int           checked = 0;

    rst_ring_n = 1'b1;
    for (int cycle = 0; cycle < PASS_CYCLES; cycle++) begin
      in_valid[cycle] = 1'($urandom);
      for (int word = 0; word < 16; word++)
        in_data[cycle][32 * word +: 32] = $urandom;
    end

    pt_in_valid = in_valid[0];
    pt_in_data  = in_data[0];
    for (int cycle = 0; cycle < PASS_CYCLES; cycle++) begin
      @(negedge clk_core);
      rst_core_n = !(cycle < 8 || (cycle >= RESET_AT && cycle < RESET_AT + RESET_LONG));

      if (cycle >= 1) begin
        if (pt_out_valid !== in_valid[cycle - 1]) begin
          if (failures < 10)
            $display("ERROR cycle %0d: pt_out_valid %b, expected %b", cycle, pt_out_valid,
                     in_valid[cycle - 1]);
          failures++;
        end
        if (in_valid[cycle - 1]) begin
          held = in_data[cycle - 1];
          have_beat = 1;
        end
        if (have_beat && pt_out_data !== held) begin
          if (failures < 10)
            $display("ERROR cycle %0d: pt_out_data differs in %0d bits", cycle,
                     $countones(pt_out_data ^ held));
          failures++;
        end
        checked++;
      end

      if (cycle + 1 < PASS_CYCLES) begin
        pt_in_valid = in_valid[cycle + 1];
        pt_in_data  = in_data[cycle + 1];
      end
    end
    $display("pass-through: %0d cycles checked, core reset in cycles %0d to %0d",
             checked, RESET_AT, RESET_AT + RESET_LONG - 1);
  endtask

  // --------------------------------------------------------------------------
  // Unknown control outputs after reset
  // --------------------------------------------------------------------------

  // Both resets are held for eight clk_ring cycles (113 clk_core cycles),
  // with every input idle. From the edge that first samples the released
  // reset, the control outputs are checked at every edge of their clock.
  localparam int RESET_RING_CYCLES = 8;
  localparam int WATCH_RING_CYCLES = 40;

  bit watching = 0;
  int core_edges = 0;
  int ring_edges = 0;
  int unknown_count = 0;

  int first_seen [string];
  int last_seen  [string];
  int times_seen [string];

  task automatic report_unknown(string name, int edge_number);
    if (!times_seen.exists(name)) begin
      first_seen[name] = edge_number;
      times_seen[name] = 0;
    end
    last_seen[name] = edge_number;
    times_seen[name]++;
    unknown_count++;
  endtask

  task automatic summarize(string label);
    foreach (times_seen[name])
      $display("ERROR %s: %s unknown at %0d edges, from edge %0d to %0d after release",
               label, name, times_seen[name], first_seen[name], last_seen[name]);
    times_seen.delete();
    first_seen.delete();
    last_seen.delete();
  endtask

  always @(posedge clk_core) if (watching) begin
    #1;
    core_edges++;
    if ($isunknown(s_axis_tready))   report_unknown("s_axis_tready", core_edges);
    if ($isunknown(m_axis_tvalid))   report_unknown("m_axis_tvalid", core_edges);
    if ($isunknown(m_axis_tlast))    report_unknown("m_axis_tlast", core_edges);
    if ($isunknown(pt_out_valid))    report_unknown("pt_out_valid", core_edges);
    for (int chain = 0; chain < CORE_CHAINS; chain++)
      if ($isunknown(scan_out[chain]))
        report_unknown($sformatf("scan_out[%0d]", chain), core_edges);
    if (m_axis_tvalid === 1'b1) report_unknown("m_axis_tvalid high with no input, or", core_edges);
    if (pt_out_valid === 1'b1)  report_unknown("pt_out_valid high with no input, or", core_edges);
  end

  always @(posedge clk_ring) if (watching) begin
    #1;
    ring_edges++;
    if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", ring_edges);
    if ($isunknown(scan_out[15]))   report_unknown("scan_out[15]", ring_edges);
    if (ring_out_valid === 1'b1)    report_unknown("ring_out_valid high with no input, or", ring_edges);
  end

  task automatic reset_and_watch(string label);
    int earlier = unknown_count;
    core_half = CORE_HALF;
    ring_half = RING_HALF;
    scan_en = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_edges = 0;
    ring_edges = 0;
    watching = 1;
    repeat (WATCH_RING_CYCLES) @(negedge clk_ring);
    watching = 0;
    $display("%s: %0d core and %0d ring edges watched, %0d unknown or wrong", label,
             core_edges, ring_edges, unknown_count - earlier);
    summarize(label);
  endtask

  // Every register is loaded with 1 through the chains, from the bits that
  // the chain trace writes, and the resets follow at once.
  string ones [CHAINS];

  task automatic read_ones();
    string path;
    int    file;
    int    chain, length;
    string bits;
    if (!$value$plusargs("ones=%s", path))
      $fatal(1, "no +ones=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %d %s", chain, length, bits) == 3)
      ones[chain] = bits;
    $fclose(file);
  endtask

  task automatic load_ones(input bit ring);
    int first = ring ? CORE_CHAINS : 0;
    int last  = ring ? CHAINS - 1 : CORE_CHAINS - 1;
    int cycles = 0;
    for (int chain = first; chain <= last; chain++)
      if (chain_length[chain] > cycles)
        cycles = chain_length[chain];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (ring) @(negedge clk_ring);
      else      @(negedge clk_core);
      for (int chain = first; chain <= last; chain++) begin
        int index = cycle - (cycles - chain_length[chain]);
        scan_in[chain] = index >= 0 && ones[chain][index] == 8'h31;
      end
    end
    if (ring) @(negedge clk_ring);
    else      @(negedge clk_core);

    // The first bit in has reached the last flop of its chain.
    for (int chain = first; chain <= last; chain++)
      if (scan_out[chain] !== ((ones[chain][0] == 8'h31) ^ chain_parity[chain][0])) begin
        $display("ERROR chain %0d: scan_out %b after loading ones", chain, scan_out[chain]);
        failures++;
      end
  endtask

  task automatic test_xprop();
    read_chains();
    read_ones();
    reset_and_watch("from power-up");

    core_half = SHIFT_HALF;
    ring_half = SHIFT_HALF;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    scan_en = 1'b1;
    fork
      load_ones(1'b0);
      load_ones(1'b1);
    join
    scan_en = 1'b0;
    scan_in = '0;
    reset_and_watch("after loading ones");
    failures += unknown_count;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      $fatal(1, "no +test= given");
    case (test)
      "shift": test_shift();
      "pass":  test_pass();
      "xprop": test_xprop();
      default: $fatal(1, "unknown test %s", test);
    endcase
    $display("NETCHECK %s %s", test, failures == 0 ? "PASS" : "FAIL");
    if (failures != 0)
      $fatal(1, "%0d failures", failures);
    $finish;
  end

endmodule
