=================
Integration notes
=================

vdisp is a hard block between the stereo matcher, which abuts its south edge, and the vision
fabric on its north edge. This page gives what the chip level must provide and what it gets
from the block. Port behaviour is in the interface specification, and the block's own floorplan,
grid and corners are in the design specification.

Every figure names the run that made it. Run 09 is the sign-off of the release layout on the
3:1 outline of 3,685.86 x 1,228.56 um. The block is being laid out again on a larger outline of
about 4,450 x 1,490 um, so the outline, the pin positions, the grid, the clock insertion delays,
the IR figure and the views will all change with the next sign-off run.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - die
     - 3,685.86 x 1,228.56 um, origin at the south-west corner
     - 09
   * - core (rows)
     - die less 5 um on each side
     - 09
   * - outline goal of the specification for the next layout
     - die 6.40 to 6.85 mm2, width over height 2.95 to 3.05, from a starting utilisation of 45%
       counted over every instance, macros included
     -
   * - signal pins
     - met2, 0.14 um wide and 0.485 um deep, at the die edge
     - 09
   * - supply pins
     - met5, see Supplies
     - 09

The pins of each interface sit together near the middle of their edge:

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - pins
     - x range (um, run 09)
   * - disparity stream
     - s_disp_tdata, s_disp_tvalid, s_disp_tuser, s_disp_tlast
     - south
     - 19
     - 1,943.2 to 2,041.6
   * - core clock and reset
     - clk, rst_n
     - south
     - 2
     - 2,021.4 and 2,077.5
   * - scan
     - scan_en, scan_in, scan_out
     - south
     - 17
     - 1,944.1 to 2,215.5
   * - result stream
     - m_res_tdata, m_res_tvalid, m_res_tready, m_res_tlast, m_res_tuser
     - north
     - 36
     - 1,952.4 to 2,034.3
   * - AXI4-Lite slave
     - s_axil_*
     - north
     - 98
     - 1,943.2 to 2,218.3
   * - AXI4-Lite clock and reset
     - axil_clk, axil_rst_n
     - north
     - 2
     - 2,024.2 and 2,075.7

The exact positions are those of the LEF abstract. There are 38 pins on the south edge and 136
on the north edge, and none on the west and east edges, which carry only the supply straps.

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
     - 12.5 ns (func), 50 ns (shift)
     - from the same source as axil_clk
   * - axil_clk
     - north
     - 25 ns (func), 50 ns (shift)
     - divided from the source of clk, rising edges coincident with every other rising edge of
       clk

The crossing between clk and axil_clk is synchronous and timed inside the block, with no
synchronisers, so it depends on the two clocks arriving together at the block's ports. The skew
between the clk and axil_clk ports must stay within 100 ps in either direction at every
corner. The block's constraints add those 100 ps to the setup and hold uncertainty of every
path between the two clocks, so a chip that meets the limit needs no further margin for the
crossing. The two trees inside the block are balanced against each other from the ports.

Insertion delay from the clock ports to the register clock pins, with the block's 5% derates,
from the clock reports of run 09's layout (``make layout-clocks``, runs/clock_tree.csv):

.. list-table::
   :header-rows: 1

   * - corner
     - clk, earliest to latest register
     - axil_clk, earliest to latest register
     - clock tree path in the timing model, clk / axil_clk
   * - ss_100C_1v60
     - 2.91 to 3.78 ns
     - 2.79 to 3.16 ns
     - 3.00 to 3.54 ns / 2.73 to 2.80 ns
   * - tt_025C_1v80
     - 1.62 to 2.09 ns
     - 1.51 to 1.71 ns
     - 1.67 to 1.96 ns / 1.48 to 1.51 ns
   * - ff_n40C_1v95
     - 1.06 to 1.34 ns
     - 0.99 to 1.13 ns
     - 1.09 to 1.26 ns / 0.97 to 1.00 ns

