==========================
vdisp design specification
==========================

vdisp extracts the road profile of a stereo driver-assist camera from the matcher's disparity
map. It bins every pixel of a 1280x960 frame into a V-disparity histogram (row group by
disparity) and a U-disparity histogram (column group by disparity) while the frame streams in
at one pixel per clock. During vertical blanking it finds the dominant road line with a Hough
voter, traces a piecewise-linear road profile with a 64-state dynamic program, derives the
obstacle mask and the free-space boundary of each column group, and sends the results as one
packet. It is one flat level, ``vdisp``, on sky130hd, with nine sky130_sram_2kbyte_1rw1r_32x512_8
macros. Ports, registers and the packet are in the interface specification.

Frame and histograms
====================

At 80 MHz a frame of 992 lines of 1,344 cycles lasts 1,333,248 cycles, which gives 60 frames a
second. Active video is 960 lines of 1,280 pixels; vertical blanking is 32 x 1,344 = 43,008
cycles, and the whole fit, clears included, must end within it.

Each counted pixel falls in row group r = row / 8 (0 to 119), column group c = column / 10 (0
to 127) and disparity bin d = disparity / 2 (0 to 63). Both histograms hold 8-bit counts that
saturate at 255, four to a 32-bit word, spread over four banks so that one address read in all
four banks gives 16 consecutive bins:

.. list-table::
   :header-rows: 1

   * - histogram
     - bins
     - words
     - banks
     - bank of bin d
     - word in bank
     - byte in word
   * - V
     - 120 x 64 = 7,680
     - 1,920
     - V0 to V3
     - (d / 4) mod 4
     - 4 r + d / 16
     - d mod 4
   * - U
     - 128 x 64 = 8,192
     - 2,048
     - U0 to U3
     - (d / 4) mod 4
     - 4 c + d / 16
     - d mod 4

So word 4 r + k of bank b holds bins 16 k + 4 b to 16 k + 4 b + 3 of row group r. V uses words
0 to 479 of its banks and U all 512.

Read-modify-write pipeline
--------------------------

Each histogram has its own pipeline, which reads on port 1 (R) and writes on port 0 (RW) of its
four banks every cycle. Take pixel n sampled at the port on edge P:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - P
     - the intake samples the beat
   * - P + 1
     - the intake's output register holds the qualified beat with its bank, word and byte
   * - P + 2
     - the pipeline's read-address register at the cluster holds the word address
   * - P + 3 (E)
     - the macro captures the read; the word is read after the falling edge
   * - P + 4 (E + 1)
     - the read-data register at dout1 captures the word
   * - P + 5 (E + 2)
     - the macro captures the write of the updated word; the word-image register captures it too

Pixel to histogram write is therefore five cycles, within the six allowed.

The macro writes after the falling edge that follows the capture. Pixel n + 1 reads its word
before n's write lands, and pixel n + 2's read is captured on the same edge as n's write, which
leaves the whole read word undefined, whatever the write mask. The pipeline therefore keeps
the word images of the writes captured at the last two edges: the read word with earlier
forwards patched in and the new count in its byte. Each image has a valid bit that shifts every
cycle and is cleared when a clear starts, so a write from before a clear is never forwarded
into the next frame. A read whose bank and word match an image takes that image, the newer
first, and the byte is then selected from it. The match compares are registered one cycle early,
from the addresses in the pipeline.

The one-cycle loop runs from the read-data registers of all four banks through the bank select,
the 3:1 word forward mux, the byte select, the 8-bit saturating increment and the merge to din0
and the word-image register. It is placed at the middle of its bank cluster, and the read-data
register sits at the macro's dout1 pins, because dout1 may drive only 27.6 fF.

A read that meets the write of its word on the same edge is not issued at all (csb1 stays
high), since the older image replaces its data anyway. The SRAM wrapper asserts, in simulation,
that port 1 never reads the word that port 0 writes in the same cycle. The kit's model does not
corrupt such a read, so only this assertion, and the project's own SRAM model, which returns an
unknown word for it, show a missing forward.

Fit during blanking
===================

After the 960th end of line and the five-cycle drain, the sequencer runs the Hough voter, the
DP engine with its traceback, the column scanner and the packer in turn, each on its own gated
clock. The thresholds and costs are those copied when the frame was taken. In what follows
V[r][d] and U[c][d] are the final counts.

Hough voter
-----------

Slope index i runs from 0 to 23, for a slope of i / 16 bins per row group. For row group r the
offset is

    off(i, r) = floor((i x (119 - r) + 8) / 16)

and a line (i, b) passes through bin b - off(i, r) in row group r, so b is the line's bin at
the bottom row group. For each slope every V bin with V[r][d] >= VOTE_MIN adds V[r][d] to
counter b = d + off(i, r), and votes with b above 63 are dropped. For one slope and row group the
votes of different bins go to different counters, so a counter gains at most 255 a row group and
16 bits never overflow (120 x 255 = 30,600).

N = VOTE_LANES lanes take N consecutive bins of one row group per cycle, ceil(64 / N) cycles a row
group. Their intercepts are N consecutive values, so each of the 64 counters takes at most one
vote a cycle, through an N:1 select. After each slope a 64-cycle scan finds the largest counter,
the lowest b on a tie, and clears all counters. The best line over all slopes replaces the
current best only when its votes are strictly greater, so ties go to the lowest slope index;
the best starts at slope 0, intercept 0, 0 votes. NO_LINE is set when the best has fewer votes
than LINE_MIN. The voter reads V on port 1 and writes nothing.

