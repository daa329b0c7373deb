// ============================================================================
// zoom_ctrl.sv  Zoom DFT rounds, best delay and final pass
// ============================================================================

module zoom_ctrl #(
  parameter int LANES = 6
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           flush,
  input  logic           start,
  input  logic [9:0]     peak_bin,
  input  logic           final_allow,
  output logic           busy,
  output logic           rounds_done,
  output logic           released,
  output logic           done,
  output logic [12:0]    best_delay,
  output logic [81:0]    best_power,
  output logic [159:0]   z_re,
  output logic [159:0]   z_im,
  output logic [3:0]     ant_ce,
  output logic [7:0]     ant_addr,
  input  logic [511:0]   ant_rdata
);

  // ==========================================================================
  //  Parameters and types
  // ==========================================================================

  localparam int DELAYS      = 32;
  localparam int ROUNDS      = (DELAYS + LANES - 1) / LANES;
  localparam int LAST_ELEMENT = 815;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_ROUNDS,
    ST_SEARCH,
    ST_WAIT,
    ST_FINAL,
    ST_COLLECT
  } state_t;

  // Travels with every element from the read request to the select stage
  typedef struct packed {
    logic             valid;
    logic             final_pass;
    logic [1:0]       antenna;
    logic [1:0]       slot;
    logic             first;
    logic             last;
    logic             power_clear;
    logic             power_last;
    logic [5:0]       index_base;
    logic [LANES-1:0] lane_mask;
  } element_tag_t;

  // ==========================================================================
  //  Sequencer and read requests
  // ==========================================================================

  state_t       state;
  logic [12:0]  delay_base;
  logic [2:0]   issue_round;
  logic [1:0]   issue_antenna;
  logic [9:0]   issue_element;
  logic [5:0]   issue_index_base;
  logic         issue_active;
  logic         issue_end;
  logic         search_done;
  logic         collect_done;
  logic [LANES-1:0] round_mask;
  element_tag_t tag_issue;
  element_tag_t tag_wait;
  element_tag_t tag_select;

  assign issue_active = (state == ST_ROUNDS) | (state == ST_FINAL);
  assign issue_end    = (issue_element == 10'(LAST_ELEMENT))
                      & ((state == ST_FINAL) | ((issue_antenna == 2'd3) & (issue_round == 3'(ROUNDS - 1))));

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (state == ST_FINAL) begin
        round_mask[l] = (l < 4);
      end else begin
        round_mask[l] = (7'(issue_index_base) + 7'(l) < 7'(DELAYS));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE: begin
          if (start) begin
            state <= ST_ROUNDS;
          end
        end
        ST_ROUNDS: begin
          if (issue_end) begin
            state <= ST_SEARCH;
          end
        end
        ST_SEARCH: begin
          if (search_done) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (final_allow) begin
            state <= ST_FINAL;
          end
        end
        ST_FINAL: begin
          if (issue_end) begin
            state <= ST_COLLECT;
          end
        end
        ST_COLLECT: begin
          if (collect_done) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign busy = (state != ST_IDLE);

  always_ff @(posedge clk) begin
    if (state == ST_IDLE) begin
      delay_base <= {peak_bin, 3'd0} - 13'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_active) begin
      issue_round      <= 3'd0;
      issue_antenna    <= 2'd0;
      issue_element    <= 10'd0;
      issue_index_base <= 6'd0;
    end else if (issue_element == 10'(LAST_ELEMENT)) begin
      issue_element <= 10'd0;
      issue_antenna <= issue_antenna + 2'd1;
      if (issue_antenna == 2'd3) begin
        issue_round      <= issue_round + 3'd1;
        issue_index_base <= issue_index_base + 6'(LANES);
      end
    end else begin
      issue_element <= issue_element + 10'd1;
    end
  end

  // One word of four elements is read every fourth cycle, and the final pass
  // reads the same word of all four buffers. Address and enable are zero
  // between reads because the buffers' inputs are an OR of every unit.
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      ant_ce          <= 4'd0;
      ant_addr        <= 8'd0;
      tag_issue.valid <= 1'b0;
    end else begin
      ant_ce          <= 4'd0;
      ant_addr        <= 8'd0;
      tag_issue.valid <= issue_active;
      if (issue_active & (issue_element[1:0] == 2'd0)) begin
        ant_addr <= issue_element[9:2];
        if (state == ST_FINAL) begin
          ant_ce <= 4'b1111;
        end else begin
          ant_ce <= 4'b0001 << issue_antenna;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_issue.final_pass   <= (state == ST_FINAL);
    tag_issue.antenna      <= issue_antenna;
    tag_issue.slot         <= issue_element[1:0];
    tag_issue.first        <= (issue_element == 10'd0);
    tag_issue.last         <= (issue_element == 10'(LAST_ELEMENT));
    tag_issue.power_clear  <= (issue_antenna == 2'd0);
    tag_issue.power_last   <= (issue_antenna == 2'd3) & (state == ST_ROUNDS);
    tag_issue.index_base   <= issue_index_base;
    tag_issue.lane_mask    <= round_mask;
  end

  // Read data arrives two cycles after the request and is held by the wrapper
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      tag_wait.valid   <= 1'b0;
      tag_select.valid <= 1'b0;
    end else begin
      tag_wait.valid   <= tag_issue.valid;
      tag_select.valid <= tag_wait.valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_wait[$bits(element_tag_t)-2:0]   <= tag_issue[$bits(element_tag_t)-2:0];
    tag_select[$bits(element_tag_t)-2:0] <= tag_wait[$bits(element_tag_t)-2:0];
  end

  // ==========================================================================
  //  Element select and lane controls
  // ==========================================================================

  // The select sits one register after the wrapper's read register, and each
  // of the four element registers feeds every fourth lane.
  logic [31:0]      element_reg [4];
  logic [LANES-1:0] lane_valid;
  logic [12:0]      lane_delay [LANES];
  logic             element_first;
  logic             element_last;
  logic             power_clear;
  logic             power_last;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (tag_select.final_pass) begin
        element_reg[b] <= ant_rdata[128*b + 32*tag_select.slot +: 32];
      end else begin
        element_reg[b] <= ant_rdata[128*tag_select.antenna + 32*tag_select.slot +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= tag_select.lane_mask & {LANES{tag_select.valid}};
    end
  end

  always_ff @(posedge clk) begin
    element_first <= tag_select.first;
    element_last  <= tag_select.last;
    power_clear   <= tag_select.power_clear;
    power_last    <= tag_select.power_last;
  end

  // A lane's delay changes in the cycle its first element is presented,
  // because the phase accumulator adds it from the second element on.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (tag_select.valid & tag_select.first & tag_select.power_clear) begin
        if (tag_select.final_pass) begin
          lane_delay[l] <= best_delay;
        end else begin
          lane_delay[l] <= delay_base + 13'(tag_select.index_base) + 13'(l);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      released <= 1'b0;
    end else begin
      released <= tag_select.valid & tag_select.final_pass & tag_select.last;
    end
  end

  // ==========================================================================
  //  Lanes
  // ==========================================================================

  logic [39:0]      lane_z_re [LANES];
  logic [39:0]      lane_z_im [LANES];
  logic [81:0]      lane_power [LANES];
  logic [LANES-1:0] lane_z_ready;
  logic [LANES-1:0] lane_power_ready;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    zoom_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .flush         (flush),
      .delay         (lane_delay[i]),
      .element_valid (lane_valid[i]),
      .element       (element_reg[i % 4]),
      .element_first (element_first),
      .element_last  (element_last),
      .power_clear   (power_clear),
      .power_last    (power_last),
      .z_re          (lane_z_re[i]),
      .z_im          (lane_z_im[i]),
      .z_ready       (lane_z_ready[i]),
      .power         (lane_power[i]),
      .power_ready   (lane_power_ready[i])
    );
  end

  // ==========================================================================
  //  Best delay
  // ==========================================================================

  // Lane powers of a round are compared one per cycle in lane order, so the
  // strict compare keeps the lowest index on ties. Lane 0 is in every round.
  logic             compare_active;
  logic [2:0]       compare_lane;
  logic [5:0]       compare_index_base;
  logic             candidate_valid;
  logic             candidate_end;
  logic [5:0]       candidate_index;
  logic [81:0]      candidate_power;
  logic             best_valid;
  logic             compare_start;

  assign compare_start = lane_power_ready[0] & ((state == ST_ROUNDS) | (state == ST_SEARCH));

  always_ff @(posedge clk) begin
    if (rst | flush | start) begin
      compare_active     <= 1'b0;
      compare_lane       <= 3'd0;
      compare_index_base <= 6'd0;
      candidate_valid    <= 1'b0;
      candidate_end      <= 1'b0;
    end else begin
      candidate_valid <= compare_active & (7'(compare_index_base) + 7'(compare_lane) < 7'(DELAYS));
      candidate_end   <= compare_active & (compare_lane == 3'(LANES - 1))
                       & (7'(compare_index_base) + 7'(LANES) >= 7'(DELAYS));
      if (compare_start) begin
        compare_active <= 1'b1;
        compare_lane   <= 3'd0;
      end else if (compare_active) begin
        if (compare_lane == 3'(LANES - 1)) begin
          compare_active     <= 1'b0;
          compare_index_base <= compare_index_base + 6'(LANES);
        end else begin
          compare_lane <= compare_lane + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_index <= compare_index_base + 6'(compare_lane);
    candidate_power <= lane_power[compare_lane];
  end

  always_ff @(posedge clk) begin
    if (rst | flush | start) begin
      best_valid <= 1'b0;
    end else if (candidate_valid & (!best_valid | (candidate_power > best_power))) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid & (!best_valid | (candidate_power > best_power))) begin
      best_power <= candidate_power;
    end
  end

  // Reset, because the status registers can be read before the first result
  always_ff @(posedge clk) begin
    if (rst) begin
      best_delay <= 13'd0;
    end else if (candidate_valid & (!best_valid | (candidate_power > best_power))) begin
      best_delay <= delay_base + 13'(candidate_index);
    end
  end

  assign search_done = candidate_end;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      rounds_done <= 1'b0;
    end else begin
      rounds_done <= search_done & (state == ST_SEARCH);
    end
  end

  // ==========================================================================
  //  Final values
  // ==========================================================================

  assign collect_done = (state == ST_COLLECT) & lane_z_ready[0];

  always_ff @(posedge clk) begin
    if (collect_done) begin
      for (int a = 0; a < 4; a++) begin
        z_re[40*a +: 40] <= lane_z_re[a];
        z_im[40*a +: 40] <= lane_z_im[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      done <= 1'b0;
    end else begin
      done <= collect_done;
    end
  end

  // ==========================================================================
  //  Checks
  // ==========================================================================

  // Lanes run in lockstep, so lane 0 stands for all of them
  a_sum_lockstep: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(|lane_z_ready) || lane_z_ready[0]);
  a_power_lockstep: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(|lane_power_ready) || lane_power_ready[0]);

endmodule
