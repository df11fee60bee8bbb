===============================
Run 20: sign-off of release 1.1
===============================

``make signoff`` in a clean clone of commit d89e365 beside the lock folder, with an emptied build
folder and HOME set to an empty folder: synthesis, the layout flow to GDS with the RC table of run
18 and the margin table of run 19, ``signoff run signoff/vdisp.toml --record``, then the own
checks on the same layout (layout id 1396393a in build/layout of the clone). It ran from 06:18 to
08:10, of which the sign-off command's DRC took 33 minutes. The layout is none of the tables'
source layouts: its stages repaired to the new margin table, which no source was built with.

Sign-off
========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1241 s
   PASS  mutants      2 of 2 items passed, 2118 s
   PASS  ir           2 of 2 items passed, 3029 s
   PASS  drc          3 of 3 items passed, 4935 s
   SIGNOFF PASS vdisp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 15 (release 1.0)
   * - setup, func, ss_100C_1v60
     - +1.632 ns
     - +1.352 ns
   * - hold, func, ff_n40C_1v95 and ss_100C_1v60
     - +0.034 ns, +0.262 ns
     - +0.093 ns, +0.433 ns
   * - setup, shift, ss_100C_1v60
     - +23.51 ns
     - +23.50 ns
   * - mean clock arrival clk / axil_clk at ss
     - 3.861 / 3.873 ns
     - 4.468 / 4.390 ns
   * - standard-cell area (sign-off's count)
     - 572,120 um2
     - 566,563 um2
   * - placed cells, wire
     - 57,860, 3.61 m
     - 57,770, 3.58 m
   * - power (estimate, typical-only SRAM)
     - 93.23 mW, SRAMs 84.93 mW
     - 93.37 mW, SRAMs 84.9 mW
   * - static IR drop, fed at both ends of the 108 met5 straps
     - 0.51% (9.18 mV)
     - 0.51% (9.19 mV)
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - utilisation, sign-off's count
     - 48.6%
     - 48.5%

The worst hold path at ff_n40C_1v95 is the AXI4-Lite write data input into the register file's
held data (s_axil_wdata[6] to u_regs.held_data[6]), at +34 ps: the global-route and ECO hold
margins came down from 0.13 and 0.08 ns to 0.03 and 0.02 ns, so hold is repaired to less. The
first ECO stage found clk 12 ps before axil_clk and added no balance buffer.

Area and power before and after the margins came down (review finding U4): the placement and
clock-tree setup margins fell from 1.23 and 0.95 ns to 1.14 and 0.59 ns, and standard-cell area
rose by 1.0% and power fell by 0.1% against run 15. Neither follows the margins, as run 19's four
source layouts also showed, so the early stages' over-repair was smaller than the margins
suggested.

Own checks
==========

Reset from an unknown state, latency, scan flush, equivalence, the floorplan check (44.91% at
the floorplan), the feed-point check and the clock report passed. The stage-margin check
confirmed the table on every row:

.. code-block:: text

   stage_margins: PASS place setup: drift statistic 0.7095 ns within its margin of 1.140 ns
   stage_margins: PASS place hold: drift statistic 0.1666 ns within its margin of 0.200 ns
   stage_margins: PASS cts setup: drift statistic 0.3588 ns within its margin of 0.590 ns
   stage_margins: PASS cts hold: drift statistic 0.0412 ns within its margin of 0.050 ns
   stage_margins: PASS grt setup: drift statistic 0.0161 ns within its margin of 0.100 ns
   stage_margins: PASS grt hold: drift statistic 0.0114 ns within its margin of 0.030 ns
   stage_margins: PASS drt setup: drift statistic 0.0000 ns within its margin of 0.040 ns
   stage_margins: PASS drt hold: drift statistic 0.0000 ns within its margin of 0.020 ns

The RC correlation met its slack limit and missed its share:

.. code-block:: text

   rc_correlate: FAIL ss_100C_1v60 share within 10%: 22.8% of the 500 worst nets (18 clock nets), target 95% (estimate/extraction median 0.989, 5% 0.595, 95% 1.720)
   rc_correlate: FAIL ff_n40C_1v95 share within 10%: 21.0% of the 500 worst nets (19 clock nets), target 95% (estimate/extraction median 0.996, 5% 0.572, 95% 1.645)
   rc_correlate: PASS ss_100C_1v60 worst setup slack: ... difference -53 ps, limit 150 ps
   rc_correlate: PASS ff_n40C_1v95 worst hold slack: ... difference +3 ps, limit 150 ps

The median estimate over extraction is now 0.99 and 1.00 (release 1.0: 1.19 and 1.22), and the
worst paths lie 53 and 3 ps apart (release 1.0: 166 and 19 ps). The share within 10% stays near
the ceiling of 22 to 27% that run 18 found for any table of this form. ``make rc-correlate``
fails on that row, so ``make signoff`` ended with exit status 2.

Each part of the new margin check was then seen to fail on a bad input, on this layout with
``make stage-margins-fails``: the largest margin cut to zero, the clock-tree rows left out, a
source layout of the table (margin_table), and a view cut to 499 endpoints.

Rebuilt
=======

After the release, ``make stage-margins-check`` in a second build folder, whose layout was older,
rebuilt the layout from the committed files at 8 threads. It came out as run 20's layout to the
last bit (layout id 1396393a), and the check gave run 20's eight figures again. A first try there
failed four rows by up to 0.63 ns, because the placement, clock-tree and global-route views had
timed the folder's earlier final database before make built the new one; the margin id now
waits for the final database (commit a818e00).

Not checked
===========

The hand-off views were built by the flow; their comparison is reported in the integration notes.
