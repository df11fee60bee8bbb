// AXI4-Lite slave with the configuration registers. The core's counters and flags are read
// as levels straight from the clk domain, whose edges coincide with ours, and a write to
// ERROR goes to the core as a toggle with its clear mask held beside it.
module vdisp_regs #(
    parameter int VOTE_LANES = 6
) (
    input  logic        axil_clk,
    input  logic        axil_rst_n,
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
    output logic        cfg_enable,
    output logic [7:0]  cfg_conf_min,
    output logic [7:0]  cfg_vote_min,
    output logic [15:0] cfg_line_min,
    output logic [7:0]  cfg_move_cost,
    output logic [3:0]  cfg_prior_weight,
    output logic [7:0]  cfg_obst_min,
    output logic        error_toggle,
    output logic [5:0]  error_clear_mask,
    input  logic [4:0]  status,
    input  logic [31:0] frame_count,
    input  logic [31:0] dropped_frames,
    input  logic [5:0]  error_flags
);

    localparam logic [5:0] LAST_INDEX = 6'd11;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    typedef enum logic [3:0] {
        CTRL,
        STATUS,
        FRAME_COUNT,
        DROPPED_FRAMES,
        ERROR,
        CONF_MIN,
        VOTE_MIN,
        LINE_MIN,
        MOVE_COST,
        PRIOR_WEIGHT,
        OBST_MIN,
        INFO
    } register_t;

    localparam logic [3:0] LANES = 4'(VOTE_LANES);
    localparam logic [31:0] INFO_VALUE = {16'd0, 8'h02, 4'd0, LANES};

    logic        address_held;
    logic [7:2]  held_address;
    logic        data_held;
    logic [15:0] held_data;
    logic [1:0]  held_strobe;

    logic        address_taken;
    logic        data_taken;
    logic        write_now;
    logic        address_held_next;
    logic        data_held_next;
    logic        response_taken;
    logic        head_free;
    logic        response_next;
    logic        second_response;
    logic        second_error;
    logic        second_response_next;
    logic [7:2]  write_address;
    logic [15:0] write_data;
    logic [1:0]  write_strobe;
    logic        write_error;
    logic [3:0]  write_index;

    logic        read_taken;
    logic        read_response_next;
    logic        read_error;
    logic [31:0] read_value;
    logic [21:0] ignored_bits_unused;

    // No register has bits above 15 or a field in byte lanes 2 and 3
    assign ignored_bits_unused = {s_axil_wdata[31:16], s_axil_wstrb[3:2], s_axil_awaddr[1:0],
                                  s_axil_araddr[1:0]};

    // Write channels
    assign address_taken = s_axil_awvalid & s_axil_awready;
    assign data_taken = s_axil_wvalid & s_axil_wready;
    assign write_now = (address_held | address_taken) & (data_held | data_taken);
    assign address_held_next = (address_held | address_taken) & ~write_now;
    assign data_held_next = (data_held | data_taken) & ~write_now;

    // Write responses
    // A second response can wait behind the one shown, so that a master that holds BREADY
    // high gets a write accepted on every edge. The address and data channels accept only
    // while at most one response is owed and BREADY was high.
    assign response_taken = s_axil_bvalid & s_axil_bready;
    assign head_free = ~s_axil_bvalid | response_taken;
    assign response_next = head_free ? (second_response | write_now) : 1'b1;
    assign second_response_next = head_free ? (second_response & write_now)
                                            : (second_response | write_now);

    assign write_address = address_held ? held_address : s_axil_awaddr[7:2];
    assign write_data = data_held ? held_data : s_axil_wdata[15:0];
    assign write_strobe = data_held ? held_strobe : s_axil_wstrb[1:0];
    assign write_error = write_address > LAST_INDEX;
    assign write_index = write_address[5:2];

    always_ff @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_bresp <= OKAY;
            second_response <= 1'b0;
            second_error <= 1'b0;
            address_held <= 1'b0;
            held_address <= 6'd0;
            data_held <= 1'b0;
            held_data <= 16'd0;
            held_strobe <= 2'd0;
        end else begin
            s_axil_awready <= ~address_held_next & ~second_response_next
                            & (~response_next | s_axil_bready);
            s_axil_wready <= ~data_held_next & ~second_response_next
                           & (~response_next | s_axil_bready);
            s_axil_bvalid <= response_next;
            second_response <= second_response_next;
            address_held <= address_held_next;
            data_held <= data_held_next;
            if (address_taken) begin
                held_address <= s_axil_awaddr[7:2];
            end
            if (data_taken) begin
                held_data <= s_axil_wdata[15:0];
                held_strobe <= s_axil_wstrb[1:0];
            end
            if (head_free && second_response) begin
                s_axil_bresp <= second_error ? SLVERR : OKAY;
            end else if (head_free && write_now) begin
                s_axil_bresp <= write_error ? SLVERR : OKAY;
            end
            if (write_now) begin
                second_error <= write_error;
            end
        end
    end

    // Register writes
    always_ff @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            cfg_enable <= 1'b0;
            cfg_conf_min <= 8'h00;
            cfg_vote_min <= 8'h08;
            cfg_line_min <= 16'h0100;
            cfg_move_cost <= 8'h10;
            cfg_prior_weight <= 4'h2;
            cfg_obst_min <= 8'h20;
            error_toggle <= 1'b0;
            error_clear_mask <= 6'd0;
        end else if (write_now && !write_error) begin
            case (write_index)
                CTRL: begin
                    if (write_strobe[0]) begin
                        cfg_enable <= write_data[0];
                    end
                end
                ERROR: begin
                    if (write_strobe[0]) begin
                        error_toggle <= ~error_toggle;
                        error_clear_mask <= write_data[5:0];
                    end
                end
                CONF_MIN: begin
                    if (write_strobe[0]) begin
                        cfg_conf_min <= write_data[7:0];
                    end
                end
                VOTE_MIN: begin
                    if (write_strobe[0]) begin
                        cfg_vote_min <= write_data[7:0];
                    end
                end
                LINE_MIN: begin
                    if (write_strobe[0]) begin
                        cfg_line_min[7:0] <= write_data[7:0];
                    end
                    if (write_strobe[1]) begin
                        cfg_line_min[15:8] <= write_data[15:8];
                    end
                end
                MOVE_COST: begin
                    if (write_strobe[0]) begin
                        cfg_move_cost <= write_data[7:0];
                    end
                end
                PRIOR_WEIGHT: begin
                    if (write_strobe[0]) begin
                        cfg_prior_weight <= write_data[3:0];
                    end
                end
                OBST_MIN: begin
                    if (write_strobe[0]) begin
                        cfg_obst_min <= write_data[7:0];
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Read channel
    assign read_taken = s_axil_arvalid & s_axil_arready;
    assign read_response_next = read_taken | (s_axil_rvalid & ~s_axil_rready);
    assign read_error = s_axil_araddr[7:2] > LAST_INDEX;

    always_comb begin
        read_value = 32'd0;
        case (s_axil_araddr[5:2])
            CTRL: read_value[0] = cfg_enable;
            STATUS: read_value[4:0] = status;
            FRAME_COUNT: read_value = frame_count;
            DROPPED_FRAMES: read_value = dropped_frames;
            ERROR: read_value[5:0] = error_flags;
            CONF_MIN: read_value[7:0] = cfg_conf_min;
            VOTE_MIN: read_value[7:0] = cfg_vote_min;
            LINE_MIN: read_value[15:0] = cfg_line_min;
            MOVE_COST: read_value[7:0] = cfg_move_cost;
            PRIOR_WEIGHT: read_value[3:0] = cfg_prior_weight;
            OBST_MIN: read_value[7:0] = cfg_obst_min;
            INFO: read_value = INFO_VALUE;
            default: read_value = 32'd0;
        endcase
    end

    always_ff @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            s_axil_arready <= 1'b0;
            s_axil_rvalid <= 1'b0;
            s_axil_rdata <= 32'd0;
            s_axil_rresp <= OKAY;
        end else begin
            s_axil_arready <= ~read_response_next;
            s_axil_rvalid <= read_response_next;
            if (read_taken) begin
                s_axil_rdata <= read_error ? 32'd0 : read_value;
                s_axil_rresp <= read_error ? SLVERR : OKAY;
            end
        end
    end

endmodule
