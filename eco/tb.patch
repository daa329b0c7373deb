Testbench change of release 2.0. The new run test=unmapped repeats the
whole ring test and then checks CFG_STATUS[1] around frames to addresses
outside the register map.

No existing run needed a change. The only exact compares of CFG_STATUS are
in the core and ring reset runs, which never address an unmapped register.
The ring test's unmapped frames (0x3f and 0xff) are followed only by the
commit loop, which looks at CFG_STATUS[0] alone.

--- a/tb/srspm_tb.sv
+++ b/tb/srspm_tb.sv
@@ -26,11 +26,23 @@
   localparam logic [7:0]  REG_CFG_STATUS   = 8'h06;
   localparam logic [7:0]  REG_RES_SEQ      = 8'h10;
   localparam logic [7:0]  REG_RES_TOA      = 8'h11;
+  localparam logic [7:0]  REG_RES_LAST     = 8'h1D;
 
   localparam logic [15:0] ID_VALUE         = 16'h5350;
   localparam logic [15:0] DEFAULT_CONFIG [4] = '{16'h0000, 16'h0280, 16'h0005, 16'h0080};
   localparam logic [15:0] CONFIG_MASK    [4] = '{16'h0f3f, 16'h03ff, 16'h0007, 16'h00ff};
 
+  // CFG_STATUS with the set delivered, without and with an unmapped access
+  localparam logic [15:0] STATUS_DELIVERED = 16'h0001;
+  localparam logic [15:0] STATUS_UNMAPPED  = 16'h0003;
+
+  // Unmapped addresses next to the map's edges, and mapped addresses with a
+  // high bit added, which a partial decode would take for their registers
+  localparam int          UNMAPPED_COUNT   = 16;
+  localparam logic [7:0]  UNMAPPED_ADDRESSES [UNMAPPED_COUNT] = '{
+    8'h07, 8'h08, 8'h0f, 8'h1e, 8'h1f, 8'h20, 8'h21, 8'h26,
+    8'h40, 8'h7f, 8'h80, 8'h81, 8'h85, 8'h86, 8'h90, 8'hff};
+
   // report word fields
   localparam logic [63:0] ERROR_REPORT     = 64'h0000_0000_0000_8000;
 
@@ -1355,6 +1367,244 @@
   endtask
 
   // ==========================================================================
