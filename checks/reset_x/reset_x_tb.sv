// Control outputs known from an all-X start once both resets have acted
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD = 12.5;
  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 1200;
  localparam int REPORT_LIMIT = 20;

  wire         clk;
  wire         axil_clk;
  int          axil_rises;
  int          clock_errors;
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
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

  vdisp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_disp_tdata   (16'd0),
    .s_disp_tvalid  (1'b0),
    .s_disp_tuser   (1'b0),
    .s_disp_tlast   (1'b0),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (1'b1),
    .m_res_tlast    (m_res_tlast),
    .m_res_tuser    (m_res_tuser),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks from one process, axil_clk on the even rising edges of clk, and their check
  clock_pair #(.PERIOD(CLK_PERIOD), .TAG("RESET-X")) u_clocks (
    .clk          (clk),
    .axil_clk     (axil_clk),
    .axil_rises   (axil_rises),
    .clock_errors (clock_errors)
  );

  int unknown_count = 0;
  int checked_cycles = 0;

  task automatic watch(input string name, input logic [7:0] value, input int cycle);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("RESET-X unknown: %s = %b in cycle %0d after the reset", name, value, cycle);
      end
    end
  endtask

  initial begin
    // Both resets low from time 0 while the clocks run, released at a clk drive point, 1 ns
    // after the next rising edge that both clocks share
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge axil_clk);
    #1;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    for (int cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(posedge clk);
      #(CLK_PERIOD / 2);
      watch("m_res_tvalid", m_res_tvalid, cycle);
      watch("m_res_tlast", m_res_tlast, cycle);
      watch("m_res_tuser", m_res_tuser, cycle);
      watch("s_axil_awready", s_axil_awready, cycle);
      watch("s_axil_wready", s_axil_wready, cycle);
      watch("s_axil_bvalid", s_axil_bvalid, cycle);
      watch("s_axil_arready", s_axil_arready, cycle);
      watch("s_axil_rvalid", s_axil_rvalid, cycle);
      // A stitched chain ends on any flop, which need not have a reset
      if (!$test$plusargs("stitched")) watch("scan_out", scan_out, cycle);
      checked_cycles++;
    end

    $display("RESET-X checked %0d cycles after %0d reset cycles: %0d unknown samples",
             checked_cycles, RESET_CYCLES, unknown_count);
    $display("RESET-X clocks: axil_clk rose %0d times, %0d of them off a shared edge",
             axil_rises, clock_errors);
    if (unknown_count == 0 && checked_cycles == WATCH_CYCLES && axil_rises > 0 && clock_errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL");
      $error("control outputs unknown after reset, or the clocks not in their relation");
    end
    $finish;
  end

endmodule
