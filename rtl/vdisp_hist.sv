// One disparity histogram: four banks of 8-bit saturating counts and their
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

    // Read capture stage
    logic       b_pix;
    logic [8:0] b_word;
    logic [1:0] b_bank;
    logic [1:0] b_byte;
    logic       b_match_older;
    logic       match_newer;

    // Update and write stage
    logic       c_pix;
    logic [3:0] c_write;
    logic [3:0] c_mask;
    logic [8:0] c_word;
    logic [1:0] c_bank;
    logic [1:0] c_byte;
    logic       c_clear;
    logic       c_match_newer;
    logic       c_match_older;

    // Word images of the last two writes
    logic [31:0] image_newer;
    logic [31:0] image_older;
    logic        image_newer_valid;

    logic [31:0] bank_data [4];
    logic [31:0] read_word;
    logic [31:0] current_word;
    logic [7:0]  old_count;
    logic        full;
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

    // Same word as the write two cycles ahead: its image is taken instead of this read
    assign a_forwarded = a_pix & c_pix & (a_bank == c_bank) & (a_word == c_word);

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

    // Clears write zero to all four banks and never form an image
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            c_pix <= 1'b0;
            c_write <= 4'b0;
            c_mask <= 4'b0;
            c_word <= 9'd0;
            c_bank <= 2'd0;
            c_byte <= 2'd0;
            c_clear <= 1'b0;
            c_match_newer <= 1'b0;
            c_match_older <= 1'b0;
        end else begin
            c_bank <= b_bank;
            c_byte <= b_byte;
            c_match_newer <= match_newer;
            c_match_older <= b_match_older & image_newer_valid;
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
    assign read_word = bank_data[c_bank];

    always_comb begin
        if (c_match_newer) begin
            current_word = image_newer;
        end else if (c_match_older) begin
            current_word = image_older;
        end else begin
            current_word = read_word;
        end
    end

    assign old_count = current_word[8 * c_byte +: 8];
    assign full = &old_count;
    assign new_count = full ? old_count : old_count + 8'd1;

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
        .rd_en        (a_read[0]),
        .rd_addr      (a_word),
        .rd_forwarded (a_forwarded),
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
        .rd_en        (a_read[1]),
        .rd_addr      (a_word),
        .rd_forwarded (a_forwarded),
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
        .rd_en        (a_read[2]),
        .rd_addr      (a_word),
        .rd_forwarded (a_forwarded),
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
        .rd_en        (a_read[3]),
        .rd_addr      (a_word),
        .rd_forwarded (a_forwarded),
        .rd_data      (bank_data[3])
    );

    assign rd_data = {bank_data[3], bank_data[2], bank_data[1], bank_data[0]};

endmodule