DP engine and traceback
-----------------------

The DP has 64 states, one per disparity bin, and steps through the row groups from 0 (top) to
119 (bottom). With the road line (i*, b*) it uses::

    line(r) = b* - off(i*, r)   (a signed value)

    dist(r, s) = min(|s - line(r)|, 63), or 0 when NO_LINE is set

    data(r, s) = 255 - V[r][s] + PRIOR_WEIGHT x dist(r, s)

    cost(0, s) = data(0, s)

and for r from 1 to 119 it takes three candidates from row r - 1, in this order: stay =
cost(r - 1, s); from below = cost(r - 1, s - 1) + MOVE_COST, for s >= 1; from above =
cost(r - 1, s + 1) + MOVE_COST, for s <= 62. A later candidate replaces the current one only
when it is strictly smaller. The backpointer is 0 for stay, 1 from below and 2 from above, and

    cost(r, s) = data(r, s) + the chosen candidate.

Costs are 18 bits and cannot overflow: a row adds at most 1,200 + 255, and 120 x 1,455 =
174,600. A row's 64 V bins arrive in 4 cycles (16 a cycle, all four banks at one address),
so all 64 add-compare-select units fire once every four cycles. The DP clears each V word on
port 0 one cycle after it has been read, since it is the last reader of V.

Row r's 128 backpointer bits are written to the BP macro as words 4 r to 4 r + 3: word 4 r + k,
bits [2 j + 1 : 2 j] hold state 16 k + j. Row 0 writes zeros.

The traceback takes p(119) = the state with the least cost in row 119 (the lowest state on a
tie), then for r from 119 down to 1 reads bp(r, p(r)) from BP and sets p(r - 1) = p(r) - 1,
p(r) + 1 or p(r) for a backpointer of 1, 2 or 0. The profile p(0) to p(119) is written to BP
words 480 to 509, row group 4 i + j in byte j of word 480 + i.

Column scanner
--------------

The road itself fills U bins. For each bin d the profile gives n(d), the number of row groups r
with p(r) = d, and a column group of 10 x 8 pixels per row group then expects

    road(d) = 80 x n(d)

road pixels in U bin d. The scanner reads U one column group at a time (four addresses, 16 bins
each), clears each word after reading it, and marks bin (c, d) an obstacle when

    U[c][d] > road(d) + OBST_MIN.

Because counts saturate at 255, a bin whose road(d) + OBST_MIN is 255 or more is never an
obstacle: saturation would hide any excess. In particular a bin that the road holds for four
row groups or more (320 pixels) is never flagged, so a clear road with a shallow slope, which
saturates its U bins, is not reported as an obstacle.

The nearest obstacle of column group c is the largest flagged bin. Its free-space boundary is
the row group where the road reaches that disparity, from a 64-entry table built from the
profile:

    T[d] = the least r with p(r) >= d, or 119 when no row group reaches d

Taking the first row group at or beyond d covers a profile that skips a bin or returns to it.
An obstacle nearer than any point of the profile (a vehicle whose base lies below the image)
gives 119, which leaves no free space. A column group without obstacles gives 255 for both the
boundary and the nearest bin, and is free up to the horizon.

The scanner stages its results in BP, whose backpointers are dead after the traceback: the mask
in words 0 to 255 (word 2 c + h, bit k for bin 32 h + k), and the column words in 256 to 319
(word 256 + c / 2, half c mod 2, boundary in the low byte and nearest bin in the high byte).

Packer
------

The packer sends the 355-word packet of the interface specification: four header words from
registers, the line word, then BP words 480 to 509, 256 to 319 and 0 to 255, in that order. It
waits for TREADY as long as needed.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - step
     - cycles at N = 6
     - N = 8
     - N = 12
   * - Hough, 24 x (120 x ceil(64 / N) + 64 + 8)
     - 33,408
     - 24,768
     - 19,008
   * - DP, traceback, V clear
     - 1,000
     - 1,000
     - 1,000
   * - scanner, U clear, staging
     - 800
     - 800
     - 800
   * - packet, with TREADY high
     - 360
     - 360
     - 360
   * - total against 43,008
     - 35,568
     - 26,928
     - 21,168

Sequencer
---------

The sequencer is idle after the reset clear until a start of frame arrives with CTRL.ENABLE at
1; the frame is then taken, FRAME_COUNT counts it and the configuration is copied. It counts
until the 960th end of line, waits five cycles for the pipelines to drain, runs the fit and the
packet, and returns to idle after the packet's last word has been taken. A start of frame that
arrives in any other state is dropped and counted. A start of frame while counting also sets
SHORT_FRAME, abandons the frame and clears all eight banks (512 cycles) before the block is
idle again. The histogram pipelines' forward valid bits are cleared whenever a clear starts.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - clk
     - clk
     - 12.5 ns
     - intake, histograms, fit, packer, m_res, counters and flags
   * - axil_clk
     - axil_clk
     - 25 ns
     - AXI4-Lite slave and configuration registers

axil_clk is divided outside the block from the source of clk, and its rising edges coincide with
every other rising edge of clk. The crossing is synchronous and timed: there are no
synchronisers, and the two clock trees are balanced against each other. Configuration goes from
axil_clk registers to the core at each taken start of frame. FRAME_COUNT, DROPPED_FRAMES, STATUS
and the sticky flags count and hold in the clk domain and are read as levels.

