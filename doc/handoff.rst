=======================================
Reusing the flow for a new sky130 block
=======================================

Four parts of vdisp's flow know nothing of the design, and the next sky130hd block can run them
unchanged. The technology set-up derives the cell lists and the run-time macro views from the
kit. The RC fit sets the wire estimates of placement and global route to the block's own
extraction. The RC correlation compares the estimate after global route with extraction, and
the stage-margin measurement sets the setup and hold margin that each layout stage repairs to.
The scripts take everything that belongs to the block from make variables. The block's own
values stand in flow/block.mk, and the layouts and reports that a run measures are given on the
make command line. A second block sets its values in its own copy of flow/block.mk and changes
no script.

No test of these build scripts is written. vdisp's own runs are the evidence that they work. The
set-up's lists are behind every layout and the sign-off (Run 24: sign-off of release 1.2). The
fit was made on three source layouts and measured on four others, and the margins were set on
four source layouts (Run 23: long nets' global routes kept on their layers). The sign-off run
measured the RC table and confirmed seven of the margin table's eight rows; it missed the
global-route setup row by 20 ps, and four sources built again with the table spread over four
times as wide on that row (Run 26: stage-margin sources built again with release 1.2's table), so four
sources can be too few for a row that one group of paths decides. Each check of the RC and margin
scripts was seen to fail on a bad input, with ``make rc-checks-fail``, ``make rc-fit-fail``,
``make rc-substitute-fail`` and ``make stage-margins-fails``.

Order of work
=============

1. Technology set-up. Set the block's values in flow/block.mk and run ``make tech``. Read the
   three lists once, since every line gives the reason why a cell is barred or kept.
2. A first layout with the kit's estimate. Before any fit the estimate takes the kit's table,
   the per-layer values that OpenRCX gives on probe wires with the kit's min, nom and max rules.
   These come from the kit alone, so vdisp's serve any sky130A block (flow/layer_rc.tcl holds
   them inline at commit a3009f0). Put them, without a ``wire_rc`` table, into
   flow/layer_rc_fitted.tcl, so that placement prices wire by the layers, and run the layout to
   the end with ``make layout-final``.
3. Fit. ``make rc-fit LAYOUT_DIR=...`` on that layout writes the block's own table.
4. A layout with the fitted table. Every stage hashes the table, so the layout runs again from
   the floorplan. ``make rc-correlate`` on it shows how near the estimate has come.
5. Margins. Commit the fitted table and build three or more source layouts with it, each by
   its target in flow/sources.mk (``make source-layouts-margins``), then run ``make
   stage-drifts`` and ``make stage-margins``. The table is the prediction bound of each row's
   statistic over the sources, and the layout stages repair to it. Until then the stages repair
   to the margins that flow/stage_margins.tcl holds, which are vdisp's and serve only as a
   start.
6. The confirming sign-off run. The sign-off layout is built after the margin table and must
   pass ``make stage-margins-check`` and ``make rc-correlate``. A layout that is one of the
   table's sources confirms nothing, and the check fails on it.

A refit or a new margin table changes files that the layout stages hash, so the layout after it
runs again from the first stage that reads them.

Block values
============

flow/block.mk is included by the Makefile before the layout and RC rules. A new block edits
that file only. flow/rc.mk stops with a message when one of its variables is unset, when a
corner of RC_CORNERS has no extraction rules, or when a check corner is not among RC_CORNERS.

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
     - vdisp
   * - KIT, PLATFORM_DIR
     - the kit's libs.ref and the platform folder
     - sky130A under $PDK_ROOT, sky130hd under $FLOW_HOME
   * - CELL_LEF, CELL_GDS, PLATFORM_LEFS
     - the cells' LEF and GDS, the platform's technology and cell LEFs
     - sky130_fd_sc_hd
   * - CORNER_SLOW, CORNER_FAST, CORNER_TYPICAL
     - the corners for drive and setup, for hold delay, and for clock balance
     - ss_100C_1v60, ff_n40C_1v95, tt_025C_1v80
   * - CELL_LIB_SS, CELL_LIB_FF, CELL_LIB_TT
     - the cell Liberty of each of those corners
     - the kit's files of the same names
   * - SRAM, SRAM_LIB, SRAM_LEF
     - the macro's name and the views that the set-up copies
     - sky130_sram_2kbyte_1rw1r_32x512_8, its typical Liberty and its LEF
   * - SRAM_SLEW_FREE
     - buses whose max_transition the Liberty copy drops
     - addr0 addr1 wmask0
   * - SRAM_ANTENNA_GATE_AREA
     - the gate area (um2) given to every macro input pin
     - 0.06
   * - BLOCK_FLAGS
     - what the block lacks and whether it is fully scanned
     - --one-supply --no-latches --no-tri-state --full-scan
   * - RC_CORNERS
     - the corners that the fit covers
     - the three corners above
   * - RC_CORNER_RULES
     - the kit's extraction rules of each of them
     - max, nom and min
   * - RC_SETUP_CORNER, RC_HOLD_CORNER
     - the corners of the setup and the hold check
     - CORNER_SLOW, CORNER_FAST
   * - RC_LAYERS
     - the signal layers of the estimate
     - met1 met2 met3 met4
   * - RC_THIN_LAYERS
     - the layers whose share of a net's wire the correlation follows
     - met1 met2
   * - RC_SDC
     - the constraints that time the layout in the measurements
     - the functional SDC
   * - RC_WORST_NETS
     - nets compared by the correlation, and nets of each layout that set a resistance factor
     - 500
   * - RC_DELAY_TOLERANCE, RC_NET_SHARE
     - the correlation's delay tolerance and the share of the nets that must lie within it
     - 0.10, 0.95
   * - RC_SLACK_TOLERANCE
     - the correlation's worst-path slack tolerance (ns)
     - 0.150
   * - RC_MARGIN_ENDPOINTS
     - the worst endpoints of each timing view in a margin row's population
     - 200
   * - CLOCK_GATE_ENABLES
     - the clock gates' enable pins, which the placement row leaves out
     - ``*/GATE``

The correlation limits are the specification's (section Wire RC table of the design
specification). The corners must also agree with the layout flow,
which extracts the routed stage at the setup and hold corners and the final layout at every
corner, and with the map of corner to rules in flow/layer_rc.tcl, which the stages and the
measurement sessions use. Both sit outside flow/block.mk today.

