# vdisp sign-off configuration: one flat level, modes func and shift.
include = "signoff/vdisp.limits.toml"
design = "design.json"

# axil_clk is divided outside the block from the source of clk, edge aligned
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/synth/vdisp.v"
def = "build/layout/final.def"
gds = "build/layout/vdisp.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdisp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdisp_shift.sdc"]

# The project's own model: cycle accurate, silent, without delays, and an unknown word
# on a port-1 read of the word that port 0 writes on the same edge
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched by the layout flow"

# The voter and the scanner get a clock edge only while start or busy is high, or in reset,
# and both leave busy low exactly when they return to idle. An idle edge therefore always
# has start high, and the else arm of the idle state's start test is never reached.
[[coverage.exclude]]
module = "vdisp_hough"
text = ["if (start) begin"]
reason = "the unit's clock gate opens in idle only when start is high, so the idle state never sees start low"

[[coverage.exclude]]
module = "vdisp_colscan"
text = ["if (start) begin"]
reason = "the unit's clock gate opens in idle only when start is high, so the idle state never sees start low"
