=======================================
Reusing the flow for a new sky130 block
=======================================

Four parts of vdisp's flow know nothing of the design and can serve the next sky130hd block as
they are: the technology set-up, which derives the cell lists and the run-time macro views from
the kit, the fit of the wire estimates to the block's own extraction, the correlation of those
estimates with extraction, and the measurement of the setup and hold margin that each layout
stage must leave. This page tells what each part takes and writes, what a new block sets, in
which order the parts run, and what must be measured again on the new block.

No test of these build scripts is written. The evidence that they work is vdisp's own runs:
the set-up's lists behind every layout and the sign-off (Run 09: sign-off of the release), and
the fit, the correlation and the margins measured on vdisp's layouts (Run 06: estimates fitted
to the extraction, margins, and Run 08: port buffers, repair rounds, ECO stage and final
layout). Each check of the RC and margin scripts is shown failing on a bad input by
``make rc-checks-fail``.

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
     - run-time copies: the Liberty without the max_transition of the named buses, the LEF with
       an antenna gate area on every input pin
   * - tech.mk
     - the three lists and the copies' paths as make variables, the target that the later
       steps depend on

A cell is barred when the platform bars it, when it is reserved for hold repair or the clock
tree, when it has no Liberty function or only constant outputs, when its drive is weak for
long wires, when its npc layer stops just short of a side edge, or when no met1 track reaches
its pins. The rules that depend on the block come from its flags (below). The thresholds of the
rules are the team's and stay in the script.

Everything that belongs to the block is set in flow/block.mk, which the Makefile includes and
turns into the script's arguments. A new block edits that file only:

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

The flags decide the block-dependent rules. ``--no-latches`` bars every latch without a scan
twin, ``--full-scan`` bars flip-flops without a scan twin of the same function and drive and
clock gates without a test enable, and ``--no-tri-state`` bars tri-state outputs. ``--one-supply``
only adds to the reasons of the platform's isolation cells, level shifters and second-supply
cells, which the platform bars anyway. A block with latches or a shared bus leaves the flag out.
The script takes one ``--macro NAME LIB LEF`` for each macro type, so a block with two macro
types needs a second set of SRAM variables and a second ``--macro`` in the Makefile's TECH_ARGS.

The script stops with a message on a missing input file, on a macro whose Liberty or LEF lacks
the given name, on a bus without exactly one max_transition, on a macro LEF that already has
antenna values, and on any Liberty line that it cannot parse. Its inputs and arguments are
hashed, so a change in flow/block.mk reruns it, and synthesis and the layout rerun where its
outputs change.

Wire RC fit
===========

The placement and global-route estimates price each net by its length on each layer, with the
values of flow/layer_rc.tcl, and that file sources the fitted table flow/layer_rc_fitted.tcl.
``make rc-fit`` fits that table to the extraction of a routed layout:

1. flow/dump_net_layers.tcl reads the global-route database and writes each net's estimated
   length on each layer (the probes, ``$(RC_DIR)/probes/probes.tsv``).
2. ``flow/rc_fit.py capacitance`` fits capacitance per layer to every net's extracted
   capacitance at each corner and writes a trial table (``$(RC_DIR)/trial.tcl``) and the fit
   (``$(RC_DIR)/fits.json``).
3. flow/rc_timing.tcl times the global route with the trial table, once with its wire
   resistance and once with a millionth of it, and the routed layout with its SPEF, and writes
   each net's wire delay.
4. ``flow/rc_fit.py resistance`` sets one resistance factor per corner from the delays of the
   worst nets and writes flow/layer_rc_fitted.tcl, runs/rc_table.csv and runs/rc_table.rst.

The fitted file says which layout it was fitted to. It is committed with its generator, and
every stage's stamp hashes it, so a refit reruns the layout.

RC correlation
==============

``make rc-correlate`` runs flow/rc_correlate.py on the same layout. It compares the wire delay
after global route with the delay on the detailed route before the ECO, extracted by OpenRCX,
on the 500 nets of largest estimated delay, and the worst-path slack of the two, at the setup
and the hold corner. It writes runs/rc_correlation.csv and runs/rc_correlation.rst and fails
when fewer than 95% of those nets are within 10% or the worst slacks are more than 150 ps
apart, which are vdisp's targets for the correlation (requirement 3, in the README's targets
and results).

Stage margins
=============