Technology set-up
=================

``make tech`` runs flow/setup_tech.py, which reads the kit and the platform and writes into
``build/tech``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - dont_use.txt
     - cells barred from logic, each with its reason
   * - hold_fix.txt
     - delay cells kept for hold repair, with their delay at the fast corner
   * - clock_cells.txt
     - balanced clock buffers and inverters kept for the tree
   * - one Liberty and one LEF for each macro
     - run-time copies, the Liberty without the max_transition of the named buses and the LEF
       with an antenna gate area on every input pin
   * - tech.mk
     - the three lists and the copies' paths as make variables, and the target that the later
       steps depend on

A cell is barred when the platform bars it, when it is reserved for hold repair or the clock
tree, when it has no Liberty function or only constant outputs, when its drive is weak for long
wires, when its npc layer stops just short of a side edge, or when no met1 track reaches its
pins. The thresholds of these rules are the team's and stay in the script. The rules that
depend on the block come from BLOCK_FLAGS. ``--no-latches`` bars every latch without a scan
twin, ``--full-scan`` bars flip-flops without a scan twin of the same function and drive and
clock gates without a test enable, and ``--no-tri-state`` bars tri-state outputs.
``--one-supply`` only adds to the reasons of the platform's isolation cells, level shifters and
second-supply cells, which the platform bars anyway. A block with latches or a shared bus
leaves the flag out.

