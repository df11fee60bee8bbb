==========================================
Run 15: sign-off of the 45% outline
==========================================

``make signoff`` in a clean clone of commit c69a045 with an empty build folder and HOME set to
an empty folder: synthesis, the layout flow to GDS with the frozen RC table and the margin table
set again after run 14, ``signoff run signoff/vdisp.toml --record``, then the own checks on the
same layout (layout id 60b8d6f1 in build/layout of the clone). It ran from 00:34 to about
02:10, most of it the sign-off command's DRC.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS vdisp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not applicable in the clone, which has no lock folder beside it, and the record
was written, not compared. The release run (run 16) compared both.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 09 (first outline)
   * - setup, func, ss_100C_1v60
     - +1.352 ns
     - +0.799 ns
   * - hold, func, ff_n40C_1v95 and ss_100C_1v60
     - +0.093 ns, +0.433 ns
     - +0.011 ns, +0.203 ns
   * - setup, shift, ss_100C_1v60
     - +23.50 ns
     - +23.54 ns
   * - mean clock arrival clk / axil_clk, ss and ff
     - 4.468 / 4.390 ns, 1.656 / 1.569 ns
     - 370 ps apart at ss
   * - die, aspect
     - 4469.24 x 1489.68 um, 6.658 mm2, 3.000:1
     - 3685.86 x 1228.56 um, 4.528 mm2
   * - utilisation, sign-off's count
     - 48.5%
     - 69.4%
   * - static IR drop, fed at both ends of the 108 met5 straps
     - 0.51% (9.19 mV) vccd1, 0.41% (7.47 mV) vssd1
     - 0.03%, fed over the whole straps
   * - power (estimate, typical-only SRAM)
     - 93.4 mW, SRAMs 84.9 mW
     - 92.3 mW
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - placed cells, wire
     - 57,770, 3.58 m
     - 49,704, 3.24 m
   * - mutants, with the power-up bench
     - 30 of 30, 20 of 20 control
     - 29 of 30

The trees stayed 78 ps apart at ss after routing, under half a balance buffer (0.225 ns), so the
first ECO stage added none. The clk tree's register spread is 1.03 ns at ss (runs/clock_tree.csv).

Own checks
==========

Reset from an unknown state, latency, scan flush, equivalence, the floorplan check (44.91% at
the floorplan), the feed-point check and the clock report passed. Two failed:

.. code-block:: text

   rc_correlate: FAIL ss_100C_1v60 share within 10%: 23.0% of the 500 worst nets (22 clock nets), target 95%
   rc_correlate: FAIL ff_n40C_1v95 share within 10%: 19.4% of the 500 worst nets (24 clock nets), target 95%
   rc_correlate: FAIL ss_100C_1v60 worst setup slack: 1.370 ns estimated at u_packer.issued[1]$_SDFFE_PP0P_/D, 1.204 ns extracted ..., difference +166 ps, limit 150 ps
   rc_correlate: PASS ff_n40C_1v95 worst hold slack: ... difference -19 ps, limit 150 ps
   stage_margins: FAIL drt setup: drift of 0.0926 ns at u_packer.queue[0][26]$_DFFE_PP_/D above its margin of 0.070 ns

The RC correlation's share within 10% is as on the table's first independent layout (run 12:
23.2% and 18.4%). The worst setup path after global route is now estimated 166 ps high, just
over the 150 ps that the earlier layouts of this flow met (-84 and -95 ps); it ends at a packer
register whose routed wire came out longer than its global route.

The margin table missed one of eight rows: the detailed-route setup drift was 92.6 ps against
70 ps, set from 50, 58 and 58 ps on the three source layouts with a guard of 8 ps. This is the
third table to miss a row (run 06's table on run 08, the table of run 13 on run 14, this one).
Set again with this layout among its sources, the table would raise detailed-route setup to
0.14 ns, but it would also raise placement setup to 2.21 ns. The placement row's drift tends to
follow the margin that a layout was built with (0.02, 0.32, 0.62 and 1.11 ns for margins of
0.40, 1.03, 0.62 and 1.23 ns on lay45g, lay45f, run 14 and run 15), since the repair to a larger
margin at placement improves the very endpoints that extraction later takes back. That table was not adopted. A next round needs a statistic that
the placement repair does not move, or the placement row repaired to no more than the clock
tree's margin, and more source layouts for the detailed-route row; both stand in
signoff/pending with the figures above.
