# Layout stages, from the synthesized netlist to a repaired placement

.PHONY: layout layout-floorplan layout-place layout-picture layout-timing layout-check \
    layout-check-fails layout-route layout-gds layout-extract layout-views layout-slack \
    layout-routed-picture layout-eco layout-route-gate-fails layout-final

LAYOUT_DIR := build/layout
LAYOUT_OPENROAD ?= openroad
SRAM ?= sky130_sram_2kbyte_1rw1r_32x512_8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_SS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LIB_FF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
CELL_LIB_TT ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FLOW_SDC ?= build/constraints/vdisp_flow.sdc
SYNTH_NETLIST ?= build/synth/vdisp.v
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)

# Settings, by stage of the flow
LAYOUT_SETTINGS = \
    DESIGN_NAME=vdisp \
    MACRO_MASTER=$(SRAM) \
    PLACE_SITE=unithd \
    CORE_UTILIZATION=45 \
    MACRO_PLACE_HALO="5 5" \
    IO_PLACER_H=met3 \
    IO_PLACER_V=met2 \
    MIN_ROUTING_LAYER=met1 \
    MAX_ROUTING_LAYER=met4 \
    MIN_CLK_ROUTING_LAYER=met3 \
    TAP_CELL_NAME=sky130_fd_sc_hd__tapvpwrvgnd_1 \
    SCAN_CHAINS=8 \
    PLACE_DENSITY=0.45 \
    BAND_DENSITY_MAX=0.80 \
    SRAM_PIN_BUFFER=sky130_fd_sc_hd__buf_4 \
    CTS_MAX_SKEW=0.25 \
    CLOCK_BALANCE_BUFFER=sky130_fd_sc_hd__clkbuf_4 \
    HOLD_MARGIN=0.05 \
    GRT_LAYER_ADJUSTMENTS="met1 0.3 met2 0.25 met3 0.15 met4 0.15" \
    DIODE_CELL=sky130_fd_sc_hd__diode_2 \
    DRT_SLACK_FLOOR=-0.1 \
    FILL_CELLS="sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
        sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1"

LAYOUT_FILES = \
    PLATFORM_DIR=$(PLATFORM_DIR) \
    TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
    SC_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    ADDITIONAL_LEFS=$(TECH_SRAM_LEF) \
    LIB_FILES=$(CELL_LIB_SS) \
    FAST_LIB_FILES=$(CELL_LIB_FF) \
    TYPICAL_LIB_FILES=$(CELL_LIB_TT) \
    ADDITIONAL_LIBS=$(TECH_SRAM_LIB) \
    SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
    SDC_FILE=$(FLOW_SDC) \
    RESULTS_DIR=$(LAYOUT_DIR)

LAYOUT_ENV = $(LAYOUT_SETTINGS) $(LAYOUT_FILES) DONT_USE_CELLS="$(TECH_DONT_USE)" \
    HOLD_CELLS="$(TECH_HOLD_CELLS)" CLOCK_CELLS="$(TECH_CLOCK_CELLS)"

# Stage: database name, inputs, script. A stage reruns when the hash of its scripts, its
# settings or its inputs changes, and a database that comes out the same stops the rerun there.
define layout_stage
$(LAYOUT_DIR)/$(1).sha256: $(2) FORCE
	$$(call content_stamp,$$@,flow/layout_setup.tcl flow/layer_rc.tcl flow/$(3).tcl $(2),$$(LAYOUT_ENV))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha256
	@test -n "$$(PNR)" || { echo "layout: PNR, the place-and-route command, is not set"; exit 1; }
	@echo "layout: $(3), log in $(LAYOUT_DIR)/$(3).log"
	@env $$(LAYOUT_ENV) $$(PNR) flow/$(3).tcl > $(LAYOUT_DIR)/$(3).log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/$(3).log; exit 1; }
endef

LAYOUT_INPUTS = $(LAYOUT_NETLIST) $(FLOW_SDC) $(TECH_DONE) $(TECH_SRAM_LEF) $(TECH_SRAM_LIB)