A one-cycle clk event would be missed by axil_clk on every other phase, and because a frame
(1,333,248 cycles) and a line (1,344) are even, every start of frame falls on the same phase.
So no clk event crosses as a pulse. In the other direction a write to ERROR crosses as a toggle
with its clear mask held beside it: the core compares the toggle with its own copy on every clk
edge and applies the mask once for each change. Two writes on consecutive axil_clk edges are both
applied. The mask register resets to 0, so a toggle that changes because of an AXI4-Lite reset
clears nothing.

Each domain has its own active-low synchronous reset. A core reset alone stops m_res, ignores
beats, clears the histograms and leaves the registers readable; an AXI4-Lite reset alone never
changes a frame in flight. The details are in the interface specification.

Modes are func and shift. In shift both clocks run at 50 ns with scan_en high. Every functional
flop is a scan flop, on eight chains stitched by placement (the spare flops of section Spare
cells are not): chains 0 to 6 hold the clk flops and chain 7
the axil_clk flops, so no chain crosses domains. The SRAM wrapper holds csb0 and csb1 high while
scan_en is high.

Clock gates are sky130_fd_sc_hd__sdlclkp cells behind the wrapper vdisp_clock_gate, with SCE on
scan_en: one for each fit unit (the voter, the DP, the scanner and the packer, which run about
3% of the time) and one for the intake, plus the gates that synthesis infers on register
groups. Resets are synchronous, so the reset of a gate's domain is ORed into every gate's
enable; a unit whose gate is closed would otherwise never see its reset.

Clock tree
----------

Each clock's tree is built from its port to the register, clock-gate and SRAM clock pins with no
intended skew: the tree builder's skew bound is 0 (CTS_MAX_SKEW in the flow), which asks for no
skew on purpose without a time limit that its own reserve for legalizing and routing would take
up. With a bound of 0.25 ns that reserve took the whole limit, and the builder bought skew with
depth: 0.6 ns more insertion at ss_100C_1v60 in release 1.3 than in release 1.2 (run 40). The
instantiated clock gates stand at the middle of their loads. The clock-tree stage balances the
two clocks' mean register arrivals on the placement estimate; after routing, the repair stage
compares them again at ss_100C_1v60 on the extraction and adds balance buffers at the earlier
tree's root, or takes them off the later one's, one buffer's extracted delay at a time, as many
as the gap rounds to.

Intended, for the chip that balances its own tree against the block: a mean register arrival no
later than release 1.2's routed tree plus 5% (3.82, 2.13 and 1.42 ns for clk at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, so 4.0, 2.24 and 1.49 ns), for both clocks; a register spread
(skew) no wider than release 1.2's plus 5%; and the two clocks' mean arrivals within 0.12 ns of
each other, about half the step of one balance buffer at ss_100C_1v60, since the block's
constraints carry only the 100 ps between the clock ports for the crossing. Measured on the
sign-off layout of release 1.5 (run 42): means from the sign-off command's clock figures,
earliest and latest register and skew from runs/clock_tree.csv (the timer's clock reports of
``make layout-clocks``, derates included):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - mean arrival, intended
     - mean arrival, measured
     - skew, intended
     - earliest to latest, skew, measured
   * - clk, ss_100C_1v60
     - at most 4.0 ns
     - 4.065 ns, over by 0.065 ns
     - at most 0.94 ns
     - 3.657 to 4.547 ns, 0.890 ns
   * - axil_clk, ss_100C_1v60
     - at most 4.0 ns
     - 4.158 ns, over by 0.158 ns
     - at most 0.52 ns
     - 3.929 to 4.394 ns, 0.465 ns
   * - clk, tt_025C_1v80
     - at most 2.24 ns
     - 2.261 ns, over by 0.021 ns
     - at most 0.51 ns
     - 2.053 to 2.506 ns, 0.452 ns
   * - axil_clk, tt_025C_1v80
     - at most 2.24 ns
     - 2.229 ns
     - at most 0.28 ns
     - 2.103 to 2.357 ns, 0.253 ns
   * - clk, ff_n40C_1v95
     - at most 1.49 ns
     - 1.505 ns, over by 0.015 ns
     - at most 0.32 ns
     - 1.369 to 1.662 ns, 0.293 ns
   * - axil_clk, ff_n40C_1v95
     - at most 1.49 ns
     - 1.468 ns
     - at most 0.19 ns
     - 1.383 to 1.555 ns, 0.172 ns

