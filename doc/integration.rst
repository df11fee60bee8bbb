=================
Integration notes
=================

vdisp is a hard block between the stereo matcher, which abuts its south edge, and the vision
fabric on its north edge. This page gives what the chip level must provide and what it gets
from the block. Port behaviour is in the interface specification, and the block's own floorplan,
grid and corners are in the design specification.

Every figure names the run that made it. Run 38 is ``make signoff`` from a clean checkout at
commit db558f6 (release 1.4): it rebuilds release 1.3's layout, signs it off, applies ECO 1 and
signs the ECO layout off; the released block is the ECO layout, whose pins, outline and clock
trees are release 1.3's. Run 33 is ``make signoff`` from a clean checkout at
commit bff6e2b (release 1.3), which runs the flow from the committed files to GDS on the 45%
outline, the sign-off command on the routed block and the project's own checks on it. The
sign-off command's verdict on run 33 is SIGNOFF PASS (see What was run). Runs 15, 20 and 24 made
releases 1.0, 1.1 and 1.2 with the same floorplan, pin and grid scripts: the pin positions, which
the tables below give from run 15, were those of run 20 to the last digit (the PINS sections of
the two final DEFs are the same). The PINS section of run 33's final DEF is the same as that of
the grid stage of release 1.2's flow, rebuilt in run 29 on the way to a clock-tree database that
hashes as run 24's; run 24's own DEF was not kept.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - die
     - 4,469.24 x 1,489.68 um (6.658 mm2, 3.00:1), origin at the south-west corner
     - 15
   * - core (rows)
     - 4,458.78 x 1,476.96 um from (5.06, 5.44) um, 543 rows, so the die reaches 5.06 um
       beyond the rows on the west, 5.40 um on the east, 5.44 um on the south and 7.28 um on
       the north
     - 15
   * - outline goals of the specification
     - die 6.40 to 6.85 mm2 and width over height 2.95 to 3.05, both met. Utilisation at the
       floorplan is 44.91%, counted over every instance, macros included
     - 15
   * - signal pins
     - met2, 0.14 um wide and 0.485 um deep, at the die edge
     - 15
   * - supply pins
     - met5, see Supplies
     - 15

The floorplan asks for a 5 um margin. The rows start on the site and row grid just inside it
and end with the last whole row, which gives the uneven margins. The signal pins lie over the
middle column, between the V and U bank clusters (x from 1,948 to 2,918 um), on the north and
south edges:

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - pins
     - x of the pin centres (um, run 15)
   * - disparity stream
     - s_disp_tdata, s_disp_tvalid, s_disp_tuser, s_disp_tlast
     - south
     - 19
     - 1,948.79 to 2,064.71
   * - core clock and reset
     - clk, rst_n
     - south
     - 2
     - 2,224.79 (clk) and 2,035.27 (rst_n)
   * - scan
     - scan_en, scan_in, scan_out
     - south
     - 17
     - 1,949.71 to 2,917.55
   * - result stream
     - m_res_tdata, m_res_tvalid, m_res_tready, m_res_tlast, m_res_tuser
     - north
     - 36
     - 1,961.67 to 2,031.59
   * - AXI4-Lite slave
     - s_axil_*
     - north
     - 98
     - 1,948.79 to 2,917.55
   * - AXI4-Lite clock and reset
     - axil_clk, axil_rst_n
     - north
     - 2
     - 2,078.51 (axil_clk) and 2,023.31 (axil_rst_n)

The positions are read from run 15's final DEF and agree with its LEF abstract, which gives the
exact shapes. There are 38 pins on the south edge and 136 on the north edge, and none on the
west and east edges, which carry only the supply straps.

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
crossing. The two trees inside the block are balanced against each other from the ports. In run
33 the middle of the clk register spread lies 101 ps after that of axil_clk at ss_100C_1v60,
104 ps at tt_025C_1v80 and 56 ps at ff_n40C_1v95; sign-off's mean register arrival is 4.422 ns
for clk and 4.343 ns for axil_clk at ss_100C_1v60. The clock-tree stage of run 33 put 15 balance
buffers (clkbuf_4) in a chain at the axil_clk root, and its first ECO stage found clk 0.080 ns
after axil_clk at ss_100C_1v60 and added none.