+  // Unmapped access
+  // ==========================================================================
+
+  // Reads CFG_STATUS, and after a flagged read once more to see the flag
+  // cleared by it. The committed set must have been delivered.
+  task automatic expect_unmapped_flag(input bit flagged, input string what);
+    if (flagged) begin
+      ring_expect(REG_CFG_STATUS, STATUS_UNMAPPED, what);
+      ring_expect(REG_CFG_STATUS, STATUS_DELIVERED, {what, ", read again"});
+    end
+    else
+      ring_expect(REG_CFG_STATUS, STATUS_DELIVERED, what);
+  endtask
+
+  // every register but CFG_STATUS, whose read clears the flag
+  task automatic expect_registers(input logic [15:0] config_values [4],
+                                  input logic [15:0] sequence_number,
+                                  input logic [15:0] status [STATUS_WORDS],
+                                  input string what);
+    ring_expect(REG_ID, ID_VALUE, what);
+    for (int r = 0; r < 4; r++)
+      ring_expect(REG_SEQ_CFG + 8'(r), config_values[r], what);
+    ring_expect(REG_COMMIT, 16'h0000, what);
+    ring_expect(REG_RES_SEQ, sequence_number, what);
+    for (int w = 0; w < STATUS_WORDS; w++)
+      ring_expect(REG_RES_TOA + 8'(w), status[w], what);
+  endtask
+
+  task automatic unmapped_read(input logic [7:0] address);
+    ring_expect(address, 16'h0000, $sformatf("unmapped read of %h", address));
+  endtask
+
+  // Writes a value with both end bits set, so that a write taken by any
+  // register would show in its read-back.
+  task automatic unmapped_write(input logic [7:0] address);
+    ring_write(address, 16'(random32()) | 16'h8001);
+  endtask
+
+  // Reads CFG_STATUS from the falling edge the caller stands at, as the
+  // first frames after a ring reset must. CFG_STATUS[0] may still be on its
+  // way back to 1 then, so it is left out of the compare.
+  task automatic expect_status_now(input logic [15:0] expected, input string what);
+    logic [15:0] header;
+    logic [15:0] header_out;
+    logic [15:0] data_out;
+    header = ring_header(NODE_ID, 1'b0, 1'b0, REG_CFG_STATUS);
+    ring_frame_now(header, 16'(random32()), header_out, data_out);
+    if (header_out !== (header | 16'h0400) || (data_out & 16'hfffe) !== expected)
+      bench_error($sformatf("%s: CFG_STATUS read after a ring reset came back as %h %h",
+                            what, header_out, data_out));
+  endtask
+
+  // Enters a ring reset with an unmapped read whose header is sampled at
+  // F1, which is still answered in full, and sends unmapped frames for this
+  // node that must pass unanswered. Returns at the falling edge from which
+  // a header is sampled at E3, the first edge that answers.
+  task automatic ring_reset_unmapped(input logic [7:0] address);
+    logic [15:0] header;
+    logic [15:0] header_out;
+    logic [15:0] data_out;
+
+    header = ring_header(NODE_ID, 1'b0, 1'b0, address);
+    @(negedge clk_ring);
+    rst_ring_n = 1'b0;
+    ring_frame(header, 16'h1234, header_out, data_out);
+    if (header_out !== (header | 16'h0400) || data_out !== 16'h0000)
+      bench_error($sformatf("unmapped read sampled at F1 came back as %h %h",
+                            header_out, data_out));
+
+    for (int i = 0; i < 2; i++) begin
+      header = ring_header(NODE_ID, 1'(i), 1'b0, address);
+      ring_frame(header, 16'h1234, header_out, data_out);
+      if (header_out !== header || data_out !== 16'h1234)
+        bench_error($sformatf("frame %h during ring reset came back as %h %h",
+                              header, header_out, data_out));
+    end
+    @(negedge clk_ring);
+    rst_ring_n = 1'b1;
+
+    @(negedge clk_ring);
+    while (ring_release_edge < 0 || ring_cycle < ring_release_edge + RING_FIRST_ANSWER_EDGE)
+      @(negedge clk_ring);
+  endtask
+
+  // CFG_STATUS[0] is set again within 16 clk_ring cycles after E3
+  task automatic wait_ring_reset_delivery();
+    while (ring_cycle < ring_release_edge + 3 + 16 + 1)
+      @(negedge clk_ring);
+  endtask
+
+  // Runs the whole ring test first, so that this run can replace it in the
+  // list of runs, and then checks CFG_STATUS[1] around unmapped frames.
+  task automatic test_unmapped();
+    logic [15:0] config_values [4];
+    logic [15:0] status        [STATUS_WORDS];
+    logic [15:0] sequence_number;
+    logic [15:0] header;
+    logic [15:0] header_out;
+    logic [15:0] data_out;
+    int          last;
+
+    test_ring();
+    if (symbols_used == 0)
+      return;
+
+    // The ring test ends with its last symbol's set committed and that
+    // symbol's status set in the holding registers.
+    last = symbols_used - 1;
+    for (int r = 0; r < 4; r++)
+      config_values[r] = symbol_config[last][r];
+    sequence_number = 16'(reports_seen);
+    for (int w = 0; w < STATUS_WORDS; w++)
+      status[w] = symbol_report[last].status[w];
+    expect_unmapped_flag(1'b0, "CFG_STATUS after the ring test");
+    expect_registers(config_values, sequence_number, status, "after the ring test");
+
+    // one read, one write
+    unmapped_read(8'h07);
+    expect_unmapped_flag(1'b1, "CFG_STATUS after an unmapped read of 07");
+    unmapped_write(8'h0f);
+    expect_unmapped_flag(1'b1, "CFG_STATUS after an unmapped write to 0f");
+    expect_registers(config_values, sequence_number, status, "after an unmapped write");
+
+    // Each edge address is read and written. COMMIT's aliases would clear
+    // CFG_STATUS[0], which the exact compare would show.
+    for (int i = 0; i < UNMAPPED_COUNT; i++) begin
+      unmapped_read(UNMAPPED_ADDRESSES[i]);
+      expect_unmapped_flag(1'b1, $sformatf("CFG_STATUS after an unmapped read of %h",
+                                           UNMAPPED_ADDRESSES[i]));
+      unmapped_write(UNMAPPED_ADDRESSES[i]);
+      expect_unmapped_flag(1'b1, $sformatf("CFG_STATUS after an unmapped write to %h",
+                                           UNMAPPED_ADDRESSES[i]));
+    end
+    expect_registers(config_values, sequence_number, status, "after the edge addresses");
+
+    // mapped neighbours leave the flag clear
+    ring_expect(REG_ID, ID_VALUE, "ID");
+    expect_unmapped_flag(1'b0, "CFG_STATUS after a read of 00");
+    ring_expect(REG_COMMIT, 16'h0000, "COMMIT");
+    expect_unmapped_flag(1'b0, "CFG_STATUS after a read of 05");
+    ring_expect(REG_RES_SEQ, sequence_number, "RES_SEQ");
+    expect_unmapped_flag(1'b0, "CFG_STATUS after a read of 10");
+    ring_expect(REG_RES_TOA, status[0], "RES_TOA");
+    expect_unmapped_flag(1'b0, "CFG_STATUS after a read of 11");
+    ring_expect(REG_RES_LAST, status[STATUS_WORDS - 1], "RES_PHASE3");
+    expect_unmapped_flag(1'b0, "CFG_STATUS after a read of 1d");
+    ring_write(REG_ID, 16'hffff);
+    ring_write(REG_CFG_STATUS, 16'hffff);
+    ring_write(REG_RES_SEQ, 16'hffff);
+    ring_write(REG_RES_TOA, 16'hffff);
+    ring_write(REG_RES_LAST, 16'hffff);
+    expect_unmapped_flag(1'b0, "CFG_STATUS after writes to 00, 06, 10, 11 and 1d");
+    expect_registers(config_values, sequence_number, status, "after writes to read-only registers");
+
+    // Only a read of CFG_STATUS clears the flag, and a write to it does not
+    unmapped_read(8'h1e);
+    ring_expect(REG_ID, ID_VALUE, "ID with the flag set");
+    ring_expect(REG_RES_SEQ, sequence_number, "RES_SEQ with the flag set");
+    ring_expect(REG_RES_LAST, status[STATUS_WORDS - 1], "RES_PHASE3 with the flag set");
+    ring_write(REG_CFG_STATUS, 16'h0000);
+    ring_write(REG_SEQ_CFG, config_values[0]);
+    expect_unmapped_flag(1'b1, "CFG_STATUS after mapped frames that follow an unmapped read");
+
+    // Frames for other nodes and frames already answered pass unchanged
+    for (int i = 0; i < 4; i++) begin
+      ring_foreign(UNMAPPED_ADDRESSES[random_below(UNMAPPED_COUNT)], 1'(i), 1'b0);
+      ring_foreign(UNMAPPED_ADDRESSES[random_below(UNMAPPED_COUNT)], 1'(i), 1'b1);
+    end
+    expect_unmapped_flag(1'b0, "CFG_STATUS after unmapped frames not for this node");
+
+    // Unmapped frames in normal traffic, at the closest frame spacing. The
+    // frames on both sides of each one are compared exactly.
+    config_values = '{16'h0a1c, 16'h0123, 16'h0006, 16'h0033};
+    ring_write(REG_SEQ_CFG, config_values[0]);
+    unmapped_write(8'h07);
+    ring_expect(REG_SEQ_CFG, config_values[0], "SEQ_CFG after an unmapped write");
+    ring_expect(REG_ID, ID_VALUE, "ID before an unmapped read");
+    unmapped_read(8'hff);
+    ring_write(REG_WIN_START, config_values[1]);
+    ring_expect(REG_WIN_START, config_values[1], "WIN_START between unmapped frames");
+    unmapped_write(8'h1e);
+    ring_write(REG_WIN_LEN, config_values[2]);
+    ring_expect(REG_CFG_STATUS, STATUS_UNMAPPED, "CFG_STATUS in traffic");
+    unmapped_read(8'h86);
+    ring_expect(REG_RES_TOA, status[0], "RES_TOA after an unmapped read");
+    ring_write(REG_FACTOR, config_values[3]);
+    ring_expect(REG_CFG_STATUS, STATUS_UNMAPPED, "CFG_STATUS in traffic, read again after an unmapped read");
+    ring_expect(REG_CFG_STATUS, STATUS_DELIVERED, "CFG_STATUS in traffic after it was read");
+    ring_write(REG_COMMIT, 16'(random32()));
+    unmapped_read(8'h20);
+    repeat (COMMIT_CYCLES) @(posedge clk_ring);
+    expect_unmapped_flag(1'b1, "CFG_STATUS after a commit and an unmapped read");
+    expect_registers(config_values, sequence_number, status, "after traffic with unmapped frames");
+
+    // Core reset alone keeps the flag, set before it and set during it
+    unmapped_write(8'h1f);
+    pulse_core_reset(20);
+    repeat (COMMIT_CYCLES) @(posedge clk_ring);
+    expect_unmapped_flag(1'b1, "CFG_STATUS after a core reset");
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    unmapped_read(8'h08);
+    expect_unmapped_flag(1'b1, "CFG_STATUS after an unmapped read during a core reset");
+    unmapped_write(8'h80);
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    repeat (COMMIT_CYCLES) @(posedge clk_ring);
+    expect_unmapped_flag(1'b1, "CFG_STATUS after an unmapped write during a core reset");
+    expect_registers(config_values, sequence_number, status, "after core resets");
+
+    // Ring reset with the flag set before it and at F2. The first frame
+    // answered after it reads CFG_STATUS, which must show the flag clear.
+    for (int r = 0; r < 4; r++)
+      config_values[r] = DEFAULT_CONFIG[r];
+    for (int w = 0; w < STATUS_WORDS; w++)
+      status[w] = 16'h0000;
+    unmapped_write(8'hff);
+    ring_reset_unmapped(8'h7f);
+    expect_status_now(16'h0000, "first frame answered");
+    wait_ring_reset_delivery();
+    expect_unmapped_flag(1'b0, "CFG_STATUS after a ring reset");
+    expect_registers(config_values, 16'h0000, status, "after a ring reset");
+
+    // An unmapped frame as the first frame answered after a ring reset
+    ring_reset_unmapped(8'h1e);
+    header = ring_header(NODE_ID, 1'b1, 1'b0, 8'h1e);
+    ring_frame_now(header, 16'hffff, header_out, data_out);
+    if (header_out !== (header | 16'h0400) || data_out !== 16'hffff)
+      bench_error($sformatf("unmapped write as the first frame after a ring reset came back as %h %h",
+                            header_out, data_out));
+    @(negedge clk_ring);
+    expect_status_now(16'h0002, "after an unmapped write as the first frame answered");
+    wait_ring_reset_delivery();
+    expect_unmapped_flag(1'b0, "CFG_STATUS after the first frames of a ring reset");
+    expect_registers(config_values, 16'h0000, status, "after a second ring reset");
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
 
@@ -1392,6 +1642,7 @@
       "truth":        test_cases('{"truth"}, 20);
       "scale":        test_cases('{"weak", "fullscale", "window"}, 0);
       "cfgchange":    test_cases('{"cfgchange_b", "cfgchange_a", "echo", "fullscale"}, 0);
+      "unmapped":     test_unmapped();
       default:        bench_error({"unknown test ", test_name});
     endcase
 
