===================================================
Run 06: estimates fitted to the extraction, margins
===================================================

The placement and global-route estimates priced wire with per-layer values taken from OpenRCX
on 200 um probe wires with the kit's min, nom and max rules (the mean of a lone wire and one
between two taken tracks). On the routed block the 500 nets of largest estimated wire delay
read a median 13% low at the slow corner, so the table was fitted to the block's own extraction
and the flow was run again with it.

Two layouts were built in build/layout_rc with ``make layout-route layout-extract
layout-slack`` and measured with the targets of flow/rc.mk:

.. list-table::
   :header-rows: 1

   * - layout
     - flow
     - wire table
     - measured by
   * - 8669596c (before)
     - 09b32ac, 8 threads
     - probe wires
     - ``make rc-fit``, ``rc-correlate``, ``stage-margins``
   * - 4fd1be25 (after)
     - b50967d, 4 threads
     - fitted at ce9e526
     - ``make rc-correlate``, ``stage-margins``, ``stage-margins-check``, ``rc-checks-fail``

The before layout gives the same stage slacks as run 05 (+1.895 ns at placement to
+0.859 ns at the final layout). The names are the first digits of the hash of each layout's
databases, SPEFs and stage reports, as the reports print them.

Fit
===

Each net's wire length by layer is read from the global-route estimate itself: one estimate per
layer with 1 fF/um on that layer and nothing on the others, so the lengths include the pin
access that the estimate adds. Capacitance per layer is a non-negative least-squares fit of
every net's extracted capacitance to those lengths (49,219 nets at the slow corner, 470 left
out because the ECO or the router changed their pins). Resistance keeps the ratio between
layers of the old table and one factor per corner sets its level, fitted by relative error to
the wire delay of the 500 nets of largest extracted delay.

We first fitted resistance per layer to each net's total extracted resistance, as for
capacitance. On an earlier layout of the flow this drove met1 from 1.67 to 0.92 ohm/um
and left the worst nets' estimated delay at a median 0.72 of extraction, because the router
moves much of the global route's met1 onto met3, where the resistance is seven times lower.
A layer's resistance cannot be told apart from its neighbours' that way, so the single factor
was kept.

``make rc-fit`` writes the table to flow/layer_rc_fitted.tcl, which flow/layer_rc.tcl sources
in place of its former inline table. That line was the whole change to the flow, and the via
values and the set_wire_rc lines stayed as they were. At the time the stage stamps hashed
flow/layer_rc.tcl but not the fitted file, so a refit alone reran nothing. Since ab8b4a7 every
stage's and report's stamp hashes both.

