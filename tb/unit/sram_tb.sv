// ============================================================================
// sram_tb.sv  SRAM wrapper latency, hold, scan and reset
// ============================================================================

// Behavioural macros for this bench. A write stores the word as given and
// the access returns the old word. Without an access the read data is
// random, so a read register that loads in an idle cycle is caught.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [127:0] mem [256];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [31:0] mem [256];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= $urandom;
    end
endmodule

// ============================================================================
// One wrapper with its stimulus and checks
// ============================================================================

module sram_check #(
  parameter int WIDTH = 32,
  parameter int CYCLES = 50000
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  timeunit 1ps;
  timeprecision 1ps;

  logic             rst = 1'b1;
  logic             scan_en = 1'b0;
  logic             ce = 1'b0;
  logic             we = 1'b0;
  logic [7:0]       addr = '0;
  logic [WIDTH-1:0] wdata = '0;
  logic [WIDTH-1:0] rdata;

  if (WIDTH == 128) begin : g_wide
    sram_256x128 u_mem (
      .clk (clk), .rst (rst), .scan_en (scan_en), .ce (ce), .we (we),
      .addr (addr), .wdata (wdata), .rdata (rdata)
    );
  end else begin : g_narrow
    sram_256x32 u_mem (
      .clk (clk), .rst (rst), .scan_en (scan_en), .ce (ce), .we (we),
      .addr (addr), .wdata (wdata), .rdata (rdata)
    );
  end

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < (WIDTH + 31) / 32; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  // stimulus
  // Accesses come in bursts with idle stretches. Scan shift windows drive
  // random accesses that must not reach the array, and resets follow some
  // of them at once. No unit accesses an SRAM while rst is high.
  logic [WIDTH-1:0] reference [256];
  logic             reference_known [256];
  int               reads_checked = 0;
  int               holds_checked = 0;

  initial begin
    done = 1'b0;
    for (int i = 0; i < 256; i++)
      reference_known[i] = 1'b0;
    repeat (6) @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      ce    = 1'b0;
      we    = 1'b0;
      addr  = 8'($urandom);
      wdata = random_word();
      case ($urandom_range(0, 999))
        0: begin
          scan_en = 1'b1;
          repeat ($urandom_range(1, 20)) begin
            ce    = 1'($urandom);
            we    = 1'($urandom);
            addr  = 8'($urandom);
            wdata = random_word();
            @(negedge clk);
          end
          scan_en = 1'b0;
          ce      = 1'b0;
          we      = 1'b0;
          if ($urandom_range(0, 1) == 0) begin
            rst = 1'b1;
            repeat ($urandom_range(1, 6)) @(negedge clk);
            rst = 1'b0;
          end
        end
        1: begin
          rst = 1'b1;
          repeat ($urandom_range(1, 6)) @(negedge clk);
          rst = 1'b0;
        end
        default:
          if ($urandom_range(0, 2) != 0) begin
            ce = 1'b1;
            we = ($urandom_range(0, 2) == 0);
          end
      endcase
    end
    @(negedge clk);
    ce = 1'b0;
    repeat (4) @(negedge clk);
    done = 1'b1;
  end

  // checks
  // After edge n, rdata shows the word read at edge n-1. Without an access
  // at n-1, and with rst and scan_en low in the cycle before n, it holds.
  logic             access_d = 1'b0;
  logic             read_d = 1'b0;
  logic [7:0]       addr_d;
  logic [WIDTH-1:0] rdata_d;

  initial errors = 0;

  always @(posedge clk) begin
    logic             access;
    logic [WIDTH-1:0] previous;
    logic             forced_open;
    access      = ce && !scan_en;
    forced_open = rst || scan_en;
    previous    = rdata;
    #1;
    if (read_d) begin
      if (rdata !== reference[addr_d]) begin
        errors++;
        if (errors < 10)
          $display("%t: %0d-bit read of %h gave %h, expected %h", $time, WIDTH, addr_d, rdata, reference[addr_d]);
      end
      reads_checked++;
    end else if (!access_d && !forced_open) begin
      if (rdata !== previous) begin
        errors++;
        if (errors < 10)
          $display("%t: %0d-bit rdata changed without an access", $time, WIDTH);
      end
      holds_checked++;
    end
    read_d   = access && !we && reference_known[addr];
    addr_d   = addr;
    access_d = access;
    if (access && we) begin
      reference[addr]       = wdata;
      reference_known[addr] = 1'b1;
    end
  end

  final
    $display("sram_256x%0d: %0d reads and %0d holds checked", WIDTH, reads_checked, holds_checked);

endmodule

// ============================================================================
// Bench
// ============================================================================

module sram_tb;

  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic done_wide;
  logic done_narrow;
  int   errors_wide;
  int   errors_narrow;

  always #354.6 clk = ~clk;

  sram_check #(.WIDTH(128)) u_wide   (.clk (clk), .done (done_wide),   .errors (errors_wide));
  sram_check #(.WIDTH(32))  u_narrow (.clk (clk), .done (done_narrow), .errors (errors_narrow));

  initial begin
    repeat (2) @(posedge clk);
    wait (done_wide && done_narrow);
    if (u_wide.reads_checked < 1000 || u_narrow.reads_checked < 1000 ||
        u_wide.holds_checked < 1000 || u_narrow.holds_checked < 1000)
      $fatal(1, "sram_tb: too few checks");
    if (errors_wide != 0 || errors_narrow != 0)
      $fatal(1, "sram_tb FAILED with %0d errors", errors_wide + errors_narrow);
    $display("sram_tb PASSED");
    $finish;
  end

endmodule
