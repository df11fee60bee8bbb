// Column scanner: obstacle mask, nearest obstacle and free-space boundary of each column group.
// We first read the profile back from the staging memory, one row group a cycle, to count the row
// groups in each bin (saturating at 4) and to fill T[d], the first row group whose profile reaches
// d, as the running maximum of the profile passes it. Then we read and clear U one word a cycle,
// flag its 16 bins against the road threshold of their count, and write the mask words and the
// column words back to the staging memory.
module vdisp_colscan (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  input  logic [7:0]   cfg_obst_min,
  output logic         u_rd_en,
  output logic [8:0]   u_rd_addr,
  input  logic [127:0] u_rd_data,
  output logic         u_clr_en,
  output logic [8:0]   u_clr_addr,
  output logic         bp_wr_en,
  output logic [8:0]   bp_wr_addr,
  output logic [31:0]  bp_wr_data,
  output logic [3:0]   bp_wr_mask,
  output logic         bp_rd_en,
  output logic [8:0]   bp_rd_addr,
  input  logic [31:0]  bp_rd_data
);

  localparam logic [8:0] PROFILE_WORD = 9'd480;
  localparam logic [8:0] COLUMN_WORD = 9'd256;
  localparam logic [6:0] LAST_ROW = 7'd119;

  typedef enum logic [1:0] {
    IDLE,
    PROFILE,
    COLUMNS
  } state_t;

  state_t      state;
  logic        launch;
  logic [6:0]  step;
  logic [6:0]  read_row;

  logic        profile_valid;
  logic [6:0]  profile_row;
  logic [5:0]  profile_bin;

  logic [8:0]  limit [4];
  logic [2:0]  road_rows [64];
  logic [6:0]  reach_row [64];
  logic [6:0]  reached;

  logic        tag_valid [2:5];
  logic [8:0]  tag_word [2:5];

  logic [2:0]  lane_rows [16];
  logic [15:0] flags;
  logic [15:0] flag_word;
  logic [15:0] low_half;
  logic        flag_any;
  logic [3:0]  flag_top;
  logic        nearest_found;
  logic [5:0]  nearest_bin;
  logic [6:0]  boundary;
  logic [15:0] column_half;

  assign launch = state == IDLE && start;
  assign read_row = step - 7'd2;

  // phases and requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      step <= 7'd0;
      bp_rd_en <= 1'b0;
      bp_rd_addr <= 9'd0;
      u_rd_en <= 1'b0;
      u_rd_addr <= 9'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PROFILE;
            busy <= 1'b1;
            step <= 7'd0;
            bp_rd_en <= 1'b1;
            bp_rd_addr <= PROFILE_WORD;
          end
        end
        PROFILE: begin
          step <= step + 7'd1;
          if (step[1:0] == 2'd3 && step < LAST_ROW) begin
            bp_rd_en <= 1'b1;
            bp_rd_addr <= PROFILE_WORD + {4'd0, step[6:2]} + 9'd1;
          end else begin
            bp_rd_en <= 1'b0;
            bp_rd_addr <= 9'd0;
          end
          if (step == LAST_ROW + 7'd3) begin
            state <= COLUMNS;
            u_rd_en <= 1'b1;
          end
        end
        default: begin
          if (u_rd_addr == 9'd511) begin
            u_rd_en <= 1'b0;
            u_rd_addr <= 9'd0;
          end else if (u_rd_en) begin
            u_rd_addr <= u_rd_addr + 9'd1;
          end
          if (bp_wr_en && bp_wr_addr == COLUMN_WORD + 9'd63 && bp_wr_mask[3]) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // Profile bytes. The word read at step 4 i is held from step 4 i + 2 until the next word
  // arrives, so one byte is taken from it a step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      profile_valid <= 1'b0;
    end else begin
      profile_valid <= state == PROFILE && step >= 7'd2 && read_row <= LAST_ROW;
    end
  end

  always_ff @(posedge clk) begin
    profile_row <= read_row;
    profile_bin <= bp_rd_data[8 * read_row[1:0] +: 6];
  end

  // road thresholds for 0 to 3 row groups
  always_ff @(posedge clk) begin
    for (int rows = 0; rows < 4; rows++) begin
      if (!rst_n) begin
        limit[rows] <= 9'd0;
      end else if (launch) begin
        limit[rows] <= {1'b0, cfg_obst_min} + 9'(80 * rows);
      end
    end
  end

  // row groups per bin and first row group reaching each bin
  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      reached <= 7'd0;
    end else if (profile_valid && {1'b0, profile_bin} >= reached) begin
      reached <= {1'b0, profile_bin} + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int bin = 0; bin < 64; bin++) begin
      if (!rst_n || launch) begin
        road_rows[bin] <= 3'd0;
      end else if (profile_valid && profile_bin == 6'(bin) && road_rows[bin] != 3'd4) begin
        road_rows[bin] <= road_rows[bin] + 3'd1;
      end
    end
  end

  // Only bins below reached are written in a run, and only those are read back, so the table
  // needs no clear.
  always_ff @(posedge clk) begin
    for (int bin = 0; bin < 64; bin++) begin
      if (profile_valid && 7'(bin) >= reached && 6'(bin) <= profile_bin) begin
        reach_row[bin] <= profile_row;
      end
    end
  end

  // Word tags. The clear of a word goes out one cycle after its read, and its data is at the
  // port on the cycle after that, with tag 3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_clr_en <= 1'b0;
      u_clr_addr <= 9'd0;
      for (int stage = 2; stage <= 5; stage++) begin
        tag_valid[stage] <= 1'b0;
        tag_word[stage] <= 9'd0;
      end
    end else begin
      u_clr_en <= u_rd_en;
      u_clr_addr <= u_rd_addr;
      tag_valid[2] <= u_clr_en;
      tag_word[2] <= u_clr_addr;
      for (int stage = 3; stage <= 5; stage++) begin
        tag_valid[stage] <= tag_valid[stage - 1];
        tag_word[stage] <= tag_word[stage - 1];
      end
    end
  end

  // The counts of the word's bins are picked a cycle early to keep the select off the compare path.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_rows[lane] <= road_rows[{tag_word[2][1:0], 4'(lane)}];
    end
  end

  // A count of 4 or more, or a threshold of 255 or more, never flags.
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      flags[lane] = !lane_rows[lane][2] && {1'b0, u_rd_data[8 * lane +: 8]} > limit[lane_rows[lane][1:0]];
    end
  end

  always_ff @(posedge clk) begin
    flag_word <= flags;
  end

  // nearest obstacle of the column group
  always_comb begin
    flag_any = |flag_word;
    flag_top = 4'd0;
    for (int lane = 0; lane < 16; lane++) begin
      if (flag_word[lane]) begin
        flag_top = 4'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nearest_found <= 1'b0;
      nearest_bin <= 6'd0;
    end else if (tag_valid[4]) begin
      nearest_found <= flag_any || (nearest_found && tag_word[4][1:0] != 2'd0);
      if (flag_any) begin
        nearest_bin <= {tag_word[4][1:0], flag_top};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[4] && !tag_word[4][0]) begin
      low_half <= flag_word;
    end
  end

  assign boundary = ({1'b0, nearest_bin} < reached) ? reach_row[nearest_bin] : LAST_ROW;
  assign column_half = nearest_found ? {2'd0, nearest_bin, 1'b0, boundary} : 16'hFFFF;

  // Mask words go out after the odd words of a column group and the column word one cycle after
  // the second mask word, so the two kinds of write never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bp_wr_en <= 1'b0;
      bp_wr_addr <= 9'd0;
      bp_wr_data <= 32'd0;
      bp_wr_mask <= 4'd0;
    end else if (tag_valid[4] && tag_word[4][0]) begin
      bp_wr_en <= 1'b1;
      bp_wr_addr <= {1'b0, tag_word[4][8:2], tag_word[4][1]};
      bp_wr_data <= {flag_word, low_half};
      bp_wr_mask <= 4'hF;
    end else if (tag_valid[5] && tag_word[5][1:0] == 2'd3) begin
      bp_wr_en <= 1'b1;
      bp_wr_addr <= COLUMN_WORD + {3'd0, tag_word[5][8:3]};
      bp_wr_data <= tag_word[5][2] ? {column_half, 16'd0} : {16'd0, column_half};
      bp_wr_mask <= tag_word[5][2] ? 4'b1100 : 4'b0011;
    end else begin
      bp_wr_en <= 1'b0;
      bp_wr_addr <= 9'd0;
      bp_wr_data <= 32'd0;
      bp_wr_mask <= 4'd0;
    end
  end

endmodule
