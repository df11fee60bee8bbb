// One disparity histogram, with four banks of 8-bit saturating counts and their
// read-modify-write pipeline. A counted beat reads its word on port 1, adds one to its byte
// in the cycle after the read data is registered, and writes the byte back on port 0. Port 1
// still holds the old word for the two beats that follow a write, so the pipeline keeps
// images of the last two written words and takes the newer matching one instead of the read.
module vdisp_hist (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         pix_valid,
    input  logic [1:0]   pix_bank,
    input  logic [8:0]   pix_word,
    input  logic [1:0]   pix_byte,
    input  logic         sum_clear,
    input  logic         clear_start,
    input  logic         rd_en,
    input  logic [8:0]   rd_addr,
    output logic [127:0] rd_data,
    input  logic         clr_en,
    input  logic [8:0]   clr_addr,
    output logic [20:0]  count_sum,
    output logic         saturated
);

    // Read stage, at the cluster
    logic       a_pix;
    logic [3:0] a_read;
    logic [8:0] a_word;
    logic [1:0] a_bank;
    logic [1:0] a_byte;
    logic       a_forwarded;
    logic [3:0] a_select;

    // Read capture stage
    logic       b_pix;
    logic [8:0] b_word;
    logic [1:0] b_bank;
    logic [1:0] b_byte;
    logic       b_match_older;
    logic       match_newer;
    logic       match_older;
    logic [5:0] source_next;

    // Update and write stage
    logic       c_pix;
    logic [3:0] c_write;
    logic [3:0] c_mask;
    logic [8:0] c_word;
    logic [1:0] c_bank;
    logic       c_clear;
    logic [5:0]  c_source;
    logic [23:0] c_byte_source;

    // Word images of the last two writes
    logic [31:0] image_newer;
    logic [31:0] image_older;
    logic        image_newer_valid;

    logic [31:0] bank_data [4];
    logic [31:0] source_word [6];
    logic [31:0] current_word;
    logic [7:0]  old_count;
    logic        full;
    logic [7:0]  carry;
    logic [7:0]  new_count;
    logic [31:0] byte_lanes;
    logic [31:0] merged_word;
    logic [31:0] write_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a_pix <= 1'b0;
            a_read <= 4'b0;
            a_word <= 9'd0;
            a_bank <= 2'd0;
            a_byte <= 2'd0;
        end else begin
            a_pix <= pix_valid;
            a_bank <= pix_bank;
            a_byte <= pix_byte;
            if (pix_valid) begin
                a_read <= 4'b0001 << pix_bank;
                a_word <= pix_word;
            end else begin
                a_read <= {4{rd_en}};
                a_word <= rd_addr;
            end
        end
    end

    // A read of the word written two cycles ahead is replaced by that write's image
    // The macro would return an undefined word for it, so the read is not issued at all.
    assign a_forwarded = a_pix & c_pix & (a_bank == c_bank) & (a_word == c_word);
    assign a_select = a_read & ~{4{a_forwarded}};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            b_pix <= 1'b0;
            b_word <= 9'd0;
            b_bank <= 2'd0;
            b_byte <= 2'd0;
            b_match_older <= 1'b0;
        end else begin
            b_pix <= a_pix;
            b_word <= a_word;
            b_bank <= a_bank;
            b_byte <= a_byte;
            b_match_older <= a_forwarded;
        end
    end

    assign match_newer = b_pix & c_pix & ~clear_start & (b_bank == c_bank) & (b_word == c_word);
    assign match_older = b_match_older & image_newer_valid & ~match_newer;

    // Word sources, one-hot: newer image, older image, banks 0 to 3
    always_comb begin
        source_next[0] = match_newer;
        source_next[1] = match_older;
        for (int bank = 0; bank < 4; bank++) begin
            source_next[2 + bank] = ~match_newer & ~match_older & (b_bank == 2'(bank));
        end
    end

    // Clears write zero to all four banks and never form an image
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            c_pix <= 1'b0;
            c_write <= 4'b0;
            c_mask <= 4'b0;
            c_word <= 9'd0;
            c_bank <= 2'd0;
            c_clear <= 1'b0;
            c_source <= 6'd0;
            c_byte_source <= 24'd0;
        end else begin
            c_bank <= b_bank;
            c_source <= source_next;
            for (int source = 0; source < 6; source++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    c_byte_source[4 * source + lane] <= source_next[source] & (b_byte == 2'(lane));
                end
            end
            if (clr_en) begin
                c_pix <= 1'b0;
                c_write <= 4'b1111;
                c_mask <= 4'b1111;
                c_word <= clr_addr;
                c_clear <= 1'b1;
            end else begin
                c_pix <= b_pix;
                c_write <= b_pix ? 4'b0001 << b_bank : 4'b0000;
                c_mask <= 4'b0001 << b_byte;
                c_word <= b_word;
                c_clear <= 1'b0;
            end
        end
    end

    // Increment loop
    // Sources and bytes are picked with one-hot selects registered a cycle early, so the loop
    // from the read-data registers to din0 is two AND-OR levels ahead of the increment.
    assign source_word[0] = image_newer;
    assign source_word[1] = image_older;
    assign source_word[2] = bank_data[0];
    assign source_word[3] = bank_data[1];
    assign source_word[4] = bank_data[2];
    assign source_word[5] = bank_data[3];

    always_comb begin
        current_word = 32'd0;
        old_count = 8'd0;
        for (int source = 0; source < 6; source++) begin
            current_word = current_word | (source_word[source] & {32{c_source[source]}});
            for (int lane = 0; lane < 4; lane++) begin
                old_count = old_count
                          | (source_word[source][8 * lane +: 8] & {8{c_byte_source[4 * source + lane]}});
            end
        end
    end

    assign full = &old_count;

    assign carry = {&old_count[6:0], &old_count[5:0], &old_count[4:0], &old_count[3:0],
                    &old_count[2:0], &old_count[1:0], old_count[0], 1'b1};

    assign new_count = (old_count ^ carry) | {8{full}};

    assign byte_lanes = {{8{c_mask[3]}}, {8{c_mask[2]}}, {8{c_mask[1]}}, {8{c_mask[0]}}};
    assign merged_word = (current_word & ~byte_lanes) | ({4{new_count}} & byte_lanes);
    assign write_data = c_clear ? 32'd0 : {4{new_count}};

    always_ff @(posedge clk) begin
        image_newer <= merged_word;
        image_older <= image_newer;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            image_newer_valid <= 1'b0;
            saturated <= 1'b0;
            count_sum <= 21'd0;
        end else begin
            image_newer_valid <= c_pix & ~clear_start;
            saturated <= c_pix & full;
            if (sum_clear) begin
                count_sum <= 21'd0;
            end else if (c_pix && !full) begin
                count_sum <= count_sum + 21'd1;
            end
        end
    end

    // Banks
    vdisp_sram u_bank0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .wr_en        (c_write[0]),
        .wr_addr      (c_word),
        .wr_data      (write_data),
        .wr_mask      (c_mask),
        .rd_en        (a_select[0]),
        .rd_addr      (a_word),
        .rd_data      (bank_data[0])
    );

    vdisp_sram u_bank1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .wr_en        (c_write[1]),
        .wr_addr      (c_word),
        .wr_data      (write_data),
        .wr_mask      (c_mask),
        .rd_en        (a_select[1]),
        .rd_addr      (a_word),
        .rd_data      (bank_data[1])
    );

    vdisp_sram u_bank2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .wr_en        (c_write[2]),
        .wr_addr      (c_word),
        .wr_data      (write_data),
        .wr_mask      (c_mask),
        .rd_en        (a_select[2]),
        .rd_addr      (a_word),
        .rd_data      (bank_data[2])
    );

    vdisp_sram u_bank3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .wr_en        (c_write[3]),
        .wr_addr      (c_word),
        .wr_data      (write_data),
        .wr_mask      (c_mask),
        .rd_en        (a_select[3]),
        .rd_addr      (a_word),
        .rd_data      (bank_data[3])
    );

    assign rd_data = {bank_data[3], bank_data[2], bank_data[1], bank_data[0]};

endmodule