The script takes one ``--macro NAME LIB LEF`` for each macro type, so a block with two macro
types needs a second set of SRAM variables and a second ``--macro`` in the Makefile's
TECH_ARGS. It stops with a message on a missing input file, on a macro whose Liberty or LEF
lacks the given name, on a bus without exactly one max_transition, on a macro LEF that already
has antenna values, and on any Liberty line that it cannot parse. Its inputs and arguments are
hashed, so a change in flow/block.mk reruns it, and synthesis and the layout rerun where its
outputs change.

Long nets keep their layers
===========================

The estimate after global route prices each net by its routed length on each layer, and met1
and met2 have about seven times the resistance of met3 and met4. Left free, the router moved
much of each long net between the two pairs, and the estimate missed the worst nets by up to a
factor of two either way (Run 11). The layout stages therefore hold every signal and clock net
whose pins span more than LONG_NET_LENGTH (200 um, half the perimeter of the pins' bounding
box) to LONG_NET_LAYERS (met3-met4). They do so before global route, before detailed route and
after each repair, and make the list again each time, since a net that a repair splits or
creates keeps no layers of its own. Pin access still uses met1 and met2.

The global router keeps those layers only as far as congestion lets it, and the detailed router
keeps them always (Run 22). After every global route, ``hold_route_layers`` in
flow/layout_setup.tcl therefore moves the long nets' wire below their layers up to the held
layer of the same direction, with vias at both ends of each moved run, in the routes that the
estimates, the repairs and the incremental guides read. It runs in the global-route stage after
each of its three global routes; a stage's database keeps the moved routes as its guides, so
every script that loads a routed stage (the later stages, the stage reports, the RC and margin
measurements) times those without a move of its own.

