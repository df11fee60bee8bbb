# Layout stages, from the synthesized netlist to a repaired placement

.PHONY: layout-clocks layout layout-floorplan layout-place layout-picture layout-timing layout-check \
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

# Extraction rules of the kit, min, nom and max, as sign-off uses them
RCX_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_RULES := $(foreach rules,min nom max,$(RCX_RULES_DIR)/rules.openrcx.sky130A.$(rules).calibre)

# Wire estimates, with the table fitted to the block's extraction
LAYER_RC := flow/layer_rc.tcl flow/layer_rc_fitted.tcl

# Setup and hold margin of each stage, from the drift to extraction on earlier layouts; another
# table may be given for a trial
STAGE_MARGINS ?= flow/stage_margins.tcl

# An earlier outline, rebuilt with this flow: its die width and height in um
FLOORPLAN_DIE ?=

# Rows that size the die: release 1.3's 544 (543 fit inside the core's margin), whose outline
# the chip holds for this block. Left empty, the floorplan takes the fewest rows that hold the
# netlist at the target utilisation.
FLOORPLAN_ROWS ?= 544

# Port pins of that outline, placed as released (make pin-file writes them from its DEF). Left
# empty, the pins are placed about the middle column.
PIN_FILE ?= flow/pins_release13.tcl

# Nets whose pins span more than this many um are held to met3 and met4 in routing
LONG_NET_LENGTH ?= 200

# Target density of global placement
PLACE_DENSITY ?= 0.30

# How far the long nets' wire below their layers is moved up after global route: within each
# gcell edge's physical tracks (tracks), or all of it (none, release 1.2's move)
HELD_ROUTE_BOUND ?= tracks

# Global-route capacity kept back on each layer for the detailed router's pin access
GRT_LAYER_ADJUSTMENTS ?= met1 0.45 met2 0.35 met3 0.15 met4 0.15

# The tree builder's skew bound also holds its own reserve for later cells, legalization and
# routing. At 0.25 ns that reserve (0.29 to 0.37 ns) took the whole bound, and the builder bought
# skew with depth: 0.6 ns more insertion in release 1.3 (run 40). A bound of 0 builds no skew on
# purpose and keeps no reserve.
CTS_MAX_SKEW ?= 0

# Settings, by stage of the flow
LAYOUT_SETTINGS = \
    DESIGN_NAME=vdisp \
    MACRO_MASTER=$(SRAM) \
    PLACE_SITE=unithd \
    CORE_UTILIZATION=45 \
    MACRO_PLACE_HALO="5 5" \
    FLOORPLAN_DIE="$(FLOORPLAN_DIE)" \
    FLOORPLAN_ROWS=$(FLOORPLAN_ROWS) \
    PIN_FILE=$(PIN_FILE) \
    IO_PLACER_H=met3 \
    IO_PLACER_V=met2 \
    MIN_ROUTING_LAYER=met1 \
    MAX_ROUTING_LAYER=met4 \
    MIN_CLK_ROUTING_LAYER=met3 \
    TAP_CELL_NAME=sky130_fd_sc_hd__tapvpwrvgnd_1 \
    SCAN_CHAINS=8 \
    PLACE_DENSITY=$(PLACE_DENSITY) \
    BAND_DENSITY_MAX=0.80 \
    SRAM_PIN_BUFFER=sky130_fd_sc_hd__buf_4 \
    CTS_MAX_SKEW=$(CTS_MAX_SKEW) \
    CLOCK_BALANCE_BUFFER=sky130_fd_sc_hd__clkbuf_4 \
    GRT_LAYER_ADJUSTMENTS="$(GRT_LAYER_ADJUSTMENTS)" \
    LONG_NET_LENGTH=$(LONG_NET_LENGTH) \
    LONG_NET_LAYERS=met3-met4 \
    HELD_ROUTE_BOUND=$(HELD_ROUTE_BOUND) \
    SLEW_MARGIN=25 \
    CAP_MARGIN=15 \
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
    RCX_RULES_DIR=$(RCX_RULES_DIR) \
    RESULTS_DIR=$(LAYOUT_DIR) \
    PYTHON=$(PYTHON)