Insertion delay from the clock ports to the register clock pins, with the block's 5% derates,
from the clock reports of run 33's layout (``make layout-clocks`` within ``make signoff``, which
rewrites runs/clock_tree.csv). The committed runs/clock_tree.csv holds run 33's figures.

.. list-table::
   :header-rows: 1

   * - corner
     - clk, earliest to latest register
     - axil_clk, earliest to latest register
     - clock tree path in the timing model, clk / axil_clk
   * - ss_100C_1v60
     - 3.99 to 4.89 ns
     - 4.09 to 4.59 ns
     - 4.09 to 4.54 ns / 4.12 to 4.18 ns
   * - tt_025C_1v80
     - 2.22 to 2.69 ns
     - 2.22 to 2.49 ns
     - 2.27 to 2.50 ns / 2.23 to 2.27 ns
   * - ff_n40C_1v95
     - 1.47 to 1.76 ns
     - 1.46 to 1.65 ns
     - 1.50 to 1.64 ns / 1.48 to 1.51 ns

The last column is the models' min_clock_tree_path and max_clock_tree_path for a rising clock
at a clock port slew of 0 (views of run 33's layout). They are not the register spread of the
reports, and they were not compared with them. A chip that balances its clock tree against the
block should take the latency of the models that it times with. The clk port presents 16.5 to
17.9 fF and axil_clk 27.9 to 32.1 fF (run 33's models, by corner). The axil_clk port's net runs
from its pin on the north edge (x = 2,078.4 um) to the first balance buffer at (2,074.7, 1,331.8)
um, about 160 um, with 28.8 fF at ss_100C_1v60 in sign-off's extraction; release 1.2 presented
32.5 to 38.0 fF with its balance buffer about 300 um from the pin, and release 1.1, which had no
balance buffer, 5.9 to 6.7 fF.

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
output. In run 15's layout every connected port meets one cell inside the block. On every data
port but one it is a buffer or a delay buffer, and s_axil_araddr[2] drives an inverter. The
s_disp inputs are registered before any logic, and every output comes straight from a register.
The 23 inputs that the specification leaves unread (s_axil_awaddr[1:0], s_axil_araddr[1:0],
s_axil_wdata[31:16], s_axil_wstrb[3:2] and s_disp_tdata[0]) connect to nothing and have no arcs
in run 15's models.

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
held both low for 8 clk cycles, released them after an axil_clk edge and found no unknown
control output in the 1,200 cycles after (``make check-reset`` within run 33, on the RTL and the
synthesized netlist, at commit bff6e2b). A shorter reset was not simulated. Each reset alone is
covered by the bench's core_reset and axil_reset cases, which passed in run 33's sign-off.

Supplies
========

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - straps (run 33)
   * - vccd1
     - met5 horizontal straps, full die width
     - 54, 1.6 um wide, at a 27.145 um pitch, the first centred at y = 26.600 um
   * - vssd1
     - met5 horizontal straps, full die width
     - 54, 1.6 um wide, at a 27.145 um pitch, the first centred at y = 23.200 um

The grid stage lays 108 met5 straps in all, each net's 54 alternating with the other's. In the
LEF each net has one pin made of its straps, with a 1.6 x 1.6 um square at either end. The chip
must feed both nets at the west and the east end of every met5 strap. Sign-off's IR check was
fed the same way, at 216 points 1.0 um in from the die edge at both ends of every strap. These
points are generated from the grid stage into sign-off's configuration, and the feed-point check
of run 33 found them to be those of its grid. The block's static IR figure therefore is the
block's share of the drop. The chip grid's drop to the strap ends comes on top and must be
budgeted at the chip level against the chip's own limit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static IR drop, vccd1, fed at both ends of its 54 straps
     - 0.51% (9.18 mV), worst at u_bp.u_macro, against the specification's 3%
     - 20
   * - static IR drop, vssd1, fed at both ends of its 54 straps
     - 0.41% (7.45 mV), worst at u_vhist.u_bank1.u_macro, against the specification's 3%
     - 20
   * - power, func workload at tt_025C_1v80
     - 93.2 mW, of which the nine SRAMs 84.9 mW
     - 20

The drop is sign-off's static analysis with ideal supplies at the feed points, on the power
above. Like the power, it is an estimate (see SRAM estimates).

Keep-outs and routing over the block
====================================

The LEF abstract obstructs nwell, pwell, li1 and met1 to met5 over the whole outline, because
the block routes signals on met1 to met4 and its grid on met4 and met5 everywhere. The chip may
route nothing over the block. Chip wires meet the block only at its met2 signal pins on the
north and south edges and at the met5 strap ends on the west and east edges. The block's rows
stop 5.06 to 7.28 um inside the die (run 15), and its pin shapes and strap ends lie at the die
edge, so the chip's own halo rule decides how close its cells may come.

Scan
====

Eight chains run from scan_in[i] to scan_out[i]. Chains 0 to 6 hold the clk flops and chain 7
the axil_clk flops. In run 33 chains 0 to 6 hold 1,054 or 1,055 flops and chain 7 holds 129.
Every clock gate is transparent while scan_en is high, and the SRAMs are deselected. In shift
both clocks run at 50 ns with scan_en high.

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

Interface version 2
===================

Release 1.4 is release 1.3's routed block with ECO 1, which implements interface version 2
(interface specification, section Interface versions). The ECO added eight cells on former fill
sites and rerouted only the nets that it changed, so ports, pin shapes and order, the outline,
the clock trees and the place of every released cell are those of release 1.3; the sign-off
command's frozen check holds the ECO layout to that (run 38). The figures on this page are those
of release 1.3 except where a row names a later run.

For software the change is in what is counted:

* INFO[15:8] reads 0x02. A driver that serves both versions should read it before it interprets
  the histograms or the sums.
* A beat of disparity 0 or 1 is never counted, so bin 0 of the V and U histograms stays at 0,
  the V and U sums of the packet (words 2 and 3) leave those beats out, and such a beat never
  sets SATURATED. In a scene with much sky or far field, the sums are lower than version 1 gave
  by the number of qualified bin-0 beats.
* Such a beat still takes its place in the row and column, so framing, the end of counting at the
  960th end of line, the error flags other than SATURATED, the packet's layout and its timing
  are as in version 1.

Hand-off views
==============

``make handoff`` builds the views of the released block, which from release 1.4 is the ECO 1
layout (``build/eco1/layout``), writes them to ``build/eco1/views`` and reads them against each
other (``make eco1-views-compare``). Release 1.3's views are made from its own layout under
``build/views`` by ``make layout-views-compare``. The ECO changes no pin, so both sets have the
same abstract pins; the netlists, models and SPEFs are the ECO layout's.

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

``make handoff`` ran in run 38's clone after ``make signoff`` and made the ECO layout's views
from its database and extraction in about a minute, rebuilding nothing of the layout. The
comparison (flow/compare_views.py) passed: 174 signal and 2 supply pins alike in the LEF, the
netlists and the three models (38 on met2 south, 136 on met2 north, vccd1 and vssd1 as met5 pins
on the east and west edges), and 1,776 port values of the models within 10 ps of the block's own
port timing, the largest on output delays (7.4 ps early, m_res_tlast at ss_100C_1v60), with the
models' output delays taken times the SDC's derates. Release 1.3's views passed the same
comparison in run 33 (5.1 ps late, m_res_tdata[6]). The table below gives what the comparison reads and what it requires.

.. list-table::
   :header-rows: 1

   * - compared
     - passes when
   * - pin names and directions of the LEF, both netlists, the three models and the three SPEFs
     - every view has the LEF's signal pins with their directions and no others, and
       vdisp_pg.v and the models have the LEF's supply pins
   * - cell name in every view
     - the LEF's name everywhere
   * - clock pins of the models against the clocks of vdisp_func.sdc
     - the models' clock pins are the SDC's clock ports
   * - each model's setup and hold on every timed input, rise and fall, against the block's
       slack from that input with its delay at zero in a session of the same corner
     - within 10 ps at every corner
   * - each model's late and early delay to every output, rise and fall, against the block's
       arrival there, with the SDC's derates and 10 fF
     - within 10 ps at every corner
   * - model arcs against the block's timed paths
     - every arc has a timed path, and a port without one has no arcs

The comparison fails on an abstract with one pin renamed (``make layout-views-compare-fails``).
Writing the views found one fault, which is fixed: the SDC views read the parasitics after the
constraints, so their port budgets counted from a register chosen by unextracted arrivals.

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
   * - the sign-off command on the ECO layout (``signoff/vdisp_eco1.toml``) and on release 1.3's
       layout, from a clean clone
     - SIGNOFF PASS on both, 30 and 29 checks passed, frozen and the ECO's goals among them. Setup
       +1.832 ns and hold +0.083 ns on both; 0 DRC markers, LVS clean
     - 38
   * - the sign-off command's release bars on both layouts, at the release commit 0d21e3a
     - SIGNOFF PASS on both, 31 and 30 checks passed, the lock and all 17 recorded figures of
       each compared; the mutants check counts each design's own bench alone, 29 of 30
     - 39
   * - the ECO's own checks: reset from an unknown state (copy's RTL, ECO netlist), latency, scan
       flush, equivalence of the copy's netlist and of the ECO layout with the copy's RTL, wire
       report
     - pass
     - 38
   * - views of the ECO layout against each other and against its port timing
     - pass, 174 signal and 2 supply pins, 1,776 port values within 10 ps
     - 38
   * - the sign-off command on the routed block
     - SIGNOFF PASS, with 29 checks passed, the lock and LVS among them (10 of 10 items). Setup
       +1.832 ns at ss_100C_1v60 and hold +0.083 ns at ff_n40C_1v95 (+0.480 ns at
       ss_100C_1v60), both func, and 0 DRC markers. The record was written, not compared
     - 33
   * - the sign-off command's release bars on the same layout
     - SIGNOFF PASS, 30 checks passed, the lock and the recorded figures compared; the mutants
       check counts the design's own bench alone, 29 of 30
     - 34
   * - scan flush of all eight chains, equivalence of the final netlist with the RTL
     - pass (the scan flush after the trace fix of b4755a4, on the same netlist)
     - 33
   * - reset from an unknown state, on the RTL and the synthesized netlist
     - pass
     - 33
   * - floorplan checks, feed points against the grid
     - pass
     - 33
   * - clock insertion delay at every corner
     - the table above
     - 33
   * - views against each other and against the block's port timing
     - pass, 174 signal and 2 supply pins, 1,776 port values within 10 ps
     - 33

The LVS extraction of the sign-off command needs HOME set, because the layout editor reads its
start-up file from there. Without it the extraction stopped at start-up (run 14). DRC ran
without the density rules, and the SRAM macros are black boxes to both DRC and LVS.

Not run:

* timing of the block inside a chip, with its models or flat,
* the chip's DRC and LVS with the block's GDS in place,
* the drop of a chip grid to the strap ends, electromigration and dynamic drop,
* any SRAM figure at a corner other than typical.

Two of the project's own checks in run 33 failed at first, and neither touches the figures
above. The RC correlation after global route found 14.2% of the 500 worst nets within 10% at
ss_100C_1v60 and 14.0% at ff_n40C_1v95, against 95%; it compares the flow's estimate at global
route with the extracted layout, which the sign-off figures come from. The scan flush's chain
trace stopped at a delay buffer that it did not know; with the trace fixed it passed on the same
netlist. The block's own open items stand in the README.