The router does not count the moved wire, so the move has a limit: the tracks. flow/held_routes.py
counts each gcell edge's usage as the router does and knows two capacities, from the router's
saved grid: the adjusted capacity that the router plans with (its track count less what is blocked
on the stage's own route, the layer adjustments included), and the physical tracks (the same on
a route with every layer adjustment at zero, which ``measure_route_tracks`` makes once before the
stage's first global route). A held segment goes up only in runs of edges whose target layer still
has a free physical track, counting what has moved before it, longest segments first; the rest
stays where the router put it, and the estimate prices it there. On vdisp the unbounded move of
release 1.2 put about 1,100 met3 edges over their physical tracks, along the SRAMs' pin rows; the
bounded one puts none, keeps about half of the held wire below met3/met4 where it was, and adds
usage over the adjusted capacity only, as the router's own last iterations do (Run 29).
HELD_ROUTE_BOUND=none gives release 1.2's move and only measures it.

A new block checks the edit on its own global-route stage: each call writes
``reports/held_routes/usage.tsv`` (edges and tracks over each capacity, by layer, routed and after
the move), ``moves.tsv`` (segments, runs moved, length moved and kept) and the usage after it.
``make held-routes-report`` turns them into a table, the worst edges with their place, and a
picture. The counts of the routed state must equal the router's own report of edges over the
adjusted capacity, which shows that the grid was read right; the stage stops if a move puts an
edge over its physical tracks, or if the saved grid does not match the routes. A block whose
held wire is kept in large part has met3/met4 too full for its long-net length: holding nets from
100 um on vdisp kept four times as much (Run 30).

The rule goes through the routing hook under tools/, which the stages take from ROUTE_HOOK.
``routing_hook`` in flow/layout_setup.tcl sources it, finds the long nets (``long_nets``) and
hands them to the hook's own command for net layers. The hook also runs the detailed router
without timing, because with timing the router moves nets between layers by their slack. A
routing stage without a hook stops, since the long nets would then keep no layers. The estimate
and the router must agree on layers for the fit and the correlation to mean anything, so a new
block keeps the rule and measures its values again (below). Both values are layout settings in
flow/layout.mk.

Wire RC fit
===========

The placement and global-route estimates take their values from flow/layer_rc.tcl, which
sources the fitted table flow/layer_rc_fitted.tcl. The table has two parts. ``layer_rc`` gives
resistance and capacitance per micron of each layer after global route, and ``wire_rc`` gives
one value per micron of estimated length at placement, for signal and for clock wire apart.
Each part is given for the kit's max, nom and min rules. Without ``wire_rc`` placement prices
wire by the layers.

``make rc-fit`` fits the table to the extraction of every layout of RC_FIT_LAYOUTS together:

1. flow/dump_net_layers.tcl writes each net's estimated length on each of RC_LAYERS and at
   placement, from the layout's global-route database (``probes/`` of its measurement folder).
2. flow/rc_timing.tcl times the global route at the setup corner, which tells the clock nets.
3. ``flow/rc_fit.py capacitance`` fits, at each corner of RC_CORNER_RULES, the capacitance of
   each layer by non-negative least squares over the signal nets of all layouts against their
   extracted capacitance, and one capacitance per micron at placement for signal and for clock
   wire. Resistance is still that of the table that the layouts used. It writes a trial table
   and the fit (``trial.tcl`` and ``fits.json`` in RC_FIT_DIR).
4. flow/rc_timing.tcl times each layout with the trial table at every corner, global route as it
   is and with the layer resistance at a millionth, and placement as it is and with the signal
   or the clock wire resistance at a millionth. A resistance of 0 would leave the earlier value
   in place. It also times the final layout with its SPEF.
5. ``flow/rc_fit.py resistance`` sets two factors per corner on the layers, one on RC_THIN_LAYERS
   and one on the others, and one each on the signal and the clock wire at placement, from the
   wire delay of the RC_FIT_NETS signal nets (RC_FIT_CLOCK_NETS clock nets) of largest pin span of
   each layout, which neither side's error chooses (``probes/span.tsv``). Delay is linear in the
   resistance once the capacitance is fixed, so the timings give the delay at any factor.
   Placement prices a held net by its layers, so each placement wire takes the widest nets whose
   placement delay depends on it, and the fit stops when most of its nets do not. RC_FIT_NETS
   (6,500) is chosen so that about a sixth of the widest nets lie under LONG_NET_LENGTH and set
   the met1/met2 factor; a new block counts its spans again. With
   RC_TABLE_RESISTANCE = ``kit`` the table takes the kit's layer resistance instead and shows the
   factors beside it. The report also gives each layout's ceiling: the best share of its compared
   nets within RC_DELAY_TOLERANCE that any two layer factors give. It writes RC_FITTED and
   RC_FIT_REPORT (``.csv`` and ``.rst``), and names each source layout's make target and commit.

The kit's table, which the report shows beside the fitted one, is flow/layer_rc.tcl at
RC_KIT_COMMIT. ``make rc-fit-fail`` shows the fit failing on bad inputs (too many nets asked for,
a span file cut short, a missing routed delay file, routed delays at a hundredth, where no pair of
factors tried brings a net within the tolerance, and routed delays times ten, whose best share the
factors reach only on their edge). The ceiling must be reached inside the factors tried; where the
share is flat up to an edge, as when met1/met2 carry about 1% of the compared nets' delay (run
31), the inside reaches it too, and of the factors that reach it the report gives those nearest
the trial table.

The trial starts from the table that the layouts were built with: RC_ESTIMATE_TABLE if given,
else a table inline in flow/layer_rc.tcl, else flow/layer_rc_fitted.tcl. The fit keeps that
table's ratio of resistance between layers, because the router's moves between met1 and met3
hide each layer's own resistance. A clock wire whose delays do not depend on its resistance is
reported as not fitted and keeps the trial's value (Tools, section Layout, says when that
happens).

rc_fit.py stops when fewer than 1,000 signal nets or 10 clock nets have the same pins in the
estimate and the extraction, when more than 1% of the estimated nets are missing from a SPEF,
when a fitted value is not positive, when the resistance step gets delays of other layouts than
the capacitance step, and on any SPEF line that it cannot parse. The fitted file names the
layouts that it was fitted to and the commit that measured them. It is committed with its
generator, and every layout stage hashes it.

RC correlation
==============

