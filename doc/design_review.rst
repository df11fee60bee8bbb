=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each row gives
the failing case, its severity, the fix, and the test or run that covers it. Rows R1 to R11 come
from the first review of the plan, and S1 to S4 from a second reading of the plan against the
requirements. Rows T1 to T7 come from the review of this revision against the released layout
and its run records, U1 to U6 from the review of release 1.0's RC and margin tables, V1 and
V2 from the review of release 1.1's RC correlation, and W1 and W2 from the review of release
1.2's margin row and long-net move. Rows E1 to E8 come from the review of the ECO 1 plan
(interface version 2), made before the patch was written, and X1 from release 1.4's read-back
of release 1.3. Rows X2 and Y1 to Y4 come from the reading of release 1.4, and Z1 to Z7 from the
review of release 1.5's spare-cell plan (design specification, section Spare cells), made on the
plan, the interface specification and the floorplan picture. A first version of the spare stage
had already run when the plan was reviewed (run 41), so the review did not come before the stage
was written; its findings changed the mix, the stage and the report before the sign-off run. Their
fixes are in the specification, the integration notes and the flow, and where no run has covered
one yet, the row names the check or make target that will. A test name is a run of the top-level
testbench (``+test=NAME``), and a check name is a sign-off check or one of the project's own
scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Pixels in V bins 20, 20, 21 (disparities 40, 41, 42) share bank 1, word 1. The third
       read is captured on the edge that captures the first write, so the macro returns an
       undefined word, and forwarding on a full bin match alone wrote bin 21 from it.
     - serious
     - Forward whole word images of the last two writes on a bank and word match. The read
       that meets a write to its word is not issued, and the SRAM wrapper asserts that no read
       meets a write to its word.
     - forward, the wrapper assertion in every run
   * - R2
     - Every start of frame falls on one axil_clk phase, because a frame and a line are an even
       number of cycles, so a one-cycle pulse to the AXI4-Lite side is seen always or never.
     - serious
     - Counters and flags stay in the clk domain and are read as levels; register-file
       strobes reach the core as a toggle with a held mask.
     - phase
   * - R3
     - A unit behind a closed clock gate never sees its synchronous reset; from a four-state
       start m_res_tvalid stays unknown for a frame.
     - serious
     - The domain's reset is ORed into every clock gate's enable.
     - core_reset; the four-state reset simulation; gate simulation from all ones
   * - R4
     - Rotated to R270, BP's met4 ring bars run parallel to the met5 straps and no regular
       pitch lands a via4 on them, so BP's supplies stay open.
     - serious
     - A macro grid of met5 straps centred on BP's four bars, found from its pin shapes.
     - sign-off macros and grid; the floorplan check
   * - R5
     - Rotated BP's dout1 pins lie on a side face without rows; dout1[16] is about 340 um from
       a corner, 26 to 29 fF of wire against the 27.6 fF limit.
     - serious
     - BP's read port faces east across at least 20 um of placeable rows with taps that hold
       its 32 read-data registers.
     - sign-off electrical; the floorplan check (orientation, rows beside the read port)
   * - R6
     - Voter, DP, V pipeline and wrappers all over the V cluster: 30,700 of 38,800 cells in
       0.64 mm2, about 75% locally while the east band sat near 19%.
     - serious
     - Cells are budgeted by region; the DP spreads along the middle of the band with its V
       read bus and BP writes registered once more.
     - the floorplan check's band density by window; the congestion map at global route
   * - R7
     - Frame k's last pixel writes U bin (0, 20) = 37, the scanner clears U, and frame k+1's
       first pixel in that bin matches the stale forward register and stores 38.
     - minor
     - Forward images hold only writes from the last two edges, with valid bits that shift
       every cycle and are cleared when a clear starts.
     - forward (frame boundary, and after an early start of frame)
   * - R8
     - axil_rst_n is first sampled on the edge at which a registered READY is still high, so
       the master completes a handshake that the slave never answers.
     - minor
     - The specification makes a handshake on that edge void, as for both ends of an AXI
       interface.
     - axil_reset
   * - R9
     - The SRAM address and mask pins carry a 0.04 ns slew limit that no sky130hd cell meets at
       ss_100C_1v60.
     - minor
     - A buffer beside each pin; the pins are listed as macro pins held to the SDC's own limit;
       repair reads a run-time copy of the view without the 0.04 ns limit.
     - sign-off electrical
   * - R10
     - The SRAM Liberty already gives about 4.4 mW a macro at 80 MHz, and sign-off adds the
       specification's 5 mW on top.
     - minor
     - None to the limit, which states the specification's assumption. The IR figure is
       pessimistic by that amount, and the documents say so.
     - sign-off power and ir
   * - R11
     - Sign-off's utilisation counts the macros (about 71%), while the plan's utilisation is
       over the placeable core.
     - withdrawn
     - Withdrawn, because no 3:1 outline reaches 45% of the placeable core. Utilisation is now
       counted as sign-off counts it (T1).
     - see T1
   * - S1
     - A clear road with a shallow slope stays in each bin for four row groups, which puts 320
       pixels into one U bin per column group. The bin saturates, passes any OBST_MIN test, and
       every column reports an obstacle at the bottom of the image.
     - serious
     - Each bin's expected road count, 80 pixels for each row group that the profile places in
       it, is subtracted first. A bin whose expected count plus OBST_MIN reaches 255 is never an
       obstacle, since saturation hides any excess.
     - road; the model's unit tests
   * - S2
     - axil_clk enters on the north edge and clk on the south. Block hold between them is
       closed with 50 ps of uncertainty, so 200 ps of skew between the two ports at the chip
       level fails a configuration path by 150 ps, and sign-off cannot see it.
     - serious
     - The integration notes limit the skew between the two clock ports to 100 ps, and the
       constraints add 100 ps to the setup and hold uncertainty of every path between clk and
       axil_clk, in both directions.
     - sign-off slack in mode func (the added uncertainty is in the SDC)
   * - S3
     - An obstacle nearer than any point of the profile (a vehicle whose base lies below the
       image) has no entry in the boundary table, so its column reads as free to the horizon or
       takes a stale row.
     - serious
     - Every table entry is defined each frame: T[d] is the first row group whose profile bin is
       at least d, else 119 (no free space). A column without obstacles gives 255.
     - road; the model's unit tests
   * - S4
     - Two ERROR writes on consecutive axil_clk edges make one long strobe with one rising edge,
       so the core applies the first clear and loses the second, although both got OKAY.
     - serious
     - ERROR writes cross as a toggle with the clear mask held beside it, and the core applies
       each change of the toggle once. The mask resets to 0, so a toggle that an AXI4-Lite reset
       moves clears nothing.
     - phase
   * - T1
     - Counted as standard cells over the core less the macros, 45% fits no 3:1 outline. At
       0.397 mm2 of cells the core would be 3.28 x 1.09 mm, but the macro row needs about
       3.47 mm of width and the two macro rows 0.83 mm of height.
     - serious
     - Utilisation is counted as the floorplan command and the sign-off report count it: every
       instance, macros included, over the core, at the floorplan, on the netlist after the scan
       swap. R11 is withdrawn.
     - sign-off's goals die_area_um2 (6.40 to 6.85 mm2) and die_aspect (2.95 to 3.05); the
       floorplan check (``make layout-check``); runs 10 and 14
   * - T2
     - A margin table set from the largest drift of one layout is exceeded on the next layout
       of the same flow about half the time for each row. The first table was exceeded on all
       eight rows by the release layout (run 08).
     - serious
     - Each row is taken from two or three layouts of the final flow and floorplan, plus a guard
       equal to that row's largest change between them. Each stage repairs to its own margin,
       and the sign-off run confirms the table.
     - the margin check (``make stage-margins-check``) on the sign-off run, with a run record of
       each round (runs 13 and 14)
   * - T3
     - An RC table fitted on one floorplan does not carry over to another. The only transfer
       measured, the table of run 06 on the release layout, left 19% of the worst nets within
       10% and the worst setup slack 284 ps apart (run 08).
     - serious
     - The router and the estimate use the same layers (long nets held to met3/met4), clock
       wire is fitted apart from signal wire, and the table is frozen and then measured on the
       first outline (the first release's layout, since the first outline does not route with
       this flow), on a 45% layout and on the sign-off run. The 95% target is still missed and
       stands in signoff/pending.
     - ``make rc-correlate`` on both layouts and on the sign-off run (runs 12 and 14)
   * - T4
     - The IR figure of the first release (run 09) took the met5 pin straps as sources along
       their whole length, not at their ends. Fed at both ends only, a 1.6 um strap at 27.2 um
       pitch drops about 8.5 mV (0.47%) at its middle for 85 mW of SRAM power.
     - minor
     - Sign-off puts its power sources at the west and east end of every met5 strap, and the
       integration notes say that the chip feeds them there.
     - sign-off's ir check with those sources (run 14)
   * - T5
     - Utilisation before the scan swap, after it and at sign-off are three different figures.
       Synthesis area is 6.26 um2 a flop smaller than after the swap, and sign-off counts the
       final cells and taps.
     - minor
     - The core is sized from the area after the scan swap, the floorplan check holds 45% there,
       and the sign-off figure is reported beside it.
     - the floorplan check (``make layout-check``)
   * - T6
     - Width added inside a cluster lengthens the one-cycle read-modify-write loop and gives no
       east-west track, since the macros block met1 to met4. On the first outline the worst wire
       of the loop, from a dout1 register in the band around a macro to a din0 pin on its far
       edge, is about 1.9 mm.
     - minor
     - Spare width goes only where the congestion map shows demand. The west bank of each
       cluster is mirrored so that its port-0 pins face the cluster gap.
     - the loop's worst paths (run 10); sign-off setup slack (run 14)
   * - T7
     - Some address pins of each read port face away from the band: addr1[2:6] on the right
       edge and addr1[7:8] on the far edge, each with a buffer for the 0.04 ns slew limit. That
       sends 28 more nets a cluster through the gaps and channels.
     - minor
     - These nets are counted in the gap and channel budgets, and the east U banks get a strip
       at the die's east end.
     - global-route overflow (run 10); sign-off's electrical check (run 14)
   * - U1
     - The RC table was fitted on the 500 nets of largest extracted delay of one layout and
       compared on the 500 of largest estimated delay. With a per-net ratio from 0.75 to 1.98,
       each choice favours nets whose error runs its own way (median 1.188 on one, 0.859 on the
       other), and met3/met4 resistance came out at 1.93 times the table before it.
     - serious
     - The factors are fitted on the 4,000 nets of largest pin span of each of three layouts,
       shown beside the kit's values, and measured on layouts that they were not fitted on
       (22.8% and 21.0% on the sign-off run, worst paths within 150 ps). The ceiling of any
       two-factor table is 22 to 27%, so the target stays in signoff/pending.
     - ``make rc-fit`` and ``make rc-correlate`` (runs 18, 19 and 20)
   * - U2
     - The guides held 1.74 times the routed met1/met2 on the worst nets, and clock nets were
       estimated at about twice their extraction.
     - serious
     - Clock nets: their resistance was priced at 2.48 times the kit on met3/met4; the new
       fit takes 1.37 times. Extra met1/met2: on short nets not held to met3/met4, which are the
       best estimated group; left, since only a route change moves it.
     - run 18 (net-by-net comparison on run 15's layout)
   * - U3
     - The drift of a stage took in what later stages and the ECO changed, so the placement row
       followed the margin that the stage had repaired to (0.02 to 1.11 ns for margins of 0.40
       to 1.23 ns), and the statistic was the noisiest one, the largest of 200.
     - serious
     - Each stage's view is timed on the finished netlist against sign-off's extraction, over
       the worst endpoints of both, with a 95th-percentile statistic and a prediction-bound
       guard over four source layouts built with margins from 0.40 to 1.60 ns. The
       detailed-route row covers the flow's extraction against sign-off's, since each ECO round
       is judged on its own extraction.
     - ``make stage-margins`` and ``make stage-margins-check`` (runs 17, 19 and 20)
   * - U4
     - Placement and clock-tree margins of 1.23 and 0.95 ns made the early stages over-repair.
     - minor
     - The new table sets them from the drift of the views alone, at 1.14 and 0.59 ns. Against
       release 1.0, standard-cell area rose by 1.0% and power fell by 0.1%, and on four source
       layouts area did not follow the margins, so the over-repair was small.
     - runs 19 and 20
   * - U5
     - At release the mutants check counts the design's own bench alone, where the reset term of
       the voter's clock-gate enable survives.
     - minor
     - None within the rules: from any state that a reset reaches, the mutant gives the same
       port behaviour, and a check on the gate's enable inside the design is refused by the
       sign-off command's design check. The power-up run from eight random starts kills it, and
       the release bar (85%) is met with 29 of 30.
     - mutants check (run 21); tb/README.rst
   * - U6
     - The tables named their sources by build folder and hash, one "measured at d0aa54a+changes";
       the hand-off notes cited run 09 as the release's sign-off; the ECO's balance loop was
       written twice and measured the balance in a stage where it acts on nothing.
     - minor
     - Source layouts are built by make targets from a committed flow and leave a note of their
       commit, which both tables name. The balance step is one procedure, measured only where
       it acts.
     - flow/sources.mk, runs/rc_table.rst, runs/stage_margins.rst
   * - V1
     - The open RC row named the route's per-net topology as the limit, but nothing told a net's
       error from its length, layers, vias, coupling or branches.
     - serious
     - Probes by layer in the estimate and in OpenRCX, and a substitution table on the compared
       nets. Resistance to the worst load is the part (60.2% within 10% when it alone is
       extracted, 22.8% as estimated). Within it, 139 held nets had 23,600 um of met1 on their
       estimated path that global route had put there under congestion (900 um routed), and the
       detailed route hops between met3 tracks through met4 (30 via3 cuts a path at the median,
       8 estimated). With each net's extracted resistance and capacitance on the estimate's own
       network the share is 72.2%, the limit of any estimate on the global route's network.
     - ``make rc-substitute``, ``make rc-trace`` (run 22); the same on the sign-off layout (run 24)
   * - V2
     - The fitted resistance was 0.66 and 1.37 times the kit's per micron, which absorbed the
       estimate's per-net errors and gave 7.8% and -925 ps on the first outline.
     - serious
     - After every global route the held nets' met1/met2 wire goes up to met3/met4, where the
       detailed router puts it. The refit (6,500 widest nets, since the 4,000 widest were all
       held) gives 0.59 and 1.43 times the kit at ss: met3/met4 prices the hops on average (1.9
       times the kit per estimated micron on the compared nets), met1/met2 the short nets' longer
       estimate. It bought no share: 16.8% to 23.0% on four layouts it was not fitted on and
       20.0% (ss) on the sign-off run, with a median ratio near 0.8, so the row stays open.
     - ``make rc-fit``, ``make rc-correlate`` (run 23), sign-off run (run 24)
   * - W1
     - The long nets' move after each global route added wire that the router did not count;
       the incremental routes warned of about 9,800 tracks over the adjusted capacity, while the
       run records gave "none over capacity" and the hand-off guide gave the edit no limit. On
       release 1.2's sign-off layout it put 1,041 to 1,235 gcell edges over their physical
       tracks, on met3 along the SRAMs' pin rows.
     - serious
     - The move counts usage as the router does against the physical tracks (a route with no
       layer adjustment) and moves a segment only in runs of edges with a free track; each call
       reports its usage over both capacities before and after it. The run records give the
       overflow after the move, and the hand-off guide the edit's limit and how a new block
       checks it. About half of the held wire then stays on met1/met2 in the estimate, which
       cost the RC share 4 to 6 points on the sign-off layout (run 33).
     - ``make flow-test``, ``make held-routes-report`` (run 29; sign-off layout, run 33)
   * - W2
     - The global-route setup margin row was missed on the sign-off run (0.190 against 0.170 ns)
       by one group of paths, u_dp.write_data from rst_n, and no record traced which arcs
       drift.
     - serious
     - Traced arc by arc (run 28): the margin check's view times the stage's own routes (it ran
       a global route that routes nothing on a routed database, now removed), and the 0.22 ns
       come from the estimate's pricing of the path's nets (held nets' via3 hops, short nets'
       met1 that the detailed router puts on met3) and of the clock tree, the open RC item's cause, not
       from a change that the stage did not time. Holding shorter nets was rejected at global
       route (run 30). The table is set from source layouts of the release 1.3 flow.
     - ``make path-trace`` (run 28); margin table (run 32); margin check on the sign-off
       layout (run 33)
   * - E1
     - The first plan placed the OR gates of the bin next to pix_valid, while bits 1 to 4 and 6
       are registered about 640 to 720 um south of it. Five flop outputs would each have driven
       110 to 145 fF of new wire, over an sdfxtp_1's 0.1025 pF limit and the SDC's 0.5 ns slew,
       and any repair buffer or diode would have broken the frozen fill list and the goals.
     - serious
     - The OR of the five far bits is made next to their registers (eco1_bin_low, eco1_bin_far)
       and sent north on one net from an or3_4; bit 5, registered beside pix_valid, joins at
       the o21a. Each cell goes nearest the centre of the cells that it connects to. The cell
       table, the sites, the frozen fill list and the goals were set again from the revised
       plan before the ECO was first run.
     - ``make eco1-plan``; the ECO's runs (35, 36); electrical and antenna on the ECO layout
       (sign-off run 38)
   * - E2
     - The reference model, bench and cases were still at version 1: bin_table() counted bin 0,
       and the bench required INFO[15:8] = 0x01, also on the read made with rst_n low. The
       ECO's bench would fail with "INFO reads 00000206", and no version 2 reference covered
       a bin-0 beat in the forwarding window, at the end of row 959, or beside a saturated bin.
     - serious
     - The ECO patch changes the model, its unit tests, the case generator and the bench
       (written from the interface specification by an engineer other than the RTL change's
       author). Directed cases: bin 0 between two beats of one word, bin 0 beside bin 1 at one
       and two beats in both orders, a bin-0 end of line in row 959, bin-0 beats onto bins that
       would have saturated, and INFO in core reset and in the regs run. The cases are
       generated again from the copy's model.
     - bench of vdisp_eco1.toml (``make eco1-function``, CI; sign-off run 38); ``make
       eco1-bench-cross``
   * - E3
     - The hold prediction reasoned from a three-gate path, while the new ones have two:
       the araddr[2] and araddr[3] taps skip the inverters of every existing path, and arvalid
       and arready reach the rdata D pins directly, launched on the free clock and captured
       behind the clock gate. The release's register-block hold slacks are 0.10 to 0.14 ns.
     - minor
     - The ECO stage times the three patched endpoints after routing at ff_n40C_1v95 and
       ss_100C_1v60 on its own extraction and stops on a miss. After the first run the INFO
       term was cut to the read address, since the rdata clock gate opens only on a taken read
       or in reset, so arvalid and arready no longer reach the D pins. The patched endpoints
       have 0.13 to 0.30 ns of hold slack on the stage's extraction.
     - the ECO's runs (35 and 36); slack on the ECO layout (sign-off run 38)
   * - E4
     - The port query accepted any cell as a port's buffer, so an inverting input cell would
       have been tapped unnoticed.
     - minor
     - The query requires the port to drive exactly one pin, of a sky130_fd_sc_hd__buf_* cell.
     - ``make eco1-plan``; equivalence on the ECO layout
   * - E5
     - The 60 um reach of the site search bounded the row distance only.
     - minor
     - Both the x and the y distance are bounded.
     - ``make eco1-plan``
   * - E6
     - The patched rdata D pins equal the new RTL only where the clock gate is open, so a
       register-by-register proof must take the gate's enable into the next state.
     - note
     - Sign-off's equivalence compares next states with clock gates as enables, and the own
       proof runs in functional mode (scan_en held at 0) against the copy's RTL.
     - equiv of vdisp_eco1.toml; ``make eco1-equiv`` (sign-off run 38)
   * - E7
     - "24 nets rerouted" assumes that the router rips up no neighbour.
     - note
     - Confirmed by the first run: routed in place, the detailed router moved 165 neighbouring
       nets and a clock net (189 nets against a goal of 24). The changed nets are now routed
       alone in a session where every other net is special wiring, and their routes are
       spliced back, so no other wire moves.
     - frozen of vdisp_eco1.toml (runs 35 to 38)
   * - E8
     - Stored scan capture expectations would change for pix_valid and rdata[8] and [9].
     - note
     - The project stores no capture patterns. The scan flush traces the chains from the
       netlist and shifts through them, and is run on the ECO layout.
     - scan flush on the ECO layout (``make eco1-own``, sign-off run 38)
   * - X1
     - Release 1.3 was not shown in one run: in its clean-clone sign-off run (run 33) the scan
       flush failed, and passed only after a fix to its chain trace (b4755a4), run again on the
       same netlist outside that run.
     - serious
     - Release 1.4's ``make signoff`` runs from a clean clone of its release commit with an
       emptied build folder and HOME set to an empty folder, and rebuilds release 1.3's layout,
       signs it off with every own check, applies ECO 1 and signs the ECO layout off, all in
       one run whose scripts are those of the commit.
     - clean-clone sign-off run of release 1.4 (run 38; run 37 before it failed on the order of
       two own checks, which db558f6 fixed)
   * - X2
     - clk's mean register arrival at ss_100C_1v60 grew by 0.6 ns to 4.42 ns, with 0.90 ns of
       skew, between releases 1.2 and 1.3, and no run said why.
     - moderate
     - Traced by level, buffer master, wire by layer and clock-gate place on the three
       layouts: the tree builder's skew bound of 0.25 ns was taken up entirely by its own
       reserve for cells, legalizing and routing, which the refitted RC table of release 1.3
       raised from 288 to 337 ps, so the builder bought skew with depth (one to two more
       levels, 62 more buffers). The bound goes to 0 (CTS_MAX_SKEW in the flow), the builder's
       setting for no intended skew. The design specification gives the tree's intended and
       measured insertion and skew (section Clock tree).
     - run 40 (trace and trials); clock figures of the sign-off run (run 42)
   * - Y1
     - Release 1.4's ECO layout drew 0.55 mW more than release 1.3's, put down to the workload,
       but each layout ran its own bench, and no run separates layout from workload.
     - minor
     - Not separated. The README says so, and the release 1.5 record compares power with
       release 1.4's ECO layout on the same version-2 workload.
     - run 42 (power against run 38)
   * - Y2
     - ECO 1's goals spanned both readings of the counting (7 to 20 cells added for 8).
     - note
     - Fill cells are not counted and new nets are; a later ECO states its goals in cells
       added, fill excluded, and in nets changed.
     - the next ECO's plan
   * - Y3
     - The base had no spare cells, so any fix after silicon would change every mask.
     - moderate
     - Release 1.5 carries 67 spare groups from the spare stage (design specification, section
       Spare cells); the spare report checks the groups and the distance bound on the placed and
       on the final layout.
     - spare report in CI and in the sign-off run (run 42); the metal-only ECO that follows
   * - Y4
     - The ECO scripts read the DEF three ways and are named after ECO 1.
     - note
     - One DEF reader (flow/def_file.py, with its own tests) serves the held-route session, the
       wire report, the ECO picture and the spare report; the scripts carry general names.
     - ``make flow-test``
   * - Z1
     - ECO 1 made again on the respin feeds spare inputs from existing x1 drivers. An
       sdfxtp_1 reaches about 33 fF at the 0.5 ns slew limit at ss_100C_1v60, so a new wire of
       more than about 75 um from it to a spare input misses the limit, and the plan bounded
       only the spare's output side.
     - serious
     - Each group has two buf_2 receivers (1.7 fF). The specification states the input-side
       reach (about 75 um from an sdfxtp_1, 45 um from a buf_1), and that an ECO takes a far
       signal where its route or a load passes nearest the group, always into a receiver, or
       through a receiver of a group near the driver; every ECO net is timed for slew before
       it is accepted.
     - the group mix in the spare report (run 42); not yet exercised by an ECO
   * - Z2
     - Hold on a new ECO net at ff_n40C_1v95: a spare gate between two neighbouring flops
       arrives about 0.23 ns after the launching clock, against about 0.3 ns of clock skew and
       0.05 ns of hold uncertainty, so it misses by about 0.08 ns, and the group had no delay
       cell.
     - serious
     - Each group has a dlygate4sd3_1 (about 0.39 ns at ff_n40C_1v95). Every ECO net is timed
       for hold at ff_n40C_1v95 with propagated clocks and the extracted skew.
     - the group mix in the spare report (run 42); not yet exercised by an ECO
   * - Z3
     - A fix on the AXI4-Lite read path by the north pins found one group within reach of the
       register block, so a fix needing more than one group's gates had to go far.
     - moderate
     - The register block is a hot unit, covered to 250 um. On the sign-off layout every
       u_regs register lies within 250 um of two or more groups (spare report), but the report
       requires one, so a later placement may give fewer.
     - spare report of run 42; the two-group reach is not checked
   * - Z4
     - Groups were placed in the channels between the macros and the core edge and in the rows
       beside BP's read port, where the SRAM pins' nets, their slew buffers and the read-data
       flops need the room.
     - moderate
     - The stage keeps the groups out of the gaps under 400 um between two macros of a row
       (run on to the core edge where both macros face an edge channel), the edge channels under
       100 um and the 75 um beside BP's read port. The channels' cells are left out of the cover
       and the bound and counted apart; the spare report fails on a group inside a channel, a
       gap included. The gaps became channels after the review, on the second layout's figures
       (run 41).
     - spare report (CI on the placed design, run 42 on the final layout); ``make flow-test``
   * - Z5
     - A fix in the DP's add-compare-select adds a spare stage of 0.2 to 0.45 ns at
       ss_100C_1v60 to the block's worst setup paths, which close near the sign-off margin.
     - moderate
     - Stated in the specification (section Spare cells, Timing reserve): such a fix needs a
       base-layer change; the groups there serve fixes at its registers' loads and in the
       traceback, and the read-modify-write loop keeps about 2 ns for a spare stage.
     - not covered by a run
   * - Z6
     - A spare flop taken into use had no stated reset, clock or scan: its reset is tied active,
       the fit units run on gated clocks, and it is on no chain.
     - moderate
     - The specification gives the procedure: cut the three ties, RESET_B to the tie cell's high
       output, the clock from a leaf behind the clock gate of the registers that it joins, the
       sink listed as an exception to the frozen tree, and the flop listed as unscanned.
     - not covered by a run
   * - Z7
     - The plan gave the count but not the area (about 3%), gave one reach for all gates
       although the nor2_4, xor2_4 and a21oi_4 drive only 40 to 47 fF at the limit, and the
       report did not check the hot registers' bound.
     - minor
     - The specification gives the area and the weak gates' reach (90 to 115 um, farther
       through the group's buf_4 or inv_4), and the spare report checks every hot register
       against 250 um.
     - spare report (run 42); ``make flow-test``
