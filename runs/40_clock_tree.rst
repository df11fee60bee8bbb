========================================================
Run 40: the clock tree's insertion, releases 1.2 and 1.3
========================================================

Why clk's mean register arrival at ss_100C_1v60 rose from 3.82 ns (release 1.2, e4fe2b2, run
24) to 4.42 ns (release 1.3, 5da87bf, run 33), and a flow change tried against it. Layouts:

* **1.2**: e4fe2b2 rebuilt in a worktree (build in /var/cache/vdisp/x2/r12_build, ``make
  layout-clocks``). Its tree is run 24's: the same CTS lines, and 3.823 / 3.707 ns routed.
* **1.3**: release 1.3's layout of run 38 in build/layout of the main checkout (read only).
* **HEAD**: main at aa2fd9e (interface-version-2 RTL) with flow/layout.mk as it is
  (/var/cache/vdisp/x2/ctl_build; built at 8f7fa2b, which changes only ECO scripts).
* **fix**: aa2fd9e with the change below (/var/cache/vdisp/x2/fix_build).
* **trials**: the clock-tree stage alone (flow/clock_tree.tcl of aa2fd9e) run on a copy of a
  layout's 8_place_timing.odb, with a setting or the RC table changed.

Clock figures are the timer's (the place-and-route tool's timer, the functional SDC, propagated clocks,
early/late derates 0.95/1.05): at the clock-tree stage on the placement estimate, after routing
on the flow's OpenRCX SPEFs at each corner. The tree's shape comes from ``flow/clock_tree_walk.py``
on the DEFs (runs/40_clock_tree.csv): nets counted by level from the port, the masters that drive
them, fanout, half perimeter, routed wire by layer and non-default rules.

Trace
=====

The whole rise comes from the clock-tree stage: 3.656 to 4.250 ns there (+0.59), 3.823 to
4.423 ns routed (+0.60); routing adds 0.17 ns in both. What is the same in both releases:

* No non-default rules (``-apply_ndr none``; neither DEF has a NONDEFAULTRULES section). Wire
  by layer of clk's tree after routing, met1/met2/met3/met4: 1.2 20/27/32/21% of 186.0 mm, 1.3
  20/29/33/18% of 194.7 mm. The leaf level goes on met1 and met2 in both (1.3: 48.8 of 63.4 mm),
  as the trap on ``set_routing_layers -clock`` in tools/README.rst says.
* Clock gates: repair.tcl put all 835 at the middle of their loads in both; the median gate is
  8.8 to 8.9 um from the middle of the registers below it.
* Buffer masters by kind: clkbuf_2 to clkbuf_16 and clkinv in both, sdlclkp_1/2/4 at the gates.

