=======================================================
Run 28: the global-route drift of release 1.2, traced
=======================================================

Question
========

On release 1.2's sign-off layout (run 24, layout 8b60696c) the global-route setup row of the
stage-margin check is 0.190 ns against a margin of 0.170 ns, and all 16 endpoints over the margin
are ``u_dp.write_data``, reached from the ``rst_n`` input. Which arcs drift, and why?

What was run
============

- ``make layout-final`` at 0dcc6b1 (release 1.2's flow, 8 threads) in an emptied build folder.
  Its final database hashes to 8b60696c, the layout of runs 24 and 25, so the trace is of the
  signed-off layout itself.
- ``signoff run signoff/vdisp.toml -j 4 --only parasitics -D layout=build/layout`` for sign-off's
  own extraction.
- flow/stage_drift.tcl at ss_100C_1v60 with the functional constraints, once in each of three
  views, each writing the slack of every endpoint and a full report of the path from ``rst_n`` to
  ``u_dp.write_data[27]$_SDFF_PP0_/D`` (the worst of the group), with 5 digits:

  - stage: the global-route stage's own database (10_grt) with its stored routes and their
    estimate, as the detailed-route stage times it;
  - grt: the margin check's global-route view of the final database, as release 1.2 built it;
  - signoff: the final database with sign-off's SPEF.

- flow/path_trace.py set the three side by side: runs/path_trace_run24.rst and .csv. The nets'
  wire by layer comes from report_wire_length on the final database (global routes as stored,
  and detailed routes).

The view times what the stage timed
===================================

The path's reports in the stage and grt views agree to 0.01 ps on every arc. Over all 16,447
endpoints, 15,102 agree within 1 ps; the others are endpoints whose logic the ECO rounds changed
after global route (from -0.235 to +0.185 ns, at ``m_res_tdata[18]`` and ``u_regs.s_axil_rdata``).

The reason is in the view's own log: release 1.2's view ran ``global_route`` on the final
database, which holds detailed routes, and a global route of a routed database routes no net
(the router reports no net routed). The long nets' move then found nothing to move. The view
therefore timed the global routes that the database keeps as its guides: the stage's own, and
those that the ECO rounds routed again. It also took the antenna diodes off their nets, which
only made sense for a fresh route. The specification described it as a fresh route. From
8e148e5 the view times those stored routes as they are, diodes included, and says so.

Where the 0.22 ns comes from
============================

At ss_100C_1v60, ns:

.. list-table::
   :header-rows: 1

   * - 
     - stage and grt views
     - sign-off
     - sign-off less view
   * - start arrival (input delay from the reference register's clock)
     - 9.1702
     - 9.1204
     - -0.0499
   * - data arrival
     - 13.3718
     - 13.4871
     - +0.1153
   * - capture clock arrival
     - 16.2610
     - 16.1576
     - -0.1034
   * - required
     - 15.4123
     - 15.3077
     - -0.1046
   * - slack
     - 2.0406
     - 1.8207
     - -0.2199

The slack falls by 0.220 ns: the data path is 0.165 ns slower (cell arcs +0.130, wire arcs
+0.036), the capture clock arrives 0.103 ns earlier, and the start, which counts from the clock
arrival at the port budget's reference register, 0.050 ns earlier. No arc dominates: the data
path's 19 nets each add -2 to +26 ps. The cell arcs grow because most loads that they drive are larger in
extraction, by up to 20% (``_0959_/Y`` 118.9 against 137.9 fF, ``remap34477/Y`` 39.9 against
47.5 fF).

By net (the driving cell's arc and the net's wire arc):

.. list-table::
   :header-rows: 1

   * - nets
     - share of the +0.165 ns
     - how the estimate prices them
   * - held (pins over 200 um), 8 nets
     - +0.075 ns
     - on the held layers, as routed, but with a third to a fifth of the routed vias: ``_0827_``
       has 6 vias in global route and 30 routed, ``net25869`` 14 and 42, ``net18603`` 15 and 50,
       ``u_dp._05822_`` 34 and 67. These are the detailed router's via3 hops between met3 tracks,
       the open RC item's cause (runs 22 and 24).
   * - not held, 11 nets
     - +0.090 ns
     - by global routes that put 145 to 166 um on met1, where the detailed router put most of it
       on met3 (``net33665``: 145 um met1 in global route, 124 um met3 routed; ``net37509``: 166 um
       met1, and 93 um met3 with 62 um met1 routed). The estimate prices met1 at 0.166 fF/um and
       met3 at 0.196 fF/um (ss); sign-off's loads on these nets are 2% to 20% above the estimate's.

None of the drift comes from a difference between the view and the stage's own timing, and none
from a change that the stage did not time: the path's netlist is the same in the stage's
database and the final one. The cause is how the estimate prices these nets, the same pricing
whose share within 10% of extraction is the open RC item (requirement 3). The clock part is the
estimate of the tree's wires, which put the capture register's clock 0.103 ns and the reference
register's 0.050 ns later than extraction.

What the flow controls, and what was tried
===========================================

- The view: fixed to time the stored routes with their diodes (8e148e5). It moves this path by
  nothing.
- The short nets' met1: a net is held to met3/met4 only over 200 um of pin span. Holding nets
  over 100 um was tried at global route (run 30) and rejected: the met3/met4 tracks could not
  take the wire, and four times as much held wire stayed on met1/met2.
- The held nets' vias: not carried by the global route, and the RC item is not tried again in
  this release.

So the cause is not one that the flow controls in this release, and the table is set again from
source layouts of the release 1.3 flow (runs 31 and 32), as run 26 did. The group's drift is
measured again on the release 1.3 sign-off layout (run 33).