LAYOUT_ENV = $(LAYOUT_SETTINGS) $(LAYOUT_FILES) DONT_USE_CELLS="$(TECH_DONT_USE)" \
    HOLD_CELLS="$(TECH_HOLD_CELLS)" CLOCK_CELLS="$(TECH_CLOCK_CELLS)" CTS_HOOK=$(LAYOUT_CTS_HOOK) \
    ROUTE_HOOK=$(LAYOUT_ROUTE_HOOK) STAGE_MARGINS=$(STAGE_MARGINS)

# Stage: database name, inputs, script and settings of its own. A stage reruns when the hash of its scripts, its
# settings or its inputs changes, and a database that comes out the same stops the rerun there.
define layout_stage
$(LAYOUT_DIR)/$(1).sha256: $(2) FORCE
	$$(call content_stamp,$$@,flow/layout_setup.tcl flow/held_routes.py $$(LAYER_RC) flow/$(3).tcl $(2),$$(LAYOUT_ENV) $(4))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha256
	@test -n "$$(PNR)" || { echo "layout: PNR, the place-and-route command, is not set"; exit 1; }
	@echo "layout: $(3), log in $(LAYOUT_DIR)/$(call stage_log,$(1),$(3))"
	@env $$(LAYOUT_ENV) $(4) $$(PNR) flow/$(3).tcl > $(LAYOUT_DIR)/$(call stage_log,$(1),$(3)) 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/$(call stage_log,$(1),$(3)); exit 1; }
endef

# Log of a stage: the script's name, or the stage's where two stages run one script
stage_log = $(if $(filter eco,$(2)),eco_$(1),$(2)).log

LAYOUT_INPUTS = $(LAYOUT_NETLIST) $(FLOW_SDC) $(TECH_DONE) $(TECH_SRAM_LEF) $(TECH_SRAM_LIB)

# Spare-cell groups: SPARE_SETTINGS and the values behind it stand in flow/block.mk

# Repair rounds after routing, against a slew limit 10% under the SDC's 0.5 ns
ECO_SETTINGS := ECO_ROUNDS=6 ECO_MAX_SLEW=0.45 ECO_CAP_MARGIN=5

# Parasitics of the routed stage at the slow and fast corners, by OpenRCX as sign-off extracts
# them, for the repair that makes the final database
ROUTE_SPEF_DIR := $(LAYOUT_DIR)/parasitics_route
ROUTE_SPEFS := $(ROUTE_SPEF_DIR)/ss_100C_1v60.spef $(ROUTE_SPEF_DIR)/ff_n40C_1v95.spef
REPAIR_SPEF_DIR := $(LAYOUT_DIR)/parasitics_repair
REPAIR_SPEFS := $(REPAIR_SPEF_DIR)/ss_100C_1v60.spef $(REPAIR_SPEF_DIR)/ff_n40C_1v95.spef
layout_extract = env $(LAYOUT_FILES) EXTRACT_DEF=$(1) SPEF_DIR=$(2) EXTRACT_CORNERS="$(3)" \
    $(LAYOUT_OPENROAD) -no_init -threads 8 -exit flow/extract.tcl > $(4) 2>&1 || { tail -n 30 $(4); exit 1; }

