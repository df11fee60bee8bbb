==============================
vdisp interface specification
==============================

vdisp receives the stereo matcher's disparity stream on its south edge, builds the V- and
U-disparity histograms of each frame, fits the road during vertical blanking and sends one
result packet per frame on its north edge. Software sets thresholds and costs through an
AXI4-Lite slave on the north edge. This document gives what is seen at the ports and in the
registers, fully enough to verify the block from. The internal organisation is in the design
specification.

Ports
=====

All ports are synchronous to the clock named in the table. Every input is sampled on the rising
edge of its clock and every output changes only after that edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - clk
     - in
     - 1
     -
     - south
     - core clock, 80 MHz (12.5 ns)
   * - rst_n
     - in
     - 1
     - clk
     - south
     - core reset, active low, synchronous
   * - axil_clk
     - in
     - 1
     -
     - north
     - AXI4-Lite clock, 40 MHz, divided from the source of clk, rising edges on every other
       rising edge of clk
   * - axil_rst_n
     - in
     - 1
     - axil_clk
     - north
     - AXI4-Lite reset, active low, synchronous
   * - s_disp_tdata
     - in
     - 16
     - clk
     - south
     - [6:0] disparity, [7] invalid, [15:8] confidence
   * - s_disp_tvalid
     - in
     - 1
     - clk
     - south
     - beat valid; the stream has no TREADY and is never stalled
   * - s_disp_tuser
     - in
     - 1
     - clk
     - south
     - start of frame, on the first beat of a frame
   * - s_disp_tlast
     - in
     - 1
     - clk
     - south
     - end of line, on the last beat of each line
   * - m_res_tdata
     - out
     - 32
     - clk
     - north
     - result packet word
   * - m_res_tvalid
     - out
     - 1
     - clk
     - north
     - word valid
   * - m_res_tready
     - in
     - 1
     - clk
     - north
     - sink ready
   * - m_res_tlast
     - out
     - 1
     - clk
     - north
     - last word of a packet
   * - m_res_tuser
     - out
     - 1
     - clk
     - north
     - first word of a packet
   * - s_axil_awaddr, s_axil_awvalid, s_axil_awready
     - in, in, out
     - 8, 1, 1
     - axil_clk
     - north
     - write address channel
   * - s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - axil_clk
     - north
     - write data channel
   * - s_axil_bresp, s_axil_bvalid, s_axil_bready
     - out, out, in
     - 2, 1, 1
     - axil_clk
     - north
     - write response channel
   * - s_axil_araddr, s_axil_arvalid, s_axil_arready
     - in, in, out
     - 8, 1, 1
     - axil_clk
     - north
     - read address channel
   * - s_axil_rdata, s_axil_rresp, s_axil_rvalid, s_axil_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - axil_clk
     - north
     - read data channel
   * - scan_en
     - in
     - 1
     - clk, axil_clk
     - south
     - scan shift enable; low in functional mode
   * - scan_in
     - in
     - 8
     - clk, axil_clk
     - south
     - scan chain inputs; chains 0 to 6 on clk, chain 7 on axil_clk
   * - scan_out
     - out
     - 8
     - clk, axil_clk
     - south
     - scan chain outputs, low in the RTL until the chains are stitched. Once stitched, each
       shows the last flop of its chain, which in functional mode may be a datapath flop
       without reset and so is undefined until that flop is loaded; it is not a control
       output

Port budgets, counted from the mean clock arrival at the registers: s_disp inputs 5.0 ns,
m_res inputs and outputs 6.25 ns, AXI4-Lite inputs and outputs 11.25 ns, scan ports 10 ns in
shift mode. The s_disp inputs are registered before any logic, and every output comes straight
from a register.

Pixel stream
============

A beat is a cycle with s_disp_tvalid high. The beat with s_disp_tuser high is pixel (row 0,
column 0) of a new frame. Each further beat is the next column, and the beat after one with
s_disp_tlast high starts the next row at column 0. A normal frame has 960 lines of 1,280 beats
on 1,344-cycle lines and 992 lines, so vertical blanking lasts 32 lines (43,008 cycles).

A frame is *taken* when its start-of-frame beat arrives while CTRL.ENABLE is 1 and the block is
idle (STATUS.IDLE). A start-of-frame beat sampled on clk edge n finds the block idle when a read
of STATUS on edge n + 1 returns IDLE. The first one taken after a packet is sampled on the edge
after the one that takes its last word, and after a short frame whose early start of frame is
sampled on edge E, STATUS reads CLEARING on edges E + 3 to E + 514. Otherwise the frame is
*dropped*: DROPPED_FRAMES counts it and every beat up to the next start of frame is ignored. The
block is not idle while it counts a frame, fits it, sends its packet, or clears the histograms
after a core reset or a short frame. Beats that arrive before the first start of frame after a
reset are ignored.

In a taken frame a beat is *counted* into both histograms when all of these hold:

