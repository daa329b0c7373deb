// ============================================================================
// ring_tb.sv  Ring node, registers and crossings under ring resets
// ============================================================================

module ring_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam realtime RING_HALF = 5000.0;
  localparam realtime CORE_HALF = 354.6;
  localparam int      FRAMES    = 6000;
  localparam logic [3:0] NODE_ID = 4'd9;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_hs;
  logic rst_ring;
  logic rst_core_hs;
  logic rst_core;

  always #(RING_HALF) clk_ring = ~clk_ring;

  initial begin
    #(1234.0);
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  reset_sync u_rst_ring (
    .clk    (clk_ring),
    .rst_n  (rst_ring_n),
    .rst_hs (rst_ring_hs),
    .rst    (rst_ring)
  );

  reset_sync u_rst_core (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .rst_hs (rst_core_hs),
    .rst    (rst_core)
  );

  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         reg_write;
  logic         reg_read;
  logic [7:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic [15:0]  reg_rdata;
  logic         cfg_offer;
  logic [30:0]  cfg_set;
  logic         cfg_loaded;
  logic         cfg_taken;
  logic [30:0]  core_cfg;
  logic         core_cfg_arrived;
  logic [203:0] res_set;
  logic         res_arrived;
  logic [203:0] core_res = '0;

  ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_hs         (rst_ring_hs),
    .rst            (rst_ring),
    .node_id        (NODE_ID),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  ring_regs u_ring_regs (
    .clk         (clk_ring),
    .rst         (rst_ring),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .cfg_offer   (cfg_offer),
    .cfg_set     (cfg_set),
    .cfg_loaded  (cfg_loaded),
    .cfg_taken   (cfg_taken),
    .res_set     (res_set),
    .res_arrived (res_arrived)
  );

  handshake #(.WIDTH(31), .SETTLE(4)) u_cfg_xfer (
    .src_clk  (clk_ring),
    .src_rst  (rst_ring),
    .offer    (cfg_offer),
    .src_data (cfg_set),
    .loaded   (cfg_loaded),
    .taken    (cfg_taken),
    .dst_clk  (clk_core),
    .dst_rst  (rst_core),
    .dst_data (core_cfg),
    .arrived  (core_cfg_arrived)
  );

  handshake #(.WIDTH(204), .SETTLE(48)) u_res_xfer (
    .src_clk  (clk_core),
    .src_rst  (rst_core),
    .offer    (1'b1),
    .src_data (core_res),
    .loaded   (),
    .taken    (),
    .dst_clk  (clk_ring),
    .dst_rst  (rst_ring),
    .dst_data (res_set),
    .arrived  (res_arrived)
  );

  // ==========================================================================
  // Result sets on the core side
  // ==========================================================================

  // Every field is a function of the sequence number, so a read-back set
  // that mixes two measurements shows up field by field.
  function automatic logic [15:0] mix(int unsigned seq, int unsigned field);
    int unsigned x;
    x = seq * 32'd1103515245 + field * 32'd2654435761 + 32'd12345;
    x = x ^ (x >> 13);
    x = x * 32'h5bd1e995;
    x = x ^ (x >> 15);
    return x[15:0];
  endfunction

  function automatic logic [81:0] result_power(int unsigned seq);
    return {mix(seq, 10)[1:0], mix(seq, 9), mix(seq, 8), mix(seq, 7), mix(seq, 6), mix(seq, 5)};
  endfunction

  function automatic logic [203:0] result_set(int unsigned seq);
    return {mix(seq, 13), mix(seq, 12), mix(seq, 11), result_power(seq),
            mix(seq, 4), mix(seq, 3), mix(seq, 2)[9:0], mix(seq, 1), 16'(seq)};
  endfunction

  function automatic logic [15:0] result_register(int unsigned seq, logic [7:0] addr);
    logic [81:0] power;
    power = result_power(seq);
    if (seq == 0)
      return '0;
    case (addr)
      8'h11:   return mix(seq, 1);
      8'h12:   return {6'd0, mix(seq, 2)[9:0]};
      8'h13:   return mix(seq, 3);
      8'h14:   return mix(seq, 4);
      8'h15:   return power[15:0];
      8'h16:   return power[31:16];
      8'h17:   return power[47:32];
      8'h18:   return power[63:48];
      8'h19:   return power[79:64];
      8'h1A:   return {14'd0, power[81:80]};
      8'h1B:   return mix(seq, 11);
      8'h1C:   return mix(seq, 12);
      8'h1D:   return mix(seq, 13);
      default: return '0;
    endcase
  endfunction

  int unsigned core_seq = 0;

  // The core leaves its power-up reset after the ring side has been reset,
  // so that it never takes an undefined word from the crossing.
  initial begin
    repeat (10) @(posedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    forever begin
      repeat ($urandom_range(100, 600)) @(posedge clk_core);
      #1;
      core_seq++;
      core_res = result_set(core_seq);
    end
  end

  // ==========================================================================
  // Register model
  // ==========================================================================

  typedef struct packed {
    logic [4:0] u;
    logic       v;
    logic [3:0] ncs;
    logic [9:0] win_start;
    logic [2:0] win_len;
    logic [7:0] factor;
  } config_t;

  localparam config_t CONFIG_RESET = '{u: 5'd0, v: 1'b0, ncs: 4'd0, win_start: 10'd640,
                                      win_len: 3'd5, factor: 8'd128};

  config_t     written;
  logic [30:0] committed;
  logic [30:0] committed_history [$];
  int unsigned snapshot_seq;
  int unsigned last_seq;
  int          commit_edge;
  int          status_deadline;
  int          high_edges = 0;
  logic        unmapped_flag;

  function automatic logic [30:0] fold(config_t c);
    logic [4:0] u;
    logic [3:0] ncs;
    u   = (c.u > 29) ? 5'd29 : c.u;
    ncs = (c.ncs >= 12) ? c.ncs - 4'd12 : c.ncs;
    return {c.factor, c.win_len, c.win_start, ncs, c.v, u};
  endfunction

  function automatic void model_reset();
    written      = CONFIG_RESET;
    committed    = fold(CONFIG_RESET);
    committed_history.push_back(committed);
    snapshot_seq = 0;
    last_seq     = 0;
    unmapped_flag = 1'b0;
  endfunction

  function automatic logic mapped(logic [7:0] addr);
    return addr <= 8'h06 || (addr >= 8'h10 && addr <= 8'h1D);
  endfunction

  function automatic void model_write(logic [7:0] addr, logic [15:0] data);
    case (addr)
      8'h01: begin
        written.u   = data[4:0];
        written.v   = data[5];
        written.ncs = data[11:8];
      end
      8'h02: written.win_start = data[9:0];
      8'h03: written.win_len   = data[2:0];
      8'h04: written.factor    = data[7:0];
      8'h05: begin
        committed = fold(written);
        committed_history.push_back(committed);
      end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Beat checker
  // ==========================================================================

  // The expected output of every beat is computed from the input sampled
  // at the same edge and compared one edge later. A header sampled at edge
  // E is answered only if rst_ring_n was sampled high at E-3 and E-2.
  int   edge_count = 0;
  int   errors = 0;
  logic port_history [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic model_data_beat = 1'b0;
  logic model_answer = 1'b0;
  logic model_write_op;
  logic [7:0] model_addr;
  logic [30:0] core_last_cfg;
  logic core_has_cfg = 1'b0;
  logic answered_last_header;
  int   nonzero_snapshots = 0;
  int   status_reads_high = 0;
  int   unmapped_reads_high = 0;
  int   other_frames = 0;
  int   own_frames = 0;

  logic [15:0] last_read_data;
  logic        expect_valid;
  logic [15:0] expect_data;
  logic        expect_checked;

  function automatic void fail(string text);
    errors++;
    if (errors < 20)
      $display("%t: %s", $time, text);
  endfunction

  function automatic logic [15:0] model_read(logic [7:0] addr, logic [15:0] design_value);
    logic [15:0] status;
    case (addr)
      8'h00: return 16'h5350;
      8'h01: return {4'd0, written.ncs, 2'd0, written.v, written.u};
      8'h02: return {6'd0, written.win_start};
      8'h03: return {13'd0, written.win_len};
      8'h04: return {8'd0, written.factor};
      8'h06: begin
        // bit 0 follows the crossing, so only its meaning is checked
        if (design_value[0]) begin
          status_reads_high++;
          if (edge_count <= commit_edge + 3)
            fail("CFG_STATUS high right after a commit");
          if (!core_has_cfg || core_last_cfg !== committed)
            fail($sformatf("CFG_STATUS high but the core holds %h, committed %h", core_last_cfg, committed));
        end
        else if (edge_count > status_deadline)
          fail($sformatf("CFG_STATUS still low %0d edges after the deadline", edge_count - status_deadline));

        // bit 1 is returned and then cleared by the same read
        if (unmapped_flag)
          unmapped_reads_high++;
        status = {14'd0, unmapped_flag, design_value[0]};
        unmapped_flag = 1'b0;
        return status;
      end
      8'h10: begin
        if (design_value == 0) begin
          if (last_seq != 0)
            fail("RES_SEQ went back to 0 without a ring reset");
        end else if (design_value < last_seq || design_value > core_seq) begin
          fail($sformatf("RES_SEQ %0d outside %0d..%0d", design_value, last_seq, core_seq));
        end else begin
          nonzero_snapshots++;
        end
        snapshot_seq = design_value;
        last_seq     = design_value;
        return design_value;
      end
      default: return result_register(snapshot_seq, addr);
    endcase
  endfunction

  // the core side is defined from F3 of its power-up reset, the fourth edge
  int core_edges = 0;

  always @(posedge clk_core) begin
    core_edges++;
    #1;
    if (core_cfg_arrived && core_edges > 3) begin
      core_last_cfg = core_cfg;
      core_has_cfg  = 1'b1;
      if (!(core_cfg inside {committed_history}))
        fail($sformatf("core received %h, never committed", core_cfg));
    end
  end

  always @(posedge clk_ring) begin
    logic        in_valid;
    logic [15:0] in_data;
    logic        header;
    logic        hit;
    in_valid = ring_in_valid;
    in_data  = ring_in_data;
    edge_count++;
    for (int i = 3; i > 0; i--)
      port_history[i] = port_history[i-1];
    port_history[0] = rst_ring_n;

    // CFG_STATUS must be set within 32 edges of a commit and within 16
    // edges of E3 after a ring reset
    high_edges = rst_ring_n ? high_edges + 1 : 0;
    if (high_edges == 4)
      status_deadline = edge_count + 16;

    header = in_valid && !model_data_beat;
    hit    = header && port_history[2] && port_history[3]
          && in_data[15:12] == NODE_ID && !in_data[10];
    if (header)
      answered_last_header = hit;

    expect_valid = in_valid;
    expect_data  = in_data | (16'(hit) << 10);

    // wait for the design's registers to settle before using their value
    #1;
    if (in_valid && model_data_beat && model_answer) begin
      if (model_write_op) begin
        model_write(model_addr, in_data);
        if (model_addr == 8'h05) begin
          commit_edge     = edge_count;
          status_deadline = edge_count + 32;
        end
      end else begin
        expect_data    = model_read(model_addr, ring_out_data);
        last_read_data = ring_out_data;
      end
      if (!mapped(model_addr))
        unmapped_flag = 1'b1;
    end

    // the registers take their reset at the edge where rst is seen high
    if (!port_history[3])
      model_reset();

    if (header) begin
      model_write_op = in_data[11];
      model_addr     = in_data[7:0];
    end
    model_answer    = hit;
    model_data_beat = in_valid && !model_data_beat;

    if (edge_count > 4) begin
      if (ring_out_valid !== expect_valid)
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_valid));
      else if (ring_out_data !== expect_data)
        fail($sformatf("ring_out_data %h, expected %h", ring_out_data, expect_data));
    end
  end

  // ==========================================================================
  // Ring traffic
  // ==========================================================================

  typedef enum int { RESET_NONE, RESET_AT_HEADER, RESET_AT_DATA, RESET_IN_GAP } reset_point_t;

  int reset_cycles = 0;
  int probes_e2 = 0;
  int probes_e3 = 0;
  int resets = 0;
  int unmapped_checks = 0;
  int unmapped_resets = 0;

  task automatic drive_beat(logic [15:0] data);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data  = data;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data  = 16'($urandom);
    end
  endtask

  task automatic send(logic [3:0] node, logic write, logic ack, logic [7:0] addr,
                      logic [15:0] data, reset_point_t reset_point = RESET_NONE);
    drive_beat({node, write, ack, 2'b00, addr});
    if (reset_point == RESET_AT_HEADER)
      rst_ring_n = 1'b0;
    drive_beat(data);
    if (reset_point == RESET_AT_DATA)
      rst_ring_n = 1'b0;
    idle(1);
    if (reset_point == RESET_IN_GAP)
      rst_ring_n = 1'b0;
    idle($urandom_range(0, 2));
    if (node == NODE_ID)
      own_frames++;
    else
      other_frames++;
  endtask

  function automatic logic [7:0] random_address();
    case ($urandom_range(0, 9))
      0, 1:    return 8'($urandom_range(1, 5));
      2:       return 8'h00;
      3:       return 8'h06;
      4, 5:    return 8'($urandom_range(8'h10, 8'h1D));
      6:       return 8'h05;
      default: return 8'($urandom);
    endcase
  endfunction

  task automatic own_access();
    logic       write;
    logic [7:0] addr;
    write = $urandom_range(0, 1);
    addr  = random_address();
    send(NODE_ID, write, 1'b0, addr, 16'($urandom));
  endtask

  task automatic other_frame();
    logic [3:0] node;
    do node = 4'($urandom); while (node == NODE_ID);
    send(node, 1'($urandom), 1'($urandom), random_address(), 16'($urandom));
  endtask

  task automatic read_results();
    send(NODE_ID, 1'b0, 1'b0, 8'h10, 16'($urandom));
    for (int addr = 8'h11; addr <= 8'h1D; addr++) begin
      if ($urandom_range(0, 3) == 0)
        other_frame();
      send(NODE_ID, 1'b0, 1'b0, 8'(addr), 16'($urandom));
    end
  endtask

  task automatic commit_and_wait();
    int polls;
    send(NODE_ID, 1'b1, 1'b0, 8'h01, 16'($urandom));
    send(NODE_ID, 1'b1, 1'b0, 8'h02, 16'($urandom));
    send(NODE_ID, 1'b1, 1'b0, 8'h05, 16'($urandom));
    if ($urandom_range(0, 1) == 0)
      idle($urandom_range(0, 35));
    polls = 0;
    do begin
      send(NODE_ID, 1'b0, 1'b0, 8'h06, 16'($urandom));
      polls++;
    end while (last_read_data[0] !== 1'b1 && polls < 50);
  endtask

  // A reset is asserted at a random point of a frame while traffic runs
  // on. After its release a frame for this node is placed with its header
  // sampled exactly at E2 (must pass unchanged) or at E3 (must be answered).
  task automatic ring_reset_in_traffic(logic [7:0] first_addr = 8'h00);
    reset_point_t point;
    point = reset_point_t'($urandom_range(1, 3));
    resets++;
    send(NODE_ID, 1'b0, 1'b0, first_addr, 16'($urandom), point);
    repeat ($urandom_range(2, 5)) begin
      if ($urandom_range(0, 1) == 0)
        own_access();
      else
        other_frame();
    end
    idle(1);
    rst_ring_n = 1'b1;
    @(posedge clk_ring);
    @(posedge clk_ring);
    if (resets % 2 == 0) begin
      send(NODE_ID, 1'b0, 1'b0, 8'h00, 16'($urandom));
      if (answered_last_header)
        fail("frame with header at E2 was answered");
      probes_e2++;
    end else begin
      @(posedge clk_ring);
      send(NODE_ID, 1'b0, 1'b0, 8'h00, 16'($urandom));
      if (!answered_last_header)
        fail("frame with header at E3 was not answered");
      probes_e3++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Unmapped access flag
  // --------------------------------------------------------------------------

  function automatic logic [7:0] mapped_address();
    case ($urandom_range(0, 6))
      0:       return 8'h00;
      1:       return 8'h05;
      2:       return 8'h06;
      3:       return 8'h10;
      4:       return 8'h1D;
      5:       return 8'($urandom_range(1, 4));
      default: return 8'($urandom_range(8'h11, 8'h1C));
    endcase
  endfunction

  // Gaps and edges of the map, and mapped addresses with a high bit added
  function automatic logic [7:0] unmapped_address();
    case ($urandom_range(0, 7))
      0:       return 8'h07;
      1:       return 8'h0F;
      2:       return 8'h1E;
      3:       return 8'h1F;
      4:       return 8'hFF;
      5:       return 8'($urandom_range(8'h08, 8'h0E));
      6:       return mapped_address() | (8'h20 << $urandom_range(0, 2));
      default: return 8'($urandom_range(8'h20, 8'hFE));
    endcase
  endfunction

  task automatic read_status(output logic [15:0] value);
    send(NODE_ID, 1'b0, 1'b0, 8'h06, 16'($urandom));
    if (!answered_last_header)
      fail("CFG_STATUS read not answered");
    value = last_read_data;
  endtask

  // A frame that must neither set nor clear the flag. A read of CFG_STATUS
  // is left out, since it clears the flag.
  task automatic quiet_frame(output string text);
    logic [3:0] node;
    logic       write;
    logic [7:0] addr;
    case ($urandom_range(0, 2))
      0: begin
        do begin
          write = $urandom_range(0, 1);
          addr  = mapped_address();
        end while (!write && addr == 8'h06);
        send(NODE_ID, write, 1'b0, addr, 16'($urandom));
        text = $sformatf("a %s of mapped address %h", write ? "write" : "read", addr);
      end
      1: begin
        do node = 4'($urandom); while (node == NODE_ID);
        addr = unmapped_address();
        send(node, 1'($urandom), 1'($urandom), addr, 16'($urandom));
        text = $sformatf("a frame for node %0d to address %h", node, addr);
      end
      default: begin
        addr = unmapped_address();
        send(NODE_ID, 1'($urandom), 1'b1, addr, 16'($urandom));
        text = $sformatf("an acknowledged frame to address %h", addr);
      end
    endcase
  endtask

  task automatic unmapped_access_check();
    logic [15:0] status;
    logic        write;
    logic [7:0]  addr;
    string       text;
    unmapped_checks++;

    // start from a clear flag
    read_status(status);
    read_status(status);
    if (status[1] !== 1'b0)
      fail("CFG_STATUS[1] still set after the read that returned it");

    // frames that leave it clear
    quiet_frame(text);
    read_status(status);
    if (status[1] !== 1'b0)
      fail({"CFG_STATUS[1] set by ", text});

    // set by one unmapped access, kept through other frames
    write = $urandom_range(0, 1);
    addr  = unmapped_address();
    send(NODE_ID, write, 1'b0, addr, 16'($urandom));
    repeat ($urandom_range(0, 3)) begin
      if ($urandom_range(0, 3) == 0)
        send(NODE_ID, 1'($urandom), 1'b0, unmapped_address(), 16'($urandom));
      else
        quiet_frame(text);
    end
    read_status(status);
    if (status[1] !== 1'b1)
      fail($sformatf("CFG_STATUS[1] low after a %s of unmapped address %h", write ? "write" : "read", addr));

    // cleared by the read that returned it
    read_status(status);
    if (status[1] !== 1'b0)
      fail("CFG_STATUS[1] still set after the read that returned it");
  endtask

  // The flag is set before a ring reset, and the frame under the reset is
  // an unmapped access that may still be answered and set it again.
  task automatic unmapped_across_reset();
    logic [15:0] status;
    unmapped_resets++;
    send(NODE_ID, 1'($urandom), 1'b0, unmapped_address(), 16'($urandom));
    ring_reset_in_traffic(unmapped_address());
    read_status(status);
    if (status[1] !== 1'b0)
      fail("CFG_STATUS[1] set in the first read after a ring reset");
  endtask

  initial begin
    model_reset();
    commit_edge     = -10;
    status_deadline = 1 << 30;
    idle(10);
    rst_ring_n = 1'b1;
    idle(4);

    // defaults delivered to the core
    commit_and_wait();

    for (int frame = 0; frame < FRAMES; frame++) begin
      case ($urandom_range(0, 21))
        0:             ring_reset_in_traffic();
        1:             commit_and_wait();
        2, 3:          read_results();
        4, 5, 6, 7, 8: other_frame();
        20:            unmapped_access_check();
        21:            unmapped_across_reset();
        default:       own_access();
      endcase
    end
    idle(10);

    $display("ring_tb: %0d own frames, %0d other frames, %0d resets (%0d E2 and %0d E3 probes)",
             own_frames, other_frames, resets, probes_e2, probes_e3);
    $display("ring_tb: %0d result sets read, %0d CFG_STATUS reads high", nonzero_snapshots, status_reads_high);
    $display("ring_tb: %0d unmapped flags read, %0d unmapped checks, %0d across a reset",
             unmapped_reads_high, unmapped_checks, unmapped_resets);
    if (probes_e2 == 0 || probes_e3 == 0 || nonzero_snapshots < 10 || status_reads_high < 10)
      fail("coverage not reached");
    if (unmapped_reads_high < 10 || unmapped_checks < 10 || unmapped_resets < 10)
      fail("unmapped access coverage not reached");
    if (errors != 0)
      $fatal(1, "ring_tb FAILED with %0d errors", errors);
    $display("ring_tb PASSED");
    $finish;
  end

endmodule
