================================================
Run 03: read-data registers and the clock tree
================================================

Read-data registers
===================

At the repaired placement 254 of the 288 dout1 nets exceeded the SRAM's 27.6 fF limit, up to
62 fF: global placement had pulled the read-data flops up to 385 um toward the bank select and
repair had buffered the nets. The placement stage now puts each read-data flop against its
dout1 pin, fixed, as sdfxtp_4, and keeps the net from being buffered. Every dout1 net is then at
2.4 fF or less, and the flops' Q nets, which had slews up to 0.89 ns at sdfxtp_1, meet the 0.5 ns
limit.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup
     - TNS
     - worst hold
     - slew and cap violations
     - area with macros
   * - 7_repair
     - +0.65 ns
     - 0
     - +0.34 ns
     - 0
     - 3.070 mm2 (75%)
   * - 8_place_timing
     - +1.57 ns
     - 0
     - +0.34 ns
     - 0
     - 3.096 mm2 (76%)

These figures are from the flow SDC with ideal clocks at the slow corner, on placement
estimates. The estimates had just moved from the platform's wire values to per-layer values of
our own (OpenRCX on 200 um probe wires with the kit's min, nom and max rules, run 06). Stages 1
to 8 ran in 59 s on 8 threads, and the floorplan and scan checks passed (273, 291 and 293
checks).

Clock tree
==========

The first tree (a skew bound of 0.25 ns, clock cells of the set-up lists) had clk latencies
from 3.16 to 4.27 ns at ss_100C_1v60, with the registers 1.5 to 2.0 ns apart by the timer, and
axil_clk at 1.17 ns, so the crossing was 2.3 ns out of balance.
Before repair the worst setup was -7.0 ns and hold -1.7 ns, and hold repair needed 1,213 buffers.

Comparing every cell's place before and after the tree showed the cause: the legaliser pushed
3,189 cells more than 20 um, up to 860 um. The unit regions of global placement were still in
the database and kept every non-member (repair buffers, clock gates, tree buffers) out of them,
and the placer, which ignores clock nets, had left clock gates far from their registers.

The repair stage now drops the regions once global placement is done and moves each clock gate
to the middle of its loads before legalising. After that 17 cells move more than 20 um during the
tree, clk skew is 0.19 ns (latency 3.25 to 3.44 ns), and setup is +1.60 ns right after the tree.
The axil_clk tree is then delayed by clock buffers at its root, one at a time, until the mean
register arrivals of the two clocks are within half a buffer: eight buffers, means 3.344 and
3.257 ns at ss and 1.258 and 1.159 ns at ff.

Upsizing all 835 gates to sdlclkp_4 cut clk latency to 3.06 ns and changed nothing else (setup
+1.58 ns, skew 0.22 ns), so it was not kept. 9_cts: setup +1.39 ns, hold +0.05 ns (the
margin), 93 hold buffers, no slew or capacitance violation, and 3.076 mm2 (75%) with macros.
The tree stage took 59 s from 7_repair.
