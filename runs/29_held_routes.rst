=======================================================
Run 29: the long nets' move against the router's tracks
=======================================================

Question
========

``hold_route_layers`` moves the held nets' met1/met2 global-route segments up to met3/met4 after
each global route. The router does not count the moved wire, and the incremental routes after the
move warned that the routes in memory overflowed their gcell edges by about 9,800 tracks. Does the
move put gcell edges over their physical tracks, and if so, how is it bounded?

Method
======

flow/held_routes.py counts usage as the router does: one track for each net that crosses a gcell
edge on a layer, the edge being the one to the right of (horizontal layers) or above (vertical) a
gcell. The router saves, per gcell and layer, a track count and a usage that is its wires plus
what it blocks. The saved usage less the routes' own wires is therefore the blocked part:

- on the stage's own route it includes the layer adjustments, and the rest is the **adjusted
  capacity** that the router plans with;
- on a route with every layer adjustment at zero, made once before the stage's first global
  route, it is what the macros and the power grid block, and the rest are the **physical
  tracks**.

The counts reproduce the router's own. On release 1.2's first global route they give 3,637 edges
and 3,971 tracks over adjusted capacity by layer (met1 103, met2 22, met3 3,797, met4 49 tracks),
as the router's final report gives; after the move they give 9,773 tracks, the figure of the
router's overflow warning. The zero-adjustment route gives 1,280,914 met1, 1,084,097 met2,
732,356 met3 and 521,106 met4 tracks, within 0.8% of the router's own count of original
resources (the difference is the die's last row and column). ``make flow-test`` runs the count,
the bounded move and their failures on small made-up grids (a grid below the routes' wires, a
missing tracks file, a route cut short).

Release 1.2's move (measured)
=============================

Release 1.2's flow was built again with the flow of 7c3ebad and HELD_ROUTE_BOUND=none, whose move
is release 1.2's and which only measures (8 threads, before 7c3ebad was committed). Its global routes hash the same as run 24's at every call, so
these are the sign-off layout's figures (runs/held_routes_run24.rst, .csv and .png). Edges and
tracks over each capacity, summed over met1 to met4:

.. list-table::
   :header-rows: 1

   * - call (global-route stage)
     - routed: over adjusted
     - routed: over physical
     - after the move: over adjusted
     - after the move: over physical
     - wire moved
   * - 1, first global route
     - 3,637 edges, 3,971 tracks
     - 0
     - 4,638 edges, 9,773 tracks
     - 1,235 edges, 3,374 tracks
     - 41,310 um
   * - 2, after timing repair
     - 3,124 edges, 3,671 tracks
     - 0
     - 4,188 edges, 8,731 tracks
     - 1,066 edges, 2,897 tracks
     - 37,653 um
   * - 3, after antenna repair (the guides)
     - 2,292 edges, 2,465 tracks
     - 0
     - 3,748 edges, 8,060 tracks
     - 1,041 edges, 2,889 tracks
     - 42,628 um

The router's own routes never exceed the physical tracks; the move put 1,041 to 1,235 edges over
them, nearly all on met3 (1,016 edges after call 3; met4 25). The worst edges hold 17 and 18
nets where 8 physical tracks pass (adjusted capacity 6), for example met3 at gcell (281, 146),
x 1,938.9 um, y 1,007.4 um, and a row of them at y 979.8 to 1,007.4 um between x 2,900 and
3,250 um. The picture (runs/held_routes_run24.png, one pixel a gcell, red over physical tracks,
orange over adjusted capacity, grey by usage) shows them along the top edge of the logic band,
under the upper row of SRAMs, where the SRAMs' pins also take met3.

So the figure "none over capacity" that runs/README.rst gave for runs 24 to 27 was the router's
report before the move. The detailed router routed those nets clean (0 violations) with its own
detours, which the estimate did not see.

The bounded move
================

From 7c3ebad (HELD_ROUTE_BOUND=tracks, the default) a held segment moves up in runs of gcell
edges whose target layer still has a free physical track, counting the wire moved before it;
the longest segments go first, and the rest stays where the router put it, with vias at each
moved run's ends. Built on the same placement and clock tree as run 24 (the clock-tree database
hashes the same, 9f6b9576), 8 threads:

.. list-table::
   :header-rows: 1

   * - call
     - after the move: over adjusted
     - after the move: over physical
     - moved
     - kept for want of tracks
   * - 1
     - 4,645 edges, 6,407 tracks
     - 0
     - 1,214 runs, 18,030 um
     - 23,281 um
   * - 2
     - 4,204 edges, 5,848 tracks
     - 0
     - 1,012 runs, 14,131 um
     - 20,114 um
   * - 3
     - 3,868 edges, 5,313 tracks
     - 0
     - 1,434 runs, 20,631 um
     - 19,092 um

No edge goes over its physical tracks; the move still adds usage over the adjusted capacity (the
router's reserve for pin access), as the router's own last iterations do. About half of the held
wire below met3/met4 cannot go up: those tracks are full. The global-route stage ends at the same
slack as release 1.2 (setup +1.79 ns, hold +0.10 ns), and detailed routing gives 3,577,616 um of
wire against 3,579,737 um, with no violation. The detailed router still holds those nets to
met3/met4 as far as it can, so the kept wire is where the estimate and the route may differ: the
estimate prices it on met1/met2. The RC table was therefore fitted again (run 31) and the margin
table set again (run 32).