Every skew is within its intent, and the mean arrivals lie 0.093 ns (axil_clk later) at
ss_100C_1v60, 0.032 ns and 0.037 ns (clk later) at tt_025C_1v80 and ff_n40C_1v95 apart, within
0.12 ns; the middles of the spreads lie 0.059, 0.050 and 0.047 ns apart. The
insertion misses its intent at ss_100C_1v60 by 0.065 ns for clk and 0.158 ns for axil_clk, and
by about 0.02 ns for clk at the other corners; it is 0.36 ns (clk) and 0.19 ns (axil_clk) under
release 1.3's at ss_100C_1v60. For axil_clk, the repair stage found clk 0.121 ns after axil_clk
and added one balance buffer (0.226 ns at ss_100C_1v60) at the axil_clk root. The clk tree is
0.15 ns deeper at ss_100C_1v60 than the same flow setting gave on the interface-version-2 netlist
before the spare stage (run 40, 3.914 ns); that difference was not traced. The miss costs the
block no timing (setup +1.959 ns, hold +0.084 ns in run 42); a chip that balances its tree
against the block takes the latency of the block's timing models (integration notes, section
Clocks).

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instance
   * - top
     - vdisp
     -
   * - intake and binning
     - vdisp_intake
     - u_intake
   * - V and U histogram pipelines with their banks
     - vdisp_hist
     - u_vhist, u_uhist
   * - SRAM wrapper with read-data register
     - vdisp_sram
     - u_vhist.u_bank0 to u_bank3, u_uhist.u_bank0 to u_bank3, u_bp
   * - Hough voter
     - vdisp_hough
     - u_hough
   * - DP engine and traceback
     - vdisp_dp
     - u_dp
   * - column scanner
     - vdisp_colscan
     - u_colscan
   * - packer
     - vdisp_packer
     - u_packer
   * - AXI4-Lite slave and registers
     - vdisp_regs
     - u_regs
   * - sequencer
     - vdisp_seq
     - u_seq
   * - clock gate wrapper
     - vdisp_clock_gate
     - u_cg_intake, u_cg_hough, u_cg_dp, u_cg_colscan, u_cg_packer

Each wrapper's macro is its instance u_macro.

Floorplan
=========

The outline is 3:1, with the long edges north and south, between the stereo matcher on the
south edge (disparity in) and the vision fabric on the north edge (results and AXI4-Lite).
The eight histogram macros (683.1 x 416.54 um each) stand in two rows of four, landscape: the V
banks as a 2 x 2 cluster west of the middle and the U banks as a 2 x 2 cluster east of it.
Every read port (dout1) faces the central band of logic: the east bank of each cluster is R0 in
the south row and MX in the north row, and the west bank is mirrored (MY and R180), so that the
port-0 side of both banks (din0, wmask0 and addr0[0:1] near the corner, addr0[2:8], csb0, web0
and clk0 on the edge) faces the gap between them. Each read-modify-write pipeline sits at the
middle of its own cluster, and its loop from a read-data register in the band runs down that gap
to the din0 pins on the far edge, instead of around the far side of the west bank. Write ports
reach the routing channels at the die edge through the gaps. BP stands at the west end in R270,
with its read port facing east across placeable rows that hold its read-data registers, and its
write port facing a routing channel at the west edge.

Sizes
-----

Utilisation is counted as the floorplan command and the sign-off report count it: the area of
every instance, macros included, over the core. The floorplan script takes the netlist after the
scan swap (each flop counted as its scan twin, about 6.3 um2 larger) and the nine macros, and
picks the fewest whole rows whose 3:1 die holds them at 45% or less. With 0.397 mm2 of cells and
2.561 mm2 of macros that gives a die of 4,469.24 x 1,489.68 um, on which the rows and sites
snap the core to 4,458.78 x 1,476.96 um (543 rows). The floorplan check holds the figure at
the floorplan within half a point of 45%, since the outline moves in whole rows and sites, and
prints the figure with the well taps beside it. The sign-off report counts the final cells,
taps and fill, so its figure is higher (see the runs table).

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - die
     - 4469.24 x 1489.68 um (3.00:1, 6.66 mm2)
     - 45% of 2.957 mm2 of instances, 3:1
   * - core
     - 4458.78 x 1476.96 um, 5.06 to 7.28 um inside the die edge
     - the rows and sites snapped inside a 5 um margin
   * - south and north channel
     - 48.5 and 55.6 um from the core edge to the macro
     - each macro's far edge takes about 40 write-port and addr1[7:8] nets and their slew buffers
   * - central band
     - 542.56 um
     - the rest of the height; every east-west net of the block crosses it
   * - west channel, BP, read-data rows
     - 40, 416.54, 60 um
     - BP's write port, BP turned, its read-data registers
   * - cluster gap
     - 60 um
     - both banks' port-0 nets, about 50 a bank; every micron lengthens the loop
   * - middle column
     - 969.68 um
     - the rest of the width; the DP, the intake and the register file
   * - east strip
     - 120 um
     - the east U banks' addr1[2:6] and csb1 on their east edge, with their buffers

The height above the two macro rows (646.6 um) goes almost all to the band. The band carries
every east-west net, because the macros block met1 to met4, and the DP's wiring overflowed a
260 um band on the first floorplan. Each macro's top edge sits 0.8 um above a multiple of the
6.9 um global-route tile, where such columns routed best, which sets the channels to within a
tile of 50 um. Width adds no east-west track and lengthens the loop wherever it goes inside a
cluster, so the cluster gaps stay at the 60 um that their vertical nets need (about 100 nets in
each half of a gap against some 160 met2 and met4 tracks inside the halos). The spare width goes
to the middle column, which is placeable over the full height, and to a 120 um strip at the east
end for the U banks' right-edge address pins, which would otherwise have to route around the
east bank.

Regions
-------

