=====================================
Run 41: the spare stage's first runs
=====================================

The spare stage of release 1.5 (design specification, section Spare cells) as first written,
on main's version-2 netlist, and the changes that its results and the plan's review made before
the sign-off run. The build folders of these layouts were not kept; the figures below are from
their logs and reports as read at the time.

First layout (2bec09d)
======================

The stage ran after the placement's repair (7_1_spares, between 7_repair and 8_place_timing),
with a group of 13 spares and a tie cell: two inv_4, buf_4, buf_12, nand2_4, nor2_4, mux2_4,
xor2_4, or3_4, o21a_4, a21oi_4 and two dfrtp_4. Groups kept off the macros and the gaps between
two macros of a row.

* Stage: 81 groups, 1,134 cells, 1.99% of the logic cells of that placement, every logic cell
  within 285 um of a group.
* Full sign-off run on its final layout (``signoff run`` without ``--record``, own folder): every
  check passed, the frozen footprint (4 of 4), DRC, LVS, equivalence, clocks, constrained and
  mutants included, but for ``record``, which compared against release 1.4's recorded figures
  (setup 1.315 ns against 1.832 ns, 33,662 synthesized cells against 35,073), as expected for a
  new layout; ``make signoff`` records the release's figures.
* Spare report on the final layout: FAIL, 33 logic cells beyond the 300 um bound. They were
  buffers that the clock tree and the repairs added after the stage, in the channels between the
  south and north macros and the core edge, where no group could go.

Review and second layout
========================

The plan was then reviewed by working cases through it (design review, rows Z1 to Z7). Changes
made together, before the second layout:

* The stage moved after the clock tree and its repairs (9_1_spares, between 9_cts and 10_grt),
  so that every cell but the routing repairs' is placed when the groups are chosen.
* Groups keep out of the edge channels under 100 um and of the 75 um of rows beside BP's read
  port (row Z4). The channels' cells, SRAM pin and slew buffers, are left out of the cover.
* The mix gained two buf_2 receivers (row Z1) and a dlygate4sd3_1 (row Z2) and kept one inv_4:
  15 spares and a tie cell.

Second layout (the flow committed in 620f177): 74 groups (54 for the 300 um bound, 20
more for the hot registers within 250 um), 1,184 cells; final setup +1.552 ns and hold
+0.081 ns in the flow's own last report. The report of the time, which did not know the
channels, failed it with 70 channel cells beyond 300 um (the farthest 506 um). The report then
learned the channels, the read strip and the hot registers' bound (b5bc3ac). On the placed
design of the same flow it passes: 55,788 logic cells, 655 of them in ten channel boxes
(0.369 mm2), the farthest other logic cell 283.6 um from its group, every hot register within
220.0 um of a group, and every register-block register within 250 um of two or more
groups.

Gaps between macros as channels (73d31bd)
=========================================

The second layout kept groups out of the gaps between two macros of a row but still counted the
gaps' cells against the bound, although, like the edge strips, the gaps hold only the SRAM pins'
nets and passing port nets, which no functional fix rewires. The stage and the report now treat
a gap under 400 um as a channel, like the edge strips, and run it on to the core edge where both
macros face an edge channel. Third layout (a working copy of the flow that became 73d31bd, build
folder not kept): 67 groups (49 for the 300 um bound, 18 more for the hot registers), 1,005
spares and 67 tie cells, 1,072 cells, 1.9% of 55,788 logic cells; the spare report on its placed
design passes with 16 channel boxes (0.490 mm2) holding 871 logic cells, the farthest other
logic cell 283.6 um from its group, every hot register within 250 um of a group; final setup
+1.499 ns and hold +0.096 ns and no slew miss in the flow's own last report. The sign-off run
(run 42) rebuilds this flow from its commit.

Not run here: the stage margins and the RC checks on these layouts; they are in the sign-off
run (run 42).
