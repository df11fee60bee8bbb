===============================
Run 33: sign-off of release 1.3
===============================

``make signoff`` in a clean clone of commit bff6e2b beside the lock folder, with an emptied build
folder and HOME set to an empty folder: synthesis, the layout flow to GDS with the bounded long-net
move, the RC table of run 31 and the margin table of run 32, ``signoff run signoff/vdisp.toml
--record``, then the own checks on the same layout (layout id 1ef5ebdf, in build/layout of the
clone). It ran from 20:11 to 21:56 UTC: synthesis and the layout flow to the final database took
11 minutes at 8 threads beside other runs, GDS, extraction and views until the sign-off command,
which took 73 minutes (its DRC 32), and the own checks 17. The layout is none of the tables' source layouts. The same commit's flow, built in the
working checkout beforehand (8 threads), gave the same final database (1ef5ebdf), on which the
margin check and the RC correlation were run first; their figures are those below.

Sign-off
========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 1952 s
   PASS  ir           2 of 2 items passed, 2352 s
   PASS  lvs          10 of 10 items passed, 2452 s
   PASS  drc          3 of 3 items passed, 4378 s
   SIGNOFF PASS vdisp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
==========

In that run every own check passed but two: the RC correlation's share (below, the open item)
and the scan flush, whose chain trace stopped on chain 5 after ``u_dp.cost[1][15]``, where a
load-slew buffer of the repair rounds (clkdlybuf4s25_2) sits. The trace passed buffers, inverters
and the dlygate and dlymetal delay cells, but not the clkdlybuf4s delay buffers, which the
technology set-up's hold list also holds. The trace takes them from b4755a4; in the clone, on the
same final netlist, ``make check-scan CHECK_LAYOUT_STAGE=final`` then passed (chains of 1,054,
1,055 (six) and 129 flops flushed), and the cut chain of the fail test still failed. Reset from
an unknown state (RTL and netlist), latency (5 edges), equivalence of the synthesized and final
netlists with the RTL, floorplan, feed points, clock report, the stage-margin check and the
move report passed. The margin check's report was written again in the clone with the report
text of ae4277f (figures unchanged), so it names the commit as bff6e2b with changes.

From the run's log and the scan flush run again:

.. code-block:: text

   reset_x: PASS (RTL: no unknown control output in 1200 cycles; 0.4 s)
   latency: PASS (RTL: pixel to histogram write in 5 edges (least 5), limit 6; 0.2 s)
   trace: FAIL (chain 5 after flop u_dp.cost[1][15]$_DFFE_PP_ (position 21) reaches nothing, ...)
   scan_flush: PASS (chains of 1054, 1055, 1055, 1055, 1055, 1055, 1055, 129 flops flushed; 4.4 s)
   equiv: PASS (build/checks/layout/final.v with scan, scan_en held at 0 equal to the RTL; ...)
   rc_correlate: FAIL ss_100C_1v60 share within 10%: 14.2% of the 500 worst nets (19 clock nets), ...
   rc_correlate: PASS ss_100C_1v60 worst setup slack: 1.840 ns estimated ..., difference +5 ps, limit 150 ps
   stage_margins: PASS grt setup: drift statistic 0.1093 ns within its margin of 0.170 ns (...)
   held_routes: summary of 3 calls in runs/held_routes.rst

``make handoff`` and ``make path-trace`` then ran in the same clone on the same layout: the views
comparison passed (174 signal and 2 supply pins, 1,776 port values within 10 ps; largest output
difference 5.1 ps).

What the margins and the bounded move cost
==========================================

Run 24 is release 1.2's sign-off at f2e4576. Both are sign-off's figures except the routed wire
by layer, which is the detailed route before the ECO (``wires_route.txt`` of make rc-correlate).