* its row is below 960 and its column below 1,280,
* s_disp_tdata[7] (invalid) is 0,
* its confidence s_disp_tdata[15:8] is at least CONF_MIN,
* its disparity bin D / 2 is not 0, that is its disparity D (s_disp_tdata[6:0]) is 2 or more.

A beat of bin 0 (D = 0 or D = 1) holds the far field, the sky and the matcher's weakest matches
in textureless regions. It is never counted: it updates no bin, never sets SATURATED, adds
nothing to the V or U sum, and does not delay or change the counting of the beats after it. It
still takes its place in the row and the column and sets the framing flags as any beat does, so
its end of line ends its row, and the end of line of row 959 ends counting, as for any other
beat.

A counted beat with disparity D, row Y and column X adds one to bin (Y / 8, D / 2) of the V
histogram and to bin (X / 10, D / 2) of the U histogram (integer division). Bins count to 255
and then hold. The 960th end of line of a taken frame (the beat with s_disp_tlast high in row
959) ends counting and starts the fit.

Framing errors are recorded in a taken frame only, as sticky flags in ERROR:

.. list-table::
   :header-rows: 1

   * - flag
     - set by
     - effect on the frame
   * - COL_OVERFLOW
     - a beat in column 1,280 or beyond
     - the beat is ignored; the line ends at its end of line
   * - ROW_OVERFLOW
     - a beat in row 960 or beyond, up to the next start of frame, also while the block fits
     - the beat is ignored; such a beat sets no other flag
   * - SHORT_LINE
     - an end of line in a column below 1,279, in rows 0 to 959
     - none; the next beat starts the next row
   * - SHORT_FRAME
     - a start of frame before the 960th end of line
     - the partial frame is not fitted and sends no packet; its histograms are cleared (512
       cycles), and the early start of frame is itself dropped
   * - SATURATED
     - a counted beat that finds its V or U bin at 255
     - the bin stays at 255
   * - NO_LINE
     - a fit whose best Hough line has fewer votes than LINE_MIN
     - the DP runs without the line prior

Result packet
=============

Each taken frame that reaches its 960th end of line sends one packet of 355 words on m_res.
m_res_tuser is high on word 0 and m_res_tlast on word 354. The block holds TVALID and the
word until the sink takes it, for as long as needed; the next frame is taken only after the
last word has been taken.

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0
     - frame number: FRAME_COUNT including this frame (the first frame after a core reset is 1)
   * - 1
     - frame status, in the bit positions of ERROR: [0] COL_OVERFLOW, [2] SHORT_LINE,
       [4] SATURATED, [5] NO_LINE, each for this frame alone up to its 960th end of line;
       other bits 0
   * - 2
     - V sum: the sum of all V bins at the end of counting
   * - 3
     - U sum: the sum of all U bins at the end of counting
   * - 4
     - road line: [4:0] slope index, [13:8] intercept bin, [31:16] votes; other bits 0. The
       best line is given also when NO_LINE is set
   * - 5 to 34
     - profile: word 5 + i, byte j holds the profile state (disparity bin, 0 to 63) of row
       group 4 i + j
   * - 35 to 98
     - columns: word 35 + i, bits [15:0] for column group 2 i and [31:16] for 2 i + 1; in each
       half, [7:0] the free-space boundary and [15:8] the nearest obstacle's bin, both 255 for a
       column group without obstacles
   * - 99 to 354
     - obstacle mask: word 99 + 2 c + h, bit k is 1 when bin 32 h + k of column group c is an
       obstacle

The V and U sums differ only where a bin saturated. The content is defined in the design
specification (Fit during blanking) and by the reference model.

Registers
=========

Byte addresses, 32-bit registers; address bits [1:0] are ignored. Reserved bits read 0 and
ignore writes. WSTRB enables each byte of a write. Reading or writing an address above 0x2F
gives SLVERR; reads then return 0 and writes change nothing. A write to a read-only register
is ignored with OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - RW
     - 0x0000_0000
     - [0] ENABLE: take frames
   * - 0x04
     - STATUS
     - RO
     - 0x0000_0000 in core reset
     - [0] IDLE, [1] COUNTING, [2] FITTING (from the 960th end of line, drain included),
       [3] SENDING, [4] CLEARING; exactly one bit is set
   * - 0x08
     - FRAME_COUNT
     - RO
     - 0
     - frames taken since the core reset, wrapping at 2^32
   * - 0x0C
     - DROPPED_FRAMES
     - RO
     - 0
     - frames dropped since the core reset, wrapping at 2^32
   * - 0x10
     - ERROR
     - W1C
     - 0
     - [0] COL_OVERFLOW, [1] ROW_OVERFLOW, [2] SHORT_LINE, [3] SHORT_FRAME, [4] SATURATED,
       [5] NO_LINE; writing 1 to a bit clears it
   * - 0x14
     - CONF_MIN
     - RW
     - 0x00
     - [7:0] least confidence of a counted beat
   * - 0x18
     - VOTE_MIN
     - RW
     - 0x08
     - [7:0] least V count of a voting bin
   * - 0x1C
     - LINE_MIN
     - RW
     - 0x0100
     - [15:0] least votes of a road line
   * - 0x20
     - MOVE_COST
     - RW
     - 0x10
     - [7:0] DP cost of a move to a neighbouring state
   * - 0x24
     - PRIOR_WEIGHT
     - RW
     - 0x2
     - [3:0] DP cost per bin of distance from the road line
   * - 0x28
     - OBST_MIN
     - RW
     - 0x20
     - [7:0] least excess of a U count over the expected road count
   * - 0x2C
     - INFO
     - RO
     - VOTE_LANES
     - [3:0] number of Hough vote lanes, [15:8] 0x02 (interface version)

