===============================
Run 09: sign-off of the release
===============================

``signoff run signoff/vdisp.toml -j 10 --record`` on the layout of ``make layout-final`` at
commit 1c0d376 (RTL of f7ce96c), 39 minutes. It wrote runs/signoff.csv.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed          the design has 35064 of the 76000 cells planned
   PASS  structure    7 of 7 items passed          unread inputs that are listed: 23
   PASS  bench        16 of 16 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed        198 listed macro pins are held to the SDC's limits
   PASS  slack        36 of 36 items passed
   PASS  corners      12 of 12 items passed
   PASS  placement    4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed          survivor 9 (all): rtl/vdisp.sv:330: '~rst_n' stuck at 0
   PASS  lvs          10 of 10 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          4 of 4 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS vdisp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60
     - +0.799 ns
   * - hold slack, func, ff_n40C_1v95 (and shift)
     - +0.011 ns
   * - hold slack, func, ss_100C_1v60
     - +0.203 ns
   * - setup slack, shift, ss_100C_1v60
     - +23.54 ns
   * - clock latency, skew, port skew, clock slew (typical)
     - 3.28 ns, 0.54 ns, 0.26 ns, 104 ps
   * - power, of which the SRAMs
     - 92.3 mW, 84.9 mW (estimate: typical-only SRAM model, 5 mW each added)
   * - static IR drop
     - 0.03% (0.57 mV), fed over the whole of the 132 met5 pin shapes of each rail, since the
       configuration gave no feed points; this leaves out the straps' own drop (see run 10)
   * - DRC markers, router violations
     - 0, 0
   * - synthesized cells, placed cells, registers
     - 35,073, 49,704 (fill excluded), 7,513
   * - wire
     - 3.24 m, 463,908 vias
   * - utilisation with macros (sign-off's figure)
     - 69.4%

The worst hold path at ff_n40C_1v95 is s_axil_awaddr[2] into u_regs.held_address[2] at
+0.055 ns in its report group; the block's worst hold endpoint is +0.011 ns. The same run's
layout gives the RC correlation and the stage margins of run 08. The own checks on this layout
(``make CHECK_LAYOUT_STAGE=final check-scan equiv-layout``, ``make layout-clocks``) passed: all
eight chains flushed (1,054 or 1,055 flops on chains 0 to 6, 129 on chain 7), the final netlist
proved equal to the RTL, and the clock figures are in runs/clock_tree.csv.
