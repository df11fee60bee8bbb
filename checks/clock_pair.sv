// clk and axil_clk for the own check benches, made by one process as outside the block:
// axil_clk rises together with clk on every even rising edge of clk and never between.
// The module also counts the axil_clk rising edges that break that relation: one that does not
// lie on a clk rising edge, or that does not follow the previous one by two clk rising edges.
`timescale 1ns/1ps

module clock_pair #(
  parameter realtime PERIOD = 12.5,
  parameter string   TAG = "CLOCKS"
) (
  output logic clk,
  output logic axil_clk,
  output int   axil_rises,
  output int   clock_errors
);

  int clk_rises = 0;

  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    axil_rises = 0;
    clock_errors = 0;
  end

  initial begin : generator
    forever begin
      #(PERIOD / 2);
      clk_rises++;
      axil_clk = ~clk_rises[0];
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  // The check looks a quarter period after each axil_clk rising edge, when both clocks'
  // processes of that time step have run
  realtime last_clk_rise = -1.0;
  realtime axil_rise = 0.0;
  int clk_rises_seen = 0;

  always @(posedge clk) begin
    last_clk_rise = $realtime;
    clk_rises_seen++;
  end

  always @(posedge axil_clk) begin
    axil_rise = $realtime;
    #(PERIOD / 4);
    axil_rises++;
    if (last_clk_rise != axil_rise || (axil_rises > 1 && clk_rises_seen != 2)) begin
      clock_errors++;
      if (clock_errors <= 5) begin
        $display("%s clock error: axil_clk rose at %0.3f ns, ", TAG, axil_rise,
                 "the last clk rising edge was at %0.3f ns, ", last_clk_rise,
                 "%0d clk rising edges since the previous axil_clk edge", clk_rises_seen);
      end
    end
    clk_rises_seen = 0;
  end

endmodule