The DP and the voter hold three quarters of the cells and are the congestion risks, so cells are
budgeted by region in the band. The voter sits over the west V column. The DP sits over the east
V column and the middle column, a stretch that holds it at the placement density (its stretch
reaches into the west U column only on an outline whose middle column is too narrow). The
scanner and packer sit over the east U column and the strip. The band over the west U column
and the windows over each cluster gap stay open for the histogram pipelines. The intake sits at
the middle of the south edge by its pins, and the register file at the middle of the north edge
by its pins. Placement spreads cells to a density of 0.30: at 0.45 the DP packed into the middle
of its stretch and global route overflowed 42 gcell edges there (run 10). The floorplan check
holds the band's density in 50 um windows after global placement to at most 0.8.

Power, layers and corners
=========================

Signals use met1 to met4. The grid is met1 rails, met4 vertical straps over the logic (the
SRAMs block met1 to met4) and met5 horizontal straps over everything, which meet each SRAM's
vccd1 and vssd1 met4 ring by via4. Rotated, BP's ring bars run parallel to the met5 straps, so
BP gets met5 straps centred on its four bars, found from its pin shapes. The block's supply pins
are its met5 straps, fed at their west and east ends for the IR figure.

Static drop is at most 3% on each rail at the workload's power, with 5 mW assumed for each SRAM
on top of the SRAM Liberty's own power, whose clock-pin energy alone is about 4.4 mW at 80 MHz.
The figure is therefore pessimistic, and it is an estimate because the SRAM has only a typical
model. The SRAM address and mask pins carry a 0.04 ns slew limit that no cell meets, so each
gets a buffer beside it, and they are held to the constraints' own 0.5 ns limit instead.

Timing is signed off at ss_100C_1v60 with maximum RC and at ff_n40C_1v95 with minimum RC
(hold), with 5% on-chip variation on cells and nets and 10% on the typical-only SRAM.
Uncertainty is 375 ps for setup and 50 ps for hold, and 100 ps more on every path between clk
and axil_clk for the skew between the two clock ports that the integration notes allow.

Wire estimates and stage margins
================================

Long nets keep their layers
---------------------------

The resistance of met1 and met2 is about seven times that of met3 and met4, so the delay of a
long net depends mostly on which pair carries it. Left free, the router moved much of each long
net between the two pairs, away from the layers that the global route had priced, and the
estimate after global route was off by up to a factor of two either way on the worst nets.
Every signal and clock net whose pins span more than 200 um (half the perimeter of their
bounding box) is therefore held to met3 and met4 in global routing, in detailed routing and in
every repair after them; the list is made again after each repair, since a net that a repair
splits or creates keeps no layers of its own. Pin access still uses met1 and met2. The
detailed router runs without timing, so that it moves no net between layers by its slack.

The global router keeps these layers only as far as congestion lets it. In the crowded rows
under the north SRAMs it put long nets on met1, which the detailed router, held to the layers,
routed on met3 and met4 all the same; on the release 1.1 layout 139 of the 500 compared nets
(below) had 23,600 um of met1 on their estimated path and 900 um routed (run 22). After every
global route, each long net's wire below met3 therefore moves up to the held layer of the same
direction, with vias down to the old layer at both ends, so that the estimates and the repairs
price it where it will be routed and the guides lead the detailed router there.

The global router does not count the moved wire, and along the SRAMs' pin rows met3 has no room
for it: on the release 1.2 layout the move put about 1,100 met3 gcell edges over their physical
tracks (run 29). The move is therefore bounded by the tracks. It counts each gcell edge's usage
as the router does, against the physical tracks that a global route with no layer adjustment
leaves free of macros and the power grid, and moves a segment up only in runs of edges that still
have a free track, longest segments first. The rest stays where the router put it and is priced
there; on vdisp that is about half of the long nets' wire below met3 (19,000 um after the last
global route, run 29), which the detailed router still routes on met3 and met4 as far as it can.

Wire RC table
-------------

The global-route estimate prices each net by its routed length on each layer, and placement by
one value per micron of estimated length, for signal and clock nets apart. Both are fitted to
OpenRCX extraction of layouts of this flow and floorplan. Capacitance of each layer is a
non-negative least-squares fit of the extracted capacitance of every signal net to its lengths
on the layers. Resistance keeps the kit's ratio between the layers of each pair, met1/met2 and
met3/met4, and each pair takes one factor per corner, fitted by least squares of the relative
error so that the estimated wire delay of the 6,500 signal nets of largest pin span of each
layout matches extraction. Placement prices a held net by its layers, so each placement wire is
fitted on the widest nets whose estimate it sets. Via resistance is priced on both sides and not
fitted.

Pin span is set by the placement alone, so neither side's error chooses these nets, whereas nets
chosen by their estimated or extracted delay are those whose error runs one way. The 6,500
widest nets reach down to about 175 um, the span of nearly all compared nets (below), and about
a sixth of them lie under the long-net length and run on met1 and met2, which sets that pair's
factor. Fitted so, at ss_100C_1v60, the factors price met1/met2 at 0.61 and met3/met4 at 1.39
times the kit's values (run 31; 0.59 and 1.43 in run 23, before the move was bounded). Neither is a
property of the wire. Taken apart net by net (run
22), the detailed route hops between met3 tracks through met4 about every 37 um and runs 18%
longer on met3/met4 than the estimate, which the met3/met4 factor prices on average, and the
estimate of a short net is longer on met1 than its route, which the met1/met2 factor prices.

