===============================
Run 24: sign-off of release 1.2
===============================

``make signoff`` in a clean clone of commit f2e4576 beside the lock folder, with an emptied build
folder and HOME set to an empty folder: synthesis, the layout flow to GDS with the RC table and
the margin table of run 23 and long nets' global routes kept on their layers,
``signoff run signoff/vdisp.toml --record``, then the own checks on the same layout (layout id
8b60696c, RC id fd5ff292, in build/layout of the clone). It ran from 13:24 to 15:15 UTC: synthesis
and the layout flow took 8 minutes at 8 threads, the sign-off command 74 minutes (its DRC 33),
and the own checks 25. The layout is none of the tables' source layouts. A first start of the
same run was cut off when its machine was shut down; it had reached the same flow figures
(setup +1.761 ns, hold +0.090 ns) before the stop.

Sign-off
========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 1874 s
   PASS  ir           2 of 2 items passed, 2230 s
   PASS  lvs          10 of 10 items passed, 2444 s
   PASS  drc          3 of 3 items passed, 4470 s
   SIGNOFF PASS vdisp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before and after
================

Run 20 is release 1.1's sign-off at d89e365. Both are sign-off's figures except the routed wire
by layer, which is the detailed route before the ECO (``wires_route.txt`` of make rc-correlate).

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 20 (release 1.1)
   * - setup, func, ss_100C_1v60
     - +1.830 ns
     - +1.632 ns
   * - hold, func, ff_n40C_1v95 and ss_100C_1v60
     - +0.090 ns, +0.430 ns
     - +0.034 ns, +0.262 ns
   * - setup, shift, ss_100C_1v60
     - +23.51 ns
     - +23.51 ns
   * - mean clock arrival clk / axil_clk at ss
     - 3.823 / 3.707 ns
     - 3.861 / 3.873 ns
   * - standard-cell area (sign-off's count)
     - 568,759 um2
     - 572,120 um2
   * - placed cells, wire
     - 57,405, 3.58 m
     - 57,860, 3.61 m
   * - routed wire met1 / met2 / met3 / met4
     - 780,967 / 773,262 / 1,364,169 / 662,715 um
     - 755,482 / 765,573 / 1,405,020 / 682,445 um
   * - power (estimate, typical-only SRAM)
     - 92.68 mW, SRAMs 84.93 mW
     - 93.23 mW, SRAMs 84.93 mW
   * - static IR drop, fed at both ends of the 108 met5 straps
     - 0.51% (9.17 mV)
     - 0.51% (9.18 mV)
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - utilisation, sign-off's count
     - 48.5%
     - 48.6%
   * - RC: within 10%, ss / ff
     - 20.0% / 18.2%
     - 22.8% / 21.0%
   * - RC: median estimate over extraction, ss / ff
     - 0.812 / 0.780
     - 0.989 / 0.996
   * - RC: 5% to 95% of the ratio at ss
     - 0.541 to 1.275
     - 0.595 to 1.720
   * - RC: worst slack apart, setup / hold
     - +103 / +5 ps
     - -53 / +3 ps

Two things changed between the runs: long nets' global routes are kept on their layers (run 23)
and both tables were set again from source layouts of that flow, with lower placement and
clock-tree setup margins (0.89 and 0.43 ns against 1.14 and 0.59) and higher hold margins at the
clock tree and global route (0.13 and 0.05 ns against 0.05 and 0.03). Slack, area and power moved
the better way, by 0.20 ns, -0.6% and -0.6%, and hold is repaired to more. The two changes are not
separated on the sign-off layout, so none of this is credited to the estimate alone. The change
bought no RC share: the flow made the estimate agree with the route in met1, and the share moved
from 22.8% to 20.0% with the median at 0.81 (below).

The worst setup path is the rst_n input into the dynamic program's write data
(u_dp.write_data[20]). The worst hold path at ff_n40C_1v95 is a scan input of the dynamic
program's cost registers (u_dp.data_cost[31][10] to u_dp.data_cost[13][7] SCD).

Own checks
==========

Reset from an unknown state, latency, scan flush (chains of 1,054 to 1,055 flops and one of
129), equivalence of the synthesized and of the final netlist, the floorplan check, the
feed-point check and the clock report passed. Two own checks failed.

RC correlation
--------------

The slack limit is met and the share missed (runs/rc_correlation.rst):

.. code-block:: text

   rc_correlate: FAIL ss_100C_1v60 share within 10%: 20.0% of the 500 worst nets (19 clock nets), target 95% (estimate/extraction median 0.812, 5% 0.541, 95% 1.275; 0 nets changed by later steps passed over)
   rc_correlate: FAIL ff_n40C_1v95 share within 10%: 18.2% of the 500 worst nets (19 clock nets), target 95% (estimate/extraction median 0.780, 5% 0.497, 95% 1.287; 0 nets changed by later steps passed over)
   rc_correlate: PASS ss_100C_1v60 worst setup slack: ... difference +103 ps, limit 150 ps
   rc_correlate: PASS ff_n40C_1v95 worst hold slack: ... difference +5 ps, limit 150 ps

The compared nets' guides hold 1,159 um of met1 against 1,189 um routed (run 20: 30,029 and
912), so the flow change removed the met1 that the estimate priced and the route did not.