$(eval $(call layout_stage,1_floorplan,$(LAYOUT_INPUTS) $(PIN_FILE),floorplan))
$(eval $(call layout_stage,2_taps,$(LAYOUT_DIR)/1_floorplan.odb,taps))
$(eval $(call layout_stage,3_pdn,$(LAYOUT_DIR)/2_taps.odb,pdn))
$(eval $(call layout_stage,4_scan,$(LAYOUT_DIR)/3_pdn.odb,scan_swap))
$(eval $(call layout_stage,5_place,$(LAYOUT_DIR)/4_scan.odb $(FLOW_SDC),global_place))
$(eval $(call layout_stage,6_stitch,$(LAYOUT_DIR)/5_place.odb,scan_stitch))
$(eval $(call layout_stage,7_repair,$(LAYOUT_DIR)/6_stitch.odb $(FLOW_SDC),repair))
$(eval $(call layout_stage,8_place_timing,$(LAYOUT_DIR)/7_repair.odb $(FLOW_SDC) $(STAGE_MARGINS),place_timing))
$(eval $(call layout_stage,9_cts,$(LAYOUT_DIR)/8_place_timing.odb $(FLOW_SDC) $(LAYOUT_CTS_HOOK) $(STAGE_MARGINS),clock_tree))
$(eval $(call layout_stage,9_1_spares,$(LAYOUT_DIR)/9_cts.odb $(SPARE_MIX),spares,$(SPARE_SETTINGS)))
$(eval $(call layout_stage,10_grt,$(LAYOUT_DIR)/9_1_spares.odb $(FLOW_SDC) $(STAGE_MARGINS) $(LAYOUT_ROUTE_HOOK),global_route))
$(eval $(call layout_stage,11_route,$(LAYOUT_DIR)/10_grt.odb $(FLOW_SDC) $(LAYOUT_ROUTE_HOOK),detail_route))
$(eval $(call layout_stage,12_repair,$(LAYOUT_DIR)/11_route.odb $(FLOW_SDC) $(ROUTE_SPEFS) \
    flow/via_resistance.tcl $(STAGE_MARGINS) $(LAYOUT_ROUTE_HOOK),eco,$(ECO_SETTINGS) ECO_FROM=11_route ECO_TO=12_repair ECO_SPEF_DIR=$(ROUTE_SPEF_DIR) ECO_BALANCE=1))
$(eval $(call layout_stage,final,$(LAYOUT_DIR)/12_repair.odb $(FLOW_SDC) $(REPAIR_SPEFS) \
    flow/via_resistance.tcl $(STAGE_MARGINS) $(LAYOUT_ROUTE_HOOK),eco,$(ECO_SETTINGS) ECO_FROM=12_repair ECO_TO=final ECO_SPEF_DIR=$(REPAIR_SPEF_DIR) ECO_BALANCE=0))

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;

$(ROUTE_SPEFS) &: $(LAYOUT_DIR)/11_route.odb flow/extract.tcl flow/via_resistance.tcl $(RCX_RULES)
	@echo "layout: extraction of the routed stage, log in $(LAYOUT_DIR)/extract_route.log"
	@$(call layout_extract,$(LAYOUT_DIR)/11_route.def,$(ROUTE_SPEF_DIR),ss_100C_1v60 ff_n40C_1v95,$(LAYOUT_DIR)/extract_route.log)

# The ECO: the repaired stage extracted afresh, and one more set of repair rounds on those
# parasitics for the violations that the first rounds' own reroutes left
$(REPAIR_SPEFS) &: $(LAYOUT_DIR)/12_repair.odb flow/extract.tcl flow/via_resistance.tcl $(RCX_RULES)
	@echo "layout: extraction of the repaired stage, log in $(LAYOUT_DIR)/extract_repair.log"
	@$(call layout_extract,$(LAYOUT_DIR)/12_repair.def,$(REPAIR_SPEF_DIR),ss_100C_1v60 ff_n40C_1v95,$(LAYOUT_DIR)/extract_repair.log)

layout-floorplan: $(LAYOUT_DIR)/3_pdn.odb
layout-place: $(LAYOUT_DIR)/9_1_spares.odb
layout-route: $(LAYOUT_DIR)/final.odb
layout: layout-place layout-picture layout-timing layout-check

# Picture of the repaired placement
LAYOUT_PICTURE := $(LAYOUT_DIR)/vdisp_placed.png

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/9_1_spares.odb flow/picture.tcl
	env $(LAYOUT_FILES) PICTURE_DEF=$(LAYOUT_DIR)/9_1_spares.def PICTURE=$@ PICTURE_LAYERS=met5 \
	    PICTURE_SUPPLIES=1 PICTURE_WIDTH=3000 QT_QPA_PLATFORM=offscreen \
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