The last column is the models' min_clock_tree_path and max_clock_tree_path at a clock port slew
of 0 (views of run 09's layout). They are not the register spread of the reports, and they were
not compared with them. A chip that balances its clock tree against the block should take the
latency of the models that it times with. The clk port
presents 8.8 fF and axil_clk 32 to 37 fF (models, by corner).

Port timing
===========

The port budgets count from the mean clock arrival at the block's registers, as the interface
specification gives them. The block's timing models carry the latency to those registers, so
the chip must time the block's ports through the models (or flat, with the netlist and SPEF),
never by the budgets alone.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - time outside the block, in and out (func)
     - time outside the block, shift
   * - s_disp_*, rst_n
     - clk
     - 5.0 ns (inputs only)
     - 10 ns
   * - m_res_*
     - clk
     - 6.25 ns
     - 10 ns
   * - s_axil_*, axil_rst_n
     - axil_clk
     - 11.25 ns
     - 10 ns
   * - scan_in[6:0], scan_out[6:0], scan_en
     - clk
     - 5.0 ns
     - 10 ns
   * - scan_in[7], scan_out[7], scan_en
     - axil_clk
     - 5.0 ns
     - 10 ns

The block was closed with a sky130_fd_sc_hd__buf_4 driving every input and 10 fF on every
output, and every data port has a buffer of its own inside the block. The s_disp inputs are registered before any logic, and every output comes straight from a
register. The 23 inputs that the specification leaves unread (s_axil_awaddr[1:0],
s_axil_araddr[1:0], s_axil_wdata[31:16], s_axil_wstrb[3:2] and s_disp_tdata[0]) have no arcs
in the models.

Resets
======

Both resets are active low and synchronous to their own clocks, so they act only while their
clock runs. They are timed as data, with the input budget of their interface.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - asserted alone
     - after release
   * - rst_n
     - clk
     - m_res_tvalid falls at the first sampling edge, beats are ignored, the frame in progress is
       dropped, and STATUS, FRAME_COUNT, DROPPED_FRAMES and ERROR read 0. AXI4-Lite keeps working
       and the configuration keeps its values
     - the histogram banks are cleared for 512 clk cycles (STATUS.CLEARING), then the block is
       idle
   * - axil_rst_n
     - axil_clk
     - the slave's READY and VALID outputs are low, the configuration returns to its reset
       values. A frame in flight completes on the copy it took, and no core counter or flag
       changes
     - a request in the first cycle after release is accepted on the next edge

Either reset may be asserted alone at any time, and the two may be released in either order.
At power-up both must be held low while both clocks run. The reset check from an unknown state
held both low for 8 clk cycles and released them after an axil_clk edge (``make check-reset``,
on the RTL and the synthesized netlist, in CI at commit 3e6bfad). A shorter reset was not
simulated. Each reset alone is covered by the bench's core_reset and axil_reset cases (run 09).

Supplies
========

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - straps (run 09)
   * - vccd1
     - met5 horizontal straps, full die width
     - 44, 1.6 um wide, at a 27.145 um pitch from y = 30.425 um
   * - vssd1
     - met5 horizontal straps, full die width
     - 44, 1.6 um wide, at a 27.145 um pitch from y = 27.025 um

The chip must feed both nets at the west and the east end of every met5 strap, where the LEF
gives a 1.6 x 1.6 um pin square at each end. The block's static IR figure assumes exactly
that feed, so it is the block's share of the drop, and the chip grid's drop to the strap ends
comes on top and must be budgeted at the chip level against the chip's own limit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static IR drop, fed at the 132 met5 pin shapes of each rail (44 straps and their end
       squares)
     - 0.03% (0.57 mV), against the block's limit of 3%
     - 09
   * - power, func workload
     - 92.3 mW, of which the nine SRAMs 84.9 mW
     - 09

Keep-outs and routing over the block
====================================

The LEF abstract obstructs nwell, pwell, li1 and met1 to met5 over the whole outline, because
the block routes signals on met1 to met4 and its grid on met4 and met5 everywhere. The chip may
route nothing over the block. Chip wires meet the block only at its met2 signal pins on the
north and south edges and at the met5 strap ends on the west and east edges. The block's rows
stop 5 um inside the die, and its pin shapes and strap ends lie at the die edge, so the chip's
own halo rule decides how close its cells may come.

Scan
====

Eight chains run from scan_in[i] to scan_out[i]. Chains 0 to 6 hold the clk flops and chain 7
the axil_clk flops. Every clock gate is transparent while scan_en is high, and the SRAMs are
deselected. In shift both clocks run at 50 ns with scan_en high.

SRAM estimates
==============

