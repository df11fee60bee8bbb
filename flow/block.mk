# The block's own values for the technology set-up, the RC fit and correlation, the stage
# margins and the spare-cell groups. A new block sets its values here, and flow/setup_tech.py,
# flow/rc.mk and flow/spares.tcl stay as they are.

# Kit and platform
KIT := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

# Corners: setup, hold and the typical one that the clock cells are balanced at
CORNER_SLOW := ss_100C_1v60
CORNER_FAST := ff_n40C_1v95
CORNER_TYPICAL := tt_025C_1v80
CELL_LIB_DIR := $(KIT)/sky130_fd_sc_hd/lib
CELL_LIB_SS := $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(CORNER_SLOW).lib
CELL_LIB_FF := $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(CORNER_FAST).lib
CELL_LIB_TT := $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(CORNER_TYPICAL).lib

# Macros and the views that the set-up copies for run time. The SRAM's 0.04 ns limit on its
# address and mask buses is the end of its tables, so the copy drops it and the SDC holds those
# pins to 0.5 ns. Its LEF has no antenna values, so the copy gives every input a gate area.
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
SRAM_SLEW_FREE := addr0 addr1 wmask0
SRAM_ANTENNA_GATE_AREA := 0.06

# What the block lacks and whether it is fully scanned. These bar latches, flops and clock gates
# without a scan twin or test enable, and tri-state cells, and give the lists their reasons.
BLOCK_FLAGS := --one-supply --no-latches --no-tri-state --full-scan

# RC fit, correlation and margins
# Corners of the fit with the kit's extraction rules of each, and the corners of the checks
RC_CORNERS := $(CORNER_SLOW) $(CORNER_TYPICAL) $(CORNER_FAST)
RC_CORNER_RULES := $(CORNER_SLOW)=max $(CORNER_TYPICAL)=nom $(CORNER_FAST)=min
RC_SETUP_CORNER := $(CORNER_SLOW)
RC_HOLD_CORNER := $(CORNER_FAST)

# Signal layers of the estimate. met1 and met2 have about seven times the resistance of met3 and
# met4, so the correlation follows the share of each net's wire on them.
RC_LAYERS := met1 met2 met3 met4
RC_THIN_LAYERS := met1 met2

# Constraints that time the layout
RC_SDC := constraints/vdisp_func.sdc

# Correlation limits of the specification: worst nets compared, their delay tolerance, the share
# of them that must be within it, and the worst-path slack tolerance in ns
RC_WORST_NETS := 500
RC_DELAY_TOLERANCE := 0.10
RC_NET_SHARE := 0.95
RC_SLACK_TOLERANCE := 0.150

# Enable pins of the clock gates, whose checks the placement row of the stage margins leaves out
CLOCK_GATE_ENABLES := */GATE

# Worst endpoints of each timing view that a stage-margin row takes
RC_MARGIN_ENDPOINTS := 200

# Probes of the estimate taken apart: each wire layer with its metal number in the kit's
# extraction rules (metal 1 there is li1), and the via layers
RC_PROBE_METALS := met1=2 met2=3 met3=4 met4=5
RC_PROBE_VIAS := mcon via via2 via3

# Spare-cell groups, placed after the clock tree and its repairs, so that the cells that those
# add are counted (design specification, section Spare cells): the group's mix; the bound from
# any logic cell outside the channels to a complete group, and the tighter one for the hot units'
# registers, found by these name patterns; the cover's bin; the groups' distance from the macros;
# the channels that groups keep out of and whose cells the bound leaves out (gaps between two
# macros of a row, strips between a macro and the core edge, and the read-data rows beside one
# macro)
SPARE_MIX := flow/spare_mix.txt
SPARE_BOUND := 300
SPARE_HOT_BOUND := 250
SPARE_HOT_PATTERNS := u_intake.* u_vhist.* u_uhist.* u_dp.cost* u_dp.moved* u_hough.count_* u_regs.*
SPARE_BIN := 15
SPARE_MACRO_MARGIN := 15
SPARE_GAP_WIDTH := 400
SPARE_CHANNEL_WIDTH := 100
SPARE_READ_MACRO := u_bp.u_macro
SPARE_READ_STRIP := 75
SPARE_SETTINGS := SPARE_MIX=$(SPARE_MIX) SPARE_BOUND=$(SPARE_BOUND) SPARE_HOT_BOUND=$(SPARE_HOT_BOUND) \
    SPARE_BIN=$(SPARE_BIN) SPARE_MACRO_MARGIN=$(SPARE_MACRO_MARGIN) SPARE_GAP_WIDTH=$(SPARE_GAP_WIDTH) \
    SPARE_CHANNEL_WIDTH=$(SPARE_CHANNEL_WIDTH) SPARE_READ_MACRO=$(SPARE_READ_MACRO) SPARE_READ_STRIP=$(SPARE_READ_STRIP) \
    SPARE_HOT_UNITS="$(SPARE_HOT_PATTERNS)"
