================================
Run 42: sign-off of release 1.5
================================

``HOME=<empty folder> make signoff`` in a clean clone of commit fb2ac09 with an emptied build
folder, then ``make handoff`` in the same clone. It built synthesis, release 1.3's layout from
commit 5da87bf under ``build/footprint`` (the frozen footprint's start) and release 1.5's flow
to its final database, then ran ``signoff run signoff/vdisp.toml --record`` and the own checks
side by side. It ran from 16:30 to 17:16 UTC, and ``make handoff`` ended a minute later. The clone did not stand beside the lock folder, so
the sign-off command's lock check had nothing to compare (N/A); run 43 compares it.

An earlier clean clone of 73d31bd, whose flow and checks are fb2ac09's (the commits between
change documents and a tools log excerpt only), ran the same ``make signoff`` from 15:39 to 16:21
UTC: its final DEF is run 42's to the last bit (SHA-256 e493ac93...), and its reports, the
clock, spare and margin reports, equal run 42's.

``--record`` wrote the 15 figures of ``signoff/vdisp.toml`` to runs/signoff.csv; the rows of
release 1.4's ``vdisp_eco1`` configuration, which main no longer has, stand as the command left
them.

Sign-off
========

The sign-off command's summary lines and notes, as it printed them (two notes on the typical-only
SRAM timing and the activity run, and the lock line, N/A, left out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
           note: the design has 33653 of the 76000 cells planned
   PASS  structure    7 of 7 items passed, 27 s
           note: unread inputs that are listed: 23
   PASS  bench        16 of 16 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 123 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  crossings    2 of 2 items passed, 136 s
           note: declared related, and left to timing where the SDC times them together: clk, axil_clk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  antenna      1 of 1 items passed, 178 s
   PASS  coverage     5 of 5 items passed, 247 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
           note: 2 of 553 points left out, in vdisp_hough: the unit's clock gate opens in idle only when start is high, so the idle state never sees start low
           note: 2 of 553 points left out, in vdisp_colscan: the unit's clock gate opens in idle only when start is high, so the idle state never sees start low
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  parasitics   3 of 3 items passed, 267 s
   PASS  electrical   19 of 19 items passed, 273 s
           note: 198 listed macro pins are held to the SDC's limits in place of their own
   PASS  slack        36 of 36 items passed, 283 s
   PASS  frozen       4 of 4 items passed, 295 s
   PASS  corners      12 of 12 items passed, 299 s
   PASS  placement    4 of 4 items passed, 456 s
   PASS  exceptions   3 of 3 items passed, 489 s
   PASS  constrained  19 of 19 items passed, 490 s
   PASS  clocks       16 of 16 items passed, 490 s
   PASS  sdc          21 of 21 items passed, 491 s
   PASS  grid         7 of 7 items passed, 530 s
   PASS  macros       7 of 7 items passed, 760 s
   PASS  rtl          6 of 6 items passed, 763 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  routing      6 of 6 items passed, 820 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  gatesim      24 of 24 items passed, 1038 s
   PASS  power        4 of 4 items passed, 1109 s
           note: the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  mutants      2 of 2 items passed, 1193 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  lvs          10 of 10 items passed, 1241 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  ir           2 of 2 items passed, 1291 s
           note: static, with ideal supplies: vccd1 at the 108 points of power.sources; vssd1 at the 108 points of power.sources
   PASS  drc          3 of 3 items passed, 2141 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vdisp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Before and after
================

