// ============================================================================
// srs_ingest.sv  SRS stream input, framing checks and configuration copy
// ============================================================================

module srs_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_hs,

  // SRS stream
  input  logic [31:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // committed configuration from the ring
  input  logic        cfg_arrived,
  input  logic [30:0] cfg_set,

  // measurement sequencer
  input  logic        buf_free,
  input  logic        buf_busy,
  output logic        sym_start,
  output logic        frame_error,

  // elements to the sequence generator
  output logic        elem_valid,
  output logic [31:0] elem_data,
  output logic [1:0]  elem_antenna,
  output logic [9:0]  elem_index,

  // configuration of the current measurement
  output logic [4:0]  seq_group,
  output logic        seq_base,
  output logic [3:0]  seq_shift,
  output logic [9:0]  win_start,
  output logic [2:0]  win_len_code,
  output logic [7:0]  factor
);

  localparam int         BEAT_BITS    = 36;
  localparam logic [9:0] LAST_INDEX   = 10'd815;
  localparam logic [1:0] LAST_ANTENNA = 2'd3;
  localparam int         SYMBOL_BEATS = 3264;

  // ==========================================================================
  // Port register
  // ==========================================================================

  // The beat register loads in every cycle with no enable, and only
  // port_valid_q says whether it holds an accepted beat. This keeps the
  // accept term off 36 enables, because it also clears tready late in the
  // cycle.
  logic                 tready_q;
  logic                 accept;
  logic                 port_valid_q;
  logic [BEAT_BITS-1:0] port_beat_q;

  assign accept = s_axis_tvalid & tready_q;

  always_ff @(posedge clk)
    if (rst) port_valid_q <= 1'b0;
    else     port_valid_q <= accept;

  always_ff @(posedge clk)
    port_beat_q <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // Four entries behind the port register, which empties every cycle,
  // straight to the framing logic when the skid buffer is empty. Beats
  // that wait through a short stall (an input error and its report) stay
  // queued for the rest of the symbol, so tready does not fall for it.
  localparam int SKID_DEPTH = 4;

  logic [BEAT_BITS-1:0] skid_q [SKID_DEPTH];
  logic [1:0]           skid_read_q;
  logic [1:0]           skid_write_q;
  logic [2:0]           skid_count_q;
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head;
  logic                 pop;
  logic                 push;
  logic                 skid_pop;
  logic [2:0]           skid_count_next;

  assign head_valid      = (skid_count_q != 3'd0) | port_valid_q;
  assign head            = (skid_count_q != 3'd0) ? skid_q[skid_read_q] : port_beat_q;
  assign skid_pop        = pop & (skid_count_q != 3'd0);
  assign push            = port_valid_q & ~(pop & (skid_count_q == 3'd0));
  assign skid_count_next = skid_count_q + 3'(push) - 3'(skid_pop);

  always_ff @(posedge clk)
    if (rst) begin
      skid_read_q  <= 2'd0;
      skid_write_q <= 2'd0;
      skid_count_q <= 3'd0;
    end else begin
      skid_read_q  <= skid_read_q + 2'(skid_pop);
      skid_write_q <= skid_write_q + 2'(push);
      skid_count_q <= skid_count_next;
    end

  always_ff @(posedge clk)
    if (push)
      skid_q[skid_write_q] <= port_beat_q;

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic        head_last;
  logic        head_start;
  logic [1:0]  head_antenna;
  logic        open_q;
  logic [1:0]  antenna_q;
  logic [9:0]  index_q;
  logic        final_element;
  logic        may_start;
  logic        take_first;
  logic        take_next;
  logic        fault;
  logic        pass;

  assign head_last     = head[35];
  assign head_start    = head[34];
  assign head_antenna  = head[33:32];
  assign final_element = (antenna_q == LAST_ANTENNA) && (index_q == LAST_INDEX);

  // A start waits until the sequencer has seen this unit's last pulse and
  // the buffers are free, so a new symbol never meets a flush.
  assign may_start  = buf_free & ~sym_start & ~frame_error;

  assign take_first = head_valid & ~open_q & head_start & may_start;
  assign take_next  = head_valid & open_q & ~head_start;

  // A start mark inside an open symbol ends it with an error and stays at
  // the head, where it is taken as a first element once the buffers are free.
  always_comb begin
    fault = 1'b0;
    if (take_first)
      fault = (head_antenna != 2'd0) | head_last;
    else if (take_next)
      fault = (head_antenna != antenna_q) | (head_last != final_element);
    else if (head_valid && open_q)
      fault = 1'b1;
  end

  assign pop  = head_valid & ((~open_q & ~head_start) | take_first | take_next);
  assign pass = (take_first | take_next) & ~fault;

  always_ff @(posedge clk)
    if (rst) begin
      open_q      <= 1'b0;
      antenna_q   <= 2'd0;
      index_q     <= 10'd0;
      sym_start   <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      sym_start   <= take_first & ~fault;
      frame_error <= fault;
      if (fault) begin
        open_q <= 1'b0;
      end else if (take_first) begin
        open_q    <= 1'b1;
        antenna_q <= 2'd0;
        index_q   <= 10'd1;
      end else if (take_next) begin
        open_q    <= ~final_element;
        antenna_q <= (index_q == LAST_INDEX) ? antenna_q + 2'd1 : antenna_q;
        index_q   <= (index_q == LAST_INDEX) ? 10'd0 : index_q + 10'd1;
      end
    end

  // element to the sequence generator
  // The element registers load in every cycle, so the late pass decision
  // only reaches elem_valid.
  always_ff @(posedge clk)
    if (rst) elem_valid <= 1'b0;
    else     elem_valid <= pass;

  always_ff @(posedge clk) begin
    elem_data    <= head[31:0];
    elem_antenna <= open_q ? antenna_q : 2'd0;
    elem_index   <= open_q ? index_q : 10'd0;
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // The core keeps the last committed set from the ring and copies it for a
  // measurement when that measurement's start element is taken.
  logic        cfg_seen_q;
  logic [30:0] committed_q;

  always_ff @(posedge clk)
    if (rst)              cfg_seen_q <= 1'b0;
    else if (cfg_arrived) cfg_seen_q <= 1'b1;

  always_ff @(posedge clk)
    if (cfg_arrived)
      committed_q <= cfg_set;

  always_ff @(posedge clk)
    if (take_first && !fault) begin
      seq_group    <= committed_q[4:0];
      seq_base     <= committed_q[5];
      seq_shift    <= committed_q[9:6];
      win_start    <= committed_q[19:10];
      win_len_code <= committed_q[22:20];
      factor       <= committed_q[30:23];
    end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Beats are counted at the port register from the last start mark. When
  // the beat accepted now completes a symbol that the framing still holds
  // open, tready falls in the next cycle and stays low until the buffers
  // are released, so no beat of the next symbol is taken while buffer 0 is
  // busy.
  logic [11:0] port_count_q;
  logic        port_open_q;
  logic [11:0] port_count;
  logic        port_open;
  logic        closing;
  logic        closed_q;
  logic        closed_hold;
  logic        skid_room;

  assign port_open  = port_open_q | (port_valid_q & port_beat_q[34]);
  assign port_count = !port_valid_q ? port_count_q
                    : port_beat_q[34] ? 12'd1
                    : port_count_q + 12'd1;
  assign closing    = accept & port_open & open_q & (port_count == 12'(SYMBOL_BEATS - 1));

  always_ff @(posedge clk)
    if (rst) begin
      port_count_q <= 12'd0;
      port_open_q  <= 1'b0;
    end else begin
      port_count_q <= port_count;
      port_open_q  <= port_open & (port_count != 12'(SYMBOL_BEATS));
    end

  assign closed_hold = closed_q & ~(may_start & ~open_q);

  always_ff @(posedge clk)
    if (rst) closed_q <= 1'b0;
    else     closed_q <= closing | closed_hold;

  // Room for a beat that may arrive in this cycle and one more.
  assign skid_room = (4'(skid_count_next) + 4'(tready_q)) <= 4'(SKID_DEPTH - 1);

  // Between symbols tready also stays low while the buffers are busy. A
  // start held for a waiting error report fills the skid buffer instead.
  always_ff @(posedge clk)
    if (rst_hs || rst || closing)
      tready_q <= 1'b0;
    else
      tready_q <= (cfg_seen_q | cfg_arrived) & skid_room & ~closed_hold & (open_q | ~buf_busy);

  assign s_axis_tready = tready_q;

endmodule
