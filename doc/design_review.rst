=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each row gives
the failing case, its severity, the fix now in the specification, and the test or run that
covers it. Rows R1 to R11 come from the first review of the plan; S1 to S4 from a second
reading of the plan against the requirements. A test name is a run of the top-level testbench
(``+test=NAME``); a check name is a sign-off check or one of the project's own scripts.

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
     - minor
     - The floorplan check computes the plan's figure, and the README's table names which one it
       shows.
     - the floorplan check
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