The fit also gives the ceiling of each source layout at each check corner: the largest share of
its compared nets within 10% that any two resistance factors give. It lies between 28% and 34%
on the source layouts of release 1.3 (runs/rc_table.rst). The limit is the spread of the hops
from net to net: with each compared net's extracted resistance and capacitance put on the
estimate's own network, 72% of the nets are within 10% on the release 1.1 layout
(runs/rc_substitution_run20.rst), 79% on the release 1.2 layout (run 24,
runs/rc_substitution_run24.rst) and 77% on the release 1.3 layout (run 33,
runs/rc_substitution.rst), and no per-layer table can follow the hops. On the release 1.3 layout
the compared paths hold 4,071 via3 cuts in the estimate and 16,641 routed, and the routed vias
alone lift the share from 14% to 49%. The table is then frozen and measured on layouts that it
was not fitted on.

The compared delay is the wire delay of a net: for a net with one driver pin and at least one
load pin, the largest late delay, over its load pins and over rise and fall, of the timer's
wire arc from the driver pin to that load pin. This is the net delay of a timing report, and it
is what the table alone sets; a cell's delay would add the library's error and dilute the
table's. The estimate is timed on the global-route database, the reference on the same database
routed in detail, before the ECO, with its OpenRCX SPEF, each in a session of its own with the
functional constraints, propagated clocks and one corner. The 500 nets of largest estimated
wire delay are compared, because those are the nets where the estimate's error weighs in a
repair decision; a net whose pins changed on the way is passed over and the next one taken (an
antenna diode of the router is not a change). The specification's target is met at a corner when
estimate over extraction lies within 0.9 to 1.1 on 95% of them, at ss_100C_1v60 (maximum RC)
and at ff_n40C_1v95 (minimum RC), and when the worst setup and hold slack of the two sessions
lie within 150 ps.

Stage margins
-------------

Each stage repairs timing to a margin from flow/stage_margins.tcl, so that what the later stages
and sign-off see still meets. The margin of a stage covers the error of that stage's own view of
timing, and nothing that a later stage changes, because each later stage times the design again
and repairs it to its own margin.

The drift is therefore measured on a finished layout, whose netlist and placement no repair will
change again. The final database is timed once for each stage as that stage times its own
database:

.. list-table::
   :header-rows: 1

   * - row
     - clocks
     - parasitics
   * - placement
     - ideal
     - placement estimate
   * - clock tree
     - propagated
     - placement estimate
   * - global route
     - propagated
     - estimate of the global routes that the final database keeps: the global-route stage's
       own, after the long nets' move, and those that the repair rounds routed again
   * - detailed route
     - propagated
     - the parasitics that the ECO judged its last round on

The reference is sign-off's own extraction of the same layout, timed in the same way. The drift of
an endpoint is the view's slack less the reference slack, setup at ss_100C_1v60 and hold at
ff_n40C_1v95, so a positive drift is optimism of the view. Since every view times the same
netlist, neither a later stage's repairs nor the ECO can move it.

For one layout and row, the population is the 200 worst endpoints of the view together with the
200 worst of the reference, so that neither side's error alone chooses it, and the statistic is
the 95th percentile of the drift over that population. An endpoint that a stage leaves with its
margin in hand therefore meets at sign-off on 95% of the population. The rest is caught by the
next stage, which times the design again with a closer view and repairs it, and in the end by the
ECO, whose rounds are each judged on the OpenRCX extraction of their own wires.

The placement row leaves out the enable checks of the clock gates. With ideal clocks they see none
of the tree's latency from the gate to the registers that drive the enable, which costs them 1 to
3.5 ns at ss_100C_1v60 once the tree is built. They have over 2.5 ns of slack at placement on
every source layout, and the clock-tree row covers them.

The detailed-route stage, and each ECO stage after it, starts from OpenRCX's extraction of its
routed database, run apart as sign-off runs it. The ECO's own changes are never left on an
estimate: each round extracts its new wires and judges them before the next one. Those in-round
extractions are the place-and-route tool's own, which differ from OpenRCX run apart, so the
detailed-route row covers the difference between the parasitics of the ECO's last judgement and
sign-off's extraction of the same wires. It is zero where the final ECO stage found nothing to
repair, and was 22 ps of setup on the one source layout where that stage rerouted four nets
(run 19).

The table is set from four source layouts of the final flow, each built by its make
target from a commit (flow/sources.mk). They differ in the placement and clock-tree setup rows
that they were built with, from 0.40 to 1.60 ns, which shows whether a row follows the margin that
its layout was repaired to. The margin is the upper 95% prediction bound of the statistic on a
further layout, from the sources' mean and standard deviation (Student's t), rounded up to 10 ps.
Hold is not repaired at placement, where clocks are still ideal, so that row is measured and
recorded only. The sign-off run is built with the table and confirms it: its own statistic must lie
within the margin on every row, and a source layout cannot confirm its own table
(runs/stage_margins.rst). The release 1.2 sign-off run (run 24) confirmed seven rows and missed
the global-route setup row, 0.190 ns against 0.170 ns: the 95th percentile of about 220
endpoints is the eleventh largest drift, so one group of paths decides it.

