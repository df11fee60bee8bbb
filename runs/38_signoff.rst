====================================
Run 38: sign-off of release 1.4
====================================

``HOME=<empty folder> make signoff`` in a clean clone of commit db558f6 beside the lock folder,
with an emptied build folder. It first built both layouts: synthesis and release 1.3's flow to
its final database (layout id 1ef5ebdf, run 33's), then ECO 1 on it. Then, two at a time, it ran
``signoff run signoff/vdisp.toml --record`` and ``signoff run signoff/vdisp_eco1.toml --record``
and the own checks of both layouts. It ran from 02:58 to 04:39 UTC; a CI run (16.5 minutes, passed)
ran beside its first half. The ECO layout's DEF is run 36's to the last bit.

Sign-off
========

.. code-block:: text

   vdisp (release 1.3's layout)
   PASS  slack        36 of 36 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS vdisp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   vdisp_eco1 (the ECO layout)
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
           ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   PASS  mutants      2 of 2 items passed
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
   PASS  goals        13 of 13 items passed
           cells_added 8 (7 to 20), cells_removed 0 (0 to 10), cells_moved 0, nets_rerouted 23 (17 to 24)
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS vdisp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Before and after the ECO
========================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 layout
     - ECO layout
   * - setup, func, ss_100C_1v60
     - +1.832 ns
     - +1.832 ns
   * - hold, func, ff_n40C_1v95 / ss_100C_1v60
     - +0.083 / +0.480 ns
     - +0.083 / +0.482 ns
   * - setup, shift, ss_100C_1v60
     - +23.476 ns
     - +23.475 ns
   * - standard-cell area
     - 574,046 um2
     - 574,122 um2
   * - placed cells (with fill, taps)
     - 57,649
     - 57,657
   * - power on the workload run
     - 93.20 mW
     - 93.75 mW (the copy's bench)
   * - wire, vias
     - 3,614,300 um, 499,242
     - 3,615,554 um, 499,332
   * - IR drop
     - 0.510% (9.18 mV)
     - 0.511% (9.19 mV)
   * - DRC, LVS, antenna
     - 0, clean, 0
     - 0, clean, 0

The ECO against its plan: 8 logic cells added (plan 8), 10 fill cells removed and 14 added
(plan the same; the frozen check counts neither), no cell moved or resized, 23 nets rerouted
(plan 23) and no other net's routes changed. The changed nets hold 1,849 um of wire against
595 um before (+1,254 um: met1 +258, met2 +290, met3 +157, met4 +549 um). Power differs mostly
by workload: each configuration runs its own bench's workload, and the copy's counts no bin-0
beat.

Own checks
==========

Release 1.3's layout: reset from an unknown state on the RTL, the synthesized netlist and the
layout's netlist (scan_out left unwatched on the stitched netlist), latency (5 edges), scan
flush (chains of 1,054, 1,055 (six) and 129 flops), equivalence of the synthesized and layout
netlists with the RTL, floorplan, feed points, clock report, stage-margin check (all eight rows;
global-route setup 0.109 ns against 0.17 ns) and the move report passed. The RC correlation
failed as listed: 14.2% (ss) and 14.0% (ff) of the 500 worst nets within 10%, worst-path slack
+5 and -11 ps apart.

ECO layout: reset from an unknown state on the copy's RTL and the ECO layout's netlist, latency
(5 edges), scan flush (the same chains), equivalence of the copy's synthesized netlist and of the
ECO layout's netlist with the copy's RTL, feed points and the wire report passed.

Not run in this run: ``make eco1-bench-cross`` and ``make eco1-query-fails`` (CI runs both; they
passed in the CI run beside it, from a clean clone of the same commit with an empty HOME, 16.5
minutes). ``make handoff`` ran after it in the same clone and built the ECO layout's views in one
minute; the comparison passed (integration notes, section Views compared).

Figures are equal to run 37's on every item of both reports, and run 37's ECO layout is run 36's.
