=============================================
Run 17: stage margins on the finished netlist
=============================================

Three layouts of the final flow were built by ``make source-layouts-rc`` at commit e6c38e2 (flow
as of f1398d6 with the source targets), each with its own placement and clock-tree setup rows:
rc_table with the committed 1.23 / 0.95 ns, rc_mid with 0.80 / 0.60 ns and rc_low with
0.40 / 0.30 ns. All three took the RC table of release 1.0. Each then got the timing views of
``make stage-drifts`` and sign-off's own extraction (``signoff run --only parasitics``), and
``make stage-margins`` wrote a trial table under ``build/`` (not committed, because these layouts
use the RC table that this release replaces).

Cause
=====

Up to release 1.0 the drift of a stage was its own report's slack less the final slack of the
same endpoints. Between the two, every later stage and the ECO repair the design, so the drift
took in their work. The placement row followed the margin that the placement stage had repaired
to, because an endpoint repaired to a large margin is then given back by the later stages, which
aim at smaller ones. Measured the old way on these three layouts, setup at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - layout
     - placement / clock-tree margin built with
     - placement
     - clock tree
     - global route
     - detailed route
   * - rc_low
     - 0.40 / 0.30 ns
     - 0.545 ns
     - 0.573 ns
     - 0.200 ns
     - 0.149 ns
   * - rc_mid
     - 0.80 / 0.60 ns
     - 0.656 ns
     - 0.688 ns
     - 0.134 ns
     - 0.087 ns
   * - rc_table
     - 1.23 / 0.95 ns
     - 1.111 ns
     - 0.699 ns
     - 0.191 ns
     - 0.093 ns

(largest drift over the stage report's 200 endpoints, against sign-off's extraction)

Fix
===

The final database is now timed once for each stage's view, on the same netlist and placement,
against sign-off's extraction (the specification's section on stage margins). The population is
the 200 worst endpoints of the view with the 200 worst of sign-off's, the statistic is the 95th
percentile, and the margin is the 95% prediction bound over the sources. On the same three
layouts, setup at ss_100C_1v60 and hold at ff_n40C_1v95:

.. list-table::
   :header-rows: 1

   * - row
     - rc_table (1.23 / 0.95)
     - rc_low (0.40 / 0.30)
     - rc_mid (0.80 / 0.60)
     - trial margin
     - committed margin
   * - placement setup
     - 0.701 ns
     - 0.655 ns
     - 0.758 ns
     - 0.88 ns
     - 1.23 ns
   * - placement hold
     - 0.194 ns
     - 0.200 ns
     - 0.194 ns
     - 0.21 ns
     - 0.17 ns
   * - clock-tree setup
     - 0.277 ns
     - 0.306 ns
     - 0.360 ns
     - 0.46 ns
     - 0.95 ns
   * - clock-tree hold
     - 0.050 ns
     - 0.040 ns
     - 0.041 ns
     - 0.07 ns
     - 0.08 ns
   * - global-route setup
     - 0.179 ns
     - 0.165 ns
     - 0.120 ns
     - 0.26 ns
     - 0.23 ns
   * - global-route hold
     - 0.023 ns
     - 0.019 ns
     - 0.038 ns
     - 0.07 ns
     - 0.13 ns
   * - detailed-route setup
     - 0
     - 0
     - 0
     - 0
     - 0.07 ns
   * - detailed-route hold
     - 0
     - 0
     - 0
     - 0
     - 0.08 ns

The placement and clock-tree rows no longer follow the margin that a layout was built with: the
three placement statistics lie within 0.10 ns of each other for margins from 0.40 to 1.23 ns, in
no order of the margin, and inside the row's guard of 0.17 ns. The clock-tree statistics are
likewise within the guard of 0.14 ns.

The placement drift is mostly the tree itself. With ideal clocks, the packer's queue and the
other registers near the clk and axil_clk crossing see none of the skew that the built trees
leave between launch and capture. On run 15's layout the clock gates' enable checks drifted by up
to 3.04 ns at placement (u_cg_dp), because the gate sits near the root and the registers that
drive its enable at the leaves. They had 2.5 ns or more of slack at placement, so the placement
row leaves them out and the clock-tree row covers them.

The detailed-route view reads the parasitics that the ECO last judged on, and sign-off's
extraction of the same database is the same to the last digit: the fill and decap cells that go
in after the ECO's last round add no signal parasitics. That row's drift is therefore zero.

Not checked
===========

These three layouts use release 1.0's RC table, so their margins are only a trial. The table
that the sign-off run uses comes from layouts with the new RC table (run 19).
