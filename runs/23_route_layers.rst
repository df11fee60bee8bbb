=======================================================
Run 23: long nets' global routes kept on their layers
=======================================================

Run 22 found two parts of the estimate wrong in opposite directions: met1 on held nets that the
global router had moved off met3 under congestion, and via3 hops between met3 tracks in the
detailed route. Only the first has a cause that the flow controls. This run changes the flow at
that cause, builds the RC and stage-margin source layouts again, and fits both tables again.

Change
======

After every global route (the global-route stage, the detailed-route stage's check, the stage
reports, the RC sessions and the stage-margin view of global route), ``hold_route_layers`` in
flow/layout_setup.tcl writes the global routes, moves each held net's met1 or met2 segment to
the held layer of the same direction (met3 across, met4 up), adds vias at both ends down to the
old layer, and reads the routes back (commit 51a6efd). The guides that the incremental routes
write then lead the detailed router to met3 and met4 as well.

On run 20's netlist and placement (the global-route stage and the detailed route run again on 4
threads), the estimate's 95th-percentile ratio fell from 1.72 to 1.34, the detailed route stayed
clean (142 s), and the share within 10% was 21.2% with the release 1.1 table and 29.2% at the
best single scale of the estimate.

Two scripts had to follow:

- The fresh global route of the stage-margin view leaves antenna diodes' pins uncovered, and
  routes are read back only with every pin covered. That view now takes the diodes off their
  nets (about 1 fF each) before it routes (6ecfff5).
- Parallel source builds raced on the shared input stamps; each draft stamp now has a name of
  its own (3270e90).

Source layouts
==============

``make source-layouts-rc`` built rc_table, rc_low and rc_mid at 3270e90 and a3c43a0, which differ
only in the Makefile's stamp names and the tool notes. One build of rc_table overlapped a second
make of the same folder after an aborted start, so that folder was deleted and built alone.

On the new flow the length part of the estimate agrees with the route. On rc_low (``make
rc-substitute`` at ss_100C_1v60, with a first table of this run that was not kept), the compared
nets' paths hold 415 um of met1 in the estimate and 531 um routed (run 20: 23,625 and 909), and
met3 agrees within 1%. The hops remain: met4 is 16% longer routed than estimated.

Table fitted again
==================

``make rc-fit`` with the three new RC sources (runs/rc_table.rst) first gave a placement signal
wire of 2,258 ohm/um. Placement prices a held net by its layers, and the 4,000 widest signal nets
are now all held (the narrowest spans 230 um), so the signal wire's factor came from the few nets
that it priced. The fit now takes each placement wire's nets from the widest that it prices and
fails when most of its nets do not depend on the fitted resistance; a synthetic input where 90%
did not, failed so (b09d464). The same population also left the met1/met2 factor to pin access
alone (0.40 times the kit), so the fit takes the 6,500 widest nets, which reach down to 175 um
and have 17% of their nets under the long-net length, as the 4,000 had on release 1.1's flow.

``make rc-fit-fail`` failed as it should on its four bad inputs with the new sources.

At ss_100C_1v60, in ohm/um:

.. list-table::
   :header-rows: 1

   * - wire
     - kit
     - release 1.1
     - this table
   * - met1/met2
     - 1.666
     - 1.104 (0.66 times the kit)
     - 0.991 (0.59 times)
   * - met3/met4
     - 0.233
     - 0.318 (1.37 times)
     - 0.334 (1.43 times)
   * - signal wire at placement
     -
     - 0.990
     - 1.025

At ff_n40C_1v95 the factors are 0.67 and 1.72 times the kit. Neither pair comes back to the
kit's values:

- met3/met4 prices the detailed route's hops. On run 20's compared nets the route had 5.5 via3
  cuts per 100 um of met3 and met4 against 1.8 estimated, and its met3/met4 paths were 18% longer.
  Priced per estimated micron that is 0.43 ohm/um, 1.9 times the kit's 0.233. The fit's nets hop less than the compared ones: their
  ceiling lies at 0.44 to 0.52 ohm/um.
- met1/met2 prices the short nets' estimate, which is longer than their route: on
  u_hough._01044_ (run 22) the estimate had 170 um of met1 on the path and the route 123 um.

On the fit's own sources the table gives 18.6% to 24.2% within 10% at ss and 19.4% to 20.8% at
ff, against two-factor ceilings of 26.2% to 30.8% and 26.0% to 27.8%.

Measured on layouts it was not fitted on
========================================

``make rc-correlate`` on the four stage-margin source layouts, built with this table (at
f148ef2), and on run 09's layout of the first outline:

.. list-table::
   :header-rows: 1

   * - layout
     - within 10%, ss / ff
     - median ratio, ss / ff
     - worst slack apart, setup / hold
   * - margin_table
     - 18.0% / 17.2%
     - 0.812 / 0.781
     - +94 / -1 ps
   * - margin_low
     - 18.6% / 16.8%
     - 0.791 / 0.766
     - +16 / -4 ps
   * - margin_mid
     - 23.0% / 20.0%
     - 0.816 / 0.778
     - +111 / +3 ps
   * - margin_high
     - 21.0% / 18.6%
     - 0.815 / 0.792
     - +4 / -2 ps
   * - first outline (run 09's layout)
     - 1.2% / 2.4%
     - 0.423 / 0.466
     - -1,449 / -68 ps

Release 1.1's table gave 18.0% to 20.6% at ss on its four margin sources, with medians of 0.89 to
0.94. The change bought no share: the estimate no longer prices held nets on met1, but without
that error the fit's population sets the met3/met4 factor below what the compared nets need, so
their median falls to about 0.8, and the hops still spread the ratio. The 95th percentile of the
ratio fell from 1.72 (run 20) to 1.27 to 1.32. On the first outline, whose router moved long nets
freely, the estimate now moves their met1 up to met3/met4 where that router did not, and runs
low by more than half.

Stage margins
=============

``make stage-drifts`` and ``make stage-margins`` on the four margin sources (runs/stage_margins.rst,
df05c0c), in ns:

.. list-table::
   :header-rows: 1

   * - row
     - this table
     - release 1.1
   * - placement setup / hold
     - 0.89 / 0.23
     - 1.14 / 0.20
   * - clock tree setup / hold
     - 0.43 / 0.13
     - 0.59 / 0.05
   * - global route setup / hold
     - 0.17 / 0.05
     - 0.10 / 0.03
   * - detailed route setup / hold
     - 0 / 0
     - 0.04 / 0.02

The global-route row grew with the estimate's lower median on long nets. The detailed-route row
is 0 because every source's last ECO round judged its wires on OpenRCX's extraction of the final
layout, which is sign-off's. The first run of the stage-margin views stopped on the uncovered
diode pins (above) and ran again at 6ecfff5.
