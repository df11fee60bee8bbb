# vdisp: V-disparity road-profile extractor, sky130hd, one flat level.
# Limits from the specification. Corners are the kit's defaults:
# ss_100C_1v60 (setup and hold), tt_025C_1v80, ff_n40C_1v95 (hold).

kind = "block"
kit = "sky130hd"

# Planned size is about 38,000 cells; this is a ceiling at twice that.
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each SRAM is assumed to draw 5 mW (its model is typical only).
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# Clocks: core 80 MHz, AXI4-Lite 40 MHz (divided from the same source),
# scan shift 20 MHz on both clock ports.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# Ports in functional mode: every port at least the disparity budget,
# then the result and AXI4-Lite interfaces at their own.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "s_disp_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "m_res_*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 11.25]
output_ns = [0.0, 11.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Ports in scan shift: a fifth of the 50 ns shift period outside the block.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput: at one pixel a cycle, each frame's fit and clears end within
# vertical blanking, and the sustained workload drops no frame.
[[goal]]
figure = "bench_fit_cycles"
max = 43008

[[goal]]
figure = "bench_dropped_frames"
max = 0

# Outline at RTL freeze: 3:1, starting utilisation 45%, counted as the
# floorplan command and this report count it (every instance, macros
# included, over the core). 0.397 mm2 of cells at the floorplan and
# 2.561 mm2 of macros give a core of about 6.57 mm2 (4,440 x 1,480 um)
# and a die of about 6.63 mm2; the window is about 45 +/- 1.5%.
[[goal]]
figure = "die_area_um2"
min = 6.40e6
max = 6.85e6

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.95
max = 3.05
