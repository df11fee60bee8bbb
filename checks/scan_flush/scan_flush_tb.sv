// Scan shift flush of the stitched netlist: every chain returns its pattern after its length
`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD = 50.0;
  localparam int EXTRA = 96;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axil_rst_n = 1'b1;
  logic        scan_en = 1'b1;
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

  // In shift both clocks run at 50 ns on the same edges
  vdisp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (clk),
    .axil_rst_n     (axil_rst_n),
    .s_disp_tdata   (16'd0),
    .s_disp_tvalid  (1'b0),
    .s_disp_tuser   (1'b0),
    .s_disp_tlast   (1'b0),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (1'b0),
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
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Pattern: 0011 repeated, with a walking one alone in the 32 bits from 32 to 63
  function automatic logic pattern(input int bit_index);
    if (bit_index >= 32 && bit_index < 64) return bit_index == 45;
    return (bit_index % 4) >= 2;
  endfunction

  int longest = 0;
  int errors [CHAINS];
  int compared [CHAINS];

  initial begin
    int edges;
    bit failed;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      errors[chain] = 0;
      compared[chain] = 0;
    end
    edges = longest + EXTRA;

    // Bit t goes in before edge t + 1; after edge e a chain of length L shows bit e - L
    scan_in = {8{pattern(0)}};
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      @(posedge clk);
      #(SHIFT_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_number >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = pattern(edge_number - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 4) begin
              $display("SCAN-FLUSH chain %0d: bit %0d out as %b after edge %0d, expected %b",
                       chain, edge_number - CHAIN_LENGTH[chain], scan_out[chain], edge_number, expected);
            end
          end
        end
      end
      scan_in = {8{pattern(edge_number)}};
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN-FLUSH chain %0d length %0d compared %0d errors %0d",
               chain, CHAIN_LENGTH[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < EXTRA) failed = 1;
    end
    if (!failed) begin
      $display("SCAN-FLUSH PASS");
    end else begin
      $display("SCAN-FLUSH FAIL");
      $error("scan chains do not return their pattern");
    end
    $finish;
  end

endmodule
