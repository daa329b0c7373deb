// ============================================================================
// handshake.sv  Four-phase request/acknowledge word crossing
// ============================================================================

module handshake #(
  parameter int WIDTH  = 32,
  parameter int SETTLE = 48
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             offer,
  input  logic [WIDTH-1:0] src_data,
  output logic             loaded,
  output logic             taken,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             arrived
);

  // Reset of one side alone
  // A load needs req and the synchronised ack low, and SETTLE source cycles
  // since req last fell or the source left reset. A request cut short by a
  // source reset can still be resolved high by the destination up to three
  // of its cycles later, and the ack takes three source cycles back. SETTLE
  // covers both, so a late capture always sees the word its request was
  // raised with: 4 ring-to-core, 48 core-to-ring (3 x 10 ns / 709 ps + 3).
  // A destination reset drops ack while the source holds req and the word,
  // so the same word is delivered again after it.

  localparam int COUNT_BITS = (SETTLE > 0) ? $clog2(SETTLE + 1) : 1;

  logic                  req_q;
  logic                  ack_sync;
  logic [COUNT_BITS-1:0] settle_q;
  logic                  load;
  logic [WIDTH-1:0]      word_q;
  logic                  req_sync;
  logic                  ack_q;
  logic                  capture;
  logic [WIDTH-1:0]      dst_word_q;
  logic                  arrived_q;

  // ==========================================================================
  // Source side
  // ==========================================================================

  assign load  = offer & ~src_rst & ~req_q & ~ack_sync & (settle_q == '0);
  assign taken = req_q & ack_sync;

  always_ff @(posedge src_clk)
    if (src_rst) begin
      req_q    <= 1'b0;
      settle_q <= COUNT_BITS'(SETTLE);
    end else if (load) begin
      req_q    <= 1'b1;
    end else if (taken) begin
      req_q    <= 1'b0;
      settle_q <= COUNT_BITS'(SETTLE);
    end else if (settle_q != '0) begin
      settle_q <= settle_q - 1'b1;
    end

  // held stable from load until the ack has come and gone
  always_ff @(posedge src_clk)
    if (load)
      word_q <= src_data;

  assign loaded = load;

  sync_bit u_ack_sync (
    .clk (src_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  // ==========================================================================
  // Destination side
  // ==========================================================================

  sync_bit u_req_sync (
    .clk (dst_clk),
    .d   (req_q),
    .q   (req_sync)
  );

  assign capture = req_sync & ~ack_q & ~dst_rst;

  always_ff @(posedge dst_clk)
    if (dst_rst) begin
      ack_q     <= 1'b0;
      arrived_q <= 1'b0;
    end else begin
      ack_q     <= req_sync;
      arrived_q <= capture;
    end

  // word_q is stable whenever req_sync is high, so no other qualifier
  always_ff @(posedge dst_clk)
    if (capture)
      dst_word_q <= word_q;

  assign dst_data = dst_word_q;
  assign arrived  = arrived_q;

endmodule
