=================================================================
Run 26: stage-margin sources built again with release 1.2's table
=================================================================

Run 24 missed the global-route setup row of the stage-margin table (0.190 ns against 0.170 ns).
The four sources of that table were built at f148ef2, before it was set, and their global-route
stage repaired with release 1.1's margin of 0.10 ns. This run builds the four margin sources
again with release 1.2's table, to see whether layouts of that table drift as run 24 did.

``make source-layouts-margins`` built margin_table and margin_low at f2e4576 and margin_mid and
margin_high at e4fe2b2, which differ only in documents and run records, two at a time at 4
threads, the second pair beside run 25. ``make stage-drifts`` then timed each stage's view of each, and
``make stage-margins`` with MARGIN_TABLE and MARGIN_TCL under build/ wrote the table that these
sources give (runs/stage_margins_run26.rst). The committed table was not changed, since every
layout built with another table needs a confirming sign-off run of its own.

margin_table, built with the committed table and no rows overridden, came out as run 24's
layout to the last bit (layout id 8b60696c), so the flow repeats exactly from a clean build
folder at 8 threads and a source folder at 4 threads alike.

Global-route setup
==================

Drift statistic of the global-route setup view, in ns:

.. list-table::
   :header-rows: 1

   * - sources
     - table
     - margin_low
     - margin_mid
     - margin_high
     - margin
   * - release 1.1's table (run 23, at f148ef2)
     - 0.111
     - 0.145
     - 0.133
     - 0.122
     - 0.170
   * - release 1.2's table (this run)
     - 0.190 (run 24's layout)
     - 0.120
     - 0.063
     - 0.039
     - 0.280

The larger global-route margin of release 1.2's table does not by itself raise the drift:
margin_low, built with it, gives 0.120 ns. The statistic follows the group of paths that
drifts most on each layout. On run 24's layout the largest drifts are u_dp.write_data from the
rst_n input (run 24); on the others the largest is at the packer's queue (margin_low), the
results output (margin_mid) and the dynamic program's moved registers (margin_high). The 95th
percentile over about 220 endpoints is the eleventh largest drift, so one group of a dozen paths
decides it. Four layouts built with
one table sampled that spread as 0.11 to 0.15 ns; four with the next table sample it as 0.04 to
0.19 ns.

Table from these sources
========================

.. list-table::
   :header-rows: 1

   * - row
     - release 1.2 (run 23)
     - from these sources
   * - placement setup / hold
     - 0.89 / 0.23
     - 0.98 / 0.24
   * - clock tree setup / hold
     - 0.43 / 0.13
     - 0.58 / 0.16
   * - global route setup / hold
     - 0.17 / 0.05
     - 0.28 / 0.05
   * - detailed route setup / hold
     - 0 / 0
     - 0 / 0

Every setup row and the clock-tree hold row grow. This table was not taken into the flow. Run
24's layout is one of its sources and cannot confirm it; run 27 built one layout with it, on
which all eight rows held. A sign-off run built with it would be the confirming run. The open
row in signoff/pending stays as run 24 measured it.