``make rc-correlate`` runs flow/rc_correlate.py on LAYOUT_DIR. The estimate is the global-route
database timed with the table in use (or RC_ESTIMATE_TABLE), and the reference is the detailed
route before the ECO, timed with its own OpenRCX SPEF, each at RC_SETUP_CORNER and
RC_HOLD_CORNER. The RC_WORST_NETS nets of largest estimated wire delay are compared. A net whose
driver or loads changed on the way is passed over, but an antenna diode of the router is not
counted as a change. A corner passes when RC_NET_SHARE of those nets lie within
RC_DELAY_TOLERANCE of extraction and the worst slacks of the two sessions lie within
RC_SLACK_TOLERANCE.

The report also shows, from flow/wire_layers.tcl, how the worst nets' wire moves between
RC_THIN_LAYERS and the other layers from global to detailed route, and says whether the layout
was built with the table that the estimate takes here. It writes RC_REPORT (``.csv`` and
``.rst``) and fails on a miss, on a missing file, and on a table line that it cannot parse.

The estimate taken apart
========================

``make rc-substitute`` tells which part of the estimate is wrong on the compared nets of
LAYOUT_DIR, at RC_SETUP_CORNER. flow/rc_probe_estimate.tcl and flow/rc_probe_extract.tcl probe the
estimate and OpenRCX (one session a probe, since OpenRCX keeps the via resistance of its first
extraction), each doubling one layer of RC_PROBE_METALS or RC_PROBE_VIAS, and the difference of a
net's path resistance from the driver to its worst load is that layer's part.
flow/rc_substitute.py then puts the routed parts in place of the estimate's one at a time in the
estimate's own SPEF, and the nets are timed again. It writes RC_SUBSTITUTION_REPORT, and fails
on a probe that lacks a compared net, on an estimate that its own SPEF does not give back within
0.02 ps, and on parts of other nets (``make rc-substitute-fail``). ``make rc-trace`` with
RC_TRACE_NETS and RC_TRACE_KINDS follows named compared nets from their guides to their
extraction (RC_TRACE_REPORT). On this block the resistance to the worst load is the part that
matters, and its net-to-net spread comes from the detailed router's via3 hops (Run 22; Run 24:
sign-off of release 1.2).

Stage margins
=============

