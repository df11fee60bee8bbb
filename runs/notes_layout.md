# Layout run notes

Plain notes of the layout runs that decided something. Times are wall clock on 8 threads.

## Stages 1 to 8, first pass with the kit's RC (Dec 20)

- Ran `make build/layout/8_place_timing.odb` from the floorplan on, after moving the estimates
  from the platform's setRC values to flow/layer_rc.tcl (OpenRCX on 200 um probe wires with the
  kit's min/nom/max calibre rules; mean of a lone wire and one between two taken tracks).
- Found at the repaired placement: 254 of the 288 dout1 nets over the SRAM's 27.6 fF limit, up
  to 62 fF. Global placement had pulled the read-data flops up to 385 um toward the bank select
  and buffered the nets. Fix: global_place.tcl puts each read-data flop against its dout1 pin
  (FIRM, sdfxtp_4) and marks the net dont_touch. After: every dout1 net at 2.4 fF or less.
- With the flops held at sdfxtp_1, 64 of their Q nets kept slews up to 0.89 ns (limit 0.5);
  giving them sdfxtp_4 up front cleared every slew and capacitance violation.
- Figures (flow SDC, ideal clocks, slow corner, placement estimates):

  | stage | WNS setup | TNS | WNS hold | slew/cap violations | design area |
  | --- | --- | --- | --- | --- | --- |
  | 7_repair | +0.65 ns | 0 | +0.34 ns | 0 after repair | 3.070 mm2 (75%) |
  | 8_place_timing | +1.57 ns | 0 | +0.34 ns | 0 | 3.096 mm2 (76%) |

- Run time: stages 1 to 8 in 59 s. The floorplan and scan checks pass (273, 291, 293 checks).

## Clock tree, first tries (Dec 20)

- First tree (`clock_tree_synthesis -max_skew 0.25 -apply_ndr none`, clock cells of
  build/tech/clock_cells.txt): clk latency 3.16 to 4.27 ns at ss, the timer's register spread
  1.5 to 2.0 ns; axil_clk at 1.17 ns, so the crossing was 2.3 ns out. Before repair WNS -7.0 ns,
  hold -1.7 ns, and hold repair took 1,213 buffers.
- Cause: the tree builder moved clock gates by up to 1.5 mm to their registers and the
  legalizer pushed 3,189 cells more than 20 um, up to 860 um (read by comparing every cell's
  place before and after the tree). Two causes in the placement:
  - the unit regions of global placement stayed in the database, and the legalizer keeps every
    non-member (repair buffers, clock gates, tree buffers) out of them;
  - the placer leaves clock nets out, so gates sat far from their registers.
- Fix in repair.tcl: drop the regions once global placement is done, and move each clock gate
  to the middle of its loads before legalizing. After: 17 cells move over 20 um during the tree
  (the big gates themselves), clk skew 0.19 ns (latency 3.25 to 3.44 ns), setup +1.60 ns right
  after the tree.
- Upsizing all 835 gates to sdlclkp_4 cut clk latency to 3.06 ns but changed nothing else that
  matters (setup +1.58, skew 0.22): not kept.
- Trees balanced by clock buffers at the axil_clk root (clkbuf_4, one at a time until the mean
  register arrivals are within half a buffer): 8 buffers, means 3.344 / 3.257 ns at ss and
  1.258 / 1.159 ns at ff.
- 9_cts: setup +1.39 ns, hold +0.05 ns (the margin), 93 hold buffers, no slew or capacitance
  violation; design area 3.076 mm2 (75%). Stage time 59 s from 7_repair.

## Global route, first try, and the floorplan change (Dec 20)

- 10_grt with the notes' adjustments (met1 0.45, met2 0.35, met3 0.1, met4 0.1) on the
  original floorplan (3522 x 1174 um, band 260 um, PLACE_DENSITY 0.60, read gap 40 um) failed
  with GRT-0116: 52,727 gcell overflow (met1 32,075); 13% of the die was over capacity, worst
  at 243% near (496.8, 414.0) um.
