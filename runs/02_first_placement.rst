=====================================
Run 02: first floorplan and placement
=====================================

The first floorplan sized the band so that the cells after the scan swap fill at most 45% of
the placeable rows and the voter and the DP each fit their stretch of the band at a placement
density of 0.6, then widened the middle column to keep the outline at 3:1. Stages 1 to 7
(floorplan, taps, grid, scan swap, global placement, chain stitching, repair) ran on the whole
netlist at VOTE_LANES = 8 in about two minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3522.56 x 1174.16 um (3.00:1), band 259.7 um, middle column 132 um
   * - cells after the scan swap
     - 390,886 um2 over 1,145,653 um2 of placeable rows: 34.1%
   * - utilisation after global placement, after repair
     - 42.7%, 45.0%
   * - band density, 50 um windows after global placement
     - peak 0.73, mean 0.57 (limit 0.80)
   * - worst setup, ss_100C_1v60, placement estimate, ideal clocks
     - -0.20 ns, TNS -0.31 ns over 2 endpoints
   * - worst hold
     - +0.35 ns

The 45% start could not be held with the 3:1 outline. The macro row sets the die width
(3.52 mm), so a 3:1 outline is 1.17 mm high and its band 260 um. The synthesized cells are
0.39 mm2, not the plan's 0.5 mm2, so they fill 34% of that. Held to 45%, the band shrank to 204 um,
the outline stretched to 3.15:1 and the DP packed to 0.77 of its rows. The outline was kept.

Placing the voter in the two pockets above and below BP split it in two and cost 4.3 ns of
setup slack (worst -4.48 ns), so the voter was placed over the west V column only.

The two failing endpoints (u_seq to the U pipeline, and the column scanner) were within the
5% of the period allowed at placement. Not run here: clock tree, routing.
