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

# Inputs that the specification leaves unused: byte-address bits of the word-aligned
# registers, data and strobe bits above the widest (16-bit) register field, and disparity
# bit 0, which binning by two drops
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
         "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
         "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
         "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[2]", "s_axil_wstrb[3]", "s_disp_tdata[0]"]
reason = "address bits [1:0] are ignored, no register field lies above bit 15, and a disparity bin is the disparity divided by two"

# The register-by-register comparison finds these next states different, while the own
# equivalence check (check-equiv) proves the whole netlist equal to the RTL from reset. They
# are the voter's split counters, whose high byte only ever adds the low byte's carry.
[[retimed]]
registers = ["u_hough.count_high*", "u_hough.count_carry*"]
reason = "synthesis restructures the voter's split counters beyond a register-by-register comparison; eqcheck proves the netlist equal to the RTL from reset"
