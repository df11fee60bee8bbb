=================================
Run 13: the stage-margin table
=================================

Requirement 4 asks for a setup and hold margin for each stage, set from the drift of the 200
worst endpoints to extraction and confirmed by the final run. The first table (run 06) was each
row's largest drift on one layout, and the next layout exceeded all eight rows. The table is
now set from two layouts of this flow and floorplan, each row with a guard equal to its largest
change between them (specification, Wire estimates and stage margins), and each stage repairs
to its own row (flow/stage_margins.tcl). Hold is not repaired at placement, where clocks are
ideal.

Rounds
======

.. list-table::
   :header-rows: 1

   * - table
     - sources
     - used to build
   * - run 06's table (release layout e34d79dd)
     - one layout of the first floorplan
     - build/lay45c, build/lay45d, build/lay45f
   * - intermediate
     - build/lay45c and build/lay45d (an earlier table and routing rule)
     - build/lay45g
   * - committed at 7ea07da
     - build/lay45f (59863571) and build/lay45g (dda68b35), both with the frozen RC table
     - the sign-off run (run 14)

The two sources differ only in the margins that they were built with, which is the change that
the sign-off run brings too. Their statistics (ns, setup at ss_100C_1v60 and hold at
ff_n40C_1v95):

.. list-table::
   :header-rows: 1

   * - stage
     - setup, lay45f / lay45g
     - setup margin
     - hold, lay45f / lay45g
     - hold margin
   * - placement
     - 0.316 / 0.016
     - 0.620
     - 0.120 / 0.070
     - 0.170
   * - clock tree
     - 0.124 / 0.536
     - 0.950
     - 0.051 / 0.027
     - 0.080
   * - global route
     - 0.123 / 0.149
     - 0.180
     - 0.067 / 0.014
     - 0.130
   * - detailed route
     - 0.050 / 0.058
     - 0.070
     - 0.046 / 0.018
     - 0.080

The setup rows of placement and the clock tree change most between the two, because the
estimate before global route prices wire by one value per micron and the repair that follows
moves the endpoints that it finds worst. The guard doubles those rows. With the detailed-route
hold margin of 80 ps the ECO repairs hold at ff_n40C_1v95 to at least 80 ps on the routed
layout's own extraction, against the 11 ps that run 09 closed with.

The confirmation on the sign-off run is in run 14.
