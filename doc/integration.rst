=================
Integration notes
=================

vdisp is a hard block between the stereo matcher, which abuts its south edge, and the vision
fabric on its north edge. This page gives what the chip level must provide and what it gets
from the block. Port behaviour is in the interface specification, and the block's own floorplan,
grid and corners are in the design specification.

Every figure names the run that made it. Run 42 is ``make signoff`` from a clean checkout of
release 1.5's run commit fb2ac09 (release commit ed7c6d2): it builds release 1.3's layout from its commit as the
frozen footprint's start, runs the flow from the committed files to GDS on the same footprint, the
sign-off command on the routed block and the project's own checks on it, and its verdict is
SIGNOFF PASS. Run 38 made release 1.4 (release 1.3's layout with ECO 1), and run 33 release 1.3.
Runs 15, 20 and 24 made releases 1.0, 1.1 and 1.2 with the same floorplan, pin and grid scripts:
the pin positions, which the tables below give from run 15, were those of run 20 to the last
digit (the PINS sections of the two final DEFs are the same). Release 1.3's pins are those of
release 1.2's flow (run 29), and release 1.5 places release 1.3's pins as released, which the
sign-off command's frozen check confirms in run 42 (ports, pins, pin order and outline, 0
changes).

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
42 (release 1.5) the middle of the axil_clk register spread lies 59 ps after that of clk at
ss_100C_1v60, and that of clk 50 ps after axil_clk's at tt_025C_1v80 and 47 ps at ff_n40C_1v95;
sign-off's mean register arrival is 4.065 ns for clk and 4.158 ns for axil_clk at ss_100C_1v60.
The routing repair found clk 0.121 ns after axil_clk at ss_100C_1v60 and added one balance buffer
at the axil_clk root. The design specification (section Clock tree) gives the intended insertion
and skew beside these.

Insertion delay from the clock ports to the register clock pins, with the block's 5% derates,
from the clock reports of run 42's layout (``make layout-clocks`` within ``make signoff``, which
rewrites runs/clock_tree.csv).

.. list-table::
   :header-rows: 1

   * - corner
     - clk, earliest to latest register
     - axil_clk, earliest to latest register
     - clock tree path in the timing model, clk / axil_clk
   * - ss_100C_1v60
     - 3.66 to 4.55 ns
     - 3.93 to 4.39 ns
     - 3.78 to 4.26 ns / 3.92 to 3.97 ns
   * - tt_025C_1v80
     - 2.05 to 2.51 ns
     - 2.10 to 2.36 ns
     - 2.12 to 2.35 ns / 2.10 to 2.13 ns
   * - ff_n40C_1v95
     - 1.37 to 1.66 ns
     - 1.38 to 1.56 ns
     - 1.42 to 1.56 ns / 1.38 to 1.41 ns