.. list-table::
   :header-rows: 1

   * - figure
     - run 33
     - run 24 (release 1.2)
   * - setup, func, ss_100C_1v60
     - +1.832 ns
     - +1.830 ns
   * - hold, func, ff_n40C_1v95 and ss_100C_1v60
     - +0.083 ns, +0.480 ns
     - +0.090 ns, +0.430 ns
   * - setup, shift, ss_100C_1v60
     - +23.48 ns
     - +23.51 ns
   * - mean clock arrival clk / axil_clk at ss
     - 4.422 / 4.343 ns
     - 3.823 / 3.707 ns
   * - standard-cell area (sign-off's count)
     - 574,046 um2 (+0.9%)
     - 568,759 um2
   * - placed cells, wire
     - 57,649, 3.61 m (+0.9%)
     - 57,405, 3.58 m
   * - routed wire met1 / met2 / met3 / met4
     - 739,382 / 775,399 / 1,422,287 / 678,961 um
     - 780,967 / 773,262 / 1,364,169 / 662,715 um
   * - power (estimate, typical-only SRAM)
     - 93.20 mW (+0.6%), SRAMs 84.93 mW
     - 92.68 mW, SRAMs 84.93 mW
   * - static IR drop, fed at both ends of the 108 met5 straps
     - 0.51% (9.18 mV)
     - 0.51% (9.17 mV)
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - utilisation, sign-off's count
     - 48.6%
     - 48.5%
   * - RC: within 10%, ss / ff
     - 14.2% / 14.0%
     - 20.0% / 18.2%
   * - RC: median estimate over extraction, ss / ff
     - 0.790 / 0.764
     - 0.812 / 0.780
   * - RC: 5% to 95% of the ratio at ss
     - 0.517 to 1.507
     - 0.541 to 1.275
   * - RC: worst-path slack, estimate less extraction, setup / hold
     - +5 ps / -11 ps
     - +103 ps / +5 ps

The larger margins at placement and clock tree (0.95 and 0.59 ns of setup, against 0.89 and
0.43) and the bounded move together cost 0.9% of cell area and wire and 0.6% of power; setup and
hold at sign-off are within 7 ps of release 1.2's. The clock tree's insertion grew by about 0.6 ns
at ss, and the clock-tree stage balanced the two trees with 15 buffers at the axil_clk root
(doc/integration.rst).

Stage margins
=============

runs/stage_margins_check.rst. All eight rows pass, against the table of run 32:

.. list-table::
   :header-rows: 1

   * - row
     - statistic (run 33)
     - margin
     - run 24 against release 1.2's table
   * - placement setup
     - 0.667 ns
     - 0.95 ns
     - 0.534 ns against 0.89 ns
   * - placement hold
     - 0.193 ns
     - 0.21 ns
     - 0.163 ns against 0.23 ns
   * - clock-tree setup
     - 0.216 ns
     - 0.59 ns
     - 0.263 ns against 0.43 ns
   * - clock-tree hold
     - 0.053 ns
     - 0.12 ns
     - 0.042 ns against 0.13 ns
   * - global-route setup
     - 0.109 ns
     - 0.17 ns
     - 0.190 ns against 0.17 ns (missed)
   * - global-route hold
     - 0.021 ns
     - 0.04 ns
     - 0.018 ns against 0.05 ns
   * - detailed-route setup
     - 0
     - 0.05 ns
     - 0 against 0
   * - detailed-route hold
     - 0
     - 0.02 ns
     - 0 against 0

The path of run 28 (``rst_n`` to ``u_dp.write_data[27]``) was traced again on this layout
(``make path-trace``, runs/path_trace.rst): 1.977 ns in the global-route view and 1.931 ns at
sign-off, a drift of 0.046 ns. The final ECO round put a slew buffer on it (``load_slew44274``),
so the stage's own database holds a different path there.

The long nets' move
===================

runs/held_routes.rst and .png (``make held-routes-report``). At every call of the global-route
stage no gcell edge is over its physical tracks after the move. The last call moved 1,376 runs
(19,962 um) and kept 19,596 um where the router put it; the edges over the adjusted capacity
went from 2,609 to 3,991.

RC correlation
==============

runs/rc_correlation.rst and runs/rc_substitution.rst. The share within 10% is 14.2% (ss) and
14.0% (ff), worst-path slack within 150 ps. On the four margin sources of the same flow, which
the table was not fitted on, ``make rc-correlate`` gave 17.4% to 19.2% (ss) and 15.2% to 18.0%
(ff), medians 0.82 to 0.86. Release 1.2 gave 20.0% and 18.2% on its sign-off layout and 16.8% to
23.0% on four others (run 23). The substitution table on the compared nets (``make rc-substitute`` at ss):

.. list-table::
   :header-rows: 1

   * - parts of the estimate replaced by the route's
     - run 33
     - run 24
   * - none (the estimate)
     - 14.2%
     - 20.0%
   * - length
     - 19.6%
     - 23.8%
   * - length and vias
     - 52.0%
     - 48.0%
   * - length, vias and capacitance
     - 42.0%
     - 31.0%
   * - length, vias, capacitance and resistance (the limit)
     - 77.0%
     - 78.8%
   * - vias alone
     - 49.4%
     - 52.2%
   * - capacitance alone
     - 20.4%
     - 26.6%
   * - resistance alone
     - 54.0%
     - 52.0%

On the compared nets' paths the estimate holds 9,252 um of met1 where the route has 1,466 um
(run 24: 1,362 and 1,181): that is the held wire that the bounded move keeps where the router put
it. With the routed lengths by layer in place of the estimate's, the share rises from 14.2% to
19.6% (run 24: from 20.0% to 23.8%), so the kept wire accounts for most of the lower share. The via3 hops remain: 4,071 via3 cuts estimated against
16,641 routed (run 24: 3,852 and 14,094).