``make stage-margins`` runs flow/stage_margins.py. It takes the slack of the 200 worst
endpoints of each stage (placement, clock tree, global route and detailed route, from
``make layout-slack``) and compares it with the slack of the same endpoints on the final
layout with its extraction, setup at the slow corner and hold at the fast one. The margin of a
stage is its largest drift, rounded up to 10 ps. It writes runs/stage_margins.csv and
runs/stage_margins.rst. ``make stage-margins-check`` reads a committed table and fails when a
later layout drifts beyond any of its margins.

Targets and variables
=====================

The RC and margin targets are in flow/rc.mk. They measure the layout that LAYOUT_DIR names and
never build one, because a layout run takes minutes and may be under way in another session.
They stop when a file of that layout is missing (``make layout-final`` writes them all), and
each report names the layout by the hash of its files and the commit that measured it.

.. list-table::
   :header-rows: 1

   * - target
     - writes
   * - rc-fit
     - flow/layer_rc_fitted.tcl, runs/rc_table.csv, runs/rc_table.rst
   * - rc-correlate
     - runs/rc_correlation.csv, runs/rc_correlation.rst
   * - stage-margins
     - runs/stage_margins.csv, runs/stage_margins.rst
   * - stage-margins-check
     - nothing, and fails when a margin is exceeded
   * - rc-checks-fail
     - the bad inputs under ``$(RC_DIR)/bad``, and fails when a check passes one of them

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
     - vdisp
   * - LAYOUT_DIR
     - the layout measured (set in flow/layout.mk)
     - build/layout
   * - RC_DIR
     - where the measurements of that layout go
     - $(LAYOUT_DIR)/rc
   * - RC_GRT_DB, RC_ROUTE_DB, RC_ROUTED_DB
     - the global route, the detailed route before the ECO, and the final layout
     - 10_grt.odb, 11_route.odb, final.odb
   * - RC_CORNERS
     - the corners that the fit covers
     - ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
   * - RC_CHECK_CORNERS
     - the setup and hold corners of the correlation
     - ss_100C_1v60 ff_n40C_1v95
   * - RC_STAGES
     - the stages whose slack reports the measurements read
     - place cts grt drt final
   * - RC_FITTED
     - the fitted table that rc-fit writes
     - flow/layer_rc_fitted.tcl
   * - RC_REPORTS
     - the folder of the tables and reports
     - runs
   * - RC_SESSION
     - the timing sessions' command, on 4 threads
     - PNR with -threads 4

Some block values still sit in the scripts: the map of corner to extraction rules (RULES in
flow/rc_fit.py, corner_rules in flow/layer_rc.tcl), the corner of each check (CHECKS in
flow/rc_correlate.py and flow/stage_margins.py), the stages (STAGES), and the correlation's
limits (WORST_NETS, DELAY_TOLERANCE, SHARE_TARGET, SLACK_TOLERANCE_NS). A block with other
corners or other limits changes them there.

Order of work
=============

1. Technology set-up. Set flow/block.mk and run ``make tech``. Read the three lists once, since
   their reasons say why each cell is barred or kept.
2. A first layout with the kit's estimate. flow/layer_rc.tcl holds the kit's own table inline
   (the probe-wire values of OpenRCX with the kit's rules, as at commit a3009f0), in place of
   the line that sources vdisp's fitted table. Run the layout to the end (``make layout-final``).
3. Fit. ``make rc-fit`` on that layout writes the block's own table.
4. A layout with the fit, run from the floorplan again, since every stage's stamp has changed.
   ``make rc-correlate`` on it shows how near the estimate has come.
5. Margins from two or three layouts. ``make stage-margins`` on each layout in turn (with
   LAYOUT_DIR set to it) and the largest margin of each row kept, so that the table covers the
   spread between runs and not only one run's drift.
6. The confirming run. One more layout, made after the table, passes
   ``make stage-margins-check`` and ``make rc-correlate`` before the block goes to sign-off.
   A table that has been measured only on the layout it is checked against confirms nothing.

What a new block measures again
===============================

The scripts, the via resistances, the map of corner to extraction rules and the set-up's rules
carry over. What follows from vdisp's own layout does not:

.. list-table::
   :header-rows: 1

   * - item
     - why it must be measured again
   * - the fitted wire table
     - it follows the block's mix of wire on met1 and met2 against met3 and met4, which the
       floorplan, the density and the router's detours set
   * - the correlation
     - it is a property of one block's layout, and vdisp's own missed the target
   * - the stage margins
     - they follow the block's paths, its clock tree and its repair rounds
   * - the cell lists
     - they are cheap to derive again, and the reasons must be read against the new block's
       flags and macros
   * - the run-time macro views
     - they are derived from the new block's own macros