# The check must fail on a layout that breaks the floorplan (BP turned the other way) and on
# a utilisation target that the outline does not hold
layout-check-fails: $(LAYOUT_DIR)/6_stitch.odb
	sed -E '/^ *- u_bp\.u_macro /s/\) E ;/) W ;/' $(LAYOUT_DIR)/6_stitch.def > $(LAYOUT_DIR)/check_bad.def
	grep -q 'u_bp\.u_macro .*) W ;' $(LAYOUT_DIR)/check_bad.def
	! $(call layout_check,$(LAYOUT_DIR)/check_bad.def,placed) > $(LAYOUT_DIR)/check_bad.log 2>&1
	grep FAIL $(LAYOUT_DIR)/check_bad.log
	! env $(LAYOUT_SETTINGS) CORE_UTILIZATION=35 $(LAYOUT_FILES) CHECK_DEF=$(LAYOUT_DIR)/4_scan.def \
	    CHECK_STAGE=floorplan $(LAYOUT_OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(LAYOUT_DIR)/check_bad_util.log 2>&1
	grep 'FAIL  utilisation .* within 0.5 of the target' $(LAYOUT_DIR)/check_bad_util.log

# Steps after routing rerun on the content of their inputs, as the stages do
define layout_step_stamp
$(1).sha256: $(2) FORCE
	$$(call content_stamp,$$@,$(2),$(3))
endef

# GDS: the kit's cell and SRAM layouts in place of their LEF views, read where the kit keeps them
KIT_DIR := $(PDK_ROOT)/sky130A
KIT_GDS := $(KIT_DIR)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
    $(KIT_DIR)/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
KIT_LAYER_MAP := $(KIT_DIR)/libs.tech/klayout/tech/sky130A.map
LAYOUT_GDS := $(LAYOUT_DIR)/vdisp.gds
GDS_INPUTS = flow/merge_gds.py $(LAYOUT_DIR)/final.def $(KIT_GDS) $(KIT_LAYER_MAP) $(TECH_SRAM_LEF)

$(eval $(call layout_step_stamp,$(LAYOUT_GDS),$(GDS_INPUTS),gds))

$(LAYOUT_GDS): $(LAYOUT_GDS).sha256
	@echo "layout: GDS, log in $(LAYOUT_DIR)/merge_gds.log"
	@$(PYTHON) flow/merge_gds.py --def $(LAYOUT_DIR)/final.def \
	    $(foreach lef,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	        $(TECH_SRAM_LEF),--lef $(lef)) \
	    $(foreach gds,$(KIT_GDS),--gds $(gds)) --map $(KIT_LAYER_MAP) --top vdisp --out $@ \
	    > $(LAYOUT_DIR)/merge_gds.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/merge_gds.log; exit 1; }
	@grep '^merge_gds:' $(LAYOUT_DIR)/merge_gds.log

layout-gds: $(LAYOUT_GDS)

# Picture of the routed layout
LAYOUT_ROUTED_PICTURE := $(LAYOUT_DIR)/vdisp_routed.png

$(LAYOUT_ROUTED_PICTURE): $(LAYOUT_DIR)/final.odb flow/picture.tcl
	env $(LAYOUT_FILES) PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE=$@ \
	    PICTURE_LAYERS="met1 met2 met3 met4" PICTURE_SUPPLIES=0 PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	    $(LAYOUT_OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture_routed.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/picture_routed.log; exit 1; }
	test -s $@

layout-routed-picture: $(LAYOUT_ROUTED_PICTURE)

# Picture of the routed layout with every spare group ringed, and a close view of one group
.PHONY: layout-spare-picture
SPARE_PICTURE_GROUP ?= g01
SPARE_PICTURE := $(LAYOUT_DIR)/spare_picture/vdisp_spares.png

layout-spare-picture: $(LAYOUT_DIR)/final.odb flow/eco_picture.py flow/def_file.py
	@mkdir -p $(dir $(SPARE_PICTURE))
	@: > $(dir $(SPARE_PICTURE))no_nets.txt
	$(PYTHON) flow/eco_picture.py --def $(LAYOUT_DIR)/final.def \
	    $(foreach lef,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(TECH_SRAM_LEF),--lef $(lef)) \
	    --changed $(dir $(SPARE_PICTURE))no_nets.txt --new-prefix spare_ \
	    --group $(SPARE_PICTURE_GROUP)=spare_$(SPARE_PICTURE_GROUP)_ --group all=spare_ --out $(SPARE_PICTURE)
	test -s $(SPARE_PICTURE)

