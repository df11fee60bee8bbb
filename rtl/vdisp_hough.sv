// Hough voter for the road line.
// We vote each slope's row groups from the bottom up, so the intercept offset starts at 0 and only
// grows, and the lane rotation (offset mod VOTE_LANES) follows it with a wrap-around add. Each cycle
// the rotation lines the lanes up with the 64 counters, a window mask picks the counters that their
// intercepts hit, and a counter adds its low byte in one cycle and the carry into its high byte in
// the next. After the slope a 64-cycle scan reads the counters through a mux, keeps the first
// strictly greater count over all slopes and clears them.
module vdisp_hough #(
  parameter int VOTE_LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  input  logic [7:0]   cfg_vote_min,
  input  logic [15:0]  cfg_line_min,
  output logic         v_rd_en,
  output logic [8:0]   v_rd_addr,
  input  logic [127:0] v_rd_data,
  output logic [4:0]   line_slope,
  output logic [5:0]   line_icpt,
  output logic [15:0]  line_votes,
  output logic         no_line
);

  localparam int LANES = VOTE_LANES;
  localparam int ROW_CYCLES = (64 + LANES - 1) / LANES;
  localparam int LAST_ROW = 119;
  localparam int LAST_SLOPE = 23;

  // Word k of a row lands in the queue on the first cycle whose lanes reach into it, at the slot
  // where its first bin sits on that cycle.
  function automatic int word_cycle(input int word);
    return (16 * word) / LANES;
  endfunction

  function automatic int word_slot(input int word);
    return (16 * word) % LANES;
  endfunction

  function automatic int queue_length();
    int deepest;
    deepest = 0;
    for (int word = 0; word < 4; word++) begin
      if (word_slot(word) > deepest) begin
        deepest = word_slot(word);
      end
    end
    return deepest + 16;
  endfunction

  localparam int QUEUE_BYTES = queue_length();

  typedef enum logic [2:0] {
    IDLE,
    VOTE,
    DRAIN,
    SCAN,
    SETTLE,
    REPORT
  } state_t;

  state_t      state;
  logic [4:0]  slope;
  logic [5:0]  step;

  logic        slope_start;
  logic [4:0]  first_slope;
  logic        last_vote;

  logic        read_active;
  logic [6:0]  read_row;
  logic [3:0]  read_cycle;
  logic        read_issue;
  logic [1:0]  read_word;
  logic [2:0]  load_valid;
  logic [1:0]  load_word [3];

  logic        vote_active;
  logic [6:0]  vote_row;
  logic [3:0]  vote_cycle;
  logic [7:0]  vote_base;
  logic [3:0]  vote_turn;
  logic [11:0] next_offset;
  logic [1:0]  offset_low;
  logic [1:0]  offset_step;
  logic [4:0]  turn_sum;
  logic [3:0]  next_turn;

  logic [7:0]  queue [QUEUE_BYTES];

  logic        lane_valid;
  logic [7:0]  lane_base;
  logic [3:0]  lane_turn;
  logic [7:0]  lane_vote [LANES];

  logic [63:0] reach;
  logic [63:0] hit;
  logic [7:0]  rotated [LANES];

  logic [7:0]  vote_in [64];
  logic [7:0]  count_low [64];
  logic [7:0]  count_high [64];
  logic        count_carry [64];
  logic        clear_counts;

  logic        candidate_valid;
  logic [15:0] candidate_votes;
  logic [5:0]  candidate_icpt;
  logic [4:0]  candidate_slope;

  // slope sequencing
  assign last_vote = vote_active && vote_cycle == 4'(ROW_CYCLES - 1) && vote_row == 7'(LAST_ROW);
  assign slope_start = (state == IDLE && start) || (state == SCAN && step == 6'd63 && slope != 5'(LAST_SLOPE));
  assign first_slope = (state == IDLE) ? 5'd0 : slope + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      slope <= 5'd0;
      step <= 6'd0;
      clear_counts <= 1'b0;
      no_line <= 1'b0;
    end else begin
      clear_counts <= state == SCAN && step == 6'd62;
      case (state)
        IDLE: begin
          if (start) begin
            state <= VOTE;
            busy <= 1'b1;
            slope <= 5'd0;
          end
        end
        VOTE: begin
          if (last_vote) begin
            state <= DRAIN;
            step <= 6'd0;
          end
        end
        DRAIN: begin
          step <= step + 6'd1;
          if (step == 6'd2) begin
            state <= SCAN;
            step <= 6'd0;
          end
        end
        SCAN: begin
          step <= step + 6'd1;
          if (step == 6'd63) begin
            if (slope == 5'(LAST_SLOPE)) begin
              state <= SETTLE;
            end else begin
              state <= VOTE;
              slope <= slope + 5'd1;
            end
          end
        end
        SETTLE: begin
          state <= REPORT;
        end
        default: begin
          state <= IDLE;
          busy <= 1'b0;
          no_line <= line_votes < cfg_line_min;
        end
      endcase
    end
  end

  // V reads, one row ahead of the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_row <= 7'd0;
      read_cycle <= 4'd0;
    end else if (slope_start) begin
      read_active <= 1'b1;
      read_row <= 7'(LAST_ROW);
      read_cycle <= 4'd0;
    end else if (read_active) begin
      if (read_cycle == 4'(ROW_CYCLES - 1)) begin
        read_cycle <= 4'd0;
        read_row <= read_row - 7'd1;
        if (read_row == 7'd0) begin
          read_active <= 1'b0;
        end
      end else begin
        read_cycle <= read_cycle + 4'd1;
      end
    end
  end

  always_comb begin
    read_issue = 1'b0;
    read_word = 2'd0;
    for (int word = 0; word < 4; word++) begin
      if (read_cycle == 4'(word_cycle(word))) begin
        read_issue = read_active;
        read_word = 2'(word);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_rd_en <= 1'b0;
      v_rd_addr <= 9'd0;
      load_valid <= 3'd0;
      for (int stage = 0; stage < 3; stage++) begin
        load_word[stage] <= 2'd0;
      end
    end else begin
      v_rd_en <= read_issue;
      v_rd_addr <= read_issue ? {read_row, read_word} : 9'd0;
      load_valid <= {load_valid[1:0], v_rd_en};
      load_word[0] <= v_rd_addr[1:0];
      load_word[1] <= load_word[0];
      load_word[2] <= load_word[1];
    end
  end

  // The bin queue shifts by one lane group a cycle. Each word is copied in on the cycle that its
  // data arrives, so we never rely on the read data being held.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_BYTES; slot++) begin
      if (slot + LANES < QUEUE_BYTES) begin
        queue[slot] <= queue[slot + LANES];
      end else begin
        queue[slot] <= 8'd0;
      end
      for (int word = 0; word < 4; word++) begin
        if (load_valid[2] && load_word[2] == 2'(word) && slot >= word_slot(word) && slot < word_slot(word) + 16) begin
          queue[slot] <= v_rd_data[8 * (slot - word_slot(word)) +: 8];
        end
      end
    end
  end

  // lane timing and intercept offset
  assign offset_step = next_offset[5:4] - offset_low;
  assign turn_sum = {1'b0, vote_turn} + {3'd0, offset_step};
  assign next_turn = (turn_sum >= 5'(LANES)) ? 4'(turn_sum - 5'(LANES)) : turn_sum[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vote_active <= 1'b0;
      vote_row <= 7'd0;
      vote_cycle <= 4'd0;
      vote_base <= 8'd0;
      vote_turn <= 4'd0;
      next_offset <= 12'd0;
      offset_low <= 2'd0;
    end else if (slope_start) begin
      vote_row <= 7'd0;
      vote_cycle <= 4'd0;
      vote_base <= 8'd0;
      vote_turn <= 4'd0;
      next_offset <= 12'd8 + {7'd0, first_slope};
      offset_low <= 2'd0;
    end else if (read_active && read_row == 7'(LAST_ROW) && read_cycle == 4'd4) begin
      vote_active <= 1'b1;
    end else if (vote_active) begin
      if (vote_cycle == 4'(ROW_CYCLES - 1)) begin
        vote_cycle <= 4'd0;
        vote_row <= vote_row + 7'd1;
        vote_base <= next_offset[11:4];
        vote_turn <= next_turn;
        next_offset <= next_offset + {7'd0, slope};
        offset_low <= next_offset[5:4];
        if (vote_row == 7'(LAST_ROW)) begin
          vote_active <= 1'b0;
        end
      end else begin
        vote_cycle <= vote_cycle + 4'd1;
        vote_base <= vote_base + 8'(LANES);
      end
    end
  end

  // lane threshold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= vote_active;
    end
  end

  always_ff @(posedge clk) begin
    lane_base <= vote_base;
    lane_turn <= vote_turn;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_vote[lane] <= (queue[lane] >= cfg_vote_min) ? queue[lane] : 8'd0;
    end
  end

  // Counter b takes rotated[b mod LANES], which is lane (b - offset) mod LANES, and only while b
  // lies in [base, base + LANES).
  always_comb begin
    for (int bin = 0; bin < 64; bin++) begin
      reach[bin] = lane_base <= 8'(bin);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 64'd0;
    end else begin
      for (int bin = 0; bin < 64; bin++) begin
        if (bin >= LANES) begin
          hit[bin] <= lane_valid && reach[bin] && !reach[bin - LANES];
        end else begin
          hit[bin] <= lane_valid && reach[bin];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int target = 0; target < LANES; target++) begin
      rotated[target] <= lane_vote[target];
      for (int turn = 1; turn < LANES; turn++) begin
        if (lane_turn == 4'(turn)) begin
          rotated[target] <= lane_vote[(target - turn + LANES) % LANES];
        end
      end
    end
  end

  // counters
  always_comb begin
    for (int bin = 0; bin < 64; bin++) begin
      vote_in[bin] = hit[bin] ? rotated[bin % LANES] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int bin = 0; bin < 64; bin++) begin
      if (!rst_n || clear_counts) begin
        count_low[bin] <= 8'd0;
        count_high[bin] <= 8'd0;
        count_carry[bin] <= 1'b0;
      end else begin
        {count_carry[bin], count_low[bin]} <= {1'b0, count_low[bin]} + {1'b0, vote_in[bin]};
        count_high[bin] <= count_high[bin] + {7'd0, count_carry[bin]};
      end
    end
  end

  // scan and best line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= state == SCAN;
    end
  end

  always_ff @(posedge clk) begin
    candidate_votes <= {count_high[step], count_low[step]};
    candidate_icpt <= step;
    candidate_slope <= slope;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (state == IDLE && start)) begin
      line_slope <= 5'd0;
      line_icpt <= 6'd0;
      line_votes <= 16'd0;
    end else if (candidate_valid && candidate_votes > line_votes) begin
      line_slope <= candidate_slope;
      line_icpt <= candidate_icpt;
      line_votes <= candidate_votes;
    end
  end

endmodule