What differs (the clock-tree stage's database, and its log; the builder's own lines are quoted
in the tools' log excerpts, tools/logs/layout.txt):

* The builder's reserve for what cells, legalizing and routing may add: 288 ps in 1.2 and
  337 ps in 1.3, which in both takes up the whole skew bound of 250 ps (about 369 ps and 414 ps
  would leave room). Its summary: latency 3,561 to 3,784 ps, skew 222.5 ps, 183.3 mm of wire,
  945 buffers, path depth 12 to 14 in 1.2; latency 4,164 to 4,341 ps, skew 177.0 ps, 193.1 mm,
  1,061 buffers, depth 13 to 16 in 1.3, where it also reports that the tree is deep and joins
  far-apart cells in twos to fours.
* Levels: clk's registers sit at nets 13 to 15 from the port in 1.2 (136 at 15) and at 14 to 17
  in 1.3 (2,945 at 15 to 17); 1,872 tree nets against 1,756.
* Top of the tree: 1.2 has the root clkbuf_16 and then clkinv_16 at the next three levels (nets
  of 480, 550, 960 and 550 um, one net each until the fourth); 1.3 has clkbuf_16 at the first
  four levels (890, 270, 850 and 900 um) splitting into 2, 3 and 4 nets, with clkbuf_4 and
  clkbuf_8 mixed in from the fourth.
* The instantiated gates: u_cg_dp.u_gate gates 1,131 cells (the DP's inferred gates and
  registers) up to 1,260 um from it. 1.2's builder moved it 368 um east of repair's place (also
  u_cg_intake 140 um, u_cg_colscan 103 um, u_cg_hough 89 um); 1.3's left all five within 10 um.
  Its clock pin is reached at 1.29 ns in 1.2 and 1.53 ns in 1.3, and everything else is balanced
  against the registers below it.
* axil_clk follows clk: the stage's balance loop put 11 clkbuf_4 at its root in 1.2 and 15 in 1.3.

Trials of the clock-tree stage (clk's mean register arrival at ss as the stage prints it):

.. list-table::
   :header-rows: 1

   * - placement (8_place_timing)
     - RC table
     - CTS_MAX_SKEW
     - builder's reserve
     - depth, buffers, wire
     - clk mean at ss
   * - 1.2
     - 1.2 (e4fe2b2)
     - 0.25
     - 288 ps
     - 12-14, 945, 183.3 mm
     - 3.659 ns (release 1.2's tree)
   * - 1.2
     - 1.3 (637e4a0)
     - 0.25
     - 369 ps
     - 13-17, 945, 188.0 mm
     - 4.582 ns
   * - 1.2
     - 1.3
     - 0
     - none
     - 12-16, 960
     - 4.299 ns
   * - 1.3
     - 1.3
     - 0.25
     - 337 ps
     - 13-16, 1,061, 193.1 mm
     - 4.251 ns (release 1.3's tree)
   * - 1.3
     - 1.3
     - 0.45 or 0
     - none
     - 11-16, 999, 181.9 mm
     - 3.536 ns
   * - HEAD
     - 1.3
     - 0.25
     - 304 ps
     - 13-16, 1,425, 186.3 mm
     - 3.837 ns
   * - HEAD
     - 1.3
     - 0
     - none
     - 12-15, 1,011, 188.4 mm
     - 3.806 ns

Of the clock-tree stage's inputs, only the RC table (flow/layer_rc_fitted.tcl, refitted in
637e4a0) changed between the releases; clock_tree.tcl, cts_options.tcl, repair.tcl and the CTS
settings did not, and the trees rebuild exactly. Two more trials: u_cg_dp.u_gate placed by hand
where 1.2's builder put it (1.2 placement, 1.3 table, limit 0) gives 4.166 ns against 4.299, so
the gate's place is a small part; and ``-clone_clock_gates`` (791 copies) gives 3.676 ns on 1.3's
placement, worse than the limit change and a netlist change, so it was not taken further.

Cause
=====

The tree builder's skew bound (``-max_skew``) is a limit on all skew, its reserve for cells,
legalizing and routing included (the tree builder's help). At CTS_MAX_SKEW 0.25 ns the
reserve took the whole limit in both releases, and the refitted RC table of release 1.3 raised it
from 288 ps to 337 ps (369 ps on 1.2's placement). With no room left the builder buys skew with
depth: on 1.3's placement its own skew was 177 ps against 277 ps with room, for 0.71 ns more
insertion, 62 more buffers, 11 mm more wire and one to two more levels. On 1.2's placement the
new table alone also deepens the tree (4.299 ns with room against 3.659 ns with the old table),
so the builder's depth moves with the table and the placement by itself; the limit decides how
much of that is paid.

Fix tried
=========

``CTS_MAX_SKEW=0`` in flow/layout.mk: ``-max_skew 0`` is the builder's "no skew on purpose",
which is what the bound was set for, without a time limit that holds the reserve (the trials at
0 and 0.45 build the same tree). Not committed; the diff is in the report of this run. On
release 1.3's placement it takes 0.71 ns off at the stage. On HEAD's netlist the limit cost less:
0.031 ns at the stage (3.837 against 3.806 ns, but 1,425 buffers against 1,011) and 0.155 ns
routed (4.069 against 3.914 ns), with clk's skew at ss 1.012 against 0.927 ns.

Before and after
================

Mean (min to max) register arrival and skew in ns, skew as ``report_clock_skew`` gives it (derates
included, no CRPR, so about a tenth of the insertion is derate). Setup is the worst over the three
corners with the functional SDC, hold the worst over the corners (at ff_n40C_1v95).

Clock-tree stage (9_cts, placement estimate):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (e4fe2b2)
     - 1.3 (5da87bf, run 38)
     - 1.3 placement, fix
     - HEAD (aa2fd9e)
     - fix (aa2fd9e + diff)
   * - clk ss
     - 3.656 (3.354-3.970) 0.615
     - 4.250 (3.916-4.558) 0.643
     - 3.537 (3.274-3.915) 0.641
     - 3.837 (3.579-4.217) 0.638
     - 3.806 (3.504-4.121) 0.618
   * - axil_clk ss
     - 3.557 (3.303-3.780) 0.478
     - 4.335 (4.084-4.570) 0.486
     - 3.541 (3.310-3.769) 0.460
     - 3.772 (3.560-3.983) 0.423
     - 3.902 (3.689-4.118) 0.429
   * - clk tt
     - 2.048 (1.884-2.220) 0.336
     - 2.349 (2.172-2.528) 0.356
     - 1.973 (1.801-2.200) 0.399
     - 2.146 (1.986-2.358) 0.372
     - 2.121 (1.948-2.290) 0.342
   * - axil_clk tt
     - 1.913 (1.790-2.040) 0.250
     - 2.339 (2.210-2.478) 0.268
     - 1.905 (1.795-2.025) 0.230
     - 2.027 (1.913-2.142) 0.229
     - 2.098 (1.982-2.214) 0.232
   * - clk ff
     - 1.356 (1.238-1.472) 0.234
     - 1.550 (1.421-1.662) 0.241
     - 1.308 (1.189-1.455) 0.267
     - 1.427 (1.316-1.561) 0.245
     - 1.408 (1.279-1.520) 0.241
   * - axil_clk ff
     - 1.255 (1.178-1.345) 0.166
     - 1.545 (1.459-1.642) 0.183
     - 1.250 (1.177-1.334) 0.156
     - 1.333 (1.258-1.414) 0.157
     - 1.383 (1.305-1.464) 0.160
   * - setup, hold
     - +1.737, +0.131
     - +1.948, +0.101
     - +2.018, +0.121
     - +1.717, +0.120
     - +1.212, +0.120

Routed (final.odb, the flow's OpenRCX SPEFs):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (e4fe2b2)
     - 1.3 (5da87bf, run 38)
     - HEAD (aa2fd9e)
     - fix (aa2fd9e + diff)
   * - clk ss
     - 3.823 (3.327-4.218) 0.891
     - 4.423 (3.992-4.893) 0.901
     - 4.069 (3.573-4.585) 1.012
     - 3.914 (3.498-4.425) 0.927
   * - axil_clk ss
     - 3.708 (3.449-3.943) 0.493
     - 4.343 (4.094-4.588) 0.494
     - 4.009 (3.784-4.236) 0.452
     - 3.927 (3.705-4.153) 0.448
   * - clk tt
     - 2.134 (1.869-2.351) 0.482
     - 2.438 (2.219-2.692) 0.473
     - 2.266 (1.987-2.546) 0.559
     - 2.170 (1.958-2.440) 0.482
   * - axil_clk tt
     - 1.990 (1.864-2.125) 0.262
     - 2.343 (2.215-2.487) 0.273
     - 2.153 (2.031-2.273) 0.243
     - 2.112 (1.990-2.236) 0.246
   * - clk ff
     - 1.417 (1.246-1.553) 0.307
     - 1.610 (1.467-1.761) 0.293
     - 1.507 (1.324-1.677) 0.354
     - 1.447 (1.306-1.605) 0.299
   * - axil_clk ff
     - 1.313 (1.232-1.408) 0.176
     - 1.552 (1.464-1.652) 0.188
     - 1.420 (1.339-1.505) 0.166
     - 1.394 (1.313-1.482) 0.169
   * - setup, hold
     - +1.781, +0.090
     - +1.715, +0.083
     - +1.491, +0.090
     - +1.138, +0.087
   * - tree nets of clk, wire
     - 1,756, 186.0 mm
     - 1,872, 194.7 mm
     - 2,236, 188.2 mm
     - 1,822, 191.4 mm

The 1.2 and 1.3 means are run 24's and run 33's (3.823 / 3.707 and 4.422 / 4.343 ns). The
global-route stage's own setup and hold (``make layout-slack`` rows): 1.2 +1.862 / +0.094 ns, 1.3
+1.840 / +0.072 ns, fix +1.170 / +0.088 ns; HEAD's was not built.

The fix layout's setup is 0.5 ns under HEAD's at the clock-tree stage and 0.35 ns routed. On the worst path
(``u_dp.data_cost[10][1]`` to ``u_dp.cost[10][16]``) the clock part is the same as HEAD's worst
(launch 4.04 against 4.02 ns, capture 3.62 against 3.64 ns); the data path is 0.6 ns longer after
the stage's repair, which resizes some 4,000 cells and stops at the 0.59 ns margin, so the loss
is the repair's, not the tree's; it stays 0.62 ns above that margin and +1.14 ns routed, but
it is not explained further here.

Not checked
===========

No sign-off run on the fix layout (slack, DRC, LVS, IR), no own checks, and no margin or RC
check: the fix changes the tree, so the stage margins and the RC table's source layouts would
have to be built again before it goes in. The fix was measured on one layout per netlist, and
the builder's depth also moves with the table and the placement without the limit (4.299 ns on
1.2's placement), so a budget on the mean arrival in flow/clock_tree.tcl is proposed, not tried.
