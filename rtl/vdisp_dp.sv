// DP engine and traceback. We read V one word a cycle, turn its 16 bins into
// data costs, and step all 64 add-compare-select states once every four cycles:
// add the move cost, try the state below, try the state above, add the data cost.
// Each finished row's backpointers go to BP while the next row runs. After row 119
// we scan the costs for the cheapest state, walk back through BP at three cycles a
// row, and write the profile bytes to BP words 480 to 509.

module vdisp_dp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,

  input  logic [7:0]   cfg_move_cost,
  input  logic [3:0]   cfg_prior_weight,
  input  logic [4:0]   line_slope,
  input  logic [5:0]   line_icpt,
  input  logic         no_line,

  output logic         v_rd_en,
  output logic [8:0]   v_rd_addr,
  input  logic [127:0] v_rd_data,
  output logic         v_clr_en,
  output logic [8:0]   v_clr_addr,

  output logic         bp_wr_en,
  output logic [8:0]   bp_wr_addr,
  output logic [31:0]  bp_wr_data,
  output logic [3:0]   bp_wr_mask,
  output logic         bp_rd_en,
  output logic [8:0]   bp_rd_addr,
  input  logic [31:0]  bp_rd_data
);

  localparam int STATES = 64;
  localparam int LANES = 16;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    READ,
    DRAIN,
    SCAN,
    SCAN_END,
    TRACE,
    FINISH
  } state_t;

  state_t state;

  logic         pipe_busy;
  logic         first_issue;
  logic         step_issue;
  logic [5:0]   scan_index;
  logic         scan_valid;
  logic [17:0]  scan_cost;
  logic [5:0]   scan_state;
  logic [17:0]  best_cost;
  logic [5:0]   path_state;
  logic [5:0]   next_state;
  logic [6:0]   trace_row;
  logic [1:0]   trace_step;
  logic         write_enable;
  logic [8:0]   write_addr;
  logic [31:0]  write_data;
  logic [3:0]   write_mask;

  // Run settings
  logic [7:0]   move_cost;
  logic [3:0]   prior_weight;
  logic [5:0]   intercept;
  logic [4:0]   slope;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_cost <= '0;
      prior_weight <= '0;
      intercept <= '0;
      slope <= '0;
    end else if (start) begin
      move_cost <= cfg_move_cost;
      prior_weight <= no_line ? 4'd0 : cfg_prior_weight;
      intercept <= line_icpt;
      slope <= line_slope;
    end
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
    end else if (start) begin
      state <= SETUP;
      busy <= 1'b1;
    end else begin
      case (state)
        SETUP: state <= READ;
        READ: if (v_rd_addr == 9'd479) state <= DRAIN;
        DRAIN: if (!pipe_busy) state <= SCAN;
        SCAN: if (scan_index == 6'd63) state <= SCAN_END;
        SCAN_END: if (first_issue) state <= TRACE;
        TRACE: if (step_issue && trace_row == 7'd1) state <= FINISH;
        IDLE, FINISH: begin
          // In FINISH the output register holds the last profile write this cycle.
          if (!write_enable) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // V read and clear
  // offset_sum is slope x (119 - r) + 8 for the row group being read.
  logic [11:0]  offset_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_rd_en <= 1'b0;
      v_rd_addr <= '0;
    end else if (state == SETUP) begin
      v_rd_en <= 1'b1;
      v_rd_addr <= '0;
    end else if (state == READ && v_rd_addr == 9'd479) begin
      v_rd_en <= 1'b0;
      v_rd_addr <= '0;
    end else if (state == READ) begin
      v_rd_addr <= v_rd_addr + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      offset_sum <= 12'(slope) * 12'd119 + 12'd8;
    end else if (state == READ && v_rd_addr[1:0] == 2'd3) begin
      offset_sum <= offset_sum - 12'(slope);
    end
  end

  // V clear, one cycle behind the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_clr_en <= 1'b0;
      v_clr_addr <= '0;
    end else begin
      v_clr_en <= v_rd_en;
      v_clr_addr <= v_rd_addr;
    end
  end

  // Read pipeline tags
  // Stage n holds the request made n cycles earlier. Its V word is registered in stage 4.
  logic [4:1]   stage_valid;
  logic [1:0]   stage_group [4:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], v_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    stage_group[1] <= v_rd_addr[1:0];
    stage_group[2] <= stage_group[1];
    stage_group[3] <= stage_group[2];
    stage_group[4] <= stage_group[3];
  end

  // Distance to the road line
  logic [9:0]   line_bin;
  logic [9:0]   base_distance;
  logic [5:0]   base_negated;
  logic [5:0]   distance [LANES];
  logic [9:0]   prior [LANES];
  logic [127:0] v_word;
  logic [10:0]  lane_cost [LANES];

  always_ff @(posedge clk) begin
    line_bin <= 10'(intercept) - 10'(offset_sum[11:4]);
    base_distance <= 10'({stage_group[1], 4'd0}) - line_bin;
    base_negated <= line_bin[5:0] - {stage_group[1], 4'd0};
    v_word <= v_rd_data;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [9:0] above_line;
    logic [5:0] below_line;
    logic [7:0] headroom;

    assign above_line = base_distance + 10'(j);
    assign below_line = base_negated - 6'(j);

    always_ff @(posedge clk) begin
      if (above_line[9]) begin
        distance[j] <= below_line;
      end else if (above_line[8:6] != 3'd0) begin
        distance[j] <= 6'd63;
      end else begin
        distance[j] <= above_line[5:0];
      end
      prior[j] <= 10'(prior_weight) * 10'(distance[j]);
    end

    assign headroom = ~v_word[8 * j +: 8];
    assign lane_cost[j] = 11'(headroom) + 11'(prior[j]);
  end

  // Add-compare-select array
  // step[0] adds the move cost, step[1] tries the state below, step[2] the
  // state above and step[3] adds the data cost.
  logic [3:0]   step;
  logic [17:0]  cost [STATES];
  logic [17:0]  moved [STATES];
  logic [10:0]  data_cost [STATES];
  logic [2*STATES-1:0] backpointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {4{stage_valid[4]}} & (4'b0001 << stage_group[4]);
    end
  end

  for (genvar s = 0; s < STATES; s++) begin : g_state
    logic        take_below;
    logic        take_above;
    logic        pointer_below;
    logic        pointer_above;
    logic [17:0] below_cost;
    logic [17:0] above_cost;

    // Edge states keep no flags for the neighbour they lack.
    if (s == 0) begin : g_bottom
      assign take_below = 1'b0;
      assign below_cost = '0;
      assign pointer_below = 1'b0;
    end else begin : g_below
      logic took_below;

      assign take_below = moved[s - 1] < cost[s];
      assign below_cost = moved[s - 1];

      always_ff @(posedge clk) begin
        if (step[1]) begin
          took_below <= take_below;
        end
        if (step[2]) begin
          pointer_below <= took_below && !take_above;
        end
      end
    end

    if (s == STATES - 1) begin : g_top
      assign take_above = 1'b0;
      assign above_cost = '0;
      assign pointer_above = 1'b0;
    end else begin : g_above
      assign take_above = moved[s + 1] < cost[s];
      assign above_cost = moved[s + 1];

      always_ff @(posedge clk) begin
        if (step[2]) begin
          pointer_above <= take_above;
        end
      end
    end

    assign backpointer[2 * s +: 2] = {pointer_above, pointer_below};

    // Cleared costs make row 0 stay everywhere, so it needs no case of its own.
    always_ff @(posedge clk) begin
      if (state == SETUP) begin
        cost[s] <= '0;
      end else if (step[1] && take_below) begin
        cost[s] <= below_cost;
      end else if (step[2] && take_above) begin
        cost[s] <= above_cost;
      end else if (step[3]) begin
        cost[s] <= cost[s] + 18'(data_cost[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (step[0]) begin
        moved[s] <= cost[s] + 18'(move_cost);
      end
      if (stage_valid[4] && stage_group[4] == 2'(s / LANES)) begin
        data_cost[s] <= lane_cost[s % LANES];
      end
    end
  end

  // Backpointer words
  // A row's backpointers are final after step 2 and hold for four cycles, one word each.
  logic [2:0]   word_valid;
  logic [8:0]   word_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= {word_valid[1:0], |step};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_addr <= '0;
    end else if (state == SETUP) begin
      word_addr <= '0;
    end else if (word_valid[2]) begin
      word_addr <= word_addr + 9'd1;
    end
  end

  assign pipe_busy = v_rd_en || |stage_valid || |step || |word_valid;

  // Cheapest state of row 119
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_index <= '0;
      scan_valid <= 1'b0;
    end else begin
      scan_index <= (state == SCAN) ? scan_index + 6'd1 : 6'd0;
      scan_valid <= state == SCAN;
    end
  end

  always_ff @(posedge clk) begin
    scan_cost <= cost[scan_index];
    scan_state <= scan_index;
  end

  // Every cost is below the all-ones start and only a strictly lower one replaces the
  // best, so a tie keeps the lowest state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_cost <= '1;
      path_state <= '0;
    end else if (state == DRAIN) begin
      best_cost <= '1;
    end else if (scan_valid && scan_cost < best_cost) begin
      best_cost <= scan_cost;
      path_state <= scan_state;
    end else if (step_issue) begin
      path_state <= next_state;
    end
  end

  // Traceback
  logic [1:0]   trace_pointer;
  logic [6:0]   profile_row;
  logic [5:0]   profile_state;

  assign first_issue = state == SCAN_END && !scan_valid;
  assign step_issue = state == TRACE && trace_step == 2'd2;
  assign trace_pointer = bp_rd_data[2 * path_state[3:0] +: 2];
  assign next_state = trace_pointer == 2'd1 ? path_state - 6'd1
                    : trace_pointer == 2'd2 ? path_state + 6'd1
                    : path_state;
  assign profile_row = first_issue ? 7'd119 : trace_row - 7'd1;
  assign profile_state = first_issue ? path_state : next_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_row <= '0;
      trace_step <= '0;
    end else if (first_issue || step_issue) begin
      trace_row <= profile_row;
      trace_step <= '0;
    end else if (state == TRACE) begin
      trace_step <= trace_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bp_rd_en <= 1'b0;
      bp_rd_addr <= '0;
    end else if ((first_issue || step_issue) && profile_row != 7'd0) begin
      bp_rd_en <= 1'b1;
      bp_rd_addr <= {profile_row, profile_state[5:4]};
    end else begin
      bp_rd_en <= 1'b0;
      bp_rd_addr <= '0;
    end
  end

  // BP writes
  // Two register stages, because the BP macro sits far from the array.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      write_mask <= '0;
    end else if (word_valid[2]) begin
      write_enable <= 1'b1;
      write_addr <= word_addr;
      write_data <= backpointer[32 * word_addr[1:0] +: 32];
      write_mask <= 4'hf;
    end else if (first_issue || step_issue) begin
      write_enable <= 1'b1;
      write_addr <= {4'hf, profile_row[6:2]};
      write_data <= 32'(profile_state) << {profile_row[1:0], 3'd0};
      write_mask <= 4'b0001 << profile_row[1:0];
    end else begin
      write_enable <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      write_mask <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bp_wr_en <= 1'b0;
      bp_wr_addr <= '0;
      bp_wr_data <= '0;
      bp_wr_mask <= '0;
    end else begin
      bp_wr_en <= write_enable;
      bp_wr_addr <= write_addr;
      bp_wr_data <= write_data;
      bp_wr_mask <= write_mask;
    end
  end

endmodule
