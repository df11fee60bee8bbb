====
Runs
====

One row for each run that decided something; the records beside this table give the paths,
the diagnosis and the fix. Slack is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold in
mode func, from the flow's own reports unless the row says sign-off. Area is the standard-cell
area. A utilisation marked "with macros" counts every instance over the core, as sign-off does,
and the others count standard cells over the placeable core (the core less the macros, their
halos and the channels).

Overflow: up to run 22 the column gives the global router's own report, "none over capacity"
where it ended with no gcell edge short of tracks. From run 23 the long nets' move after each
global route adds wire that the router does not count; from run 28 the column gives the first
global route's edges over the router's adjusted capacity (all within the physical tracks) and,
after the first move, the tracks over the adjusted capacity that the router's own warning gives
and, where measured (flow/held_routes.py, run 29), the edges over the physical tracks. The
logs of run 23's layouts were not kept, so its overflow after the move is not known.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 01 first synthesis, four lane counts
     - 87dbc6c
     - synthesis
     - (ideal clocks)
     -
     -
     -
     -
     - 33,993 to 34,958 cells
   * - 02 first floorplan and placement
     - c1dbadc
     - repair
     - -0.20 ns
     - -0.31 ns
     - +0.35 ns
     -
     -
     - 0.39 mm2, 34.1% at the floorplan
   * - 03 read-data registers, clock tree
     - 21ff1ea
     - clock tree
     - +1.39 ns
     - 0
     - +0.05 ns
     -
     -
     - 75% with macros
   * - 04 global-route overflow, band widened
     - 8ce7b1a
     - global route
     - +1.38 ns
     - 0
     - +0.05 ns
     - 52,727 gcells, then none over capacity
     -
     - 25.7% at the floorplan
   * - 05 detailed route and repair rounds
     - 09b32ac
     - extraction
     - +0.859 ns
     - 0
     - +0.052 ns
     - none
     - 0 (router)
     - 3.21 m of wire
   * - 06 wire RC fitted to extraction
     - b50967d
     - extraction
     - see record
     -
     -
     -
     -
     -
   * - 07 first full sign-off
     - 135eb10 (layout of 09b32ac)
     - sign-off
     - +0.678 ns (sign-off)
     - 0
     - +0.046 ns (sign-off)
     - none
     - 19 (npc.2)
     - 0.508 mm2 placed, 69.4% with macros
   * - 08 port buffers, repair rounds, ECO stage, final layout
     - 541a17a to 1c0d376
     - extraction
     - +0.797 ns
     - 0
     - +0.021 ns
     - none
     - 0 (router)
     - 48,846 placed cells, 69% with macros
   * - 09 sign-off of the release
     - 1c0d376
     - sign-off PASS
     - +0.799 ns (sign-off)
     - 0
     - +0.011 ns (sign-off)
     - none
     - 0
     - 0.512 mm2 placed, 69.4% with macros, 25.7% of the placeable core at the floorplan
   * - 10 45% outline, three layouts (lay45a to lay45c)
     - ea51148 to 1d5f268
     - extraction (lay45c)
     - +1.207 ns
     - 0
     - +0.102 ns
     - none over capacity (lay45b, lay45c)
     - 0 (router)
     - 0.397 mm2 after the scan swap, 44.91% with macros at the floorplan
   * - 11 router layer moves, long nets held to met3/met4
     - 1d5f268
     - detailed route (trials), extraction (lay45c)
     - as run 10
     -
     -
     - none over capacity
     - 0 (router)
     - 4,885 nets held
   * - 12 RC correlation, three attempts (lay45d to lay45f)
     - b1abba3 to d6907f6
     - extraction
     - +1.713 ns (lay45f)
     - 0
     - +0.072 ns (lay45f)
     - none over capacity
     - 0 (router)
     - best 23.2% / 18.4% of the worst nets within 10%
   * - 13 stage-margin table from lay45f and lay45g
     - 7ea07da
     - extraction
     - +1.504 ns (lay45g)
     - 0
     - +0.096 ns (lay45g)
     - none over capacity
     - 0 (router)
     -
   * - 14 first sign-off candidate, clean clone
     - 5863fbd
     - sign-off FAIL (LVS did not run), margin check FAIL by 0.5 ps
     - +1.392 ns (sign-off)
     - 0
     - +0.089 ns (sign-off)
     - none over capacity
     - 0
     - 0.574 mm2 placed, 48.6% with macros (sign-off), 44.91% at the floorplan
   * - 15 sign-off, clean clone
     - c69a045
     - sign-off PASS; own checks: RC correlation and detailed-route setup margin missed
     - +1.352 ns (sign-off)
     - 0
     - +0.093 ns (sign-off)
     - none over capacity
     - 0
     - 0.567 mm2 placed, 48.5% with macros (sign-off), 44.91% at the floorplan
   * - 16 release 1.0, ``--release`` on run 15's layout
     - 1c5c5dd
     - sign-off PASS (release bars)
     - +1.352 ns (sign-off)
     - 0
     - +0.093 ns (sign-off)
     - none over capacity
     - 0
     - as run 15
   * - 17 stage-margin views on three source layouts
     - e6c38e2
     - extraction, with sign-off's extraction of each
     - +1.016 to +1.218 ns (final stage)
     - 0
     - +0.090 to +0.113 ns (final stage)
     - none over capacity
     - 0 (router)
     - see record
   * - 18 RC table fitted on the widest nets, three tables measured
     - f99c731, a9f9c87
     - extraction
     - see record
     -
     -
     -
     -
     -
   * - 19 margin table from four source layouts
     - a9f9c87
     - extraction, with sign-off's extraction of each
     - +1.217 to +1.653 ns (final stage)
     - 0
     - +0.081 to +0.123 ns (final stage)
     - none over capacity
     - 0 (router)
     - 3.179 to 3.194 mm2 with macros after the clock tree
   * - 20 sign-off of release 1.1, clean clone
     - d89e365
     - sign-off PASS; own checks: RC correlation share missed, margin table confirmed
     - +1.632 ns (sign-off)
     - 0
     - +0.034 ns (sign-off)
     - none over capacity
     - 0
     - 0.572 mm2 placed, 48.6% with macros (sign-off), 44.91% at the floorplan
   * - 21 release 1.1, ``--release`` on run 20's layout
     - d7c0f68
     - sign-off PASS (release bars)
     - +1.632 ns (sign-off)
     - 0
     - +0.034 ns (sign-off)
     - none over capacity
     - 0
     - as run 20
   * - 22 the estimate taken apart on run 20's layout, router settings tried
     - 662025d
     - probes, substitution table, detailed route again on run 20's netlist
     - see record
     -
     -
     - none over capacity
     - 0 (router, each trial)
     -
   * - 23 long nets' global routes kept on their layers, both tables set again
     - 51a6efd to df05c0c
     - seven source layouts to extraction
     - +1.28 to +1.82 ns (final stage)
     - 0
     - +0.026 to +0.063 ns
     - first route none short of tracks; after the move not measured (logs not kept)
     - 0 (router)
     - see record
   * - 24 sign-off of release 1.2, clean clone
     - f2e4576
     - sign-off PASS; own checks: RC correlation share and the global-route setup margin missed
     - +1.830 ns (sign-off)
     - 0
     - +0.090 ns (sign-off)
     - first route 3,637 edges over adjusted capacity; after the move 9,773 tracks over it and 1,235 edges over physical tracks (run 29)
     - 0
     - 0.569 mm2 placed, 48.5% with macros (sign-off), 44.91% at the floorplan
   * - 26 stage-margin sources built again with release 1.2's table
     - f2e4576, e4fe2b2
     - four source layouts to extraction, with sign-off's extraction of each
     - see record
     -
     -
     - first route 1,824 to 3,637 edges over adjusted capacity; after the move 7,262 to 9,773 tracks over it (router's warning)
     - 0 (router)
     - table not committed
   * - 25 release 1.2, ``--release`` on run 24's layout
     - e4fe2b2
     - sign-off PASS (release bars)
     - +1.830 ns (sign-off)
     - 0
     - +0.090 ns (sign-off)
     - as run 24
     - 0
     - as run 24
   * - 27 one layout built with run 26's margin table, its margin check
     - 9ac4af1 (flow of f2e4576)
     - extraction, with sign-off's extraction; all eight margin rows confirmed
     - +1.550 ns (final stage)
     - 0
     - +0.066 ns (final stage)
     - first route 3,639 edges over adjusted capacity; after the move 9,842 tracks over it (router's warning)
     - 0 (router)
     - table not taken into the flow
   * - 28 release 1.2's global-route drift traced arc by arc
     - 0dcc6b1 (layout 8b60696c rebuilt), 8e148e5
     - trace of rst_n to u_dp.write_data[27] in the stage's view, the margin view and sign-off
     - +2.041 ns on the path (view), +1.821 ns (sign-off)
     -
     -
     - as run 24
     -
     - as run 24
   * - 29 the long nets' move measured against the router's tracks, and bounded
     - 7c3ebad
     - global route of run 24's tree with release 1.2's move and with the bounded move; detailed route of the bounded one
     - +1.79 ns (global-route stage, both)
     - 0
     - +0.10 ns (global-route stage, both)
     - release 1.2's move: 1,041 to 1,235 edges over physical tracks; bounded: none, 3,868 edges over adjusted capacity after the last move
     - 0 (router, bounded)
     -
   * - 30 nets over 100 um held, judged at global route
     - 7c3ebad with LONG_NET_LENGTH=100
     - global route; rejected there
     - +1.74 ns (global-route stage)
     - 0
     -
     - none over physical tracks; 11,015 edges over adjusted capacity after the last move, 76,424 um kept on met1/met2
     -
     -
   * - 31 RC table fitted again on three source layouts of the bounded move
     - 8e148e5 (sources), 0290630, 637e4a0
     - three source layouts to extraction, fit
     - +1.26 to +1.83 ns (final stage)
     - 0
     -
     - none over physical tracks
     - 0 (router)
     - see record
   * - 32 margin table set from four source layouts of the release 1.3 flow
     - 637e4a0 (sources), bff6e2b
     - four source layouts to extraction, with sign-off's extraction of each
     - +1.24 to +1.79 ns (final stage)
     - 0
     -
     - none over physical tracks
     - 0 (router)
     - see record
   * - 33 sign-off of release 1.3, clean clone
     - bff6e2b
     - sign-off PASS; own checks: all pass but the RC correlation share
     - +1.832 ns (sign-off)
     - 0
     - +0.083 ns (sign-off)
     - first route 3,762 edges over adjusted capacity; after the last move 3,991 edges over it and none over physical tracks
     - 0
     - 0.574 mm2 placed, 48.6% with macros (sign-off), 44.91% at the floorplan
   * - 34 release 1.3, ``--release`` on run 33's layout
     - 5da87bf
     - sign-off PASS (release bars)
     - +1.832 ns (sign-off)
     - 0
     - +0.083 ns (sign-off)
     - as run 33
     - 0
     - as run 33
   * - 35 first run of ECO 1 on release 1.3's database
     - 8e911c7
     - ECO stage; frozen and goals only
     - +3.384 ns at the patched endpoints (stage's extraction); 0.71 ns slew on the far bits' net
     - 0
     - +0.161 ns at the patched endpoints
     - incremental route; 189 nets rerouted (goal 24)
     - 0 (router)
     - 7 cells added
   * - 36 ECO 1 with held routes
     - 9768698
     - ECO stage, own checks of the copy; sign-off run stopped for memory during DRC
     - +1.686 ns over the block, +3.399 ns at the patched endpoints (stage's extraction)
     - 0
     - +0.098 ns over the block, +0.128 ns at the patched endpoints
     - 23 nets rerouted, no other route changed
     - 0 on changed nets (router)
     - 8 cells added, 574,122 um2 (sign-off)
   * - 37 first clean-clone sign-off of release 1.4
     - b89d21a
     - both sign-off runs PASS; two own checks started before their inputs
     - +1.832 ns (sign-off, both layouts)
     - 0
     - +0.083 ns (sign-off, both layouts)
     - as runs 33 and 36
     - 0
     - as run 38
   * - 38 sign-off of release 1.4, clean clone
     - db558f6
     - sign-off PASS on both layouts; own checks: all pass but the RC correlation share
     - +1.832 ns (sign-off, both layouts)
     - 0
     - +0.083 ns (sign-off, both layouts)
     - release 1.3's as run 33; ECO 23 nets rerouted, no other route changed
     - 0
     - 0.574 mm2 placed (574,046 and 574,122 um2), 48.6% with macros (sign-off)
   * - 39 release 1.4, ``--release`` of both configurations on run 38's layouts
     - 0d21e3a
     - sign-off PASS on both (release bars)
     - +1.832 ns (sign-off, both layouts)
     - 0
     - +0.083 ns (sign-off, both layouts)
     - as run 38
     - 0
     - as run 38
   * - 40 clock insertion of releases 1.2 and 1.3 traced; tree builder's skew bound 0 tried
     - a6ee96e
     - clock-tree stage trials; routed layouts of HEAD and the fix
     - +1.138 ns fix, +1.491 ns HEAD (flow, routed)
     - 0
     - +0.087 ns fix (flow, routed)
     - not read
     - not run
     - not read
   * - 41 spare stage's first layouts: 81, 74 and 67 groups
     - 2bec09d, 620f177, 73d31bd
     - full sign-off of the first layout (all pass but record); the later two routed
     - +1.315 ns (sign-off, first); +1.552 and +1.499 ns (flow, second and third)
     - 0
     - +0.081 and +0.096 ns (flow, second and third)
     - not read
     - 0 (first, sign-off)
     - 1,134, 1,184 and 1,072 spare cells
   * - 42 sign-off of release 1.5, clean clone
     - fb2ac09
     - sign-off PASS with the frozen footprint; own checks: all pass but the RC correlation share
     - +1.959 ns (sign-off)
     - 0
     - +0.084 ns (sign-off)
     - grt setup margin row 0.147 ns of 0.17
     - 0
     - 0.581 mm2 placed (565,663 um2 logic, 14,922 um2 spare), 48.7% with macros (sign-off)
   * - 43 release 1.5, ``--release`` on run 42's layout
     - ed7c6d2
     - sign-off PASS (release bars), 31 checks, the lock and the record compared
     - +1.959 ns (sign-off)
     - 0
     - +0.084 ns (sign-off)
     - as run 42
     - 0
     - as run 42
   * - 44 reset and latency checks with axil_clk on the shared rising edges of clk
     - f4423ed
     - own checks: reset from an unknown state on the RTL, the synthesized and release 1.5's
       final netlist (final DEF as run 42's) and latency on the RTL, all pass; the former clock
       generator fails the new clock check
     - not run
     - not run
     - not run
     - not run
     - not run
     - as run 42