The last column is the models' min_clock_tree_path and max_clock_tree_path for a rising clock
at a clock port slew of 0 (views of run 42's layout, ``make handoff``). They are not the register
spread of the reports, and they were not compared with them. A chip that balances its clock tree
against the block should take the latency of the models that it times with. The clk port
presents 9.7 to 9.9 fF and axil_clk 32.4 to 37.3 fF (run 42's models, by corner; release 1.3's
presented 16.5 to 17.9 fF and 27.9 to 32.1 fF). The route of the clock ports' nets to their
first buffers was not measured on release 1.5.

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
control output in the 1,200 cycles after (``make check-reset`` and ``make check-reset-layout``
in run 44, on the RTL, the synthesized netlist and the routed netlist). A shorter reset was
not simulated. Each reset alone is covered by the bench's core_reset and axil_reset cases, which
passed in run 42's sign-off.

Supplies
========

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - straps (run 42)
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
of run 42 found them to be those of its grid. The block's static IR figure therefore is the
block's share of the drop. The chip grid's drop to the strap ends comes on top and must be
budgeted at the chip level against the chip's own limit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static IR drop, vccd1, fed at both ends of its 54 straps
     - 0.51% (9.18 mV), worst at u_bp.u_macro, against the specification's 3%
     - 42
   * - static IR drop, vssd1, fed at both ends of its 54 straps
     - 0.41% (7.45 mV), worst at u_vhist.u_bank1.u_macro, against the specification's 3%
     - 42
   * - power, func workload at tt_025C_1v80 (interface version 2)
     - 93.34 mW, of which the nine SRAMs 84.93 mW
     - 42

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
the axil_clk flops. In run 42 chains 0 to 6 hold 1,054 or 1,055 flops and chain 7 holds 129;
the spare flops are on no chain.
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

Release 1.5 implements interface version 2 (interface specification, section Interface
versions) in its own RTL and is laid out again on release 1.3's footprint. Release 1.4 made the
same change as ECO 1 on release 1.3's routed block. Ports, pin shapes, layers and order and the
outline are those of release 1.3 and 1.4 to the database unit: the sign-off command's frozen
check holds the respin's final DEF against release 1.3's final DEF, rebuilt from its commit in
the same run (run 42). A chip that integrated release 1.3 or 1.4 takes release 1.5 with no change
to its floorplan, pins or routing to the block. The cells, the clock trees and the timing inside
the block are new, so the chip times the block again with release 1.5's views.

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

Spare cells
===========

Release 1.5 carries spare-cell groups for fixes in the metal and via layers alone (design
specification, section Spare cells). Each group holds inv_4, two buf_2, buf_4, buf_12,
dlygate4sd3_1, nand2_4, nor2_4, mux2_4, xor2_4, or3_4, o21a_4, a21oi_4 and two dfrtp_4, with every
input tied low through one conb_1 and every output open. A chip ECO flow finds them by name:

* cells ``spare_gNN_<master>_<k>``, for instance ``spare_g07_or3_4_0`` (group 7's or3_4), and the
  group's tie net ``spare_gNN_lo``;
* the gates and tie cells are dont_touch and all spares are FIRM in the block's database; the
  flops are off the clock tree and off the scan chains, held in reset.

The groups' places are the ``group`` rows of runs/spare_report.csv, which ``make signoff`` writes
from the final layout (run 42): name, cell count, centre in um from the die's origin, whether it
is complete and how many logic cells it is the nearest group to. Every logic cell outside the
macros' channels lies within 300 um of a complete group, and every register of the intake, the
histograms, the DP's add-compare-select, the voter's counters and the register block within
250 um. The spares draw only leakage and are not in the power figures' activity.

Hand-off views
==============

``make handoff`` builds the views of the released block from its layout (``build/layout``),
writes them to ``build/views`` and reads them against each other (``make
layout-views-compare``). The respin keeps release 1.3's pins, so its abstract pins are those of
releases 1.3 and 1.4; its netlists, models and SPEFs are new.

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

``make handoff`` ran in run 42's clone after ``make signoff`` and made release 1.5's views
from its database and extraction in about a minute, rebuilding nothing of the layout. The
comparison (flow/compare_views.py) passed: 174 signal and 2 supply pins alike in the LEF, the
netlists and the three models (38 on met2 south, 136 on met2 north, vccd1 and vssd1 as met5 pins
on the east and west edges), and 1,776 port values of the models within 10 ps of the block's own
port timing, the largest on output delays (7.4 ps early, m_res_tdata[22], and 7.1 ps late,
m_res_tlast, at ss_100C_1v60), with the models' output delays taken times the SDC's derates.
Release 1.3's views passed the same comparison in run 33 and release 1.4's in run 38. The table below gives what the comparison reads and what it requires.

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
   * - the sign-off command on the routed block (``signoff/vdisp.toml``), from a clean clone
     - SIGNOFF PASS, 29 checks passed, frozen (ports, pins, pin order and outline against
       release 1.3's final DEF, rebuilt in the same run) and LVS (10 of 10 items) among them.
       Setup +1.959 ns at ss_100C_1v60 and hold +0.084 ns at ff_n40C_1v95 (+0.450 ns at
       ss_100C_1v60), both func, and 0 DRC markers. The record was written, not compared
     - 42
   * - the sign-off command's release bars on the same layout, beside the lock, at the release
       commit ed7c6d2
     - SIGNOFF PASS, 31 checks passed, the lock and the recorded figures compared; the mutants
       check counts the design's own bench alone, 29 of 30
     - 43
   * - scan flush of all eight chains, equivalence of the synthesized, placed and final
       netlists with the RTL
     - pass
     - 42
   * - reset from an unknown state, on the RTL, the synthesized and the final netlist
     - pass
     - 42
   * - floorplan checks, feed points against the grid, spare report on the final layout
     - pass
     - 42
   * - clock insertion delay at every corner
     - the table above
     - 42
   * - views against each other and against the block's port timing
     - pass, 174 signal and 2 supply pins, 1,776 port values within 10 ps
     - 42

The LVS extraction of the sign-off command needs HOME set, because the layout editor reads its
start-up file from there. Without it the extraction stopped at start-up (run 14). DRC ran
without the density rules, and the SRAM macros are black boxes to both DRC and LVS.

Not run:

* timing of the block inside a chip, with its models or flat,
* the chip's DRC and LVS with the block's GDS in place,
* the drop of a chip grid to the strap ends, electromigration and dynamic drop,
* any SRAM figure at a corner other than typical.

One of the project's own checks in run 42 failed, and it does not touch the figures above. The
RC correlation after global route found 23.8% of the 500 worst nets within 10% at
ss_100C_1v60 and 20.2% at ff_n40C_1v95, against 95%; it compares the flow's estimate at global
route with the extracted layout, which the sign-off figures come from. The block's own open items stand in the README.
