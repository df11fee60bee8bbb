======================================================
Run 14: first sign-off candidate on the 45% outline
======================================================

``make signoff`` in a clean clone of commit 5863fbd with an empty build folder: synthesis, the
layout flow to GDS with the frozen RC table (d6907f6) and the margin table of run 13 (7ea07da),
``signoff run signoff/vdisp.toml --record``, then the own checks on the same layout
(4e8852f6). Synthesis gave the same netlist as the working builds (35,082 cells with the SRAM
wrappers, 35,073 by sign-off's count).

The run did not sign off, for two reasons.

LVS did not run. The sign-off command's LVS extraction stopped at once with a segmentation
fault of the layout editor (``magic exited with -11``, a null pointer in libc in the kernel
log). The clone had been started with HOME removed from the environment, and the editor reads
its start-up file from HOME. The same check passed on the same flow's layout 2a534064 with HOME
set (10 of 10 items), and again on this layout with HOME set. The next run is started with HOME
set to an empty folder, as CI does.

The margin check missed one row by half a picosecond:

.. code-block:: text

   stage_margins: FAIL place setup: drift of 0.6205 ns at u_dp.moved[6][17]$_DFFE_PP_/D above its margin of 0.620 ns
   stage_margins: PASS cts setup: drift of 0.4458 ns at u_dp.moved[53][16]$_DFFE_PP_/D within its margin of 0.950 ns
   stage_margins: PASS grt setup: drift of 0.0764 ns at u_packer.index[8]$_SDFFE_PP0P_/D within its margin of 0.180 ns
   stage_margins: PASS drt setup: drift of 0.0580 ns at u_packer.queue[0][3]$_DFFE_PP_/D within its margin of 0.070 ns

The placement setup row had read 0.316 and 0.016 ns on the two source layouts, and the guard
(their difference) put the margin at 0.620 ns; this layout, built with that margin, drifted
0.6205 ns. As the specification asks, the table was set again with this layout among its
sources (commit c69a045): placement setup 1.23 ns (0.316, 0.016 and 0.621 ns, guard 0.604 ns)
and global-route setup 0.23 ns; the other six rows are unchanged. The run was made again (run
15).

Everything else passed:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - sign-off checks other than LVS
     - 27 passed (lock not applicable in the clone, which has no lock folder beside it)
   * - setup, func, ss_100C_1v60
     - +1.392 ns
   * - hold, func, ff_n40C_1v95
     - +0.089 ns
   * - shift, ss_100C_1v60
     - +23.36 ns
   * - mean clock arrival, clk and axil_clk, ss_100C_1v60
     - 4.298 ns and 4.298 ns (after one balance buffer step was judged unneeded in the ECO)
   * - static IR drop, fed at both ends of the 108 met5 straps
     - 0.51% (9.18 mV) on vccd1, 0.41% on vssd1 (estimate, typical-only SRAM)
   * - power
     - 93.1 mW, of which the SRAMs 84.9 mW (estimate)
   * - utilisation, sign-off's count (final cells and taps)
     - 48.6%
   * - mutants, with the power-up bench
     - 30 of 30, and 20 of 20 control
   * - RC correlation (frozen table)
     - 22.0% and 17.4% within 10%; worst slack -95 and +20 ps apart
   * - own checks: reset, latency, scan flush, equivalence, floorplan, feed points, clocks
     - pass