- Congestion map (binned from the router's report at 50 um): the DP stretch of the band,
  x 1400 to 2600, mostly horizontal, 20 to 30% over on most edges; and the read gap between BP
  and V0/V2 (x 457 to 497), vertical, 20 to 50% over. With uniform 0.15 adjustments the same
  layout still had 12% of the die over capacity, so the settings could not cure it.
- Cause in the floorplan: every east-west net runs through the one band, and the DP fills its
  stretch at 0.6. Fix: PLACE_DENSITY 0.45 (the floorplan loop grows the band until the DP fits
  at that density) and a 60 um read gap. Result: die 3685.86 x 1228.56 um, band 314.86 um,
  middle column 275.54 um, DP at 0.44 in its rows, core utilisation 25.7%.
- On the new floorplan, global route with adjustments, counted as overflow against the
  adjusted capacity (no edge over its real capacity in any case):

  | met1/met2/met3/met4 | edges over adjusted capacity | tracks |
  | --- | --- | --- |
  | 0.45/0.35/0.1/0.1 | 10,468 | 16,544 |
  | 0.3/0.25/0.15/0.15 | 6,851 | 9,259 |
  | 0.15/0.15/0.15/0.15 | 2,989 | 3,748 |

  Kept 0.3/0.25/0.15/0.15: met1 stays the most reserved for pin access, and the DP's
  horizontal demand still fits.
- 10_grt: setup +1.38 ns at ss, hold +0.05 ns, 212 hold buffers, antennas 0 after
  repair_antennas (46 repeaters, 6 load gates in place of diodes).

## Detailed route and fill (Dec 20)

- detailed_route met1 to met4, 8 threads: 11,132 violations after the first pass, 0 after the
  7th, 55 s. Antenna cure inside the router: 593 jumpers, 53 diodes, 6 repeaters; check_antennas
  0 after. The router reports 39% of the wire off the tracks.
- Wire: 3,213,179 um (met1 1.11 mm, met2 0.81, met3 0.94, met4 0.35), 447,420 vias.
- 127,428 filler and decap cells. Whole flow from the floorplan to final.def: 3 min 2 s.
- GDS merge 48 s, 98.6 MB, 180 masters from the two kit libraries.

## Slew at extraction, and the repair rounds after routing (Dec 20)

- First routed layout, OpenRCX at ss_100C_1v60 with the kit's max rules: 20 slew violations on
  the 0.5 ns limit (worst 0.64 ns), none at the global-route estimate. The 500 nets of largest
  wire delay carry a median 16% more capacitance extracted than estimated (p90 29%), so
  flow/layer_rc.tcl reads low; a fit to this block's extraction should replace it.
- Tried:
  - repair_design with 25% slew and 15% capacitance margin at global route, and a second pass
    after the antenna repair (diodes and reroutes add load): 9 then 12 violations remain at
    extraction, on nets that the router detoured (one 95 um connection carries 0.10 pF).
  - one repair on laypnr's own extraction after detailed route: 24 found, 11 left under OpenRCX.
  - one repair on OpenRCX's SPEF of the routed stage, margins 0: 11 left; with the 25/15
    margins: 5 left, 0.77 ns worst on a net that the ECO made and the router then gave diodes.
- Kept: the final stage (flow/eco.tcl) starts from OpenRCX's SPEF of 11_route and runs up to
  three rounds of repair, incremental global and detailed route, each judged on a new
  extraction of its own wires. Rounds: 24 violations, then 8, 2, 0. 369, 187 and 42 nets routed
  again; each incremental route ends with no router violation.
- Tie cells: fill_1 goes into the free site on each side of every conb_1 before the rows are
  filled, since decap cells carry npc (checked in the kit's GDS); check_placement then runs with
  the padding off.
- Figures, functional constraints, one corner per session (setup at ss_100C_1v60, hold at
  ff_n40C_1v95):

  | stage | parasitics | WNS setup | WNS hold | slew violations (ss) |
  | --- | --- | --- | --- | --- |
  | place | placement estimate | +1.895 ns | +0.071 ns | 0 |
  | cts | placement estimate | +1.771 ns | +0.057 ns | 0 |
  | grt | global-route estimate | +1.680 ns | +0.054 ns | 6 |
  | drt | extraction of 11_route | +1.508 ns | +0.042 ns | 24 |
  | final | OpenRCX SPEF | +0.859 ns | +0.052 ns | 0 |

  TNS is 0 at every stage. The final worst setup path is the clock-gating check at
  u_vhist.clockgate$_3/GATE.
- Whole chain, floorplan to views (make layout-final): 9 min 43 s. Detailed route about 1 min,
  each OpenRCX extraction about 45 s a corner, GDS 48 s.
- The route gate (make layout-route-gate-fails) stops the detailed route when the floor is
  raised to 100 ns: seen to fail as it should.
- Floorplan and scan checks on the new floorplan: 273, 291, 293 checks, none failed.

## Estimates fitted to the block's extraction (Dec 20)

- flow/layer_rc.tcl now sources its per-layer table from flow/layer_rc_fitted.tcl in place of
  the inline probe-wire table; that one line is the whole change, and the via values and the
  set_wire_rc lines stay as they were. `make rc-fit` (flow/rc.mk) rewrites the file from a routed
  run: capacitance per layer fitted to every net's extracted capacitance, resistance with the
  old ratio between layers and one factor per corner from the wire delay of the 500 slowest
  extracted nets.
- The fit was made on a copy of the flow at 09b32ac built in build/layout_rc (the same slack
  figures as the table above). Against the old table, capacitance at max rises 5 to 12% by
  layer and resistance falls 2.4% (runs/rc_table.rst).
- The stage stamps hash flow/layer_rc.tcl but not flow/layer_rc_fitted.tcl, so a refit alone
  reruns nothing. flow/layer_rc_fitted.tcl belongs beside layer_rc.tcl in layout_stage's stamp
  and in REPORT_INPUTS.
- Trap: set_layer_rc with -corner and a value of 0 keeps the value set before, so probes of the
  estimate set every corner at once.

## First sign-off run on the routed block (Dec 20)

- `signoff run signoff/vdisp.toml --only timing,placement,macros,grid,antenna,routing`,
  5 min 40 s: 12 checks passed; electrical failed on port_buffers (38 ports, such as
  s_axil_araddr[4] and s_axil_arready, meet logic with no buffer between). Fix: buffer_ports on
  inputs and outputs in the repair stage.
- Sign-off's figures on that layout: setup +0.678 ns (func, ss_100C_1v60), hold +0.046 ns
  (func, ff_n40C_1v95), shift setup +23.4 ns; the flow's own OpenRCX report said +0.859 and
  +0.052, so the flow's final setup reads 0.18 ns optimistic. Router violations 0, wire
  3.22 m, 456,918 vias, 48,260 placed cells, utilisation 69.4%.
- Clocks: mean register arrival at ss clk 3.95 ns, axil_clk 3.39 ns (0.56 ns apart, against
  0.03 ns at the tree stage: the routed clk tree came out later than its estimate); at ff
  1.44 and 1.19 ns. Clock skew 0.64 ns, port skew 0.31 ns; the clocks check passed.

## Port buffers, and the repair rounds made to converge (Dec 20)

- buffer_ports on inputs and outputs in the repair stage. The whole chain then reran.
- With the 25/15 margins the rounds did not converge on that layout: setup 0.947, 0.266, 0.237,
  then -0.475 ns after the third round, with 2 slew violations left; 265, 108 and 27 nets were
  routed again. Stopped. Cause: the wide margin sends hundreds of nets to the repair, and their
  new routes cost setup; the timing repair also resized cells all over for area.
- Changed: timing repair only where setup or hold fails, and the slew judged against a tighter
  limit in place of a repair margin. With 10%: one round, 25 nets, clean on the flow's own
  extraction; but sign-off then found 6 pins over 0.5 ns (worst u_dp.clockgate$_9/GATE 0.517).
- Cause of that gap: sign-off's extraction sets the kit's via resistance on each cut layer
  before OpenRCX runs (mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4 0.38 ohm); the flow's did
  not. flow/via_resistance.tcl now does the same for the flow's extractions and the repair.
- Rounds against 0.45 ns (10% under the SDC's limit) on the new extraction: 76 slew violations,
  then 41, 8, 4, 0; 54, 29, 5 and 3 nets routed again; setup stays at +0.98 ns in the repair's
  two-corner session.
- Final, flow's own OpenRCX report, one corner per session: setup +0.785 ns at ss (worst the
  clock-gating check at u_vhist.clockgate$_2/GATE), hold +0.063 ns at ff, no slew or
  capacitance violation. Chain from 11_route to the views: 6 min 8 s.
- Sign-off's second run (before this change) passed grid, macros, placement, antenna,
  parasitics, slack, corners, exceptions, constrained, clocks, sdc and routing; its power check
  was stopped after 20 min in the gate-level workload run, and ir did not run.

## New netlist under the flow, and the ECO on stale SPEFs (Dec 20)

- A change to the don't-use list (cells whose npc stops short of a side edge) arrived at 19:06,
  so the technology set-up, synthesis and every layout stage reran inside `make layout-eco`.
- That ECO then read sign-off's SPEFs of the previous layout: the names of new cells did not
  match, most nets lost their parasitics, and it read setup -7.6 ns with 10,122 slew
  violations and routed 7,811 nets again (21 min; eco.def is not used). Fix: layout.mk takes
  sign-off's SPEFs only when they are newer than final.def.
- On the new netlist (floorplan: 396,565 um2 of cells, utilisation 25.8%) the repair rounds
  against 0.45 ns went 202, 129, 65, 41, 14, 6, 2 over six rounds (ECO_ROUNDS raised from 4 to
  6); 133, 68, 35, 21, 10 and 4 nets routed again. Setup in the repair's session dipped to
  -0.106 ns after round 3 and ended at +0.588 ns.
- Final, the flow's own OpenRCX report: setup +0.798 ns at ss (u_dp.data_cost[16][9]), hold
  +0.021 ns at ff (u_seq.frame_vote_min[5]); one net still over the 0.5 ns slew limit at ss,
  load_slew28913/X to load_slew28918/A, 0.66 and 0.71 ns. Not yet mended.
- Sign-off on that final (`--only slack,electrical,clocks`, 5 min): slack passes, setup
  +0.799 ns (func, ss), hold +0.011 ns (func, ff; +0.021 in the flow's own report), shift setup
  +23.5 ns; clocks pass with skew 0.54 ns and port skew 0.26 ns; electrical fails on the same
  net, load_slew28918/A at 0.7135 ns and load_slew28913/X at 0.6581 ns. Mean register arrival at
  ss: clk 3.28 ns, axil_clk 2.98 ns; at ff 1.19 and 1.06 ns.