# Extraction by OpenRCX with the kit's min, nom and max rules
SPEF_DIR := $(LAYOUT_DIR)/parasitics
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
LAYOUT_SPEFS := $(foreach corner,$(CORNERS),$(SPEF_DIR)/$(corner).spef)
EXTRACT_INPUTS = flow/extract.tcl flow/via_resistance.tcl $(LAYOUT_DIR)/final.def $(TECH_SRAM_LEF) $(RCX_RULES)

$(eval $(call layout_step_stamp,$(SPEF_DIR)/extract,$(EXTRACT_INPUTS),extract))

$(SPEF_DIR)/extract.done: $(SPEF_DIR)/extract.sha256
	@echo "layout: extraction, log in $(LAYOUT_DIR)/extract.log"
	@$(call layout_extract,$(LAYOUT_DIR)/final.def,$(SPEF_DIR),$(CORNERS),$(LAYOUT_DIR)/extract.log)
	@for spef in $(LAYOUT_SPEFS); do test -s $$spef || { echo "layout: $$spef is missing"; exit 1; }; done
	@touch $@

$(LAYOUT_SPEFS): $(SPEF_DIR)/extract.done

layout-extract: $(SPEF_DIR)/extract.done

# Slack by stage: setup at the slow corner and hold at the fast one, each in a session of its own
# with one corner loaded, by the functional constraints. Format in flow/report_stage.tcl.
REPORT_SDC := constraints/vdisp_func.sdc
REPORT_INPUTS = flow/report_stage.tcl flow/layout_setup.tcl flow/held_routes.py $(LAYER_RC) $(REPORT_SDC)
layout_report = env $(LAYOUT_ENV) REPORT_SDC=$(REPORT_SDC) REPORT_DB=$(1) \
    REPORT_STAGE=$(2) REPORT_CORNER=$(3) REPORT_PARASITICS=$(4) REPORT_NETS=$(5) \
    $(PNR) flow/report_stage.tcl > $(LAYOUT_DIR)/reports/$(2)_$(3).log 2>&1 \
    || { tail -n 30 $(LAYOUT_DIR)/reports/$(2)_$(3).log; exit 1; }

# Stage name, database, parasitics at the slow and at the fast corner, other inputs
define slack_report
$(LAYOUT_DIR)/slack_$(1).tsv: $(2) $(5) $$(REPORT_INPUTS)
	@mkdir -p $(LAYOUT_DIR)/reports
	@$$(call layout_report,$(2),$(1),ss_100C_1v60,$(3),$(if $(filter grt,$(1)),1,0))
	@$$(call layout_report,$(2),$(1),ff_n40C_1v95,$(4),0)
	@{ cat $(LAYOUT_DIR)/reports/slack_$(1)_ss_100C_1v60.tsv; \
	   tail -n +2 $(LAYOUT_DIR)/reports/slack_$(1)_ff_n40C_1v95.tsv; } > $$@
	@grep -h "worst" $(LAYOUT_DIR)/reports/$(1)_*.log
endef

$(eval $(call slack_report,place,$(LAYOUT_DIR)/8_place_timing.odb,placement,placement))
$(eval $(call slack_report,cts,$(LAYOUT_DIR)/9_cts.odb,placement,placement))
$(eval $(call slack_report,grt,$(LAYOUT_DIR)/10_grt.odb,global_routing,global_routing))
$(eval $(call slack_report,drt,$(LAYOUT_DIR)/11_route.odb,extraction,extraction))
SLOW_SPEF := spef:$(SPEF_DIR)/ss_100C_1v60.spef
FAST_SPEF := spef:$(SPEF_DIR)/ff_n40C_1v95.spef
$(eval $(call slack_report,final,$(LAYOUT_DIR)/final.odb,$(SLOW_SPEF),$(FAST_SPEF),$(SPEF_DIR)/extract.done))

$(LAYOUT_DIR)/nets_grt.tsv: $(LAYOUT_DIR)/slack_grt.tsv

LAYOUT_SLACKS := $(foreach stage,place cts grt drt final,$(LAYOUT_DIR)/slack_$(stage).tsv)
layout-slack: $(LAYOUT_SLACKS) $(LAYOUT_DIR)/nets_grt.tsv

