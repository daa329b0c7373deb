// ============================================================================
// srspm_smoke_tb.sv  Top-level smoke test on one model case
// ============================================================================

module srspm_smoke_tb #(
  parameter int LANES = 6
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [3:0] NODE        = 4'd3;
  localparam int         STATUS_REGS = 13;
  localparam int         TIMEOUT     = 400000;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #354.6 clk_core = ~clk_core;
  always #5000  clk_ring = ~clk_ring;

  logic [31:0]  s_axis_tdata = '0;
  logic [2:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [511:0] pt_in_data = '0;
  logic         pt_in_valid = 1'b0;
  logic [511:0] pt_out_data;
  logic         pt_out_valid;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;

  srspm #(
    .LANES (LANES)
  ) dut (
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
    .ring_node_id   (NODE),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  string       case_dir;
  string       case_name;
  logic [39:0] beats [$];
  logic [63:0] expected [$];
  logic [15:0] config_values [$];
  logic [15:0] status_values [$];

  task automatic read_hex(input string path, input int width, output logic [63:0] values [$]);
    int          file;
    logic [63:0] value;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%h", value) == 1)
      values.push_back(value & ((64'd1 << width) - 64'd1));
    $fclose(file);
  endtask

  initial begin
    logic [63:0] values [$];
    if (!$value$plusargs("dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "cfgchange_a";
    read_hex({case_dir, "/", case_name, ".stream.hex"}, 40, values);
    foreach (values[i]) beats.push_back(values[i][39:0]);
    values.delete();
    read_hex({case_dir, "/", case_name, ".expect.hex"}, 64, values);
    foreach (values[i]) expected.push_back(values[i]);
    values.delete();
    read_hex({case_dir, "/", case_name, ".config.hex"}, 16, values);
    foreach (values[i]) config_values.push_back(values[i][15:0]);
    values.delete();
    read_hex({case_dir, "/", case_name, ".status.hex"}, 16, values);
    foreach (values[i]) status_values.push_back(values[i][15:0]);
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  // A frame is a header and a data beat, followed by an idle cycle. The
  // answer to a read replaces the data beat one cycle later.
  task automatic ring_access(input logic write, input logic [7:0] address,
                             input logic [15:0] data, output logic [15:0] answer);
    @(negedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data  <= {NODE, write, 1'b0, 2'b00, address};
    @(negedge clk_ring);
    ring_in_data  <= data;
    @(negedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data  <= '0;
    answer = ring_out_data;
  endtask

  // ==========================================================================
  // Reports
  // ==========================================================================

  longint cycle = 0;
  longint first_accept = -1;
  longint last_report = -1;
  longint longest = 0;
  int     reports = 0;
  int     errors = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (s_axis_tvalid && s_axis_tready && first_accept < 0)
      first_accept <= cycle;
    if (m_axis_tvalid && m_axis_tready) begin
      longint interval;
      interval = cycle - ((last_report < 0) ? first_accept : last_report);
      if (interval > longest)
        longest = interval;
      if (reports >= expected.size()) begin
        errors++;
        $display("ERROR: extra report %h", m_axis_tdata);
      end else if (m_axis_tdata !== expected[reports] || m_axis_tlast !== 1'b1) begin
        errors++;
        $display("ERROR: report %0d is %h, expected %h", reports + 1, m_axis_tdata, expected[reports]);
      end else begin
        $display("report %0d %h matches, %0d cycles after the %s", reports + 1, m_axis_tdata,
                 interval, (last_report < 0) ? "first accepted element" : "previous report");
      end
      last_report = cycle;
      reports++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [15:0] answer;
    int          sent;

    // resets, held for more than five cycles of each clock
    repeat (8) @(posedge clk_ring);
    rst_ring_n <= 1'b1;
    rst_core_n <= 1'b1;
    repeat (6) @(posedge clk_ring);

    // configuration and commit
    ring_access(1'b0, 8'h00, 16'h0000, answer);
    if (answer !== 16'h5350) begin
      errors++;
      $display("ERROR: ID register reads %h", answer);
    end
    for (int r = 0; r < 4; r++)
      ring_access(1'b1, 8'(r + 1), config_values[r], answer);
    ring_access(1'b1, 8'h05, 16'h0000, answer);

    // the core must hold the committed set before the start element
    answer = 16'd0;
    for (int poll = 0; poll < 50 && answer[0] !== 1'b1; poll++)
      ring_access(1'b0, 8'h06, 16'h0000, answer);
    if (answer[0] !== 1'b1) begin
      errors++;
      $display("ERROR: CFG_STATUS never shows the set delivered");
    end

    // stream, back to back whenever tready is high
    sent = 0;
    @(negedge clk_core);
    while (sent < beats.size()) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= beats[sent][31:0];
      s_axis_tuser  <= beats[sent][34:32];
      s_axis_tlast  <= beats[sent][35];
      @(posedge clk_core);
      if (s_axis_tready)
        sent++;
      @(negedge clk_core);
    end
    s_axis_tvalid <= 1'b0;

    // reports, then the status set of the last one
    fork
      wait (reports == expected.size());
      repeat (TIMEOUT) @(posedge clk_core);
    join_any
    disable fork;
    repeat (2000) @(posedge clk_core);

    ring_access(1'b0, 8'h10, 16'h0000, answer);
    if (answer !== 16'(expected.size())) begin
      errors++;
      $display("ERROR: RES_SEQ reads %0d, expected %0d", answer, expected.size());
    end
    for (int r = 0; r < STATUS_REGS; r++) begin
      logic [15:0] status;
      status = status_values[STATUS_REGS * (expected.size() - 1) + r];
      ring_access(1'b0, 8'(8'h11 + r), 16'h0000, answer);
      if (answer !== status) begin
        errors++;
        $display("ERROR: status register %h reads %h, expected %h", 8'h11 + r, answer, status);
      end
    end

    if (reports != expected.size()) begin
      errors++;
      $display("ERROR: %0d reports of %0d", reports, expected.size());
    end
    $display("measurement_cycles %0d (longest interval, LANES %0d)", longest, LANES);
    if (errors == 0)
      $display("PASS: %s, %0d reports and the last status set bit-exact", case_name, reports);
    else
      $display("FAIL: %s, %0d errors", case_name, errors);
    $finish;
  end

endmodule
