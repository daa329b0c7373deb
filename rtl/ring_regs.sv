// ============================================================================
// ring_regs.sv  Ring-side configuration and result registers
// ============================================================================

module ring_regs (
  input  logic         clk,
  input  logic         rst,

  input  logic         reg_write,
  input  logic         reg_read,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [15:0]  reg_rdata,

  output logic         cfg_offer,
  output logic [30:0]  cfg_set,
  input  logic         cfg_loaded,
  input  logic         cfg_taken,

  input  logic [203:0] res_set,
  input  logic         res_arrived
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_SEQ_CFG    = 8'h01;
  localparam logic [7:0]  ADDR_WIN_START  = 8'h02;
  localparam logic [7:0]  ADDR_WIN_LEN    = 8'h03;
  localparam logic [7:0]  ADDR_FACTOR     = 8'h04;
  localparam logic [7:0]  ADDR_COMMIT     = 8'h05;
  localparam logic [7:0]  ADDR_CFG_STATUS = 8'h06;
  localparam logic [7:0]  ADDR_RES_SEQ    = 8'h10;
  localparam logic [7:0]  ADDR_RES_FIRST  = 8'h11;
  localparam logic [7:0]  ADDR_RES_LAST   = 8'h1D;

  localparam logic [15:0] ID_VALUE        = 16'h5350;

  localparam logic [9:0]  WIN_START_RESET = 10'd640;
  localparam logic [2:0]  WIN_LEN_RESET   = 3'd5;
  localparam logic [7:0]  FACTOR_RESET    = 8'd128;

  localparam int          U_LIMIT         = 29;
  localparam int          NCS_COUNT       = 12;

  // cfg_set:  [4:0] u, [5] v, [9:6] n_cs, [19:10] win_start,
  //           [22:20] win_len, [30:23] factor
  // res_set:  registers 0x10 to 0x1D packed in address order from bit 0,
  //           [15:0] RES_SEQ, [31:16] RES_TOA, [41:32] RES_BIN,
  //           [73:42] noise floor, [155:74] best power, [203:156] phases
  localparam int          HOLD_BITS       = 204 - 16;

  // ==========================================================================
  // Written (pending) configuration
  // ==========================================================================

  logic [4:0]  u_q;
  logic        v_q;
  logic [3:0]  ncs_q;
  logic [9:0]  win_start_q;
  logic [2:0]  win_len_q;
  logic [7:0]  factor_q;

  always_ff @(posedge clk)
    if (rst) begin
      u_q         <= '0;
      v_q         <= 1'b0;
      ncs_q       <= '0;
      win_start_q <= WIN_START_RESET;
      win_len_q   <= WIN_LEN_RESET;
      factor_q    <= FACTOR_RESET;
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_SEQ_CFG: begin
          u_q   <= reg_wdata[4:0];
          v_q   <= reg_wdata[5];
          ncs_q <= reg_wdata[11:8];
        end
        ADDR_WIN_START: win_start_q <= reg_wdata[9:0];
        ADDR_WIN_LEN:   win_len_q   <= reg_wdata[2:0];
        ADDR_FACTOR:    factor_q    <= reg_wdata[7:0];
        default: ;
      endcase
    end

  // ==========================================================================
  // Committed set and its delivery
  // ==========================================================================

  // Out-of-range values are folded at commit (u above 29 as 29, n_cs as
  // n_cs mod 12), so the core only ever sees legal values. The written
  // registers still read back what was written.
  logic        commit;
  logic [4:0]  u_legal;
  logic [3:0]  ncs_legal;
  logic [30:0] committed_q;
  logic        fresh_q;
  logic        delivered_q;

  assign commit    = reg_write & (reg_addr == ADDR_COMMIT);
  assign u_legal   = (u_q > 5'(U_LIMIT)) ? 5'(U_LIMIT) : u_q;
  assign ncs_legal = (ncs_q >= 4'(NCS_COUNT)) ? ncs_q - 4'(NCS_COUNT) : ncs_q;

  always_ff @(posedge clk)
    if (rst)
      committed_q <= {FACTOR_RESET, WIN_LEN_RESET, WIN_START_RESET, 4'd0, 1'b0, 5'd0};
    else if (commit)
      committed_q <= {factor_q, win_len_q, win_start_q, ncs_legal, v_q, u_legal};

  // CFG_STATUS rises once a word loaded after the last commit has been
  // taken by the core. A load in the commit cycle still carries the old set.
  always_ff @(posedge clk)
    if (rst || commit) begin
      fresh_q     <= 1'b0;
      delivered_q <= 1'b0;
    end else begin
      if (cfg_loaded)
        fresh_q <= 1'b1;
      if (cfg_taken && fresh_q)
        delivered_q <= 1'b1;
    end

  assign cfg_offer = ~rst;
  assign cfg_set   = committed_q;

  // ==========================================================================
  // Unmapped access
  // ==========================================================================

  // CFG_STATUS[1] is set by an answered frame to an address outside the map
  // and cleared by an answered read of CFG_STATUS, which still returns it.
  logic mapped;
  logic unmapped_q;

  assign mapped = (reg_addr <= ADDR_CFG_STATUS)
                | ((reg_addr >= ADDR_RES_SEQ) & (reg_addr <= ADDR_RES_LAST));

  always_ff @(posedge clk)
    if (rst)
      unmapped_q <= 1'b0;
    else if ((reg_write | reg_read) & ~mapped)
      unmapped_q <= 1'b1;
    else if (reg_read & (reg_addr == ADDR_CFG_STATUS))
      unmapped_q <= 1'b0;

  // ==========================================================================
  // Results
  // ==========================================================================

  // The crossing's destination register has no reset, so results read as
  // zero until a set has arrived after the last ring reset.
  logic                 res_valid_q;
  logic [203:0]         res_live;
  logic [HOLD_BITS-1:0] hold_q;
  logic                 snapshot;

  always_ff @(posedge clk)
    if (rst)
      res_valid_q <= 1'b0;
    else if (res_arrived)
      res_valid_q <= 1'b1;

  assign res_live = res_valid_q ? res_set : '0;
  assign snapshot = reg_read & (reg_addr == ADDR_RES_SEQ);

  always_ff @(posedge clk)
    if (rst)
      hold_q <= '0;
    else if (snapshot)
      hold_q <= res_live[203:16];

  // ==========================================================================
  // Read data
  // ==========================================================================

  // holding registers widened to one 16-bit slot per address
  logic [207:0] hold_slots;
  logic [3:0]   hold_index;

  assign hold_slots = {hold_q[187:140], 14'd0, hold_q[139:26], 6'd0, hold_q[25:0]};
  assign hold_index = 4'(reg_addr - ADDR_RES_FIRST);

  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_ID:         reg_rdata = ID_VALUE;
      ADDR_SEQ_CFG:    reg_rdata = {4'd0, ncs_q, 2'd0, v_q, u_q};
      ADDR_WIN_START:  reg_rdata = {6'd0, win_start_q};
      ADDR_WIN_LEN:    reg_rdata = {13'd0, win_len_q};
      ADDR_FACTOR:     reg_rdata = {8'd0, factor_q};
      ADDR_CFG_STATUS: reg_rdata = {14'd0, unmapped_q, delivered_q};
      ADDR_RES_SEQ:    reg_rdata = res_live[15:0];
      default:
        if (reg_addr >= ADDR_RES_FIRST && reg_addr <= ADDR_RES_LAST)
          reg_rdata = hold_slots[16*hold_index +: 16];
    endcase
  end

endmodule
