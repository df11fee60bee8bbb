// The packer sends the 355-word packet on m_res. Words are fetched in packet order, the
// header from its inputs and the rest from BP, through a three-stage fetch pipeline that
// matches BP's read latency, into a queue of four words whose head is the output register.
// A fetch is issued only while fewer than four words are issued and not yet taken, so the
// queue never overflows however long the sink holds TREADY low.
module vdisp_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    output logic        busy,
    input  logic [31:0] frame_number,
    input  logic [31:0] frame_status,
    input  logic [31:0] v_sum,
    input  logic [31:0] u_sum,
    input  logic [31:0] line_word,
    output logic        bp_rd_en,
    output logic [8:0]  bp_rd_addr,
    input  logic [31:0] bp_rd_data,
    output logic [31:0] m_res_tdata,
    output logic        m_res_tvalid,
    input  logic        m_res_tready,
    output logic        m_res_tlast,
    output logic        m_res_tuser
);

    typedef enum logic [2:0] {
        HEADER,
        PROFILE,
        COLUMNS,
        MASK,
        DONE
    } section_t;

    localparam logic [8:0] HEADER_LAST = 9'd4;
    localparam logic [8:0] PROFILE_FIRST = 9'd480;
    localparam logic [8:0] PROFILE_LAST = 9'd509;
    localparam logic [8:0] COLUMNS_FIRST = 9'd256;
    localparam logic [8:0] COLUMNS_LAST = 9'd319;
    localparam logic [8:0] MASK_LAST = 9'd255;
    localparam int WORD_BITS = 34;

    section_t    section;
    logic [8:0]  index;
    logic [2:0]  issued;
    logic        pop;
    logic        fetch;
    logic        fetch_last;

    // Fetch pipeline: issue, macro read, read data
    logic        f1_valid;
    logic        f1_header;
    logic [2:0]  f1_select;
    logic        f1_first;
    logic        f1_last;
    logic        f2_valid;
    logic        f2_header;
    logic [2:0]  f2_select;
    logic        f2_first;
    logic        f2_last;
    logic        f3_valid;
    logic        f3_header;
    logic [2:0]  f3_select;
    logic        f3_first;
    logic        f3_last;
    logic [31:0] header_word;
    logic [WORD_BITS-1:0] arriving;

    // Queue behind the output register, filled from entry 0 (thermometer count)
    logic [WORD_BITS-1:0] queue [3];
    logic [2:0]  filled;
    logic [2:0]  append_here;
    logic [1:0]  refill_here;
    logic        load_output;
    logic        push;
    logic        shift;

    assign pop = m_res_tvalid & m_res_tready;
    assign fetch = busy & (section != DONE) & (issued != 3'd4 || pop);

    assign fetch_last = (section == MASK) & (index == MASK_LAST);

    // Word order
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            section <= HEADER;
            index <= 9'd0;
            issued <= 3'd0;
        end else begin
            if (start && !busy) begin
                busy <= 1'b1;
                section <= HEADER;
                index <= 9'd0;
            end else if (pop && m_res_tlast) begin
                busy <= 1'b0;
            end
            if (fetch) begin
                case (section)
                    HEADER: begin
                        if (index == HEADER_LAST) begin
                            section <= PROFILE;
                            index <= PROFILE_FIRST;
                        end else begin
                            index <= index + 9'd1;
                        end
                    end
                    PROFILE: begin
                        if (index == PROFILE_LAST) begin
                            section <= COLUMNS;
                            index <= COLUMNS_FIRST;
                        end else begin
                            index <= index + 9'd1;
                        end
                    end
                    COLUMNS: begin
                        if (index == COLUMNS_LAST) begin
                            section <= MASK;
                            index <= 9'd0;
                        end else begin
                            index <= index + 9'd1;
                        end
                    end
                    default: begin
                        if (index == MASK_LAST) begin
                            section <= DONE;
                        end else begin
                            index <= index + 9'd1;
                        end
                    end
                endcase
            end
            if (fetch && !pop) begin
                issued <= issued + 3'd1;
            end else if (pop && !fetch) begin
                issued <= issued - 3'd1;
            end
        end
    end

    // Fetch pipeline
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            f1_valid <= 1'b0;
            f1_header <= 1'b0;
            f1_select <= 3'd0;
            f1_first <= 1'b0;
            f1_last <= 1'b0;
            bp_rd_en <= 1'b0;
            bp_rd_addr <= 9'd0;
            f2_valid <= 1'b0;
            f2_header <= 1'b0;
            f2_select <= 3'd0;
            f2_first <= 1'b0;
            f2_last <= 1'b0;
            f3_valid <= 1'b0;
            f3_header <= 1'b0;
            f3_select <= 3'd0;
            f3_first <= 1'b0;
            f3_last <= 1'b0;
        end else begin
            f1_valid <= fetch;
            f1_header <= fetch & (section == HEADER);
            f1_select <= index[2:0];
            f1_first <= fetch & (section == HEADER) & (index == 9'd0);
            f1_last <= fetch & fetch_last;
            bp_rd_en <= fetch & (section != HEADER);
            bp_rd_addr <= (fetch && section != HEADER) ? index : 9'd0;
            f2_valid <= f1_valid;
            f2_header <= f1_header;
            f2_select <= f1_select;
            f2_first <= f1_first;
            f2_last <= f1_last;
            f3_valid <= f2_valid;
            f3_header <= f2_header;
            f3_select <= f2_select;
            f3_first <= f2_first;
            f3_last <= f2_last;
        end
    end

    always_comb begin
        case (f3_select)
            3'd0: header_word = frame_number;
            3'd1: header_word = frame_status;
            3'd2: header_word = v_sum;
            3'd3: header_word = u_sum;
            default: header_word = line_word;
        endcase
    end

    assign arriving = {f3_first, f3_last, f3_header ? header_word : bp_rd_data};

    // Output register and queue
    // Where the arriving word goes is decoded ahead of TREADY, which then only picks between
    // the case with a shift and the case without.
    assign load_output = ~m_res_tvalid | pop;
    assign shift = load_output & filled[0];
    assign push = f3_valid & ~(load_output & ~filled[0]);
    assign append_here = {filled[1] & ~filled[2], filled[0] & ~filled[1], ~filled[0]} & {3{f3_valid}};
    assign refill_here = {filled[1] & ~filled[2], filled[0] & ~filled[1]} & {2{f3_valid}};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_res_tvalid <= 1'b0;
            m_res_tdata <= 32'd0;
            m_res_tuser <= 1'b0;
            m_res_tlast <= 1'b0;
            filled <= 3'd0;
        end else begin
            if (load_output) begin
                if (filled[0]) begin
                    m_res_tvalid <= 1'b1;
                    {m_res_tuser, m_res_tlast, m_res_tdata} <= queue[0];
                end else if (f3_valid) begin
                    m_res_tvalid <= 1'b1;
                    {m_res_tuser, m_res_tlast, m_res_tdata} <= arriving;
                end else begin
                    m_res_tvalid <= 1'b0;
                    m_res_tuser <= 1'b0;
                    m_res_tlast <= 1'b0;
                end
            end
            if (push && !shift) begin
                filled <= {filled[1:0], 1'b1};
            end else if (shift && !push) begin
                filled <= {1'b0, filled[2:1]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (shift) begin
            queue[0] <= refill_here[0] ? arriving : queue[1];
            queue[1] <= refill_here[1] ? arriving : queue[2];
            queue[2] <= arriving;
        end else begin
            for (int entry = 0; entry < 3; entry++) begin
                if (append_here[entry]) begin
                    queue[entry] <= arriving;
                end
            end
        end
    end

endmodule