That group, the rst_n input into u_dp.write_data, was traced arc by arc (run 28). The margin
check's global-route view timed exactly what the global-route stage had timed, and the 0.22 ns
came from the estimate's pricing: the held nets' via3 hops, which the global route does not
carry, short nets that the global route puts on met1 and the detailed router on met3, and the
clock tree's wires. That is the cause of the open RC item, not one that the flow controls in
this release; holding nets from 100 um instead of 200 um was tried and rejected at global route
(run 30). The release 1.3 table is therefore set from four source layouts of its own flow, with
the bounded move of the long nets and the RC table fitted on it (run 32). On those sources the
global-route setup statistic spreads from 0.112 to 0.149 ns, and the traced group drifts 0.05 to
0.10 ns. The release 1.3 sign-off layout, built with that table and none of its sources,
confirms all eight rows (run 33): global-route setup 0.109 ns against 0.17 ns.

Interface version 2 (ECO 1)
===========================

Interface version 2 stops counting beats of disparity bin 0 and sets INFO[15:8] to 0x02
(interface specification, sections Pixel stream and Interface versions). The RTL change is two
lines: the intake's counted-beat flag pix_valid gains the term ``disparity_bin != 0``, and the
INFO constant changes. Because pix_valid is the only way a beat reaches the two histograms, a
bin-0 beat then starts no read, write, forward, sum or SATURATED flag, while the row and column
counters and the end-of-frame logic, which never read pix_valid, are untouched. No port,
register, flop, clock or reset changes.

Release 1.4 made the change as a functional ECO on release 1.3's routed database: eight cells on
fill sites, 23 nets routed alone with every other net held, signed off in run 38. Its plan, cell
table and predictions are in that release's design specification (section ECO 1), and its
review in rows E1 to E8 of the design review. Release 1.5 has the change in its own RTL and is
laid out again. The cells that ECO 1 needed set the least mix of a spare group (section Spare
cells): two or3, a buf_12, an o21a, an and4bb, an and2b, an a21boi and an a31o.

Spare cells
===========

Release 1.5 carries groups of spare cells, so that a fix after silicon can be made in the metal
and via layers alone. Each group is a small cluster of unused gates, buffers and flops with its
inputs tied low. An ECO finds a group near the logic that it changes, cuts the tie of the pins
that it needs and wires them in. The base layers, fill included, stay as released.

Group mix
---------

