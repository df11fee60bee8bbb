======================================================
Run 04: global-route overflow and the floorplan change
======================================================

Global route on the first floorplan (3522 x 1174 um, band 260 um, placement density 0.6, read
gap 40 um) with layer adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4 stopped on
congestion. 52,727 gcells overflowed (32,075 on met1), and 13% of the die was over capacity, worst
at 243% near (496.8, 414.0) um.

The congestion map, binned at 50 um, showed two places: the DP's stretch of the band (x 1400 to
2600 um), mostly horizontal and 20 to 30% over on most edges, and the read gap between BP and
V0/V2 (x 457 to 497 um), vertical and 20 to 50% over. With uniform adjustments of 0.15 the same
layout still had 12% of the die over capacity, so no setting could cure it.

The cause is in the floorplan: every east-west net runs through the one band, and the DP filled
its stretch at 0.6. The floorplan loop now grows the band until the DP fits at a density of
0.45, and the read gap is 60 um.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - die
     - 3522.56 x 1174.16 um
     - 3685.86 x 1228.56 um (3.00:1)
   * - band, middle column
     - 259.7 um, 132 um
     - 314.86 um, 275.54 um
   * - DP density in its rows
     - 0.59
     - 0.44
   * - utilisation of the placeable core at the floorplan
     - 34.1%
     - 25.7%
   * - gcell overflow at global route
     - 52,727
     - none over the real capacity

Edges over the adjusted capacity on the new floorplan, for three sets of adjustments:

.. list-table::
   :header-rows: 1

   * - met1 / met2 / met3 / met4
     - edges over adjusted capacity
     - tracks
   * - 0.45 / 0.35 / 0.1 / 0.1
     - 10,468
     - 16,544
   * - 0.3 / 0.25 / 0.15 / 0.15
     - 6,851
     - 9,259
   * - 0.15 / 0.15 / 0.15 / 0.15
     - 2,989
     - 3,748

0.3, 0.25, 0.15 and 0.15 were kept: met1 stays the most reserved for pin access, and the DP's
horizontal demand fits. 10_grt then gave setup +1.38 ns at ss, hold +0.05 ns, 212 hold buffers
and no antenna violation after the antenna repair, which added 46 repeaters and put 6 load gates
in place of diodes.

The utilisation is now further from the 45% start. It is listed as open: the outline is the
chip's slot and the band has to carry every east-west net, so the design cannot reach 45% without
a second band or more routing layers, neither of which the specification allows.
