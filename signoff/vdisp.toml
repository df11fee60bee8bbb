# vdisp sign-off configuration: one flat level, modes func and shift.
include = "signoff/vdisp.limits.toml"
design = "design.json"

# axil_clk is divided outside the block from the source of clk, edge aligned
related_clocks = [["clk", "axil_clk"]]

# Where the built design lies; a copy of a finished run can be judged with -D
[vars]
synth = "build/synth/vdisp.v"
layout = "build/layout"

[files]
synth = "$synth"
def = "$layout/final.def"
gds = "$layout/vdisp.gds"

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
# The layout's run-time copy, which gives every input an antenna gate area
lef = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM's 0.04 ns limit on these pins is the end of its tables; the SDC's 0.5 ns holds them
[[timing.macro_pin]]
name = ["u_vhist.u_bank*.u_macro/addr0*", "u_vhist.u_bank*.u_macro/addr1*", "u_vhist.u_bank*.u_macro/wmask0*",
        "u_uhist.u_bank*.u_macro/addr0*", "u_uhist.u_bank*.u_macro/addr1*", "u_uhist.u_bank*.u_macro/wmask0*",
        "u_bp.u_macro/addr0*", "u_bp.u_macro/addr1*", "u_bp.u_macro/wmask0*"]
reason = "the macro's 0.04 ns slew limit on its address and mask pins is the end of its tables, below what any driver meets"

# Fed over the block's met5 strap ends at the west and east edges; the workload run gives the
# activity
[power]
mode = "func"
workload = "test=workload"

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
