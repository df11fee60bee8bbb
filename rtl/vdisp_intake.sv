// The intake registers the disparity stream, tracks row and column, qualifies and bins each
// beat of a taken frame and reports the framing events. We keep row and column as group and
// remainder counters (8 rows, 10 columns a group), so no divider is needed. Both group
// counters stop one past the last group, which marks the overflow.
module vdisp_intake (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] s_disp_tdata,
    input  logic        s_disp_tvalid,
    input  logic        s_disp_tuser,
    input  logic        s_disp_tlast,
    input  logic        take_allowed,
    input  logic [7:0]  conf_min_live,
    input  logic [7:0]  conf_min_frame,
    output logic        active,
    output logic        take,
    output logic        pix_valid,
    output logic [1:0]  pix_bank,
    output logic [1:0]  pix_byte,
    output logic [8:0]  pix_v_word,
    output logic [8:0]  pix_u_word,
    output logic        frame_taken,
    output logic        frame_dropped,
    output logic        frame_short,
    output logic        frame_end,
    output logic        col_overflow,
    output logic        row_overflow,
    output logic        short_line
);

    localparam logic [6:0] LAST_ROW_GROUP = 7'd119;
    localparam logic [6:0] ROW_GROUP_OVER = 7'd120;
    localparam logic [7:0] COL_GROUP_OVER = 8'd128;

    // Port register
    logic        in_valid;
    logic [15:1] in_data;
    logic        in_user;
    logic        in_last;
    logic        out_active;
    logic        disparity_lsb_unused;

    // Frame state
    logic        in_frame;
    logic        counting;
    logic [6:0]  row_group;
    logic [2:0]  row_rest;
    logic [7:0]  col_group;
    logic [3:0]  col_rest;

    logic        start;
    logic        frame_beat;
    logic        counting_beat;
    logic [6:0]  beat_row_group;
    logic [2:0]  beat_row_rest;
    logic [7:0]  beat_col_group;
    logic [3:0]  beat_col_rest;
    logic        beat_row_over;
    logic        beat_col_over;
    logic        line_full;
    logic        last_line;
    logic [7:0]  conf_min;
    logic        qualified;
    logic [5:0]  disparity_bin;

    // Bins are two disparities wide
    assign disparity_lsb_unused = s_disp_tdata[0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_data <= 15'd0;
            in_user <= 1'b0;
            in_last <= 1'b0;
        end else begin
            in_valid <= s_disp_tvalid;
            in_data <= s_disp_tdata[15:1];
            in_user <= s_disp_tuser;
            in_last <= s_disp_tlast;
        end
    end

    // The clock stays on for the cycle after a beat so that the valid bits can fall
    assign active = in_valid | out_active;

    // Take decision
    assign start = in_valid & in_user;
    assign take = start & take_allowed & ~counting;
    assign frame_beat = take | (in_valid & ~in_user & in_frame);
    assign counting_beat = take | (in_valid & ~in_user & counting);

    // Beat position
    assign beat_row_group = take ? 7'd0 : row_group;
    assign beat_row_rest = take ? 3'd0 : row_rest;
    assign beat_col_group = take ? 8'd0 : col_group;
    assign beat_col_rest = take ? 4'd0 : col_rest;
    assign beat_row_over = beat_row_group == ROW_GROUP_OVER;
    assign beat_col_over = beat_col_group == COL_GROUP_OVER;
    assign line_full = beat_col_over | (beat_col_group == 8'd127 && beat_col_rest == 4'd9);
    assign last_line = beat_row_group == LAST_ROW_GROUP && beat_row_rest == 3'd7;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            counting <= 1'b0;
            row_group <= 7'd0;
            row_rest <= 3'd0;
            col_group <= 8'd0;
            col_rest <= 4'd0;
        end else begin
            if (start) begin
                in_frame <= take;
            end
            if (start) begin
                counting <= take;
            end else if (counting_beat && in_last && last_line) begin
                counting <= 1'b0;
            end
            if (frame_beat) begin
                if (in_last) begin
                    col_group <= 8'd0;
                    col_rest <= 4'd0;
                    if (beat_row_rest == 3'd7) begin
                        row_rest <= 3'd0;
                        row_group <= beat_row_over ? beat_row_group : beat_row_group + 7'd1;
                    end else begin
                        row_rest <= beat_row_rest + 3'd1;
                        row_group <= beat_row_group;
                    end
                end else begin
                    row_group <= beat_row_group;
                    row_rest <= beat_row_rest;
                    if (beat_col_rest == 4'd9) begin
                        col_rest <= 4'd0;
                        col_group <= beat_col_over ? beat_col_group : beat_col_group + 8'd1;
                    end else begin
                        col_rest <= beat_col_rest + 4'd1;
                        col_group <= beat_col_group;
                    end
                end
            end
        end
    end

    // Qualification and binning
    // Bin 0 (disparities 0 and 1) is never counted, from interface version 2.
    // The start-of-frame beat is judged with the live threshold, which the frame's copy
    // takes on the same edge.
    assign conf_min = take ? conf_min_live : conf_min_frame;
    assign qualified = ~in_data[7] & (in_data[15:8] >= conf_min);
    assign disparity_bin = in_data[6:1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_active <= 1'b0;
            pix_valid <= 1'b0;
            pix_bank <= 2'd0;
            pix_byte <= 2'd0;
            pix_v_word <= 9'd0;
            pix_u_word <= 9'd0;
            frame_taken <= 1'b0;
            frame_dropped <= 1'b0;
            frame_short <= 1'b0;
            frame_end <= 1'b0;
            col_overflow <= 1'b0;
            row_overflow <= 1'b0;
            short_line <= 1'b0;
        end else begin
            out_active <= in_valid;
            pix_valid <= counting_beat & ~beat_col_over & qualified & (disparity_bin != 6'd0);
            pix_bank <= disparity_bin[3:2];
            pix_byte <= disparity_bin[1:0];
            pix_v_word <= {beat_row_group, disparity_bin[5:4]};
            pix_u_word <= {beat_col_group[6:0], disparity_bin[5:4]};
            frame_taken <= take;
            frame_dropped <= start & ~take;
            frame_short <= start & counting;
            frame_end <= counting_beat & in_last & last_line;
            col_overflow <= frame_beat & ~beat_row_over & beat_col_over;
            row_overflow <= frame_beat & beat_row_over;
            short_line <= frame_beat & ~beat_row_over & in_last & ~line_full;
        end
    end

endmodule
