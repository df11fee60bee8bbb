=============================
Run 35: first run of ECO 1
=============================

``make build/eco1/layout/final.odb`` at commit 8e911c7 in the working checkout, on release 1.3's
final database (layout id 1ef5ebdf, rebuilt by run 33's flow), with the reviewed plan of c570430:
seven cells, goals of 7 to 20 cells added, 0 to 10 removed, none moved and 17 to 24 nets
rerouted. The stage placed the cells on fill as planned, routed in place with global route in
incremental mode and a detailed route of the whole block, and timed the patched endpoints on its
own extraction. A sign-off run with only frozen and goals was made on its DEF (the new nets
renamed in a copy, see below).

.. code-block:: text

   eco1: plan: 7 logic cells added, 10 fill cells removed, 13 fill cells added, 0 cells moved
   eco1: u_intake.pix_valid$_SDFF_PP0_/D setup 3.384 ns, hold 0.294 ns
   eco1: u_regs.s_axil_rdata[8]$_SDFFE_PP0P_/D setup 8.757 ns, hold 0.161 ns
   eco1: u_regs.s_axil_rdata[9]$_SDFFE_PP0P_/D setup 8.593 ns, hold 0.170 ns
   eco1_pix_valid/A1                       0.50    0.71   -0.21 (VIOLATED)
   eco1_bin_far/X                          0.50    0.71   -0.21 (VIOLATED)
   pass placement: 0 changes
   fail listed: 10 frozen.except names that match no change: FILLER_155_4519, ...
   fail nets_rerouted/max: 189 (at most 24)
   figures: cells_added=7 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=189

Four faults came out of the run.

* **Slew.** The or3_4 that sends the five far bits north drives about 153 fF of wire (the
  extracted net at ss_100C_1v60) and gives 0.71 ns of slew, against the SDC's 0.5 ns. The plan
  had assumed that an or3_4 meets the limit; its table gives 0.41 ns at 86 fF and about 0.75 ns
  at 150 fF. Fix: an or3_1 next to the registers and a buf_12 (about 0.4 ns at that load) in
  front of the long net.
* **Neighbours rerouted.** 182 existing nets changed their wires against 17 planned, among them
  the clock net clknet_10_12__f_clk; with the 7 new nets the figure is 189. The detailed router
  had 16 markers after its first pass near the new pins and repaired them by moving whatever
  lay in the repair windows. Fix: the changed nets are routed alone, in a session from the
  patched DEF in which every other routed net is written as special wiring with the same shapes
  (flow/eco1_held.py), and their routes are spliced back. The first try of that showed two
  further points: a new cell under a held met1 wire has no access point (DRT-0073), so the site
  search now skips sites that a signal wire crosses on met1; and patches with two odd sides are
  refused as special rectangles, so those grow by one 5 nm step, which only widens the obstacle.
* **Net names.** The new nets had their cells' names (eco1_bin_far for both), which the
  sign-off command's netlist reader refuses. The nets now end in ``_x`` or ``_d``.
* **Fill in frozen.** The frozen comparison does not count fill cells (placement 0 changes with
  ten fill cells replaced, cells_removed 0), and an exception that matches no change fails, so
  the ten fill names were taken out of ``except``. The ECO log and the plan name them.

The figures also settled how the goals read: fill cells are not counted, new nets are. The goals
stay as set. With the buffer the patch has one more cell and one more net, so the INFO term was
cut to the read address: the rdata registers load only while their clock gate is open, on a
taken read or in reset, so arvalid and arready need not reach their D pins, which takes two nets
off the list (run 36).

Setup and hold over the whole block on the stage's extraction were +1.686 ns and +0.098 ns.
The first-run database was not kept.