The margins are measured on finished layouts, so that no later repair moves them. ``make
stage-drifts MARGIN_LAYOUTS="A B C"`` times the final database of each layout once for each
stage's view (flow/stage_drift.tcl): placement with ideal clocks and the placement estimate, the
clock tree with propagated clocks and the same estimate, global route with the estimate of the
global routes that the final database keeps as its guides (the stage's own after the long nets'
move, and the repair rounds'), and the detailed-route stage with the SPEF that the ECO
read for its last judgement (``reports/final_judged.tsv``). The reference is sign-off's own
extraction of the layout, from ``signoff run --only parasitics -D layout=A`` into ``A/signoff``.
Every view writes the slack of every constrained endpoint, setup at RC_SETUP_CORNER and hold at
RC_HOLD_CORNER, into ``A/drift``.

``make stage-margins`` then runs flow/stage_margins.py on those views. For each row the
population is the RC_MARGIN_ENDPOINTS worst endpoints of the view together with as many of the
reference, the statistic is the MARGIN_COVERAGE percentile of the drift over it, and the margin
is the upper 95% prediction bound of the statistic on a further layout, from the layouts' mean
and standard deviation, rounded up to 10 ps and never below zero. Three layouts or more are
needed, and each must carry the source note that its make target writes (flow/sources.mk), which
the table names. MARGIN_EXCLUDE leaves endpoints out of a row. vdisp leaves the clock gates' enable
checks (CLOCK_GATE_ENABLES) out of the placement row, because ideal clocks give them none of the
tree's latency behind the gate. The script writes MARGIN_TABLE (``.csv`` and ``.rst``) and
MARGIN_TCL, which the layout stages source.

``make stage-margins-check`` measures LAYOUT_DIR the same way against MARGIN_TABLE.csv. It writes
MARGIN_REPORT (``.csv`` and ``.rst``) and fails when a statistic exceeds its margin, when a row is
missing, when the table has fewer than three source layouts, when LAYOUT_DIR is one of them, and
when a view times fewer than 1,000 endpoints. ``make stage-margins-fails`` shows each of these
failures on a bad input.

Measurement sessions
====================

The RC targets run their timing in sessions of the place-and-route tool on 4 threads, with the
layout flow's settings and flow/layout_setup.tcl. Each session writes a log beside its output.

.. list-table::
   :header-rows: 1

   * - script
     - takes
     - writes
   * - flow/rc_timing.tcl
     - RC_DB, RC_CORNER, RC_SDC, and RC_PARASITICS (``placement``, ``global_routing`` or
       ``spef:FILE``). Optionally RC_CHECK (setup or hold) and RC_TABLE with
       RC_RULES and the scales RC_LAYER_R_SCALE, RC_SIGNAL_R_SCALE and RC_CLOCK_R_SCALE.
     - RC_NETS, with each net's wire delay, wire capacitance, clock flag, driver and loads.
       Optionally RC_WORST (the worst path).
   * - flow/dump_net_layers.tcl
     - RC_DB, RC_CORNER, RC_LAYERS, RC_PROBE_DIR
     - one SPEF for each layer with 1 fF/um on that layer alone, one for placement, and
       ``probes.tsv``, which lists them
   * - flow/wire_layers.tcl
     - RC_DB, RC_ROUTE (``global_route`` or ``detailed_route``), RC_WIRES
     - RC_WIRES, each net's wire length by layer

flow/rc_tables.py is the module through which rc_fit.py, rc_correlate.py and stage_margins.py
read these tables and write their reports. It refuses a missing file, a missing column, an
empty table, a line with the wrong number of fields, an unparsed delay or clock flag, and a
malformed ``CORNER=FILE`` list. It leaves the router's antenna diodes out of a net's loads.

Supply feed points
==================

flow/power_sources.py writes the feed points of sign-off's IR check, both ends of every strap
of the given layer that spans the die, into the marked block of a sign-off configuration. It
takes the grid stage's DEF, the configuration, each supply net and the layer, and stops when a
net has no such strap or the configuration has no marked block. ``make power-sources`` writes
vdisp's configuration from ``3_pdn.def`` with vccd1 and vssd1 on met5, and
``make power-sources-check`` runs it on a copy and fails on a difference. The nets and the layer
are given in flow/layout.mk. Both targets depend on the grid stage and build it when it is
missing.

Spare cells
===========

The spare stage (flow/spares.tcl, stage 9_1_spares after the clock tree) and the spare report
(flow/spare_report.py, ``make spare-report``) know nothing of vdisp but what flow/block.mk gives
them in the SPARE_* values. A new block sets them in this order.

1. Mix (SPARE_MIX, a file of master and count lines with one conb_1). Start from the cells that
   the block's last functional ECOs needed, or from vdisp's group, and take each gate at the size
   whose drive reaches the bound below: the x4 gates of sky130_fd_sc_hd drive 100 to 118 fF at the
   0.5 ns slew limit at ss_100C_1v60, but nor2, xor2 and a21oi only 40 to 47 fF. Keep two small
   buffers as receivers for signals from far, one buffer strong enough for the longest net that a
   fix may add (buf_12, about 280 fF), a delay cell for hold at the fast corner, and flops with
   reset if the block's fixes may add state. Every master must be in the kit and not barred by the
   technology set-up's lists.
2. Bound (SPARE_BOUND), the pitch's real setting: the distance in um from any logic cell to the
   nearest complete group. Derive it from the weakest direct driver's load at the slew limit, less
   the pins it drives, over the wire capacitance of the fitted RC table's max corner, with a
   quarter of a group's width for the spare's place in its group and 15% for detours (design
   specification, section Spare cells, Distance bound). The number of groups follows from the
   bound and the floorplan; the stage prints it with the share of the logic cells, which should
   come to about 1% to 2%. A tighter bound gives more groups; a weaker gate mix gives a tighter
   bound.
3. Hot units (SPARE_HOT_PATTERNS, SPARE_HOT_BOUND): register name patterns of the units where a
   fix is most likely, and a tighter bound for them. The stage adds groups until each such
   register is within it, and the report fails a pattern that matches nothing.
4. Channels (SPARE_GAP_WIDTH, SPARE_CHANNEL_WIDTH, SPARE_MACRO_MARGIN, SPARE_READ_MACRO,
   SPARE_READ_STRIP): the gaps between macros of a row, the strips between a macro and the core
   edge, and the rows beside a macro's read port, which the SRAM and port nets need. Set the
   widths from the floorplan; groups keep out of these, and their cells are left out of the
   bound. A block without such a macro leaves SPARE_READ_MACRO as a macro that it has, with
   SPARE_READ_STRIP at 0.
5. Check with ``make layout-place spare-report CHECK_LAYOUT_STAGE=9_1_spares`` and look at
   ``make layout-spare-picture``. ``make flow-test`` shows the report failing on a layout with one
   group removed.

The stage runs after the clock tree, because the tree builder stops on a dont_touch flop and the
tree's and the repairs' buffers must be counted in the cover. The cells that the routing repairs
add later are not covered when the groups are chosen, which is why the report runs again on the
final layout.

Make targets and command-line variables
=======================================

The RC and margin targets are in flow/rc.mk. They measure finished layouts and never build one,
because a layout run takes minutes and may be under way in another session. They stop when a
file of a layout is missing (``make layout-final`` writes them all), and every report names the
layout by the hash of its databases and SPEFs and by the commit that measured it.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - writes
   * - tech
     - flow/setup_tech.py
     - ``build/tech``
   * - rc-fit
     - flow/dump_net_layers.tcl, flow/rc_timing.tcl, flow/rc_fit.py
     - RC_FITTED, RC_FIT_REPORT
   * - rc-correlate
     - flow/rc_timing.tcl, flow/wire_layers.tcl, flow/rc_correlate.py
     - RC_REPORT
   * - source-layouts-rc, source-layouts-margins
     - the layout flow from a committed flow, on 4 threads, with the source's margin rows
     - ``build/sources/NAME`` and its ``source.txt``
   * - stage-drifts
     - flow/stage_drift.tcl, and sign-off's extraction of each layout
     - each layout's ``drift/`` and ``signoff/``
   * - stage-margins
     - flow/stage_margins.py
     - MARGIN_TABLE, MARGIN_TCL
   * - stage-margins-check
     - flow/stage_drift.tcl, flow/stage_margins.py
     - MARGIN_REPORT, and fails when a margin is not confirmed
   * - stage-margins-fails
     - the margin check on bad inputs
     - the bad inputs and their logs under LAYOUT_DIR's ``drift/bad/``, and fails when the check
       passes one of them
   * - rc-fit-fail
     - the fit on bad inputs
     - the bad inputs and their logs under RC_FIT_DIR, and fails when the fit passes one of them
   * - rc-checks-fail
     - the correlation on bad inputs
     - the bad inputs and their logs under the measurement folder's ``bad/``, and fails when a
       check passes one of them
   * - power-sources, power-sources-check
     - flow/power_sources.py
     - the sign-off configuration's feed points

These are given on the command line for a run. Reports are named without ``.csv`` and ``.rst``.

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
     - default
   * - LAYOUT_DIR
     - the layout measured or checked
     - build/layout
   * - RC_FIT_LAYOUTS
     - the layouts that the fit takes together
     - LAYOUT_DIR
   * - MARGIN_LAYOUTS
     - the source layouts of the margin table, three or more
     - the margin sources of flow/sources.mk
   * - RC_OUT
     - a folder for the measurements, each layout's in RC_OUT/NAME after its folder's name, in
       place of the layout's own ``rc/``
     - none
   * - RC_REPORT
     - the correlation report
     - runs/rc_correlation
   * - RC_FIT_REPORT
     - the fit's report
     - runs/rc_table
   * - MARGIN_TABLE
     - the margin table that stage-margins writes and the check reads
     - runs/stage_margins
   * - MARGIN_REPORT
     - the check's report
     - runs/stage_margins_check
   * - RC_FITTED
     - the fitted table
     - flow/layer_rc_fitted.tcl
   * - MARGIN_TCL
     - the margins for the layout stages
     - flow/stage_margins.tcl
   * - RC_ESTIMATE_TABLE
     - a candidate table that the measurements take in place of the fitted one
     - none

The defaults write committed files, and the layout stages read flow/layer_rc_fitted.tcl and
flow/stage_margins.tcl whatever RC_FITTED and MARGIN_TCL say. To look at a fit before it is
committed, we write it under ``build/`` and measure it as a candidate, for example::

    make rc-fit LAYOUT_DIR=build/lay45c RC_FITTED=build/try/fit.tcl RC_FIT_REPORT=build/try/rc_table
    make rc-correlate LAYOUT_DIR=build/lay45c RC_ESTIMATE_TABLE=build/try/fit.tcl RC_REPORT=build/try/rc_correlation

With RC_OUT, two layouts whose folders have the same name would share a measurement folder, and
make refuses them. RC_DIR follows LAYOUT_DIR and RC_OUT and is refused on the command line.

What a new block measures again
===============================

The scripts, the kit's estimate table, the via resistances and the set-up's rules carry over.
What follows from vdisp's own layout does not.

.. list-table::
   :header-rows: 1

   * - item
     - why it is measured again
   * - the fitted wire table
     - it follows the block's mix of wire on met1 and met2 against met3 and met4, which the
       floorplan, the density and the router set. The new block fits its own table on its own
       extraction with the same script.
   * - the correlation
     - it is a property of one block's layout
   * - the stage margins
     - they follow the block's paths, its clock tree and its repair rounds, and come from its
       own layouts
   * - the long-net length and layers
     - 200 um and met3-met4 were chosen on vdisp's trials (Run 11). A new block repeats the
       trial with the correlation's layer report, since a lower length crowds met3 and met4 and
       a higher one leaves nets free to move.
   * - the floorplan
     - it sets the wire mix, the congestion and therefore all of the above
   * - the cell lists and the macro views
     - they are cheap to derive again, and the reasons must be read against the new block's
       flags and macros

RC table on two floorplans
==========================

vdisp's table was fitted on three layouts of the 45% outline (run 23, every long net held to
met3/met4 in both routers and in the estimate) and measured with make rc-correlate on layouts
that it was not fitted on:

.. list-table::
   :header-rows: 1

   * - layout
     - within 10%, ss / ff
     - median ratio, ss / ff
     - worst slack apart, setup / hold
   * - 45% outline, this flow (run 24, the sign-off run)
     - 20.0% / 18.2%
     - 0.812 / 0.780
     - +103 / +5 ps
   * - 45% outline, this flow (run 23, four margin source layouts)
     - 18.0 to 23.0% / 16.8 to 20.0%
     - 0.79 to 0.82 / 0.77 to 0.79
     - +16 to +111 / -4 to +3 ps
   * - first outline, first release's flow (run 09's layout)
     - 1.2% / 2.4%
     - 0.423 / 0.466
     - -1,449 / -68 ps

On the first outline the estimate runs more than half low and the worst setup path is estimated
1.4 ns low: that layout's router moved long nets between met1/met2 and met3/met4 freely, and the
estimate now moves their global-route met1 up to met3/met4 where that router left it. The table
and the estimate therefore carry only to a layout routed under the same long-net rule, and they
do not carry to another block: a new block refits the table on its own extraction with make
rc-fit, on layouts of its own flow and floorplan, and measures it on others. The first outline
could not be rebuilt with this flow (run 10).