Release 1.4's ECO layout (run 38, release 1.3's layout with ECO 1) against release 1.5's layout,
both on the version-2 RTL and bench, so the power figures come from the same workload. Sign-off's
figures unless the row says otherwise. The clock rows of run 38 are release 1.3's tree, which the
ECO kept (frozen check); they come from run 40's reading of run 38's layout, and the means at
ss_100C_1v60 from sign-off (run 33's 4.422 and 4.343 ns). Run 42's means are sign-off's at every
corner, and the earliest and latest register and the skew come from runs/clock_tree.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - run 38 (release 1.4)
     - run 42 (release 1.5)
   * - setup, func, ss_100C_1v60
     - +1.832 ns
     - +1.959 ns
   * - hold, func, ff_n40C_1v95 / ss_100C_1v60
     - +0.083 / +0.482 ns
     - +0.084 / +0.450 ns
   * - setup, shift, ss_100C_1v60
     - +23.475 ns
     - +23.489 ns
   * - synthesized cells (sign-off's count)
     - 33,662 (the copy's synthesis; the layout holds release 1.3's 35,073 and 8 ECO cells)
     - 33,662
   * - placed cells (sign-off; taps, decap and fill aside)
     - 57,657, no spares
     - 57,170: 56,094 logic, 4 antenna diodes, 1,072 spare (67 groups)
   * - cell area
     - 574,122 um2, no spares
     - 580,594 um2: 565,663 logic, 10 diodes, 14,922 spare
   * - utilisation with macros
     - 48.6%
     - 48.7%
   * - wire, vias
     - 3,615,554 um, 499,332
     - 3,598,185 um, 481,004
   * - power on the version-2 workload
     - 93.75 mW
     - 93.34 mW (SRAMs 84.93 mW)
   * - IR drop, vccd1
     - 0.511% (9.19 mV)
     - 0.510% (9.18 mV)
   * - DRC, LVS, antenna
     - 0, clean, 0
     - 0, clean, 0
   * - clk, ss_100C_1v60: mean, earliest to latest, skew
     - 4.422, 3.992 to 4.893, 0.901 ns
     - 4.065, 3.657 to 4.547, 0.890 ns
   * - axil_clk, ss_100C_1v60
     - 4.343, 4.094 to 4.588, 0.494 ns
     - 4.158, 3.929 to 4.394, 0.465 ns
   * - clk, tt_025C_1v80
     - 2.438, 2.219 to 2.692, 0.473 ns
     - 2.261, 2.053 to 2.506, 0.452 ns
   * - axil_clk, tt_025C_1v80
     - 2.343, 2.215 to 2.487, 0.273 ns
     - 2.229, 2.103 to 2.357, 0.253 ns
   * - clk, ff_n40C_1v95
     - 1.610, 1.467 to 1.761, 0.293 ns
     - 1.505, 1.369 to 1.662, 0.293 ns
   * - axil_clk, ff_n40C_1v95
     - 1.552, 1.464 to 1.652, 0.188 ns
     - 1.468, 1.383 to 1.555, 0.172 ns
   * - RC share within 10%, ss / ff; worst-slack difference setup / hold
     - 14.2% / 14.0%; +5 / -11 ps (release 1.3's layout)
     - 23.8% / 20.2%; +120 / -5 ps
   * - stage margins: statistic against margin, setup / hold (ns)
     - placement 0.667 / 0.193, clock tree 0.216 / 0.053, global route 0.109 / 0.021, detailed
       route 0 / 0 (release 1.3's layout)
     - placement 0.564 / 0.175, clock tree 0.270 / 0.053, global route 0.147 / 0.024, detailed
       route 0.028 / 0.014; margins 0.95 / 0.21, 0.59 / 0.12, 0.17 / 0.04, 0.05 / 0.02

The tt and ff means of run 38 are the timer's means from the clock reports (run 40), not
sign-off's. Run 38's margin and RC rows are measured on release 1.3's layout, since the ECO layout
had no global route of its own; run 38's detailed-route rows read 0 because that flow's repair
changed no endpoint there.

Power: 0.41 mW less on the same workload, with 1,072 spare cells more (leakage only; sign-off's
leakage of the whole block is 0.16 mW) and 1,559 fewer other cells (the version-2 netlist
synthesized on its own rather than release 1.3's with the ECO's eight cells). The two layouts
differ in netlist, placement, clock tree and routes at once, so the run does not say which part
gives the 0.41 mW. It also does not separate release 1.4's +0.55 mW over release 1.3 (review row
Y1): that compared two layouts on two workloads, and no run has timed one layout on both.

Clock tree: clk's mean arrival at ss_100C_1v60 is 0.357 ns under release 1.3's, with the tree
builder's skew bound at 0 (run 40). Against the intended figures of the design specification
(section Clock tree) the means at ss_100C_1v60 are 0.065 ns (clk) and 0.158 ns (axil_clk) over,
and clk's at tt and ff about 0.02 ns over; every skew is within its intent.

Spare cells (spare report on the final layout, runs/spare_report.csv): 56,094 logic cells,
1,072 spare cells in 67 groups, all complete; 16 channel boxes (4 south, 4 north, 1 west, 6 gaps
and BP's read strip, 0.490 mm2) hold 898 logic cells that the bound leaves out (871 on the placed
design, the rest added by the routing repairs); the farthest other logic cell lies 283.6 um from
its group (bound 300 um); the farthest hot register 220.0 um (u_dp.moved[36][8], bound 250 um);
every u_regs register within 250 um of one or more groups.

Own checks
==========

Reset from an unknown state on the RTL, the synthesized netlist and the final netlist, latency
(5 edges), scan flush (chains of 1,054, six of 1,055 and 129 flops), equivalence of the
synthesized and the final netlist with the RTL, floorplan, feed points, clock report, spare
report, stage-margin check (all eight rows) and the move report passed. The RC correlation failed
as listed: 23.8% (ss) and 20.2% (ff) of the 500 worst nets within 10%; worst-path slack +120 and
-5 ps apart (within 150 ps). The estimate taken apart (runs/rc_substitution.rst): the routed vias
and pin access alone lift the share to 49.8%, and each net's extracted resistance and
capacitance on the estimate's network to 74.4%. ``make`` ends with an error for that row alone.

``make handoff`` then built the views in the same clone in about a minute, rebuilding nothing
of the layout; the comparison passed: 174 signal and 2 supply pins, 3 models, 1,776 port values
within 10 ps (largest 7.4 ps early, m_res_tdata[22], at ss_100C_1v60). ``make
layout-spare-picture`` and ``make layout-routed-picture`` drew doc/vdisp_spares.png,
doc/vdisp_spares_g01.png and doc/vdisp_layout.png from the same layout.

Not run in this run: CI's bad-input tests (a clean clone of a4d0ecf ran ``make ci`` beside the
earlier clean clone, 8.5 minutes, passed); the metal-only ECO that the spare groups are for.