# Hand-off views: GDS, abstract, netlists, a timing model for each corner and the constraints of
# each mode. The models come from an SDC without the set_driving_cell lines, which would count
# the clock port's driver into every arc.
VIEWS_DIR := build/views
VIEW_SDC := $(VIEWS_DIR)/vdisp_func_model.sdc
PHYSICAL_CELLS := sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1
VIEW_INPUTS = flow/views.tcl flow/layout_setup.tcl $(LAYOUT_DIR)/final.odb
layout_view = env $(LAYOUT_ENV) VIEW=$(1) VIEW_SDC=$(2) VIEWS_DIR=$(VIEWS_DIR) SPEF_DIR=$(SPEF_DIR) \
    PHYSICAL_CELLS="$(PHYSICAL_CELLS)" $(PNR) flow/views.tcl > $(VIEWS_DIR)/$(subst :,_,$(1)).log 2>&1 \
    || { tail -n 30 $(VIEWS_DIR)/$(subst :,_,$(1)).log; exit 1; }

$(VIEW_SDC): constraints/vdisp_func.sdc
	@mkdir -p $(VIEWS_DIR)
	test "$$(grep -c '^set_driving_cell' $<)" -gt 0
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/vdisp.gds: $(LAYOUT_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/vdisp.lef $(VIEWS_DIR)/vdisp.v $(VIEWS_DIR)/vdisp_pg.v &: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS_DIR)
	@$(call layout_view,abstract,)

$(VIEWS_DIR)/vdisp_%.lib: $(VIEW_INPUTS) $(VIEW_SDC) $(SPEF_DIR)/%.spef
	@$(call layout_view,liberty:$*,$(VIEW_SDC))

$(VIEWS_DIR)/vdisp_%.sdc: $(VIEW_INPUTS) constraints/vdisp_%.sdc $(SPEF_DIR)/ss_100C_1v60.spef
	@mkdir -p $(VIEWS_DIR)
	@$(call layout_view,sdc:$*,constraints/vdisp_$*.sdc)

$(VIEWS_DIR)/%.spef: $(SPEF_DIR)/%.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

LAYOUT_VIEWS := $(VIEWS_DIR)/vdisp.gds $(VIEWS_DIR)/vdisp.lef $(VIEWS_DIR)/vdisp.v $(VIEWS_DIR)/vdisp_pg.v \
    $(foreach corner,$(CORNERS),$(VIEWS_DIR)/vdisp_$(corner).lib $(VIEWS_DIR)/$(corner).spef) \
    $(VIEWS_DIR)/vdisp_func.sdc $(VIEWS_DIR)/vdisp_shift.sdc

layout-views: $(LAYOUT_VIEWS)

# The views read against each other, and each model's port checks and delays against the
# block's own timing at its ports, in a session of that corner with the port delays at zero
.PHONY: layout-views-compare layout-views-compare-fails

VIEW_PORTS := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/vdisp_ports_$(corner).tsv)
VIEWS_BAD := $(VIEWS_DIR)/bad
compare_views = $(PYTHON) flow/compare_views.py --lef $(1) --netlist $(VIEWS_DIR)/vdisp.v \
    --netlist-pg $(VIEWS_DIR)/vdisp_pg.v --sdc $(VIEWS_DIR)/vdisp_func.sdc \
    $(foreach corner,$(CORNERS),--liberty $(corner)=$(VIEWS_DIR)/vdisp_$(corner).lib \
        --ports $(corner)=$(VIEWS_DIR)/vdisp_ports_$(corner).tsv --spef $(corner)=$(VIEWS_DIR)/$(corner).spef)

$(VIEWS_DIR)/vdisp_ports_%.tsv: $(VIEW_INPUTS) $(VIEW_SDC) $(SPEF_DIR)/%.spef
	@$(call layout_view,ports:$*,$(VIEW_SDC))

layout-views-compare: $(LAYOUT_VIEWS) $(VIEW_PORTS) flow/compare_views.py flow/setup_tech.py
	$(call compare_views,$(VIEWS_DIR)/vdisp.lef) > $(VIEWS_DIR)/compare.log 2>&1 \
	    || { cat $(VIEWS_DIR)/compare.log; exit 1; }
	cat $(VIEWS_DIR)/compare.log

