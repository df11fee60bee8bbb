// V-disparity road-profile extractor.
module vdisp #(
    parameter int VOTE_LANES = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axil_clk,
    input  logic        axil_rst_n,
    input  logic [15:0] s_disp_tdata,
    input  logic        s_disp_tvalid,
    input  logic        s_disp_tuser,
    input  logic        s_disp_tlast,
    output logic [31:0] m_res_tdata,
    output logic        m_res_tvalid,
    input  logic        m_res_tready,
    output logic        m_res_tlast,
    output logic        m_res_tuser,
    input  logic [7:0]  s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [7:0]  s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Configuration, AXI4-Lite side
    logic        cfg_enable;
    logic [7:0]  cfg_conf_min;
    logic [7:0]  cfg_vote_min;
    logic [15:0] cfg_line_min;
    logic [7:0]  cfg_move_cost;
    logic [3:0]  cfg_prior_weight;
    logic [7:0]  cfg_obst_min;
    logic        error_toggle;
    logic [5:0]  error_clear_mask;

    // Configuration of the frame
    logic [7:0]  frame_conf_min;
    logic [7:0]  frame_vote_min;
    logic [15:0] frame_line_min;
    logic [7:0]  frame_move_cost;
    logic [3:0]  frame_prior_weight;
    logic [7:0]  frame_obst_min;

    // Core status
    logic [4:0]  status;
    logic [31:0] frame_count;
    logic [31:0] dropped_frames;
    logic [5:0]  error_flags;
    logic        frame_col_overflow;
    logic        frame_short_line;
    logic        frame_saturated;

    // Intake
    logic        intake_clk;
    logic        intake_active;
    logic        take_allowed;
    logic        take;
    logic        pix_valid;
    logic [1:0]  pix_bank;
    logic [1:0]  pix_byte;
    logic [8:0]  pix_v_word;
    logic [8:0]  pix_u_word;
    logic        frame_taken;
    logic        frame_dropped;
    logic        frame_short;
    logic        frame_end;
    logic        col_overflow;
    logic        row_overflow;
    logic        short_line;

    // Histograms
    logic        seq_clr_en;
    logic [8:0]  seq_clr_addr;
    logic        seq_clear_start;
    logic [20:0] v_count_sum;
    logic [20:0] u_count_sum;
    logic        v_saturated;
    logic        u_saturated;
    logic        v_rd_en;
    logic [8:0]  v_rd_addr;
    logic [127:0] v_rd_data;
    logic [127:0] u_rd_data;

    // Fit units
    logic        start_hough;
    logic        start_dp;
    logic        start_colscan;
    logic        start_packer;
    logic        hough_busy;
    logic        dp_busy;
    logic        colscan_busy;
    logic        packer_busy;
    logic        hough_clk;
    logic        dp_clk;
    logic        colscan_clk;
    logic        packer_clk;
    logic [4:0]  line_slope;
    logic [5:0]  line_icpt;
    logic [15:0] line_votes;
    logic        no_line;
    logic        hough_v_rd_en;
    logic [8:0]  hough_v_rd_addr;
    logic        dp_v_rd_en;
    logic [8:0]  dp_v_rd_addr;
    logic        dp_v_clr_en;
    logic [8:0]  dp_v_clr_addr;
    logic        colscan_u_rd_en;
    logic [8:0]  colscan_u_rd_addr;
    logic        colscan_u_clr_en;
    logic [8:0]  colscan_u_clr_addr;

    // BP
    logic        dp_bp_wr_en;
    logic [8:0]  dp_bp_wr_addr;
    logic [31:0] dp_bp_wr_data;
    logic [3:0]  dp_bp_wr_mask;
    logic        dp_bp_rd_en;
    logic [8:0]  dp_bp_rd_addr;
    logic        colscan_bp_wr_en;
    logic [8:0]  colscan_bp_wr_addr;
    logic [31:0] colscan_bp_wr_data;
    logic [3:0]  colscan_bp_wr_mask;
    logic        colscan_bp_rd_en;
    logic [8:0]  colscan_bp_rd_addr;
    logic        packer_bp_rd_en;
    logic [8:0]  packer_bp_rd_addr;
    logic [31:0] bp_rd_data;

    logic [7:0]  scan_in_unused;

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;
    assign scan_in_unused = scan_in;

    vdisp_regs #(
        .VOTE_LANES (VOTE_LANES)
    ) u_regs (
        .axil_clk         (axil_clk),
        .axil_rst_n       (axil_rst_n),
        .s_axil_awaddr    (s_axil_awaddr),
        .s_axil_awvalid   (s_axil_awvalid),
        .s_axil_awready   (s_axil_awready),
        .s_axil_wdata     (s_axil_wdata),
        .s_axil_wstrb     (s_axil_wstrb),
        .s_axil_wvalid    (s_axil_wvalid),
        .s_axil_wready    (s_axil_wready),
        .s_axil_bresp     (s_axil_bresp),
        .s_axil_bvalid    (s_axil_bvalid),
        .s_axil_bready    (s_axil_bready),
        .s_axil_araddr    (s_axil_araddr),
        .s_axil_arvalid   (s_axil_arvalid),
        .s_axil_arready   (s_axil_arready),
        .s_axil_rdata     (s_axil_rdata),
        .s_axil_rresp     (s_axil_rresp),
        .s_axil_rvalid    (s_axil_rvalid),
        .s_axil_rready    (s_axil_rready),
        .cfg_enable       (cfg_enable),
        .cfg_conf_min     (cfg_conf_min),
        .cfg_vote_min     (cfg_vote_min),
        .cfg_line_min     (cfg_line_min),
        .cfg_move_cost    (cfg_move_cost),
        .cfg_prior_weight (cfg_prior_weight),
        .cfg_obst_min     (cfg_obst_min),
        .error_toggle     (error_toggle),
        .error_clear_mask (error_clear_mask),
        .status           (status),
        .frame_count      (frame_count),
        .dropped_frames   (dropped_frames),
        .error_flags      (error_flags)
    );

    vdisp_seq u_seq (
        .clk                (clk),
        .rst_n              (rst_n),
        .take_allowed       (take_allowed),
        .take               (take),
        .frame_dropped      (frame_dropped),
        .frame_short        (frame_short),
        .frame_end          (frame_end),
        .col_overflow       (col_overflow),
        .row_overflow       (row_overflow),
        .short_line         (short_line),
        .v_saturated        (v_saturated),
        .u_saturated        (u_saturated),
        .cfg_enable         (cfg_enable),
        .cfg_conf_min       (cfg_conf_min),
        .cfg_vote_min       (cfg_vote_min),
        .cfg_line_min       (cfg_line_min),
        .cfg_move_cost      (cfg_move_cost),
        .cfg_prior_weight   (cfg_prior_weight),
        .cfg_obst_min       (cfg_obst_min),
        .error_toggle       (error_toggle),
        .error_clear_mask   (error_clear_mask),
        .frame_conf_min     (frame_conf_min),
        .frame_vote_min     (frame_vote_min),
        .frame_line_min     (frame_line_min),
        .frame_move_cost    (frame_move_cost),
        .frame_prior_weight (frame_prior_weight),
        .frame_obst_min     (frame_obst_min),
        .start_hough        (start_hough),
        .start_dp           (start_dp),
        .start_colscan      (start_colscan),
        .start_packer       (start_packer),
        .hough_busy         (hough_busy),
        .dp_busy            (dp_busy),
        .colscan_busy       (colscan_busy),
        .packer_busy        (packer_busy),
        .no_line            (no_line),
        .clr_en             (seq_clr_en),
        .clr_addr           (seq_clr_addr),
        .clear_start        (seq_clear_start),
        .status             (status),
        .frame_count        (frame_count),
        .dropped_frames     (dropped_frames),
        .error_flags        (error_flags),
        .frame_col_overflow (frame_col_overflow),
        .frame_short_line   (frame_short_line),
        .frame_saturated    (frame_saturated)
    );

    // Intake
    // The gate opens on the raw port valid, so the port register sees every beat.
    vdisp_clock_gate u_cg_intake (
        .clk     (clk),
        .enable  (s_disp_tvalid | intake_active | ~rst_n),
        .scan_en (scan_en),
        .gclk    (intake_clk)
    );

    vdisp_intake u_intake (
        .clk            (intake_clk),
        .rst_n          (rst_n),
        .s_disp_tdata   (s_disp_tdata),
        .s_disp_tvalid  (s_disp_tvalid),
        .s_disp_tuser   (s_disp_tuser),
        .s_disp_tlast   (s_disp_tlast),
        .take_allowed   (take_allowed),
        .conf_min_live  (cfg_conf_min),
        .conf_min_frame (frame_conf_min),
        .active         (intake_active),
        .take           (take),
        .pix_valid      (pix_valid),
        .pix_bank       (pix_bank),
        .pix_byte       (pix_byte),
        .pix_v_word     (pix_v_word),
        .pix_u_word     (pix_u_word),
        .frame_taken    (frame_taken),
        .frame_dropped  (frame_dropped),
        .frame_short    (frame_short),
        .frame_end      (frame_end),
        .col_overflow   (col_overflow),
        .row_overflow   (row_overflow),
        .short_line     (short_line)
    );

    // Histograms
    assign v_rd_en = hough_v_rd_en | dp_v_rd_en;
    assign v_rd_addr = hough_v_rd_addr | dp_v_rd_addr;

    vdisp_hist u_vhist (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .pix_valid   (pix_valid),
        .pix_bank    (pix_bank),
        .pix_word    (pix_v_word),
        .pix_byte    (pix_byte),
        .sum_clear   (frame_taken),
        .clear_start (seq_clear_start | start_dp),
        .rd_en       (v_rd_en),
        .rd_addr     (v_rd_addr),
        .rd_data     (v_rd_data),
        .clr_en      (seq_clr_en | dp_v_clr_en),
        .clr_addr    (seq_clr_addr | dp_v_clr_addr),
        .count_sum   (v_count_sum),
        .saturated   (v_saturated)
    );

    vdisp_hist u_uhist (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .pix_valid   (pix_valid),
        .pix_bank    (pix_bank),
        .pix_word    (pix_u_word),
        .pix_byte    (pix_byte),
        .sum_clear   (frame_taken),
        .clear_start (seq_clear_start | start_colscan),
        .rd_en       (colscan_u_rd_en),
        .rd_addr     (colscan_u_rd_addr),
        .rd_data     (u_rd_data),
        .clr_en      (seq_clr_en | colscan_u_clr_en),
        .clr_addr    (seq_clr_addr | colscan_u_clr_addr),
        .count_sum   (u_count_sum),
        .saturated   (u_saturated)
    );

    // Backpointers and staged results
    vdisp_sram u_bp (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .wr_en        (dp_bp_wr_en | colscan_bp_wr_en),
        .wr_addr      (dp_bp_wr_addr | colscan_bp_wr_addr),
        .wr_data      (dp_bp_wr_data | colscan_bp_wr_data),
        .wr_mask      (dp_bp_wr_mask | colscan_bp_wr_mask),
        .rd_en        (dp_bp_rd_en | colscan_bp_rd_en | packer_bp_rd_en),
        .rd_addr      (dp_bp_rd_addr | colscan_bp_rd_addr | packer_bp_rd_addr),
        .rd_data      (bp_rd_data)
    );

    // Hough voter
    vdisp_clock_gate u_cg_hough (
        .clk     (clk),
        .enable  (start_hough | hough_busy | ~rst_n),
        .scan_en (scan_en),
        .gclk    (hough_clk)
    );

    vdisp_hough #(
        .VOTE_LANES (VOTE_LANES)
    ) u_hough (
        .clk          (hough_clk),
        .rst_n        (rst_n),
        .start        (start_hough),
        .busy         (hough_busy),
        .cfg_vote_min (frame_vote_min),
        .cfg_line_min (frame_line_min),
        .line_slope   (line_slope),
        .line_icpt    (line_icpt),
        .line_votes   (line_votes),
        .no_line      (no_line),
        .v_rd_en      (hough_v_rd_en),
        .v_rd_addr    (hough_v_rd_addr),
        .v_rd_data    (v_rd_data)
    );

    // DP engine and traceback
    vdisp_clock_gate u_cg_dp (
        .clk     (clk),
        .enable  (start_dp | dp_busy | ~rst_n),
        .scan_en (scan_en),
        .gclk    (dp_clk)
    );

    vdisp_dp u_dp (
        .clk              (dp_clk),
        .rst_n            (rst_n),
        .start            (start_dp),
        .busy             (dp_busy),
        .cfg_move_cost    (frame_move_cost),
        .cfg_prior_weight (frame_prior_weight),
        .line_slope       (line_slope),
        .line_icpt        (line_icpt),
        .no_line          (no_line),
        .v_rd_en          (dp_v_rd_en),
        .v_rd_addr        (dp_v_rd_addr),
        .v_rd_data        (v_rd_data),
        .v_clr_en         (dp_v_clr_en),
        .v_clr_addr       (dp_v_clr_addr),
        .bp_wr_en         (dp_bp_wr_en),
        .bp_wr_addr       (dp_bp_wr_addr),
        .bp_wr_data       (dp_bp_wr_data),
        .bp_wr_mask       (dp_bp_wr_mask),
        .bp_rd_en         (dp_bp_rd_en),
        .bp_rd_addr       (dp_bp_rd_addr),
        .bp_rd_data       (bp_rd_data)
    );

    // Column scanner
    vdisp_clock_gate u_cg_colscan (
        .clk     (clk),
        .enable  (start_colscan | colscan_busy | ~rst_n),
        .scan_en (scan_en),
        .gclk    (colscan_clk)
    );

    vdisp_colscan u_colscan (
        .clk          (colscan_clk),
        .rst_n        (rst_n),
        .start        (start_colscan),
        .busy         (colscan_busy),
        .cfg_obst_min (frame_obst_min),
        .u_rd_en      (colscan_u_rd_en),
        .u_rd_addr    (colscan_u_rd_addr),
        .u_rd_data    (u_rd_data),
        .u_clr_en     (colscan_u_clr_en),
        .u_clr_addr   (colscan_u_clr_addr),
        .bp_rd_en     (colscan_bp_rd_en),
        .bp_rd_addr   (colscan_bp_rd_addr),
        .bp_rd_data   (bp_rd_data),
        .bp_wr_en     (colscan_bp_wr_en),
        .bp_wr_addr   (colscan_bp_wr_addr),
        .bp_wr_data   (colscan_bp_wr_data),
        .bp_wr_mask   (colscan_bp_wr_mask)
    );

    // Packer
    vdisp_clock_gate u_cg_packer (
        .clk     (clk),
        .enable  (start_packer | packer_busy | ~rst_n),
        .scan_en (scan_en),
        .gclk    (packer_clk)
    );

    vdisp_packer u_packer (
        .clk          (packer_clk),
        .rst_n        (rst_n),
        .start        (start_packer),
        .busy         (packer_busy),
        .frame_number (frame_count),
        .frame_status ({26'd0, no_line, frame_saturated, 1'b0, frame_short_line, 1'b0,
                        frame_col_overflow}),
        .v_sum        ({11'd0, v_count_sum}),
        .u_sum        ({11'd0, u_count_sum}),
        .line_word    ({line_votes, 2'd0, line_icpt, 3'd0, line_slope}),
        .bp_rd_en     (packer_bp_rd_en),
        .bp_rd_addr   (packer_bp_rd_addr),
        .bp_rd_data   (bp_rd_data),
        .m_res_tdata  (m_res_tdata),
        .m_res_tvalid (m_res_tvalid),
        .m_res_tready (m_res_tready),
        .m_res_tlast  (m_res_tlast),
        .m_res_tuser  (m_res_tuser)
    );

endmodule
