=======================
vdisp design specification
=======================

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
119 (bottom). With the road line (i*, b*) it uses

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

Modes are func and shift. In shift both clocks run at 50 ns with scan_en high. Every flop is a
scan flop, on eight chains stitched by placement: chains 0 to 6 hold the clk flops and chain 7
the axil_clk flops, so no chain crosses domains. The SRAM wrapper holds csb0 and csb1 high while
scan_en is high.

Clock gates are sky130_fd_sc_hd__sdlclkp cells behind the wrapper vdisp_clock_gate, with SCE on
scan_en: one for each fit unit (the voter, the DP, the scanner and the packer, which run about
3% of the time) and one for the intake, plus the gates that synthesis infers on register
groups. Resets are synchronous, so the reset of a gate's domain is ORed into every gate's
enable; a unit whose gate is closed would otherwise never see its reset.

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
South-row macros are R0 and north-row macros MX, so every read port (dout1) faces the central
band of logic, and every write port faces a routing channel of 40 um at the die edge, which
reaches the band through the 60 um gaps inside each cluster. Each read-modify-write pipeline sits
at the middle of its own cluster. BP stands at the west end in R270, with its read port facing
east across 60 um of placeable rows that hold its read-data registers, and its write port facing
a routing channel at the west edge.

Sizes
-----

The die width is set by the macro row: 40 um of channel, BP's 416.54 um, the 60 um read gap,
four macros of 683.1 um, two cluster gaps of 60 um, the middle column and a 40 um east margin.
The middle column is at least one cluster gap wide, so the row needs at least 3,470 um, and a
3:1 outline is then at least 1,157 um high. Of that height the two macro rows and their
channels take 913 um; the rest is the central band. The floorplan script sizes the band in
6.9 um steps (the global-route tile, so that every macro's top edge sits 0.8 um above a tile
line) until the cells after the scan swap fill at most 45% of the placeable rows and the voter
and the DP each fit their stretch of the band at a placement density of 0.45, and then widens
the middle column to keep 3:1.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 3685.86 x 1228.56 um (3.00:1)
   * - core
     - die less 5 um on each side
   * - central band
     - 314.86 um
   * - middle column
     - 275.54 um
   * - cell area after the scan swap
     - 0.39 mm2
   * - utilisation of the placeable core at the floorplan
     - 25.7%

Utilisation here is standard-cell area over the placeable core, which is the core less the
macros, their 5 um halos and the routing-only channels. The plan started from 0.5 mm2 of cells
at 45%. The first synthesis gives about 0.39 mm2 (34,000 cells), and every east-west net of the
block, the DP's 64 states among them, has to cross the one band on met1 to met4. At a density of
0.6 (band 260 um, 34%) global route overflowed 52,727 gcell edges in the DP's stretch, and no
layer adjustment cured it, so the band was widened until the DP sits at 0.45. Holding 45% would
need a band of about 204 um and an outline of about 3.15:1. The outline is the chip's slot and
is kept, so the utilisation stays below the 45% start, and this is listed as an open item. The
sign-off report's utilisation counts the macros too, and reads about 69%.

Regions
-------

The DP and the voter hold three quarters of the cells and are the congestion risks, so cells are
budgeted by region. The voter sits over the west V column, the DP spreads along the middle of
the band from the east V column to the west U column with its V read bus and BP writes
registered once more on the way, and the scanner and packer sit over the east U column. The
intake sits at the middle of the south edge by its pins, and the register file at the middle of
the north edge by its pins. The floorplan check holds the band's density in 50 um windows after
global placement to at most 0.8.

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