# The comparison must fail on an abstract with one pin renamed
layout-views-compare-fails: $(LAYOUT_VIEWS) $(VIEW_PORTS)
	@mkdir -p $(VIEWS_BAD)
	sed -E 's/^( *(PIN|END) )s_disp_tvalid$$/\1s_disp_valid/' $(VIEWS_DIR)/vdisp.lef > $(VIEWS_BAD)/vdisp.lef
	test "$$(grep -c 's_disp_valid$$' $(VIEWS_BAD)/vdisp.lef)" = 2
	! $(call compare_views,$(VIEWS_BAD)/vdisp.lef) > $(VIEWS_BAD)/compare.log 2>&1
	grep 'FAIL .*LEF pins missing' $(VIEWS_BAD)/compare.log
	grep 'FAIL .*pins that the LEF lacks' $(VIEWS_BAD)/compare.log

layout-final: layout-route layout-gds layout-routed-picture layout-extract layout-slack layout-views

# A further ECO round by hand, on sign-off's own parasitics where a sign-off run has left them,
# for a miss that sign-off sees and the flow's final stage did not. It writes eco.odb and eco.def
# beside final for inspection; the release, its GDS and its views come from final alone.
SIGNOFF_SPEF_DIR := build/signoff/vdisp/parasitics

# Sign-off's SPEFs only when they are newer than the DEF that they must describe: read against
# another layout, most nets lose their parasitics and the repair tears up thousands of them
SIGNOFF_SPEF_NEWER = $(shell test $(SIGNOFF_SPEF_DIR)/ss_100C_1v60.spef -nt $(LAYOUT_DIR)/final.def && echo yes)
ECO_SPEF_DIR = $(if $(SIGNOFF_SPEF_NEWER),$(SIGNOFF_SPEF_DIR),$(SPEF_DIR))

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/final.odb flow/eco.tcl flow/layout_setup.tcl $(SPEF_DIR)/extract.done FORCE
	@echo "layout: eco, log in $(LAYOUT_DIR)/eco_signoff.log"
	@env $(LAYOUT_ENV) $(ECO_SETTINGS) ECO_FROM=final ECO_TO=eco ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_BALANCE=0 $(PNR) flow/eco.tcl \
	    > $(LAYOUT_DIR)/eco_signoff.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/eco_signoff.log; exit 1; }
	@grep '^eco:' $(LAYOUT_DIR)/eco_signoff.log

layout-eco: $(LAYOUT_DIR)/eco.odb

# The detailed route must refuse a layout whose global routes miss timing: the floor raised
# above any slack stops it before routing
layout-route-gate-fails: $(LAYOUT_DIR)/10_grt.odb
	! env $(LAYOUT_ENV) DRT_SLACK_FLOOR=100 $(PNR) flow/detail_route.tcl \
	    > $(LAYOUT_DIR)/route_gate_bad.log 2>&1
	grep 'below 100 ns' $(LAYOUT_DIR)/route_gate_bad.log

# Clock insertion delay and skew of the routed block at every corner, one corner a session
CLOCK_REPORTS := $(foreach corner,$(CORNERS),$(LAYOUT_DIR)/reports/clocks_$(corner).txt)

$(LAYOUT_DIR)/reports/clocks_%.txt: $(LAYOUT_DIR)/final.odb $(SPEF_DIR)/%.spef flow/clock_report.tcl $(REPORT_SDC)
	@mkdir -p $(LAYOUT_DIR)/reports
	@env $(LAYOUT_ENV) REPORT_SDC=$(REPORT_SDC) REPORT_DB=$(LAYOUT_DIR)/final.odb REPORT_CORNER=$* \
	    REPORT_SPEF=$(SPEF_DIR)/$*.spef $(PNR) flow/clock_report.tcl > $(LAYOUT_DIR)/reports/clocks_$*.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/reports/clocks_$*.log; exit 1; }