CTRL and the five thresholds and costs (CONF_MIN to OBST_MIN) live in the AXI4-Lite domain and
are reset by axil_rst_n. STATUS, FRAME_COUNT, DROPPED_FRAMES and ERROR live in the core domain
and are reset by rst_n; they are read as levels, so a read returns the value at the edge on
which the read is taken. Each changes at most 8 clk cycles after the beat, write or step of the
fit that causes it; the exact latency is free and differs between the flags of ERROR. STATUS,
FRAME_COUNT and DROPPED_FRAMES change in the order of their causes.

The thresholds and costs are copied into the core when a frame is taken and hold for that
frame's counting, fit and packet. A write whose handshake completes at or before the clk edge
at which the start-of-frame beat is sampled applies to that frame; a later one applies from
the next taken frame. CTRL.ENABLE is sampled by each start of frame under the same rule, and an
AXI4-Lite reset first sampled on the sampling edge counts as a write of the reset values that
completes on it.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI4-Lite read and write of one register on the same edge
     - the read returns the value before the write
   * - AW before W, W before AW, AW and W together
     - all complete alike; the slave holds whichever arrives first, the write takes effect on the
       edge at which the second is accepted, and BVALID rises within the next two cycles.
       Responses come in the order of the writes. The slave can take a write on every edge
       while BREADY is high, and holds at most two responses; ARREADY stays low while a read
       response waits for RREADY. Reads are served while one half of a write is held.
   * - two writes to ERROR on consecutive axil_clk edges
     - each clears its own bits; the core applies every write once, in order
   * - a W1C write of an ERROR flag and a beat that sets it
     - the flag stays set when the beat is sampled on or after the clk edge on which the write
       takes effect, and is cleared when the beat came 8 or more clk cycles before it; in
       between the outcome is free
   * - a configuration write whose handshake completes on the copy edge, the clk edge after
       the one that samples the start-of-frame beat
     - the frame keeps the old value; a write completing on the sampling edge or earlier
       applies (rule above)
   * - a counted beat in a histogram word that one of the two previous beats updates
     - each increment applies in beat order, as if the pixels were counted one at a time
   * - a start of frame while a packet waits for TREADY
     - the frame is dropped and counted; the packet is unaffected

Resets
======

Each domain's reset acts alone. While a reset is asserted, no port of that domain accepts a
transfer.

Core reset (rst_n low, sampled on clk):

* m_res_tvalid goes low at the first edge at which the reset is sampled. A packet in flight is
  cut; the next packet starts with word 0 and TUSER.
* Beats are ignored. The frame in progress is abandoned without a packet and without flags.
* STATUS, FRAME_COUNT, DROPPED_FRAMES and ERROR read 0. AXI4-Lite keeps working, and
  configuration registers keep their values.
* When rst_n is first sampled high, on clk edge H, the block clears all eight histogram banks
  for 512 cycles; STATUS reads CLEARING on edges H + 1 to H + 511 and IDLE from H + 512. A start
  of frame sampled on edges H to H + 510 is dropped and counted.

AXI4-Lite reset (axil_rst_n low, sampled on axil_clk):

* AWREADY, WREADY, ARREADY, BVALID and RVALID are low from the first edge at which the reset is
  sampled, until the first edge at which axil_rst_n is sampled high. A handshake that the master
  sees on the edge at which the reset is first sampled is void: the write is not performed and no
  response follows.
* CTRL and the thresholds and costs return to their reset values. A frame in flight keeps the
  copy that it took and completes normally; the next start of frame is dropped while
  CTRL.ENABLE is 0.
* The core's counters and flags are unchanged, and no ERROR bit is cleared by the reset.
* A request presented in the first cycle after the reset ends is accepted on the next edge.

Interface versions
==================

INFO[15:8] gives the interface version that this document specifies, 0x02. Version 1 (INFO[15:8]
0x01, the block of release 1.3 and earlier) differed in one rule only: a beat of disparity bin 0
(D = 0 or D = 1) was counted like any other, into bin (Y / 8, 0) of the V histogram and bin
(X / 10, 0) of the U histogram, so it added to the V and U sums and could set SATURATED. Ports,
registers, timing, resets, the packet's layout and every other counting rule are the same in
both versions.
