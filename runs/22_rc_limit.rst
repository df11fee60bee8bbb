=============================================
Run 22: the wire estimate taken apart by parts
=============================================

Release 1.1 left the RC correlation at 22.8% (ss) and 21.0% (ff) of the 500 compared nets
within 10% of extraction, and named the per-net topology of the detailed route as the limit.
That was a guess: nothing told a net's error from its length, its layers, its vias or its
branches. This run takes the estimate apart on run 20's layout (the release 1.1 sign-off layout,
rc id 0d973e98), finds which part of it is wrong, and tries the router settings that could move
each part.

Method
======

``make rc-substitute`` (at 662025d, on run 20's layout with ``RC_OUT=build/rc20``) probes both
sides at ss_100C_1v60. Each probe doubles one wire or via layer's resistance, once in the
estimate on the global routes and once in OpenRCX's extraction of the routed layout before the
ECO. The change of a net's resistance from its driver to its worst load is that layer's part of
the path. Divided by the resistance per um (or per cut), it gives the path's length on each
layer and its via cuts. The parts add up to the path resistance to within 3 ohm over all 500
nets on both sides.

The routed layout's parts then replace the estimate's one at a time. Each step scales the net's
resistance and capacitance in the estimate's own SPEF and times the nets again, so the
estimate's network (where the capacitance sits, how the branches split) is kept. Timed from its
own SPEF, the estimate equals the estimate to 0.01 ps. ``make rc-substitute-fail`` showed the
script failing on a probe without one compared net, on an estimate that its SPEF no longer gives
back, on parts of other nets and on a traced net that is not compared.

Substitution table
==================

From runs/rc_substitution_run20.rst. R and C ratios are estimate over extraction for each net.

.. list-table::
   :header-rows: 1

   * - step
     - delay within 10%
     - median delay ratio
     - 5% to 95%
     - median R ratio
     - median C ratio
   * - estimate as it is
     - 22.8%
     - 0.988
     - 0.595 to 1.720
     - 1.065
     - 0.989
   * - \+ routed length by layer
     - 26.6%
     - 0.919
     - 0.619 to 1.368
     - 0.991
     - 0.989
   * - \+ routed vias and pin access
     - 41.4%
     - 1.093
     - 0.815 to 1.363
     - 1.164
     - 0.989
   * - \+ extracted capacitance
     - 47.4%
     - 1.101
     - 0.953 to 1.238
     - 1.164
     - 1.000
   * - \+ extracted resistance (the kit's per um)
     - 72.2%
     - 0.943
     - 0.829 to 1.058
     - 1.000
     - 1.000
   * - routed vias alone
     - 34.2%
     - 1.148
     - 0.892 to 1.616
     - 1.209
     - 0.989
   * - extracted capacitance alone
     - 26.0%
     - 0.993
     - 0.628 to 1.754
     - 1.065
     - 1.000
   * - extracted resistance alone
     - 60.2%
     - 0.939
     - 0.725 to 1.125
     - 1.000
     - 0.989

Resistance to the worst load is the part that moves the share most (60.2% alone). Capacitance is
within 10% on 74% of the nets and adds little alone. Within the resistance, the parts over the
500 paths are:

.. list-table::
   :header-rows: 1

   * - part
     - estimate
     - routed
     - median net, estimate
     - median net, routed
   * - met1
     - 23,625 um
     - 909 um
     - 7.1 um
     - 0
   * - met3
     - 167,397 um
     - 192,388 um
     - 338 um
     - 410 um
   * - met4
     - 64,672 um
     - 82,263 um
     - 107 um
     - 144 um
   * - via3 cuts
     - 4,271
     - 14,979
     - 8
     - 30
   * - via3 resistance
     - 14,564 ohm
     - 51,078 ohm
     -
     -

Two parts are wrong in opposite directions, and the table's fitted factors trade them against
each other:

- **met1 in the estimate.** 139 of the 500 nets have over 50 um of met1 on their estimated path,
  23,600 um in all, where the route has 900. They are long nets that the global router moved
  off met3 in the crowded rows under the north SRAMs (y 925 to 1,012 um), since it keeps a net's
  layers only as far as congestion lets it (tools/README.rst). The detailed router keeps them,
  so it routes these nets on met3 and met4. Their median ratio is 1.28. The table's met1/met2
  factor of 0.66 times the kit is what prices this met1 down.
- **via3 hops in the route.** The detailed route hops between met3 tracks through met4 about
  every 37 um (5.5 via3 cuts per 100 um of met3 and met4, against 1.8 in the estimate), and its
  paths are 15% longer on met3 and 27% on met4. Via3 is 37% of the extracted path resistance. The other 361
  nets have a median ratio of 0.91, and the met3/met4 factor of 1.37 times the kit is what
  prices the hops. Clock nets, which hop less (8 cuts at the median), come out 1.24 high.

With routed lengths and vias on the estimate's network the kit's own resistance per um is right:
the step from the table's factors to the kit's (the last cumulative row) takes the median R
ratio from 1.164 to 1.000 and the share to 72.2%.

The limit
=========

With the extracted resistance and capacitance of every net, the estimate's network still gives
72.2%, with a median delay ratio of 0.943. Scaled by its best single factor (1.06), it gives
85.6%. OpenRCX lumps a route into segments of about 50 ohm (runs/rc_trace_run20.rst), and the
estimate into its global-route segments, so the same resistance and capacitance time
differently. No estimate that keeps the global route's network reaches 95% on this layout, and
no per-layer table comes near that: the table fixes only the median of each layer's price, while
the hops and the met1 differ net by net.

Three nets
==========

runs/rc_trace_run20.rst follows three of the compared nets (``make rc-trace``). The estimate
joins each pin by one mcon and a stub of met1 of under a micron into a taut route through the
guides, with a via for each change of layer, and puts no wire at the global-route cell centres.

- net26320, a held net of 490 um: the guides have 83 um of met1 and the estimate 68 um on its
  path; the route has 5. The route makes 32 hops (64 via3 cuts, 218 ohm against 21 estimated),
  and its path resistance is 423 ohm against 293. Ratio 0.66.
- u_hough._01044_, a short net of 188 um (not held): the guides and the estimate run on met1 and
  met2, 170 um of met1 on the path. The route has 123 um of met1 and 45 um of met3, with four more
  vias. The estimate's met1 is 38% longer but priced at 0.66 of the kit. Ratio 0.79.
- clknet_0_clk, a clock net of 603 um: guides, estimate and route agree on met3 and met4 within
  6%, and on vias (4 via3 cuts each). The estimate prices the met3/met4 at 1.37 times the kit and
  comes out 1.40 high.

Settings tried
==============

Each was judged on run 20's netlist and placement, with the global route made again where the
setting acts there, then the detailed route, OpenRCX and the compared nets, on 4 threads. The
detailed route alone on run 20's own guides gave run 20's 22.8% again, so the runs compare.

.. list-table::
   :header-rows: 1

   * - setting
     - share within 10%
     - median ratio
     - finding
   * - run 20 as built
     - 22.8%
     - 0.989
     -
   * - global route again, same settings
     - 19.0%
     - 0.942
     - 26,100 um of met1 in the compared nets' guides
   * - global route with no capacity limit
     - (not routed)
     -
     - no held net leaves met3/met4: the move to met1 is congestion's
   * - met3/met4 adjustment 0 or 0.05 instead of 0.15
     - 21.8% (0.05)
     - 0.906
     - held nets' met1 only from 61,800 to 47,600 um: the rows are full of held nets
   * - long nets from 300 um instead of 200
     - 19.0%
     - 0.847
     - nets of 200 to 300 um go to met1/met2 in both routers
   * - detailed route without the held layers
     - 7.6%
     - 0.630
     - 96,000 um of the compared nets' wire on met1
   * - half the met4 straps (their via stacks block met3)
     - 20.0%
     - 1.040
     - via count of the compared nets 20,029 to 19,958: the straps do not cause the hops
   * - held nets routed first in the detailed route
     - 24.6%
     - 0.950
     - via count up to 21,027
   * - the router's estimate from the kit's extraction rules
     - 15.6%
     - 0.976
     - without the table, on run 20's guides
   * - held nets' guides moved up to met3/met4 after global route
     - 21.2% (29.2% at the best single scale)
     - 0.854
     - no met1 on held nets; 95th percentile 1.72 to 1.34; detailed route clean

The last setting acts at the cause that the flow controls, so it is taken (run 23). It cannot
remove the hops, which no setting here moved, and it takes away what the met1/met2 factor
absorbed, so the table must be fitted again.
