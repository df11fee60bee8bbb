=================================
Run 07: first full sign-off
=================================

``signoff run signoff/vdisp.toml`` on a copy of the routed block of commit 09b32ac (before the
port buffers), with the configuration of 135eb10, six threads, 47 minutes. Verdict:

.. code-block:: text

   SIGNOFF FAIL vdisp (not signed off): 25 passed; failed: rtl, structure, drc, electrical, record

Passed, with their figures: lock, design, size (33,360 logic cells), bench (fit 35,340 cycles,
no dropped frame), coverage (100% of lines and branches), mutants (29 of 30 and 20 of 20; the
survivor is the reset term of the voter's clock-gate enable, which no bench can reach), gatesim
(24 runs), equiv, crossings, slack (setup +0.678 ns at ss_100C_1v60, hold +0.046 ns at
ff_n40C_1v95, shift setup +23.4 ns), corners, parasitics, clocks, sdc, constrained, exceptions,
electrical apart from one item, placement, macros, grid, routing (no router violation), antenna,
lvs, power (92.7 mW, of which 84.9 mW is the nine SRAMs' Liberty power plus the 5 mW each that the
specification assumes) and ir (0.03%, 0.57 mV). These figures rest on the SRAM's typical-only
model and are estimates where they touch the SRAMs.

Failures, their causes and fixes:

.. list-table::
   :header-rows: 1

   * - item
     - report line
     - cause
     - fix
   * - structure unread_input
     - 23 unread inputs: s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1],
       s_axil_wdata[16] and 18 more
     - the specification leaves them unused: address bits [1:0], data and strobes above bit 15,
       disparity bit 0
     - listed under [[allow]] with that reason (46ea4fb)
   * - electrical port_buffers
     - 38 ports meet logic with no buffer or pad between: s_axil_araddr[4], s_axil_araddr[5],
       s_axil_arready ...
     - the repair stage buffered no port
     - buffer_ports on inputs and outputs in the repair stage (541a17a)
   * - rtl registers
     - 576 of 7513 registers' next states differ from the RTL: u_hough.count_carry[0] ...
     - the voter's split counters (count_high, count_carry), restructured by synthesis; the
       own equivalence check proves the netlist equal to the RTL from reset
     - listed under [[retimed]] (46ea4fb)
   * - drc rule/npc.2
     - 19 of 'npc.2 : min. npc spacing ... 0.27um' at (787.14, 749.23) ...
     - every marker is a 0.16 um slot at the left edge of an and2_0, whose npc stops 160 nm short
       of that edge, beside a cell whose npc reaches it
     - the technology set-up bars cells whose npc stops short of a side edge, read from the
       kit's GDS: and2_0 and o32ai_2 (b8a1a98)
   * - record
     - runs/signoff.csv has no row for vdisp
     - no run had been recorded
     - the next full run is recorded

Layout checks alone
===================

``signoff run signoff/vdisp.toml --only timing,placement,macros,grid,antenna,routing`` on the
same layout took 5 min 40 s. Twelve checks passed, and electrical failed on port_buffers for the
same 38 ports.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flow's own OpenRCX report
   * - setup slack, func, ss_100C_1v60
     - +0.678 ns
     - +0.859 ns
   * - hold slack, func, ff_n40C_1v95
     - +0.046 ns
     - +0.052 ns
   * - setup slack, shift
     - +23.4 ns
     -
   * - wire, vias
     - 3.22 m, 456,918
     -
   * - placed cells, utilisation with macros
     - 48,260, 69.4%
     -
   * - mean register arrival of clk and axil_clk, ss_100C_1v60
     - 3.95 ns, 3.39 ns
     -
   * - mean register arrival of clk and axil_clk, ff_n40C_1v95
     - 1.44 ns, 1.19 ns
     -
   * - clock skew, port skew
     - 0.64 ns, 0.31 ns
     -

The flow's final setup slack read 0.18 ns optimistic against sign-off's. The routed clk tree came
out later than its estimate, so the two clocks' register arrivals were 0.56 ns apart at ss,
against 0.03 ns at the tree stage. The clocks check passed all the same.