$(eval $(call layout_stage,1_floorplan,$(LAYOUT_INPUTS),floorplan))
$(eval $(call layout_stage,2_taps,$(LAYOUT_DIR)/1_floorplan.odb,taps))
$(eval $(call layout_stage,3_pdn,$(LAYOUT_DIR)/2_taps.odb,pdn))
$(eval $(call layout_stage,4_scan,$(LAYOUT_DIR)/3_pdn.odb,scan_swap))
$(eval $(call layout_stage,5_place,$(LAYOUT_DIR)/4_scan.odb $(FLOW_SDC),global_place))
$(eval $(call layout_stage,6_stitch,$(LAYOUT_DIR)/5_place.odb,scan_stitch))
$(eval $(call layout_stage,7_repair,$(LAYOUT_DIR)/6_stitch.odb $(FLOW_SDC),repair))
$(eval $(call layout_stage,8_place_timing,$(LAYOUT_DIR)/7_repair.odb $(FLOW_SDC),place_timing))
$(eval $(call layout_stage,9_cts,$(LAYOUT_DIR)/8_place_timing.odb $(FLOW_SDC),clock_tree))
$(eval $(call layout_stage,10_grt,$(LAYOUT_DIR)/9_cts.odb $(FLOW_SDC),global_route))
$(eval $(call layout_stage,final,$(LAYOUT_DIR)/10_grt.odb $(FLOW_SDC),detail_route))

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;

layout-floorplan: $(LAYOUT_DIR)/3_pdn.odb
layout-place: $(LAYOUT_DIR)/7_repair.odb
layout-route: $(LAYOUT_DIR)/final.odb
layout: layout-place layout-picture layout-timing layout-check

# Picture of the repaired placement
LAYOUT_PICTURE := $(LAYOUT_DIR)/vdisp_placed.png

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/7_repair.odb flow/picture.tcl
	env $(LAYOUT_FILES) PICTURE_DEF=$(LAYOUT_DIR)/7_repair.def PICTURE=$@ PICTURE_LAYERS=met5 \
	    PICTURE_WIDTH=3000 QT_QPA_PLATFORM=offscreen \
	    $(LAYOUT_OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/picture.log; exit 1; }
	test -s $@

layout-picture: $(LAYOUT_PICTURE)

# Slow-corner timing of the repaired placement, by the committed functional constraints
LAYOUT_TIMING := $(LAYOUT_DIR)/timing_func.rpt

$(LAYOUT_TIMING): $(LAYOUT_DIR)/7_repair.odb flow/report_timing.tcl constraints/vdisp_func.sdc
	@echo "layout: timing, report in $@"
	@env $(LAYOUT_ENV) REPORT_SDC=constraints/vdisp_func.sdc $(PNR) flow/report_timing.tcl > $@ 2>&1 \
	    || { tail -n 30 $@; exit 1; }
	@grep -E '^(worst slack|tns)' $@

layout-timing: $(LAYOUT_TIMING)

# Floorplan and scan check, on the stitched placement and on the repaired one
layout_check = env $(LAYOUT_SETTINGS) $(LAYOUT_FILES) CHECK_DEF=$(1) CHECK_STAGE=$(2) \
    $(LAYOUT_OPENROAD) -no_init -exit flow/check_floorplan.tcl

layout-check: $(LAYOUT_DIR)/4_scan.odb $(LAYOUT_DIR)/6_stitch.odb $(LAYOUT_DIR)/7_repair.odb
	$(call layout_check,$(LAYOUT_DIR)/4_scan.def,floorplan)
	$(call layout_check,$(LAYOUT_DIR)/6_stitch.def,placed)
	$(call layout_check,$(LAYOUT_DIR)/7_repair.def,repaired)

# The check must fail on a layout that breaks the floorplan: BP turned the other way
layout-check-fails: $(LAYOUT_DIR)/6_stitch.odb
	sed -E '/^ *- u_bp\.u_macro /s/\) E ;/) W ;/' $(LAYOUT_DIR)/6_stitch.def > $(LAYOUT_DIR)/check_bad.def
	grep -q 'u_bp\.u_macro .*) W ;' $(LAYOUT_DIR)/check_bad.def
	! $(call layout_check,$(LAYOUT_DIR)/check_bad.def,placed) > $(LAYOUT_DIR)/check_bad.log 2>&1
	grep FAIL $(LAYOUT_DIR)/check_bad.log

