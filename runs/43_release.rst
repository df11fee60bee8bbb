=========================
Run 43: release 1.5
=========================

``signoff run signoff/vdisp.toml --release -j 8 --out build/signoff/release`` in the working
checkout at the release commit ed7c6d2, beside the lock folder, with HOME set to an empty folder
and the build folder pointing to run 42's clone's build, on run 42's layout, netlists and views.
ed7c6d2 adds run 42's recorded figures and records to fb2ac09; no input of a layout stage or a
check differs. It ran from 17:20 to 17:58 UTC. A clean clone of ed7c6d2 ran ``make ci`` beside
it with an empty HOME: passed, 9.0 minutes.

The lock matched (``signoff lock``: 0 of 12 locked files missing or changed), and the record
check compared the run with runs/signoff.csv (17 of 17 items). The mutants check at release counts the
design's own bench alone and names its one survivor, as in releases 1.3 and 1.4 (README, Open
items).

The sign-off command's summary lines and notes, as it printed them (two notes on the typical-only
SRAM timing and the activity run left out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
           note: the design has 33653 of the 76000 cells planned
   PASS  structure    7 of 7 items passed, 28 s
           note: unread inputs that are listed: 23
   PASS  bench        16 of 16 items passed, 45 s
   PASS  crossings    2 of 2 items passed, 80 s
           note: declared related, and left to timing where the SDC times them together: clk, axil_clk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  antenna      1 of 1 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 138 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  grid         7 of 7 items passed, 226 s
   PASS  parasitics   3 of 3 items passed, 268 s
   PASS  coverage     5 of 5 items passed, 269 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
           note: 2 of 553 points left out, in vdisp_hough: the unit's clock gate opens in idle only when start is high, so the idle state never sees start low
           note: 2 of 553 points left out, in vdisp_colscan: the unit's clock gate opens in idle only when start is high, so the idle state never sees start low
   PASS  electrical   19 of 19 items passed, 269 s
           note: 198 listed macro pins are held to the SDC's limits in place of their own
   PASS  slack        36 of 36 items passed, 274 s
   PASS  corners      12 of 12 items passed, 318 s
   PASS  frozen       4 of 4 items passed, 332 s
   PASS  placement    4 of 4 items passed, 411 s
   PASS  exceptions   3 of 3 items passed, 546 s
   PASS  constrained  19 of 19 items passed, 549 s
   PASS  clocks       16 of 16 items passed, 549 s
   PASS  sdc          21 of 21 items passed, 571 s
   PASS  macros       7 of 7 items passed, 626 s
   PASS  rtl          6 of 6 items passed, 842 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  routing      6 of 6 items passed, 920 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  gatesim      24 of 24 items passed, 944 s
   PASS  mutants      2 of 2 items passed, 1066 s
           note: survivor 9 (all): rtl/vdisp.sv:330: '~rst_n' stuck at 0, in the logic of u_cg_hough.enable
   PASS  lvs          10 of 10 items passed, 1248 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  power        4 of 4 items passed, 1252 s
           note: the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1413 s
           note: static, with ideal supplies: vccd1 at the 108 points of power.sources; vssd1 at the 108 points of power.sources
   PASS  drc          3 of 3 items passed, 2306 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vdisp: 31 passed; not applicable: rebuilt, levels, faults