The nine sky130_sram_2kbyte_1rw1r_32x512_8 macros have a typical model only, so every figure
that passes through them is an estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - what stands in for the missing corners
   * - timing at ss_100C_1v60 and ff_n40C_1v95, in the block and in its models
     - the typical view, with 10% late and early derates on the macro's delays
   * - power
     - the macro's Liberty power plus 5 mW for each macro, which is pessimistic
   * - static IR drop
     - the power above
   * - slew at the address and mask pins
     - the constraints' 0.5 ns in place of the macro's 0.04 ns table end

Hand-off views
==============

``make handoff`` builds the routed block and writes its views to ``build/views``, then reads
them against each other (``make layout-views-compare``).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - vdisp.gds
     - the layout, with the kit's cell and SRAM layouts, pin shapes on the drawing datatype too
   * - vdisp.lef
     - the abstract: pins by edge and layer, met5 supply pins, obstructions on every layer
   * - vdisp_ss_100C_1v60.lib, vdisp_tt_025C_1v80.lib, vdisp_ff_n40C_1v95.lib
     - timing models of mode func, each written in a session with its corner alone, from the
       functional SDC without its set_driving_cell lines
   * - vdisp.v, vdisp_pg.v
     - the final netlist without the fill, decap and tap cells, and the whole netlist with
       supply pins
   * - ss_100C_1v60.spef, tt_025C_1v80.spef, ff_n40C_1v95.spef
     - the block's OpenRCX extraction at each corner
   * - vdisp_func.sdc, vdisp_shift.sdc
     - the constraints of each mode, with the port budgets resolved against the extracted tree

Three properties of the models matter at the chip:

* Setup and hold of the inputs hold the block's own derates and no clock uncertainty. The chip
  adds its own uncertainty, and must not derate these checks again.
* The delays to the outputs are written without derates. The chip's late and early derate on
  cell delays applies to them as to any cell, and at the block's 5% it gives the block's own
  figures back.
* Each output pin's capacitance in the models is the block's own wire to that pin, and the
  delay tables count it into the load.

The models are of mode func only: scan_en is held low there, so it has no arcs. Shift timing at
the chip must use vdisp_shift.sdc with the netlist and SPEF.

Views compared
--------------

``make layout-views-compare`` (flow/compare_views.py) ran on the views of run 09's layout at
commit 8bfd4e4. It found no difference:

.. list-table::
   :header-rows: 1

   * - compared
     - result
   * - pin names and directions of the LEF, both netlists, the three models and the three SPEFs
     - the same 174 signal pins, and the supply pins vccd1 and vssd1 in the LEF, vdisp_pg.v and the
       models
   * - cell name in every view
     - vdisp
   * - clock pins of the models against the clocks of vdisp_func.sdc
     - clk and axil_clk
   * - each model's setup and hold on every timed input, rise and fall, against the block's
       slack from that input with its delay at zero in a session of the same corner
     - within 0.1 ps at every corner
   * - each model's late and early delay to every output, rise and fall, against the block's
       arrival there, with the SDC's derates and 10 fF
     - within 7.2 ps (ss_100C_1v60), 5.3 ps (tt_025C_1v80) and 2.2 ps (ff_n40C_1v95)
   * - model arcs without a timed path in the block
     - none, and the 23 unread inputs and scan_en have neither arcs nor timed paths

The comparison fails on an abstract with one pin renamed (``make layout-views-compare-fails``).
Writing the views found one fault, which is fixed: the SDC views read the parasitics after the
constraints, so their port budgets counted from a register chosen by unextracted arrivals,
11 ps (clk) and 7 ps (axil_clk) from the mean at ss_100C_1v60.

Not compared: the GDS against the LEF (pin shapes, labels, outline), the LEF's antenna figures,
the models' clock tree paths, minimum periods, pulse widths, limits and power, the SDC views
against the committed constraints, and the SPEFs beyond their port lists.

What was run
============

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - the sign-off command on the routed block
     - SIGNOFF PASS, setup +0.799 ns at ss_100C_1v60, hold +0.011 ns at ff_n40C_1v95
     - 09
   * - scan flush of all eight chains, equivalence of the final netlist with the RTL
     - pass
     - 09
   * - clock insertion delay at every corner
     - the table above
     - 09
   * - views against each other and against the block's port timing
     - pass
     - views of 09's layout

Not run:

* timing of the block inside a chip, with its models or flat,
* the chip's DRC and LVS with the block's GDS in place,
* the drop of a chip grid to the strap ends, electromigration and dynamic drop,
* any SRAM figure at a corner other than typical.

The block's own open items, the RC correlation after global route and the starting utilisation,
stand in the README.
