==========================================
Run 18: RC table fitted on the widest nets
==========================================

The table of release 1.0 was fitted on the 500 nets of largest extracted wire delay of one
layout and compared on the 500 of largest estimated delay. The per-net error spreads far wider
than 10%, so each choice favours nets whose error runs its own way. This run fits on a
population that neither side's error chooses, on three layouts, finds where the two systematic
errors of release 1.0 came from, and measures three tables on layouts that none was fitted on.

Sources and fit
===============

The three source layouts of run 17 (rc_table, rc_low and rc_mid, ``make source-layouts-rc`` at
e6c38e2) were measured by ``make rc-fit RC_FIT_LAYOUTS="build/sources/rc_table
build/sources/rc_low build/sources/rc_mid"`` at f99c731. Capacitance is fitted per layer on every
signal net, as before. The two resistance factors are fitted on the 4,000 signal nets of largest
pin span of each layout, a figure that the placement alone sets. At ss_100C_1v60, in ohm/um:

.. list-table::
   :header-rows: 1

   * - wire
     - kit
     - release 1.0 (500 nets of largest extracted delay)
     - widest 4,000 nets
   * - met1/met2
     - 1.666
     - 1.469 (0.88 times the kit)
     - 1.104 (0.66 times)
   * - met3/met4
     - 0.233
     - 0.576 (2.48 times)
     - 0.318 (1.37 times)

The kit's values are OpenRCX's on probe wires with the kit's rules (flow/layer_rc.tcl at
a3009f0). The release 1.0 review quoted 0.2985 ohm/um as the kit's met3/met4 value, which was
an earlier fitted table's.

The ceiling of each layout is the best share within 10% that any pair of factors gives on its
500 compared nets (runs/rc_table.rst):

.. list-table::
   :header-rows: 1

   * - layout
     - ss, release 1.0 table
     - ss, ceiling
     - ff, release 1.0 table
     - ff, ceiling
   * - rc_table (2d342a23)
     - 18.0%
     - 26.8%
     - 15.6%
     - 24.6%
   * - rc_low (d29fe61d)
     - 21.6%
     - 24.8%
     - 18.2%
     - 23.0%
   * - rc_mid (86946a16)
     - 22.2%
     - 25.8%
     - 19.6%
     - 22.2%

No per-layer table reaches 30% on these layouts, so the 95% target is limited by the route's
topology per net, not by the table. What would move it is an estimate that follows each net's
own route: the detailed router's length and shape differ from the global route's by more than
10% on most long nets, and the per-net ratio spreads from about 0.5 to 2 (5% to 95%).

Two systematic errors
=====================

Both were traced on run 15's layout (091ca76b) by comparing the estimate's SPEF net by net with
extraction, lengths by layer from the global and the detailed route, and via counts.

Clock nets were estimated at 1.92 (ss) and 2.04 (ff) times extraction. Their capacitance was
within 7% (median 1.07), their length within 7% (16,664 um in the guides, 15,525 um routed,
nearly all on met3/met4), and vias are 43 of their 321 ohm. The driver-to-load resistance was
1.93 times extraction's, because release 1.0's table priced met3/met4 at 2.48 times the kit. With
the kit's resistance the 22 clock nets among the compared ones came to a median of 0.97, all
within 20%. The new table's met3/met4 at 1.37 times the kit prices them accordingly nearer.

The guides' extra met1/met2 (27,469 um on the worst nets against 15,768 um routed) lies on the
95 of the 500 nets that are shorter than the long-net length and are not held to met3/met4.
The global router sends them along met1/met2 with detours of up to 100 um, though met3 and met4
are only 29% and 15% used, and the detailed router moves 7,000 um of them up and shortens them by
17%. Those nets are the best estimated group (41% within 10%, against 20% of the held long
nets), so they are not what holds the share down. Lowering the long-net length would move them
too, but that changes the route and was not tried in this round.

Tables measured on layouts not fitted on
========================================

.. list-table::
   :header-rows: 1

   * - table
     - layouts
     - within 10%, ss
     - within 10%, ff
     - worst setup slack apart
   * - release 1.0's, on its own layout
     - run 15
     - 23.0%
     - 19.4%
     - +166 ps
   * - kit's resistance, fitted capacitance (fb2ec68)
     - four layouts built with it at 49ad9c4
     - 15.2 to 18.0%
     - 15.0 to 19.8%
     - -151, +158 ps; two within 150 ps
   * - fitted factors (a9f9c87), as a candidate
     - the same four layouts
     - 16.6 to 25.6%
     - 18.0 to 24.2%
     - -155, +152 ps; two within 150 ps
   * - release 1.0's, as a candidate
     - margin_low of those four
     - 14.8%
     - 14.0%
     - -190 ps
   * - kit's resistance, as a candidate
     - run 15
     - 32.8%
     - 31.4%
     - +180 ps
   * - fitted factors, as a candidate
     - run 15
     - 19.8%
     - 17.8%
     - +177 ps

The kit's resistance was committed first and four margin source layouts were built with it. On
them it measured worse than the fitted factors, so the table takes the fitted factors
(``RC_TABLE_RESISTANCE = fit``) and the margin sources were built again with it (run 19). On run
15's layout the order was the other way round. Which table wins depends on the layout and on
which nets each table's own estimate ranks worst, and the difference between them is small next
to the gap to 95%.

Not checked
===========

The long-net length was not lowered, and no estimate that follows the detailed route's shape per
net was tried. The measurements on the first four margin layouts are kept in the build folder
only (build/sources_kit), since those layouts were replaced.
