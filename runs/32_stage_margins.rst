================================================
Run 32: the margin table of the release 1.3 flow
================================================

Why
===

Run 28 found the global-route drift of release 1.2's worst group in the estimate's pricing, not
in anything that the flow times differently from sign-off, and the long nets' move and the RC
table changed since (runs 29 and 31). The table is therefore set from source layouts of the new
flow, as run 26 did for release 1.2.

What was run
============

- ``make -j4 source-layouts-margins`` at 637e4a0 (bounded move, RC table of run 31, release 1.2's
  margin table with each source's rows), 4 layouts on 4 threads each, 19 minutes side by side:
  7d7cea60 (margin_table), 1e60e1b7 (margin_low), db507dc7 (margin_mid), 19e38805 (margin_high).
- ``make -j4 stage-drifts``: sign-off's extraction of each and the eight views, 7 minutes.
- ``make stage-margins``, committed as bff6e2b (runs/stage_margins.rst and .csv,
  flow/stage_margins.tcl).

None of these layouts is the sign-off layout, which is built with the new table (run 33).

Result
======

.. list-table::
   :header-rows: 1

   * - row
     - release 1.2 table (run 23)
     - sources of run 26 (not taken)
     - this table: sources' statistic
     - this table: margin
   * - placement setup
     - 0.89 ns
     - 0.98 ns
     - 0.538 to 0.795 ns
     - 0.95 ns
   * - placement hold (recorded only)
     - 0.23 ns
     - 0.24 ns
     - 0.180 to 0.194 ns
     - 0.21 ns
   * - clock-tree setup
     - 0.43 ns
     - 0.58 ns
     - 0.184 to 0.425 ns
     - 0.59 ns
   * - clock-tree hold
     - 0.13 ns
     - 0.16 ns
     - 0.047 to 0.091 ns
     - 0.12 ns
   * - global-route setup
     - 0.17 ns
     - 0.28 ns
     - 0.112 to 0.149 ns
     - 0.17 ns
   * - global-route hold
     - 0.05 ns
     - 0.05 ns
     - 0.016 to 0.028 ns
     - 0.04 ns
   * - detailed-route setup
     - 0
     - 0
     - 0 to 0.027 ns
     - 0.05 ns
   * - detailed-route hold
     - 0
     - 0
     - 0 to 0.012 ns
     - 0.02 ns

The traced group, ``u_dp.write_data`` from ``rst_n``, drifts 0.054 to 0.095 ns at most on these
sources (median -0.033 to +0.038 ns), against 0.220 ns on release 1.2's layout, and keeps 1.79 to
2.17 ns of sign-off slack. The global-route setup row on these sources is decided by other
paths, each a different one (runs/stage_margins.rst).

The detailed-route rows are no longer zero: on margin_mid the ECO's last judgement and sign-off's
extraction differ by 27 ps of setup and 12 ps of hold, where the final ECO stage routed nets
again.
