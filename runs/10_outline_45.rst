=======================================
Run 10: the 45% outline and its layout
=======================================

The outline is now sized as the floorplan command counts utilisation: every instance, macros
included, over the core. The first outline (3,685.86 x 1,228.56 um) held 66% that way, so the
die grew to 4,469.24 x 1,489.68 um (6.66 mm2, 3.00:1) and the floorplan was laid out again. The
choices were judged at global placement and global route on three layouts, each a complete run
of the flow in a folder of its own (build/lay45a to build/lay45c), on the netlist of run 09.

What changed in the floorplan
=============================

* The floorplan script picks the fewest whole rows whose 3:1 die holds the netlist after the
  scan swap and the nine macros at 45% (44.82% as the script counts, 44.91% as the floorplan
  check counts it on the swapped netlist, 45.91% with the well taps).
* The west bank of each cluster is mirrored (MY in the south row, R180 in the north row), so the
  port-0 pins of both banks face the cluster gap. Without it the west bank's din0 pins sit at
  its far west corner and the loop from the band runs around the macro (about 1.9 mm on the
  first outline).
* The height above the macro rows went to the band (542.56 um against 314.86 um), the channels
  at the die edge to about 50 um, and the spare width to the middle column (969.68 um) and a
  120 um strip east of the U banks for their east-edge address pins.
* The DP's region now covers the east V column and the middle column; the band over the west U
  column stays open for the U pipeline.
* Sign-off's IR check is fed at both ends of each of the 108 met5 straps.

Global placement and global route
=================================

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - global-route overflow
     - worst setup / hold after global route
   * - build/lay45a
     - new outline, placement density 0.45
     - 42 gcell edges over capacity, horizontal, in the DP's stretch at x 2,260 to 2,580 um
     - +1.45 / +0.07 ns
   * - build/lay45b
     - placement density 0.30, layer adjustments 0.6/0.45 on met1/met2
     - none over capacity; 2,028 edges over the adjusted capacity, all with free tracks
     - +0.77 / +0.12 ns
   * - build/lay45c
     - long nets held to met3/met4 (run 11), adjustments 0.45/0.35
     - none over capacity; 3,182 edges over the adjusted capacity, all with free tracks
     - +1.54 / +0.06 ns

At 0.45 the placer packed the DP into the middle of its stretch (the placement picture showed
an empty band above and below it) and global route could not clear 42 horizontal edges there.
At 0.30 the DP spreads over the band's height and no edge is over capacity. The remaining
edges over the adjusted capacity are horizontal in the upper half of the band, where the long
nets on met3 use tracks that the adjustment keeps back for pin access; the detailed router
finished them with no violation.

On build/lay45c after the ECO, the worst paths of the read-modify-write loops end at din0 of
u_vhist.u_bank1 with +2.22 ns and of u_uhist.u_bank0 with +4.08 ns at ss_100C_1v60, and the
block's worst setup is +1.207 ns (u_vhist.b_bank[1]) and worst hold +0.102 ns at
ff_n40C_1v95, against +0.797 and +0.021 ns on the first outline (run 08).

The first outline with this flow
================================

The first outline was to be rebuilt with this flow, for the RC table's transfer (run 12). It
does not route. With the die given (FLOORPLAN_DIE), global route stopped with GRT-0116 in every
trial. The second trial takes the first plan's channels, and each later one changes one setting
from the second:

.. list-table::
   :header-rows: 1

   * - trial
     - gcell edges over capacity at the end
   * - this flow, 301 um band (channels of 50 um)
     - 26,743
   * - channels of the first plan, 315 um band
     - 32,008
   * - long nets over 400 um held
     - 29,039
   * - no net held
     - 29,328
   * - adjustments 0.3/0.25 of the first flow
     - 19,616
   * - placement density 0.45 of the first flow
     - 24,858

The router reports 1,771 nets that must cross the west U column against 1,253 tracks: the 120 um east strip leaves a
186 um middle column, so the DP reaches over the U cluster, whose macros block met1 to met4.
The transfer is therefore measured on the first release's own layout (run 12).

Open
====

* The floorplan's band and gaps were judged on these three layouts only; no other split was
  tried.
