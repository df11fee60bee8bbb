// The sequencer takes frames, runs the fit units in turn and owns the core's counters, the
// sticky error flags and the configuration copy of the frame. After a core reset and after a
// short frame it clears all eight histogram banks, one word address a cycle.
module vdisp_seq (
    input  logic        clk,
    input  logic        rst_n,
    output logic        take_allowed,
    input  logic        take,
    input  logic        frame_dropped,
    input  logic        frame_short,
    input  logic        frame_end,
    input  logic        col_overflow,
    input  logic        row_overflow,
    input  logic        short_line,
    input  logic        v_saturated,
    input  logic        u_saturated,
    input  logic        cfg_enable,
    input  logic [7:0]  cfg_conf_min,
    input  logic [7:0]  cfg_vote_min,
    input  logic [15:0] cfg_line_min,
    input  logic [7:0]  cfg_move_cost,
    input  logic [3:0]  cfg_prior_weight,
    input  logic [7:0]  cfg_obst_min,
    input  logic        error_toggle,
    input  logic [5:0]  error_clear_mask,
    output logic [7:0]  frame_conf_min,
    output logic [7:0]  frame_vote_min,
    output logic [15:0] frame_line_min,
    output logic [7:0]  frame_move_cost,
    output logic [3:0]  frame_prior_weight,
    output logic [7:0]  frame_obst_min,
    output logic        start_hough,
    output logic        start_dp,
    output logic        start_colscan,
    output logic        start_packer,
    input  logic        hough_busy,
    input  logic        dp_busy,
    input  logic        colscan_busy,
    input  logic        packer_busy,
    input  logic        no_line,
    output logic        clr_en,
    output logic [8:0]  clr_addr,
    output logic        clear_start,
    output logic [4:0]  status,
    output logic [31:0] frame_count,
    output logic [31:0] dropped_frames,
    output logic [5:0]  error_flags,
    output logic        frame_col_overflow,
    output logic        frame_short_line,
    output logic        frame_saturated
);

    typedef enum logic [2:0] {
        CLEAR,
        IDLE,
        COUNT,
        DRAIN,
        HOUGH,
        DP,
        COLSCAN,
        SEND
    } state_t;

    localparam logic [8:0] LAST_WORD = 9'd511;
    localparam logic [8:0] DRAIN_LAST = 9'd4;

    state_t      state;
    logic [8:0]  step;
    logic        running;
    logic        error_toggle_seen;
    logic        saturated;
    logic        hough_done;
    logic [5:0]  error_set;
    logic [5:0]  error_clear;

    assign take_allowed = (state == IDLE) & cfg_enable;
    assign saturated = v_saturated | u_saturated;
    assign hough_done = (state == HOUGH) & ~start_hough & ~hough_busy;
    assign clear_start = (state == CLEAR) & (step == 9'd0);

    // Frame states
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= CLEAR;
            step <= 9'd0;
            running <= 1'b0;
            clr_en <= 1'b0;
            clr_addr <= 9'd0;
            start_hough <= 1'b0;
            start_dp <= 1'b0;
            start_colscan <= 1'b0;
            start_packer <= 1'b0;
        end else begin
            running <= 1'b1;
            clr_en <= 1'b0;
            clr_addr <= 9'd0;
            start_hough <= 1'b0;
            start_dp <= 1'b0;
            start_colscan <= 1'b0;
            start_packer <= 1'b0;
            case (state)
                CLEAR: begin
                    clr_en <= 1'b1;
                    clr_addr <= step;
                    step <= step + 9'd1;
                    if (step == LAST_WORD) begin
                        state <= IDLE;
                    end
                end
                IDLE: begin
                    if (take) begin
                        state <= COUNT;
                    end
                end
                COUNT: begin
                    step <= 9'd0;
                    if (frame_short) begin
                        state <= CLEAR;
                    end else if (frame_end) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    step <= step + 9'd1;
                    if (step == DRAIN_LAST) begin
                        state <= HOUGH;
                        start_hough <= 1'b1;
                    end
                end
                HOUGH: begin
                    if (hough_done) begin
                        state <= DP;
                        start_dp <= 1'b1;
                    end
                end
                DP: begin
                    if (!start_dp && !dp_busy) begin
                        state <= COLSCAN;
                        start_colscan <= 1'b1;
                    end
                end
                COLSCAN: begin
                    if (!start_colscan && !colscan_busy) begin
                        state <= SEND;
                        start_packer <= 1'b1;
                    end
                end
                SEND: begin
                    if (!start_packer && !packer_busy) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always_comb begin
        status = 5'd0;
        if (running) begin
            status[0] = state == IDLE;
            status[1] = state == COUNT;
            status[2] = state == DRAIN || state == HOUGH || state == DP || state == COLSCAN;
            status[3] = state == SEND;
            status[4] = state == CLEAR;
        end
    end

    // Counters and configuration copy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_count <= 32'd0;
            dropped_frames <= 32'd0;
            frame_conf_min <= 8'h00;
            frame_vote_min <= 8'h08;
            frame_line_min <= 16'h0100;
            frame_move_cost <= 8'h10;
            frame_prior_weight <= 4'h2;
            frame_obst_min <= 8'h20;
        end else begin
            if (take) begin
                frame_count <= frame_count + 32'd1;
                frame_conf_min <= cfg_conf_min;
                frame_vote_min <= cfg_vote_min;
                frame_line_min <= cfg_line_min;
                frame_move_cost <= cfg_move_cost;
                frame_prior_weight <= cfg_prior_weight;
                frame_obst_min <= cfg_obst_min;
            end
            if (frame_dropped) begin
                dropped_frames <= dropped_frames + 32'd1;
            end
        end
    end

    // Flags of the frame, up to its last counted beat
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_col_overflow <= 1'b0;
            frame_short_line <= 1'b0;
            frame_saturated <= 1'b0;
        end else if (take) begin
            frame_col_overflow <= 1'b0;
            frame_short_line <= 1'b0;
            frame_saturated <= 1'b0;
        end else begin
            if (state == COUNT && col_overflow) begin
                frame_col_overflow <= 1'b1;
            end
            if (state == COUNT && short_line) begin
                frame_short_line <= 1'b1;
            end
            if ((state == COUNT || state == DRAIN) && saturated) begin
                frame_saturated <= 1'b1;
            end
        end
    end

    // Sticky errors
    // A write to ERROR arrives as a change of the toggle with its mask held beside it. A flag
    // set on the edge that applies a clear stays set.
    assign error_set = {hough_done & no_line, saturated, frame_short, short_line, row_overflow,
                        col_overflow};
    assign error_clear = (error_toggle != error_toggle_seen) ? error_clear_mask : 6'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_toggle_seen <= 1'b0;
            error_flags <= 6'd0;
        end else begin
            error_toggle_seen <= error_toggle;
            error_flags <= (error_flags & ~error_clear) | error_set;
        end
    end

endmodule
