// Behavioural model of the 512 x 32 1rw1r SRAM macro, cycle accurate and without delays
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input             clk0,
    input             csb0,
    input             web0,
    input      [3:0]  wmask0,
    input      [8:0]  addr0,
    input      [31:0] din0,
    output reg [31:0] dout0,
    input             clk1,
    input             csb1,
    input      [8:0]  addr1,
    output reg [31:0] dout1
);

    reg [31:0] mem [0:511];

    // Port 0 capture
    reg        select0;
    reg        write0;
    reg [3:0]  mask0;
    reg [8:0]  address0;
    reg [31:0] data0;
    time       capture0 = 0;

    always @(posedge clk0) begin
        select0 <= !csb0;
        write0 <= !web0;
        mask0 <= wmask0;
        address0 <= addr0;
        data0 <= din0;
        capture0 <= $time;
    end

    // Port 1 capture
    reg        select1;
    reg [8:0]  address1;
    time       capture1 = 0;

    always @(posedge clk1) begin
        select1 <= !csb1;
        address1 <= addr1;
        capture1 <= $time;
    end

    // Port 0 write or read after the falling edge
    always @(negedge clk0) begin
        if (select0 && write0) begin
            if (mask0[0]) mem[address0][7:0] <= data0[7:0];
            if (mask0[1]) mem[address0][15:8] <= data0[15:8];
            if (mask0[2]) mem[address0][23:16] <= data0[23:16];
            if (mask0[3]) mem[address0][31:24] <= data0[31:24];
        end else if (select0) begin
            dout0 <= mem[address0];
        end
    end

    // Port 1 read after the falling edge
    // The bit lines of a word that port 0 writes on the same edge are disturbed, so
    // such a read returns an unknown word whatever the write mask.
    always @(negedge clk1) begin
        if (select1) begin
            if (select0 && write0 && capture0 == capture1 && address0 == address1)
                dout1 <= 32'bx;
            else
                dout1 <= mem[address1];
        end
    end

endmodule
