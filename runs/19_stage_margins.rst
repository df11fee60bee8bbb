=======================================
Run 19: stage margins from four layouts
=======================================

Four source layouts were built by ``make source-layouts-margins`` at commit a9f9c87, which holds
the RC table of run 18. They differ only in the placement and clock-tree setup rows that they
were repaired to, set far apart: margin_low 0.40 / 0.30 ns, margin_mid 0.80 / 0.60 ns,
margin_table 1.23 / 0.95 ns (the table of release 1.0) and margin_high 1.60 / 1.20 ns. ``make
stage-drifts`` timed each stage's view of every final database and sign-off's extraction of it,
``make stage-margins`` wrote the table (runs/stage_margins.rst, commit d89e365), and ``make
rc-correlate`` measured the RC table on each, which none of them was fitted on.

Margins
=======

Statistic of each layout (95th percentile of the drift, ns), setup at ss_100C_1v60 and hold at
ff_n40C_1v95:

.. list-table::
   :header-rows: 1

   * - row
     - low
     - mid
     - table
     - high
     - margin
     - release 1.0
   * - placement setup
     - 0.679
     - 0.934
     - 0.575
     - 0.743
     - 1.14
     - 1.23
   * - placement hold (not repaired)
     - 0.177
     - 0.167
     - 0.159
     - 0.173
     - 0.20
     - 0.17
   * - clock-tree setup
     - 0.228
     - 0.429
     - 0.229
     - 0.370
     - 0.59
     - 0.95
   * - clock-tree hold
     - 0.042
     - 0.029
     - 0.031
     - 0.028
     - 0.05
     - 0.08
   * - global-route setup
     - 0.040
     - 0.076
     - 0.042
     - 0.047
     - 0.10
     - 0.23
   * - global-route hold
     - 0.020
     - 0.015
     - 0.013
     - 0.011
     - 0.03
     - 0.13
   * - detailed-route setup
     - 0
     - 0
     - 0
     - 0.022
     - 0.04
     - 0.07
   * - detailed-route hold
     - 0
     - 0
     - 0
     - 0.010
     - 0.02
     - 0.08

The placement and clock-tree statistics do not follow the margin that each layout was repaired
to: for placement margins of 0.40, 0.80, 1.23 and 1.60 ns the statistics are 0.68, 0.93, 0.58 and
0.74 ns, in no order of the margin. The guard of the placement row (0.40 ns) is large because
margin_mid's placement view is the most optimistic one, on the U histogram's read and saturation
registers (0.93 ns). Why the tree treats those registers worse in that layout was not traced.
The global-route rows came down from 0.23 and 0.13 ns to 0.10 and 0.03 ns, since the global-route
view of the finished netlist no longer takes in what the ECO later changed.

The detailed-route drift is zero wherever the final ECO stage found nothing to repair, since the
ECO then judged on OpenRCX's SPEF of the same wires. In margin_high the final stage rerouted four
nets and judged them on the place-and-route tool's own extraction, which sign-off's extraction
puts 22 ps (setup) and 10 ps (hold) away. That is what the row covers.

Area did not follow the margins either. The standard-cell and macro area after the clock tree
was 3.188, 3.179, 3.194 and 3.185 mm2 for the four layouts.

RC table on layouts not fitted on
=================================

.. list-table::
   :header-rows: 1

   * - layout
     - within 10%, ss
     - within 10%, ff
     - setup slack apart
     - hold slack apart
   * - margin_low
     - 19.0%
     - 19.2%
     - 0 ps
     - -2 ps
   * - margin_mid
     - 20.6%
     - 20.0%
     - -51 ps
     - +47 ps
   * - margin_table
     - 18.0%
     - 19.2%
     - -53 ps
     - -15 ps
   * - margin_high
     - 20.0%
     - 19.4%
     - -98 ps
     - +5 ps

The worst-path slack now lies within 150 ps on every layout (release 1.0: +166 ps on run 15). The
share within 10% stays near 20%, under the ceiling of 22 to 27% that run 18 found for any
two-factor table. The median estimate over extraction is 0.89 to 0.94, and 5% to 95% of the
ratio spans about 0.55 to 1.69.

Not checked
===========

Power was not measured on the source layouts; the sign-off run gives it beside run 15's.