The fitted table is in runs/rc_table.rst. At the slow corner capacitance rises 12% on met1, 6%
on met2 and met3 and 10% on met4, and resistance falls 2.4%. A refit on the after layout moves
no value by more than 4% (the fast corner's resistance, -3.9%), so the table was not fitted
again.

Correlation after global route
==============================

The reference is the detailed route before the ECO, with its own OpenRCX SPEF, which has the
netlist of the global route except for the router's antenna diodes.

.. list-table::
   :header-rows: 1

   * - measure
     - before
     - after
     - target
   * - worst nets within 10%, ss_100C_1v60
     - 21.6%
     - 31.2%
     - 95%
   * - worst nets within 20%, ss_100C_1v60
     - 40.6%
     - 53.6%
     -
   * - median estimate over extraction, ss_100C_1v60
     - 0.874
     - 0.997
     -
   * - 5% to 95% of that ratio, ss_100C_1v60
     - 0.521 to 3.147
     - 0.625 to 1.760
     -
   * - worst nets within 10%, ff_n40C_1v95
     - 24.8%
     - 28.8%
     - 95%
   * - median estimate over extraction, ff_n40C_1v95
     - 0.981
     - 1.032
     -
   * - worst setup slack, estimated less extracted
     - +79 ps
     - +4 ps
     - 150 ps
   * - worst hold slack, estimated less extracted
     - +34 ps
     - +5 ps
     - 150 ps

The fit centres the estimate and brings the worst paths together, but the share within 10% is
far from 95%, and ``make rc-correlate`` fails on it. The spread is per net, and no per-layer
value removes it. On the after layout the router's wire for the 500 worst nets is 0.91 of the
global route's (0.79 to 1.01 from the 10th to the 90th percentile), and the share of a net's
wire on met1 and met2, whose resistance is seven times that of met3 and met4, moves by more than
10 points on 61% of these nets and by more than 20 points on 30%. The estimate cannot know which
way the router goes. Measured with report_wire_length on 10_grt and 11_route for these nets.

Stage margins
=============

The margins of the after layout are in runs/stage_margins.rst. Setup margins are 0.73 ns at
placement, 0.59 ns after the clock tree, 0.36 ns after global route and 0.29 ns after detailed
route, and hold margins 0.13, 0.03, 0.02 and 0.03 ns. Each setup margin is set by a single
endpoint: the 95th percentile of the drift is 0.40 ns at placement and 0.02 ns after global
route. The reference is the final layout, so the ECO's changes are part of the drift. On the
before layout the ECO had pulled the final worst setup slack down to +0.859 ns, and the detailed
route's setup margin came out at 1.12 ns. ``make stage-margins-check`` passes all eight rows on
the after layout.

Later layout
============

The next layout run (layout d64b6a00, the fitted table with the repair and ECO changes
then in the working tree, not yet committed) was measured with ``RC_DIR`` in build/layout_rc
so that nothing was written beside it. The correlation comes out much the same, 34.0% within
10% at the slow corner and 35.0% at the fast one, with medians of 0.992 and 1.026, but the
worst setup slack is now estimated 165 ps low (0.689 against 0.854 ns, both at
u_vhist.clockgate$_2/GATE). The margin table of the after layout does not hold there:

.. list-table::
   :header-rows: 1

   * - stage
     - setup drift (ns)
     - setup margin (ns)
     - hold drift (ns)
     - hold margin (ns)
   * - placement
     - 0.821, FAIL
     - 0.730
     - 0.115
     - 0.130
   * - clock tree
     - 1.350, FAIL
     - 0.590
     - 0.050, FAIL
     - 0.030
   * - global route
     - 0.071
     - 0.360
     - 0.028, FAIL
     - 0.020
   * - detailed route
     - 0.100
     - 0.290
     - 0.037, FAIL
     - 0.030

The clock tree's 1.35 ns is the clock-gating check at u_vhist.clockgate$_2/GATE, which the
tree stage times with placement estimates on the clock nets. The margins follow the flow, so
the table has to be made again on the run that goes to sign-off (``make stage-margins``) and
confirmed on it (``make stage-margins-check``).

Bad inputs
==========

``make rc-checks-fail`` on the after layout, each case failing for its own reason:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - slow-corner SPEF of the routed layout with every capacitance times 1.3
     - worst setup slack 1.363 ns estimated, 0.132 ns extracted, difference +1231 ps
   * - a missing net delay file
     - ``FAIL build/layout_rc/rc/bad/missing.tsv: missing``
   * - the largest margin (placement setup) cut to 0
     - ``FAIL place setup: drift of 0.7204 ns ... above its margin of 0.000 ns``
   * - the clock-tree rows left out of the margin table
     - ``FAIL no margin for cts setup``, and for cts hold

The margin check also refuses a final stage report that the recomputed slacks do not reproduce
within 2 ps, as happened when a stage report from another run was given.

Open
====

* The share of worst nets within 10% of extraction is 31% against 95%.
* Placement still prices wire by set_wire_rc from met2 and met3, 0.148 fF/um vertical and
  0.174 fF/um horizontal at the slow corner with the fitted table. A fit of extracted capacitance to the placement's Steiner
  length gives 0.22 fF/um, so the placement estimate reads about a quarter low. The set_wire_rc lines
  are the layout flow's to change.
* The margin table is that of layout 4fd1be25, and the later layout exceeds five of its eight
  margins. It has to be remade on the sign-off run.
* The typical corner is fitted but not correlated, since the routed layout before the ECO is
  extracted at ss_100C_1v60 and ff_n40C_1v95 only.
* Sign-off was not run on either layout here.
