// Edges from a counted beat at the port to its V and U writes at the bank macros
`timescale 1ns/1ps

module latency_tb;

  localparam realtime CLK_PERIOD = 12.5;
  localparam int LIMIT = 6;
  localparam int BEATS = 48;
  localparam logic [31:0] STATUS_IDLE = 32'h1;

  wire         clk;
  wire         axil_clk;
  int          axil_rises;
  int          clock_errors;
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic [15:0] s_disp_tdata = '0;
  logic        s_disp_tvalid = 1'b0;
  logic        s_disp_tuser = 1'b0;
  logic        s_disp_tlast = 1'b0;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic        s_axil_wvalid = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire  [31:0] m_res_tdata;
  wire         m_res_tvalid;
  wire         m_res_tlast;
  wire         m_res_tuser;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire  [7:0]  scan_out;

  vdisp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_disp_tdata   (s_disp_tdata),
    .s_disp_tvalid  (s_disp_tvalid),
    .s_disp_tuser   (s_disp_tuser),
    .s_disp_tlast   (s_disp_tlast),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (1'b1),
    .m_res_tlast    (m_res_tlast),
    .m_res_tuser    (m_res_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Clocks from one process, axil_clk on the even rising edges of clk, and their check
  clock_pair #(.PERIOD(CLK_PERIOD), .TAG("LATENCY")) u_clocks (
    .clk          (clk),
    .axil_clk     (axil_clk),
    .axil_rises   (axil_rises),
    .clock_errors (clock_errors)
  );

  // Edge count: signals seen at a falling edge are sampled at rising edge number edge + 1
  int edge_count = 0;
  always @(posedge clk) edge_count++;

  // Write strobes of port 0, probed at the macros: a write is csb0 and web0 both low
  wire [3:0] v_write_n = {dut.u_vhist.u_bank3.u_macro.csb0 | dut.u_vhist.u_bank3.u_macro.web0,
                          dut.u_vhist.u_bank2.u_macro.csb0 | dut.u_vhist.u_bank2.u_macro.web0,
                          dut.u_vhist.u_bank1.u_macro.csb0 | dut.u_vhist.u_bank1.u_macro.web0,
                          dut.u_vhist.u_bank0.u_macro.csb0 | dut.u_vhist.u_bank0.u_macro.web0};
  wire [3:0] u_write_n = {dut.u_uhist.u_bank3.u_macro.csb0 | dut.u_uhist.u_bank3.u_macro.web0,
                          dut.u_uhist.u_bank2.u_macro.csb0 | dut.u_uhist.u_bank2.u_macro.web0,
                          dut.u_uhist.u_bank1.u_macro.csb0 | dut.u_uhist.u_bank1.u_macro.web0,
                          dut.u_uhist.u_bank0.u_macro.csb0 | dut.u_uhist.u_bank0.u_macro.web0};
  wire [8:0] v_address [4] = '{dut.u_vhist.u_bank0.u_macro.addr0, dut.u_vhist.u_bank1.u_macro.addr0,
                               dut.u_vhist.u_bank2.u_macro.addr0, dut.u_vhist.u_bank3.u_macro.addr0};
  wire [8:0] u_address [4] = '{dut.u_uhist.u_bank0.u_macro.addr0, dut.u_uhist.u_bank1.u_macro.addr0,
                               dut.u_uhist.u_bank2.u_macro.addr0, dut.u_uhist.u_bank3.u_macro.addr0};
  wire [3:0] v_mask [4] = '{dut.u_vhist.u_bank0.u_macro.wmask0, dut.u_vhist.u_bank1.u_macro.wmask0,
                            dut.u_vhist.u_bank2.u_macro.wmask0, dut.u_vhist.u_bank3.u_macro.wmask0};
  wire [3:0] u_mask [4] = '{dut.u_uhist.u_bank0.u_macro.wmask0, dut.u_uhist.u_bank1.u_macro.wmask0,
                            dut.u_uhist.u_bank2.u_macro.wmask0, dut.u_uhist.u_bank3.u_macro.wmask0};

  typedef struct {
    int          edge_number;
    logic [1:0]  bank;
    logic [8:0]  v_word;
    logic [8:0]  u_word;
    logic [3:0]  mask;
  } beat_t;

  beat_t v_pending [$];
  beat_t u_pending [$];
  bit    watching = 1'b0;
  int    errors = 0;
  int    counted = 0;
  int    v_writes = 0;
  int    u_writes = 0;
  int    worst = 0;
  int    best = 1 << 30;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("LATENCY error: %s", text);
  endtask

  task automatic take_write(input string histogram, ref beat_t pending [$], input int bank,
                            input logic [8:0] address, input logic [3:0] mask, input int at_edge);
    beat_t beat;
    int latency;
    if (pending.size() == 0) begin
      fail($sformatf("%s bank %0d write at edge %0d with no beat pending", histogram, bank, at_edge));
      return;
    end
    beat = pending.pop_front();
    latency = at_edge - beat.edge_number;
    if (bank != beat.bank || mask !== beat.mask
        || address !== (histogram == "V" ? beat.v_word : beat.u_word)) begin
      fail($sformatf("%s write at edge %0d (bank %0d word %0d mask %b) is not that of the beat at edge %0d",
                     histogram, at_edge, bank, address, mask, beat.edge_number));
    end
    if (latency > worst) worst = latency;
    if (latency < best) best = latency;
    if (latency > LIMIT) begin
      fail($sformatf("%s write of the beat at edge %0d lands at edge %0d, %0d edges later",
                     histogram, beat.edge_number, at_edge, latency));
    end
  endtask

  // Beats and writes, seen half a cycle before the edge that samples them
  int column = 0;

  always @(negedge clk) begin
    if (watching) begin
      if (s_disp_tvalid) begin
        if (s_disp_tuser) column = 0;
        if (!s_disp_tdata[7] && s_disp_tdata[6:1] != 6'd0) begin
          beat_t beat;
          int bin;
          bin = s_disp_tdata[6:1];
          beat.edge_number = edge_count + 1;
          beat.bank = 2'(bin / 4);
          beat.mask = 4'b0001 << (bin % 4);
          beat.v_word = 9'(bin / 16);
          beat.u_word = 9'(4 * (column / 10) + bin / 16);
          v_pending.push_back(beat);
          u_pending.push_back(beat);
          counted++;
        end
        column++;
      end
      for (int bank = 0; bank < 4; bank++) begin
        if ($isunknown(v_write_n[bank]) || $isunknown(u_write_n[bank])) begin
          fail($sformatf("unknown write strobe at bank %0d before edge %0d", bank, edge_count + 1));
        end
        if (v_write_n[bank] === 1'b0) begin
          v_writes++;
          take_write("V", v_pending, bank, v_address[bank], v_mask[bank], edge_count + 1);
        end
        if (u_write_n[bank] === 1'b0) begin
          u_writes++;
          take_write("U", u_pending, bank, u_address[bank], u_mask[bank], edge_count + 1);
        end
      end
    end
  end

  // AXI4-Lite master
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge axil_clk);
      if (s_axil_awready) address_done = 1;
      if (s_axil_wready) data_done = 1;
      #1;
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
    end
    do @(posedge axil_clk); while (!s_axil_bvalid);
    #1;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(posedge axil_clk); while (!s_axil_arready);
    #1;
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) @(posedge axil_clk);
    data = s_axil_rdata;
    @(posedge axil_clk);
    #1;
  endtask

  logic [31:0] status;

  initial begin
    // Both resets released at a clk drive point, 1 ns after a rising edge that both clocks share
    repeat (8) @(posedge clk);
    @(posedge axil_clk);
    #1;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    axil_write(8'h00, 32'h1);
    status = '0;
    for (int poll = 0; poll < 100 && !(status & STATUS_IDLE); poll++) begin
      repeat (20) @(posedge axil_clk);
      axil_read(8'h04, status);
    end
    if (!(status & STATUS_IDLE)) fail("the block never became idle after the reset clear");

    // Bins 20, 20 and 21 share a word back to back; then the beats walk the banks, with an
    // idle cycle after every fifth and an invalid beat after every seventh
    watching = 1'b1;
    for (int beat = 0; beat < BEATS; beat++) begin
      @(posedge clk);
      #1;
      s_disp_tvalid = 1'b1;
      s_disp_tuser = beat == 0;
      s_disp_tdata = {8'hFF, 1'b0, 7'(beat < 3 ? (beat < 2 ? 40 : 42) : (beat * 37) % 128)};
      if (beat % 5 == 4) begin
        @(posedge clk);
        #1;
        s_disp_tvalid = 1'b0;
        s_disp_tuser = 1'b0;
      end
      if (beat % 7 == 6) begin
        @(posedge clk);
        #1;
        s_disp_tvalid = 1'b1;
        s_disp_tuser = 1'b0;
        s_disp_tdata = {8'hFF, 1'b1, 7'd0};
      end
    end
    @(posedge clk);
    #1;
    s_disp_tvalid = 1'b0;
    s_disp_tuser = 1'b0;
    repeat (4 * LIMIT) @(posedge clk);
    watching = 1'b0;

    if (v_pending.size() != 0 || u_pending.size() != 0) begin
      fail($sformatf("%0d V and %0d U beats never written", v_pending.size(), u_pending.size()));
    end
    if (v_writes != counted || u_writes != counted) begin
      fail($sformatf("%0d V and %0d U writes for %0d counted beats", v_writes, u_writes, counted));
    end
    $display("LATENCY beats %0d, V writes %0d, U writes %0d, edges from port to write %0d to %0d",
             counted, v_writes, u_writes, best, worst);
    $display("FIGURE pixel_to_write_edges %0d", worst);
    $display("LATENCY clocks: axil_clk rose %0d times, %0d of them off a shared edge",
             axil_rises, clock_errors);
    if (axil_rises == 0) fail("axil_clk never rose");
    if (clock_errors != 0) fail($sformatf("axil_clk rose %0d times off a clk rising edge", clock_errors));
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
      $error("%0d latency errors", errors);
    end
    $finish;
  end

endmodule