A group covers at least what ECO 1 needed (a three-input OR, an o21a, an a21oi-type gate and a
buffer for a long net) and the usual inverters, buffers, nand2, nor2, mux2, xor2 and flops with
reset. The gates that drive an ECO net out of the group are the x4 size. Drive is the load that
brings the output to the SDC's 0.5 ns slew at ss_100C_1v60 with a 0.3 ns input slew, and input
is the pin capacitance, both from the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - master
     - count
     - drive at 0.5 ns
     - input
     - use
   * - buf_2
     - 2
     - 64 fF
     - 1.7 fF
     - receivers: the first stage for a signal that comes from far
   * - inv_4
     - 1
     - 118 fF
     - 9.0 fF
     - inverter, and the output stage of a weak gate that inverts
   * - buf_4
     - 1
     - 114 fF
     - 2.4 fF
     - buffer, and the output stage of a weak gate
   * - buf_12
     - 1
     - 284 fF
     - 9.0 fF
     - long nets (release 1.3's ECO 1 needed one for 640 um, about 150 fF)
   * - dlygate4sd3_1
     - 1
     - 32 fF
     - 1.6 fF
     - hold: about 0.39 ns at ff_n40C_1v95
   * - nand2_4
     - 1
     - 106 fF
     - 8.6 fF
     -
   * - nor2_4
     - 1
     - 47 fF
     - 8.8 fF
     - weak output
   * - mux2_4
     - 1
     - 108 fF
     - 2.3 to 5.2 fF
     -
   * - xor2_4
     - 1
     - 40 fF
     - 17.6 fF
     - weak output
   * - or3_4
     - 1
     - 107 fF
     - 2.4 fF
     - ECO 1's bin OR
   * - o21a_4
     - 1
     - 104 fF
     - 4.9 fF
     - ECO 1's pix_valid term
   * - a21oi_4
     - 1
     - 40 fF
     - 8.6 fF
     - weak output; ECO 1's rdata terms are a21oi-type
   * - dfrtp_4
     - 2
     - 106 fF
     - 1.8 fF
     - flops with an active-low reset
   * - conb_1
     - 1
     - tie
     -
     - ties every input of the group low

A group has 15 spares and a tie cell, about 223 um2. ECO 1's and4bb and and2b terms are made from
the nand2, nor2 and inverters of two groups.

Distance bound
--------------

An ECO net runs from a spare's output to a logic cell, or from a logic cell to a spare's input.
The first depends on the spare, so the bound is set by what the group's direct drivers can
drive. The placement estimate prices signal wire at 0.227 fF/um at ss_100C_1v60 (the fitted
table's max corner). A net to a cell whose centre lies d um from its group's centre is taken as
1.15 (d + 25) um long: 25 um for the spare's place in its group and 15% for detours. At
d = 300 um that is 374 um of wire, 85 fF, and 5 fF more for two x1 inputs. The weakest direct
driver is the o21a_4 at 104 fF (93 fF at the 0.45 ns that the ECO rounds repair to), so 300 um
keeps the slew under 0.45 ns. The wire's own resistance adds about 16 ps of delay at that
length, which does not change the slew.

The nor2_4, xor2_4 and a21oi_4 reach only 40 to 47 fF, 90 to 115 um by the same rule. Farther than
that they drive through the group's buf_4 or inv_4, which lie within 25 um. That second stage
costs about 0.2 ns at ss_100C_1v60.

The bound is therefore 300 um, Manhattan, from every logic cell's centre to the centre of the
nearest complete group. Logic cells are all standard cells but spares, well taps, fill, decap and
antenna diodes. Cells in the macros' channels are counted apart and are not held to it (see
below).

The other direction is set by the logic's own drivers, most of which are x1. An sdfxtp_1 reaches
33 fF at 0.5 ns, so with its own loads it can take about 75 um of new wire into a 1.7 fF receiver,
and a buf_1 about 45 um. That is far less than the bound, and only a quarter of the logic cells
lie within 75 um of a group. An ECO therefore takes a far signal where its existing route passes
nearest the group, or at the existing load nearest the group, and always into a receiver; where
neither is within reach, it goes through a receiver of a group near the driver first. Every ECO
net is timed for slew at ss_100C_1v60 before the ECO is accepted.

Hold
----

Spare gates are fast at ff_n40C_1v95. A gate between two neighbouring flops arrives about 0.23 ns
after the launching clock, while the clock tree's skew at ff is about 0.3 ns and the SDC's hold
uncertainty 0.05 ns, so such a path can miss hold by about 0.08 ns. Each group therefore has a
dlygate4sd3_1, which adds about 0.39 ns at ff. Every ECO net is timed for hold at ff_n40C_1v95
with propagated clocks and the extracted skew, not the SDC's uncertainty alone.

Count and placement
-------------------

Groups go where a fix is most likely, denser by the units whose logic is most often changed:
the intake, the histograms' read-modify-write, the DP's add-compare-select, the voter's counters
and the register block. The spare stage runs after the clock tree and its repairs, so that the
cells that those add are counted, and finds each hot unit by its registers (u_intake.*,
u_vhist.*, u_uhist.*, u_dp.cost*, u_dp.moved*, u_hough.count_* and u_regs.*). It counts the logic
cells and these hot registers in 15 um bins and places groups by a greedy cover: each new group
goes to the bin centre that reaches the most cells not yet within the radius of a group. The
first pass covers every logic cell within 300 um. The second adds groups until every hot
register lies within 250 um. Radii are taken two bins short of the bounds, one for where a cell
lies in its bin and one for the group's move in legalization.

Groups keep 15 um from the macros and from the core's edge. They stay clear of the macros'
channels: the south, north and west channels between a macro and the core edge (those under
100 um), the gaps under 400 um between two macros of a row (the cluster gaps, and BP's sides
where a bank overlaps it), which run on to the edge where both macros face an edge channel, and
the 75 um of rows beside BP's read port over its whole length. The SRAM pins' nets, the ports'
nets that pass between the macros, their buffers and the read-data flops need all of these. The
channels' own cells are pin, port and slew buffers, which a functional fix does not rewire, so
they are left out of the cover and of the bound. A fix that needs one is made with the nearest
group's buf_12.

On the placement of release 1.5 this gives 67 groups: 49 for the bound and 18 more for the hot
registers. That is 1,005 spares and 67 tie cells, 1.9% of the 55,788 logic cells by count and
about 2.7% by area (14,900 um2); 871 logic cells lie in the channels. The figures of the final
layout are in the run record of the sign-off run.

Tie-off, naming and test
------------------------

Each group's conb_1 ties every input of the group low through one net, and every output is left
open. The flops have D, CLK and RESET_B low, so they sit in reset at 0 with no clock, off the
clock tree, and draw only leakage. The stage sets the gates and the tie cell dont_touch and all
spares FIRM, so that no repair sizes, buffers or moves them. The flops are FIRM only, since the
tree builder stops on a dont_touch flop.

Every spare is named spare_gNN_<master>_<k> (spare_g07_or3_4_0 is group 7's or3_4), and the
group's tie net is spare_gNN_lo. An ECO finds a group by query on that pattern, and the stage
writes the groups' sites to spares.tsv beside the layout.

Spare flops stay off the scan chains. The chains are stitched before the stage, and a flop with
a tied clock cannot shift. An ECO that takes a spare flop into use cuts its three ties, ties
RESET_B to the conb_1's HI output, and clocks it from a leaf net behind the same clock gate as
the registers it joins, since the fit units and the intake run on gated clocks. The new sink is
listed as an exception to the frozen clock tree, and the flop is listed as unscanned, since
stitching it in would rewire a chain.

Timing reserve
--------------

A spare stage costs 0.2 to 0.45 ns at ss_100C_1v60 near its group and about 1 ns when an x1
driver must carry 40 fF of new wire. The read-modify-write loop's din0 paths keep about 2 ns at
placement, so a fix there fits. The DP's add-compare-select has the block's worst setup paths,
which close near the sign-off margin, so a fix inside it does not meet 12.5 ns at ss with a spare
stage added, and needs a base-layer change. Its groups still serve fixes around it, at its
registers' loads and in the traceback.

Spare report
------------

``make spare-report`` reads a placed or final DEF. It counts cells by master, with logic, channel
and spare cells apart, and fails when a group is incomplete or holds extra cells, when the
number of complete groups differs from the stage's list, when a spare input is off its group's
tie net, when a group sits in a channel, when any logic cell outside the channels lies beyond
300 um of a complete group, or when a hot register lies beyond 250 um. CI runs it on the placed
design and ``make signoff`` on the final layout. ``make flow-test`` shows it failing on a layout
with one group's cells removed.
