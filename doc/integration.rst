=================
Integration notes
=================

vdisp is a hard block between the stereo matcher, which abuts its south edge, and the vision
fabric on its north edge. This page lists what the chip level must provide and what it gets.
Port timing and behaviour are in the interface specification.

Clocks
======

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - period
     - requirement
   * - clk
     - south
     - 12.5 ns
     - from the same source as axil_clk
   * - axil_clk
     - north
     - 25 ns
     - divided from the source of clk, rising edges coincident with every other rising edge of
       clk

The crossing between clk and axil_clk is synchronous and timed inside the block, with no
synchronisers. It therefore depends on the two clocks arriving together at the block's ports.
The skew between the clk and axil_clk ports, at every corner, must stay within 100 ps in
either direction. The block's constraints add those 100 ps to the setup and hold uncertainty
of every path between the two clocks, so a chip that meets the limit needs no further margin
for the crossing. The internal trees are balanced against each other from the ports.

Insertion delay from the clock ports to the register clock pins, with 5% derates, from the
release layout (runs/clock_tree.csv):

.. list-table::
   :header-rows: 1

   * - corner
     - clk
     - axil_clk
   * - ss_100C_1v60
     - 2.91 to 3.78 ns
     - 2.79 to 3.16 ns
   * - tt_025C_1v80
     - 1.62 to 2.09 ns
     - 1.51 to 1.71 ns
   * - ff_n40C_1v95
     - 1.06 to 1.34 ns
     - 0.99 to 1.13 ns

The port budgets count from the mean arrival at the registers, so the chip's timing of the
block's ports must use the block's Liberty views, which carry these latencies.

In scan shift both clocks run at 50 ns with scan_en high.

Resets
======

rst_n and axil_rst_n are active low and synchronous to their own clocks, with the same input
budget as the data ports. Either may be asserted alone. After rst_n the block clears its
histograms for 512 cycles before it takes a frame.

Supplies
========

The block's supply pins are its met5 horizontal straps (vccd1 and vssd1), to be joined by the
chip grid at their west and east ends, as the block's static IR figure assumes. The block uses
met1 to met4 for signals and met4 and met5 for its grid. The static drop limit of 3% per rail
is the block's own share: in a hierarchy the drops of the levels add, so the chip grid's drop to
the block's straps comes on top and must be budgeted at the chip level. The block's figure
assumes 5 mW for each SRAM in addition to the SRAM Liberty's own power, so it is pessimistic, and
it is an estimate because the SRAM has only a typical-corner model.

Scan
====

Eight chains run from scan_in[i] to scan_out[i]. Chains 0 to 6 hold the clk flops and chain 7
the axil_clk flops. Every clock gate is transparent while scan_en is high, and the SRAMs are
deselected.

Hand-off views
==============

``make handoff`` builds them under ``build/views`` from the release layout: ``vdisp.gds``
(under ``build/layout``), the abstract ``vdisp.lef``, Liberty timing models
``vdisp_ss_100C_1v60.lib``, ``vdisp_tt_025C_1v80.lib`` and ``vdisp_ff_n40C_1v95.lib`` (each
written in a session with its corner alone), the netlists ``vdisp.v`` and ``vdisp_pg.v`` (with
supply pins), the SPEF of each corner, and the constraints of each mode, ``vdisp_func.sdc`` and
``vdisp_shift.sdc``. The SRAM figures in the timing and power views rest on a typical-only model
and are estimates.
