// One 512 x 32 macro with its read-data register at dout1.
module vdisp_sram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic [3:0]  wr_mask,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data
);

    logic        write_select_n;
    logic        read_select_n;
    logic        read_pending;
    logic [31:0] macro_dout1;
    logic [31:0] macro_dout0_unused;

    // Both ports deselected during scan shift
    assign write_select_n = ~wr_en | scan_en;
    assign read_select_n = ~rd_en | scan_en;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (write_select_n),
        .web0   (1'b0),
        .wmask0 (wr_mask),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (macro_dout0_unused),
        .clk1   (clk),
        .csb1   (read_select_n),
        .addr1  (rd_addr),
        .dout1  (macro_dout1)
    );

    // Read-data register
    // dout1 can drive only 27.6 fF, so this register is its only load. It has no reset,
    // because a reset gate would be a second load, and every user qualifies it with a read.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= ~read_select_n;
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            rd_data <= macro_dout1;
        end
    end

    // Same-word read and write
    // The macro returns an undefined word when port 1 reads the word that port 0 writes on
    // the same edge. The kit's model does not show this, so this check catches a read that
    // the owner should have replaced by a forward and left unissued.
    always_ff @(posedge clk) begin
        if (!read_select_n && !write_select_n) begin
            assert (rd_addr != wr_addr)
            else $error("port 1 read of word %0d meets a port 0 write of that word", rd_addr);
        end
    end

endmodule