runs/clock_tree.csv: $(CLOCK_REPORTS) flow/clock_report.py
	$(PYTHON) flow/clock_report.py --out $@ $(CLOCK_REPORTS)

layout-clocks: runs/clock_tree.csv

# The long nets' move in the global-route stage: usage over the router's adjusted capacity and
# over the physical tracks before and after each call, the worst edges, and a picture of the
# usage after the last call
.PHONY: held-routes-report
HELD_REPORT ?= runs/held_routes
HELD_DIR = $(LAYOUT_DIR)/reports/held_routes

held-routes-report: $(LAYOUT_DIR)/10_grt.odb flow/held_routes.py
	@test -s $(HELD_DIR)/moves.tsv || { echo "held-routes-report: no moves in $(HELD_DIR)"; exit 1; }
	last=$$(tail -n 1 $(HELD_DIR)/moves.tsv | cut -f1) && \
	$(PYTHON) flow/held_routes.py summary --report $(HELD_DIR)/usage.tsv --moves $(HELD_DIR)/moves.tsv \
	    --last $(HELD_DIR)/$${last}_usage.tsv \
	    --source "the global-route stage of layout $(LAYOUT_DIR) (HELD_ROUTE_BOUND $(HELD_ROUTE_BOUND)) at $$(git rev-parse --short HEAD)" \
	    --title "Long nets' move in global route" --csv $(HELD_REPORT).csv --rst $(HELD_REPORT).rst && \
	$(PYTHON) flow/held_routes.py picture --usage $(HELD_DIR)/$${last}_usage.tsv --out $(HELD_REPORT).png

# Feed points of sign-off's IR check: both ends of every met5 strap, from the grid stage, written
# into the sign-off configuration. The check reruns the script on a copy and fails on a difference.
POWER_CONFIG := signoff/vdisp.toml
power_sources = $(PYTHON) flow/power_sources.py --def $(LAYOUT_DIR)/3_pdn.def --config $(1) \
    --net vccd1 --net vssd1 --layer met5

.PHONY: power-sources power-sources-check

power-sources: $(LAYOUT_DIR)/3_pdn.odb
	$(call power_sources,$(POWER_CONFIG))

power-sources-check: $(LAYOUT_DIR)/3_pdn.odb
	cp $(POWER_CONFIG) $(LAYOUT_DIR)/power_config.toml
	$(call power_sources,$(LAYOUT_DIR)/power_config.toml)
	cmp $(POWER_CONFIG) $(LAYOUT_DIR)/power_config.toml || \
	    { echo "layout: the feed points in $(POWER_CONFIG) are not those of this grid: make power-sources"; exit 1; }

# Spare report: every group complete, as many as the spare stage placed, and every logic cell
# within the bound of one, on the placed layout or the final one (CHECK_LAYOUT_STAGE)
.PHONY: spare-report
# The final layout's report goes to runs/, where the integration notes read the group list
SPARE_REPORT := $(if $(filter final,$(CHECK_LAYOUT_STAGE)),runs/spare_report.csv,$(LAYOUT_DIR)/spare_report_$(CHECK_LAYOUT_STAGE).csv)

spare-report: $(LAYOUT_DIR)/$(CHECK_LAYOUT_STAGE).odb $(LAYOUT_DIR)/9_1_spares.odb flow/spare_report.py flow/def_file.py
	$(PYTHON) flow/spare_report.py --def $(LAYOUT_DIR)/$(CHECK_LAYOUT_STAGE).def \
	    $(foreach lef,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(TECH_SRAM_LEF),--lef $(lef)) \
	    --mix $(SPARE_MIX) --groups $$(grep -vc '^#' $(LAYOUT_DIR)/spares.tsv) --bound $(SPARE_BOUND) \
	    --channel-width $(SPARE_CHANNEL_WIDTH) --gap-width $(SPARE_GAP_WIDTH) --macro-margin $(SPARE_MACRO_MARGIN) \
	    --read-strip $(SPARE_READ_MACRO) --read-strip-width $(SPARE_READ_STRIP) \
	    --hot-bound $(SPARE_HOT_BOUND) $(foreach unit,$(SPARE_HOT_PATTERNS),--hot '$(unit)') \
	    --out $(SPARE_REPORT)