``make rc-substitute`` on the same layout (runs/rc_substitution.rst), at ss_100C_1v60, with run
22's table on run 20's layout beside it:

.. list-table::
   :header-rows: 1

   * - step
     - within 10%, run 24
     - median ratio, run 24
     - within 10%, run 20
     - median ratio, run 20
   * - estimate as it is
     - 20.0%
     - 0.811
     - 22.8%
     - 0.988
   * - \+ routed length by layer
     - 23.8%
     - 0.844
     - 26.6%
     - 0.919
   * - \+ routed vias and pin access
     - 48.0%
     - 1.098
     - 41.4%
     - 1.093
   * - \+ extracted capacitance
     - 31.0%
     - 1.128
     - 47.4%
     - 1.101
   * - \+ extracted resistance to the worst load
     - 78.8%
     - 0.938
     - 72.2%
     - 0.943
   * - routed vias and pin access alone
     - 52.2%
     - 1.063
     - 34.2%
     -
   * - extracted capacitance alone
     - 26.6%
     - 0.829
     - 26.0%
     -
   * - extracted resistance alone
     - 52.0%
     - 0.916
     - 60.2%
     -

The paths to the worst loads now hold 1,362 um of met1 estimated against 1,181 um routed (run
20: 23,625 and 909). What is left is the via3 hops: 3,852 via3 cuts estimated against 14,094
routed (13,135 against 48,061 ohm), 8 against 28 on the median net, and met4 on the paths is 25%
longer routed (80,602 against 64,453 um). Swapping in the routed vias moves the share most (from
20.0% to 52.2% alone), so the hops are the cause, as in run 22, and they are the detailed
router's choice of tracks, which the global route does not carry. With each net's extracted
resistance and capacitance on the estimate's own network, 78.8% of the nets are within 10%
(run 20: 72.2%): that is the limit of an estimate on the global route's network on this layout.

Stage margins
-------------

Seven of the eight rows are confirmed and the global-route setup row is missed by 20 ps
(runs/stage_margins_check.rst):

.. code-block:: text

   stage_margins: PASS place setup: drift statistic 0.5338 ns within its margin of 0.890 ns (largest 0.7682 ns at m_res_tdata[31])
   stage_margins: PASS place hold: drift statistic 0.1633 ns within its margin of 0.230 ns (largest 0.1808 ns at u_regs.s_axil_awready$_SDFF_PP0_/D)
   stage_margins: PASS cts setup: drift statistic 0.2633 ns within its margin of 0.430 ns (largest 0.3478 ns at m_res_tdata[31])
   stage_margins: PASS cts hold: drift statistic 0.0421 ns within its margin of 0.130 ns (largest 0.0556 ns at u_uhist.image_older[14]$_DFF_P_/SCD)
   stage_margins: FAIL grt setup: drift statistic 0.1897 ns above its margin of 0.170 ns (largest 0.2199 ns at u_dp.write_data[27]$_SDFF_PP0_/D)
   stage_margins: PASS grt hold: drift statistic 0.0183 ns within its margin of 0.050 ns (largest 0.0311 ns at u_vhist.u_bank3.rd_data[23]$_DFFE_PP_/SCD)
   stage_margins: PASS drt setup: drift statistic 0.0000 ns within its margin of 0.000 ns (largest 0.0000 ns at m_res_tdata[0])
   stage_margins: PASS drt hold: drift statistic 0.0000 ns within its margin of 0.000 ns (largest 0.0000 ns at u_colscan.bp_rd_en$_SDFFE_PP0P_/SCD)

The four sources gave 0.111 to 0.145 ns on this row (mean 0.128, standard deviation 0.015), so
0.190 ns lies four deviations above their mean. Read from the check's drift files
(build/layout/drift of the clone): of the 217 endpoints in the row's population, 16 drift by
more than the margin, and all 16 are u_dp.write_data registers, the group that holds the
layout's worst sign-off setup path (from the rst_n input, +1.761 ns; the 16 have +1.76 to +2.22
ns). The 95th percentile of 217 endpoints is their 11th largest drift, so this one group of
paths decides the statistic. In the sources the largest drifts were on the results output, the
packer and the clock gates' enables. The paths keep 1.76 ns of setup slack at sign-off, so the
miss does not touch timing closure, but the row is not confirmed.

The sources were built at f148ef2 before the table was set, so their global-route stage repaired
with release 1.1's margin of 0.10 ns, while this layout repaired with 0.17 ns. Run 26 built the
four sources again with this table: one of them gives 0.120 ns with the same global-route
margin, and the four spread from 0.04 to 0.19 ns, so the statistic follows whichever group of
paths drifts most on a layout, and four layouts of one table did not sample that spread. No
table set from them was taken into the flow in this release.

``make signoff`` ended with exit status 2, from these two checks.

Not checked
===========

The hand-off views were built by ``make handoff`` in the same clone after the run; their
comparison is in the integration notes.
