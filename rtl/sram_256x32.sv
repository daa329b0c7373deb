// ============================================================================
// sram_256x32.sv  32-bit SRAM with registered read data
// ============================================================================

module sram_256x32 (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [31:0]       wdata,
  output logic [31:0]       rdata
);

  logic              ce_in;
  logic              we_in;
  logic              mclk;
  logic [31:0]       rd_out;
  logic              access_q;
  logic              gclk;
  logic [31:0]       rdata_q;

  // scan shift never writes or reads the array
  assign ce_in = ce & ~scan_en;
  assign we_in = we & ~scan_en;

  // macro clock gate
  // The macro sees a clock edge only in a cycle that accesses it: the gate
  // takes the same cycle's ce_in, which its latch holds through the high
  // phase. It has no reset override and no scan override, since the macro
  // has no reset and ce_in is low in scan shift, so the macro is never
  // clocked in shift.
  clock_gate u_mem_cg (
    .clk      (clk),
    .enable   (ce_in),
    .force_on (1'b0),
    .scan_en  (1'b0),
    .gclk     (mclk)
  );

  fakeram7_256x32 u_macro (
    .clk     (mclk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rd_out)
  );

  // read register gate
  // access_q runs on the free clock and is reset, so the gate comes out of
  // reset closed even from an unknown power-up state.
  always_ff @(posedge clk)
    if (rst) access_q <= 1'b0;
    else     access_q <= ce_in;

  clock_gate u_cg (
    .clk      (clk),
    .enable   (access_q),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  // read data register
  // Loaded in the cycle after every access and held otherwise, so a read
  // presented in cycle t gives rdata from cycle t+2 until the next access.
  always_ff @(posedge gclk)
    rdata_q <= rd_out;

  assign rdata = rdata_q;

endmodule
