# ECO 1 of release 1.3: the patched copy of the sources, its synthesis, and the functional ECO
# on the routed database of the release, with its GDS, netlist, parasitics and checks

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_START ?= $(LAYOUT_DIR)/final.odb
ECO1_PATCH := eco/eco1.patch
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_ODB := $(ECO1_LAYOUT)/final.odb
ECO1_DEF := $(ECO1_LAYOUT)/final.def
ECO1_GDS := $(ECO1_LAYOUT)/vdisp.gds
ECO1_SPEF_DIR := $(ECO1_LAYOUT)/parasitics
ECO1_NETLIST := $(ECO1_DIR)/checks/layout/final.v

.PHONY: eco1-bench-cross eco1-query-fails eco1-synth eco1-sources eco1-model-test eco1-power-sources-check eco1-plan eco1-layout eco1-signoff eco1-own eco1-function eco1-test

# Patched copy
# The copy holds what the patch may touch and what runs from it: RTL, bench, model, the case
# generator and the own checks. Its cases are generated again from its own model.
ECO1_SOURCES := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v model/*.py) \
    tests/cases/gen_cases.py $(wildcard checks/*.py checks/*/*.py checks/*/*.sv tools/checks/*)
ECO1_COPIED := $(ECO1_SRC)/copied.done

$(ECO1_DIR)/sources.sha256: FORCE
	$(call content_stamp,$@,$(ECO1_SOURCES) $(ECO1_PATCH) flow/eco1_design.py,)

$(ECO1_COPIED): $(ECO1_DIR)/sources.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_SOURCES) $(ECO1_SRC)/
	patch -p1 -d $(ECO1_SRC) --fuzz=0 --no-backup-if-mismatch -i $(abspath $(ECO1_PATCH))
	cd $(ECO1_SRC) && $(PYTHON) tests/cases/gen_cases.py > gen_cases.log
	$(PYTHON) flow/eco1_design.py --source $(ECO1_SRC)/design.json --prefix $(ECO1_SRC) --out $(ECO1_DESIGN)
	touch $@

$(ECO1_DESIGN) $(ECO1_RTL_FILES): $(ECO1_COPIED)

eco1-sources: $(ECO1_COPIED)

# The copy's model against its own tests
eco1-model-test: $(ECO1_COPIED)
	cd $(ECO1_SRC) && $(PYTHON) -m unittest model.test_model

include tools/eco1.mk

# Plan: the queries and the sites, without a change
eco1-plan: $(ECO1_START) flow/eco1.tcl
	@mkdir -p $(ECO1_LAYOUT)
	@env $(LAYOUT_ENV) ECO1_START=$(ECO1_START) ECO1_DIR=$(ECO1_LAYOUT) ECO1_PLAN=1 $(PNR) flow/eco1.tcl \
	    > $(ECO1_LAYOUT)/plan.log 2>&1 || { tail -n 30 $(ECO1_LAYOUT)/plan.log; exit 1; }
	grep '^eco1:' $(ECO1_LAYOUT)/plan.log

# The ECO stage: the release's routed database with the patch placed on fill (flow/eco1.tcl), the
# changed nets routed alone around every other net held as special wiring (flow/eco1_held.py,
# flow/eco1_route.tcl), and the database written, checked and timed (flow/eco1_finish.tcl)
ECO1_SCRIPTS := flow/eco1.tcl flow/eco1_held.py flow/eco1_route.tcl flow/eco1_finish.tcl flow/layout_setup.tcl \
    flow/via_resistance.tcl $(LAYER_RC)
eco1_step = env $(LAYOUT_ENV) ECO1_START=$(ECO1_START) ECO1_DIR=$(ECO1_LAYOUT) $(PNR) flow/$(1).tcl \
    > $(ECO1_LAYOUT)/$(1).log 2>&1 || { tail -n 30 $(ECO1_LAYOUT)/$(1).log; exit 1; }

$(ECO1_LAYOUT)/final.sha256: $(ECO1_START) FORCE
	$(call content_stamp,$@,$(ECO1_SCRIPTS) $(ECO1_START) $(FLOW_SDC) $(LAYOUT_ROUTE_HOOK),$(LAYOUT_ENV))

$(ECO1_ODB): $(ECO1_LAYOUT)/final.sha256
	@echo "layout: ECO 1, logs in $(ECO1_LAYOUT)"
	@$(call eco1_step,eco1)
	@grep '^eco1:' $(ECO1_LAYOUT)/eco1.log
	$(PYTHON) flow/eco1_held.py hold --patched $(ECO1_LAYOUT)/patched.def --changed $(ECO1_LAYOUT)/changed_nets.txt \
	    --tech-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --out $(ECO1_LAYOUT)/held.def
	@$(call eco1_step,eco1_route)
	$(PYTHON) flow/eco1_held.py markers --drc $(ECO1_LAYOUT)/drc_eco1.rpt --changed $(ECO1_LAYOUT)/changed_nets.txt
	$(PYTHON) flow/eco1_held.py splice --patched $(ECO1_LAYOUT)/patched.def --routed $(ECO1_LAYOUT)/routed.def \
	    --changed $(ECO1_LAYOUT)/changed_nets.txt --out $(ECO1_LAYOUT)/spliced.def
	@$(call eco1_step,eco1_finish)
	@grep '^eco1:' $(ECO1_LAYOUT)/eco1_finish.log

$(ECO1_DEF): $(ECO1_ODB) ;

# GDS, parasitics and netlist of the ECO layout, made as the release's are
$(ECO1_GDS): $(ECO1_DEF) flow/merge_gds.py $(KIT_GDS) $(KIT_LAYER_MAP) $(TECH_SRAM_LEF)
	@echo "layout: ECO 1 GDS, log in $(ECO1_LAYOUT)/merge_gds.log"
	@$(PYTHON) flow/merge_gds.py --def $(ECO1_DEF) \
	    $(foreach lef,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	        $(TECH_SRAM_LEF),--lef $(lef)) \
	    $(foreach gds,$(KIT_GDS),--gds $(gds)) --map $(KIT_LAYER_MAP) --top vdisp --out $@ \
	    > $(ECO1_LAYOUT)/merge_gds.log 2>&1 || { tail -n 30 $(ECO1_LAYOUT)/merge_gds.log; exit 1; }
	@grep '^merge_gds:' $(ECO1_LAYOUT)/merge_gds.log

$(ECO1_SPEF_DIR)/extract.done: $(ECO1_DEF) flow/extract.tcl flow/via_resistance.tcl $(RCX_RULES)
	@echo "layout: ECO 1 extraction, log in $(ECO1_LAYOUT)/extract.log"
	@$(call layout_extract,$(ECO1_DEF),$(ECO1_SPEF_DIR),$(CORNERS),$(ECO1_LAYOUT)/extract.log)
	@touch $@

$(ECO1_NETLIST): $(ECO1_DEF) checks/write_netlist.tcl
	@mkdir -p $(dir $@)
	env CHECK_LEFS="$(PLATFORM_LEFS) $(TECH_SRAM_LEF)" CHECK_DEF=$(ECO1_DEF) CHECK_NETLIST=$@ \
	    $(CHECK_OPENROAD) -no_init -no_splash -threads 4 -exit checks/write_netlist.tcl \
	    > $(basename $@).log 2>&1 || { tail -n 20 $(basename $@).log; exit 1; }
	test -s $@

# Picture of the ECO layout, with the new cells marked
ECO1_PICTURE := $(ECO1_LAYOUT)/vdisp_eco1.png

$(ECO1_PICTURE): $(ECO1_DEF) flow/eco1_picture.py
	$(PYTHON) flow/eco1_picture.py --def $(ECO1_DEF) --changed $(ECO1_LAYOUT)/changed_nets.txt \
	    $(foreach lef,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(TECH_SRAM_LEF),--lef $(lef)) --out $@

eco1-layout: $(ECO1_ODB) $(ECO1_GDS) $(ECO1_SPEF_DIR)/extract.done $(ECO1_NETLIST) $(ECO1_PICTURE)

# Sign-off of the ECO layout under its own configuration
ECO1_SIGNOFF := signoff run signoff/vdisp_eco1.toml

eco1-function: $(ECO1_COPIED)
	$(ECO1_SIGNOFF) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/eco1_function

eco1-signoff: eco1-layout $(ECO1_SYNTH_NETLIST) $(ECO1_COPIED)
	$(ECO1_SIGNOFF) -j $(SIGNOFF_THREADS) --record

# Own checks of the ECO layout, run from the copy so that they read its RTL and benches; the copy's
# simulations run in its folder, so paths are given whole
ECO1_CHECKS := $(ECO1_DIR)/checks

eco1-own: $(ECO1_NETLIST) $(ECO1_COPIED) eco1-equiv eco1-power-sources-check eco1-wire-report
	$(PYTHON) $(ECO1_SRC)/checks/reset_x/run_reset_x.py --out $(abspath $(ECO1_CHECKS)/reset_x/rtl)
	$(PYTHON) $(ECO1_SRC)/checks/reset_x/run_reset_x.py --stitched --netlist $(abspath $(ECO1_NETLIST)) \
	    --out $(abspath $(ECO1_CHECKS)/reset_x/layout)
	$(PYTHON) $(ECO1_SRC)/checks/latency/run_latency.py --out $(abspath $(ECO1_CHECKS)/latency/rtl)
	$(PYTHON) $(ECO1_SRC)/checks/scan_flush/run_scan_flush.py --netlist $(abspath $(ECO1_NETLIST)) \
	    --out $(abspath $(ECO1_CHECKS)/scan_flush/layout)


# The patched bench must fail on the release's RTL, and the release's bench on the patched RTL
ECO1_CROSS := $(ECO1_DIR)/cross
eco1_cross_design = $(PYTHON) flow/eco1_design.py --source design.json --prefix $(ECO1_SRC) $(1) --out $(2)

eco1-bench-cross: $(ECO1_COPIED)
	$(call eco1_cross_design,--rtl project --bench copy,$(ECO1_CROSS)/release_rtl.json)
	$(call eco1_cross_design,--rtl copy --bench project,$(ECO1_CROSS)/release_bench.json)
	! $(ECO1_SIGNOFF) -j $(SIGNOFF_THREADS) --only bench -D design=$(ECO1_CROSS)/release_rtl.json \
	    --out build/signoff/eco1_release_rtl > $(ECO1_CROSS)/release_rtl.log 2>&1
	! $(ECO1_SIGNOFF) -j $(SIGNOFF_THREADS) --only bench -D design=$(ECO1_CROSS)/release_bench.json \
	    --out build/signoff/eco1_release_bench > $(ECO1_CROSS)/release_bench.log 2>&1
	grep -oE 'BENCH FAIL: [0-9]+ errors in bin0_forward, bin0_no_saturated, bin0_sums' $(ECO1_CROSS)/release_rtl.log
	grep -oE 'BENCH FAIL: [0-9]+ errors in bin0_eol_row959' $(ECO1_CROSS)/release_rtl.log
	grep -oE 'BENCH FAIL: [0-9]+ errors in info_in_core_reset' $(ECO1_CROSS)/release_rtl.log
	grep -oE 'ERROR \[edge [0-9]+\] INFO reads 00000206' $(ECO1_CROSS)/release_bench.log

# A query that matches no cell must stop the ECO: the plan is run on the repaired placement with
# the pix_valid register's name changed
ECO1_BAD := $(ECO1_DIR)/bad

eco1-query-fails: $(LAYOUT_DIR)/7_repair.odb
	@mkdir -p $(ECO1_BAD)
	sed -e 's/register_cell u_intake.pix_valid\]/register_cell u_intake.pix_valid_missing]/' \
	    -e 's|\[file dirname \[info script\]\] layout_setup.tcl|flow/layout_setup.tcl|' flow/eco1.tcl > $(ECO1_BAD)/eco1.tcl
	test "$$(grep -c 'pix_valid_missing' $(ECO1_BAD)/eco1.tcl)" = 1
	@! env $(LAYOUT_ENV) ECO1_START=$(LAYOUT_DIR)/7_repair.odb ECO1_DIR=$(ECO1_BAD) ECO1_PLAN=1 \
	    $(PNR) $(ECO1_BAD)/eco1.tcl > $(ECO1_BAD)/plan.log 2>&1
	grep 'eco1: query for register u_intake.pix_valid_missing matched 0 cells' $(ECO1_BAD)/plan.log

# Hand-off views of the released block, which is the ECO layout from release 1.4 on: made and
# read against each other as the release 1.3 views were (flow/layout.mk), from the ECO database
ECO1_VIEWS := $(ECO1_DIR)/views
ECO1_VIEW_INPUTS = flow/views.tcl flow/layout_setup.tcl $(ECO1_ODB)
eco1_view = env $(LAYOUT_ENV) RESULTS_DIR=$(ECO1_LAYOUT) VIEW=$(1) VIEW_SDC=$(2) VIEWS_DIR=$(ECO1_VIEWS) \
    SPEF_DIR=$(ECO1_SPEF_DIR) PHYSICAL_CELLS="$(PHYSICAL_CELLS)" $(PNR) flow/views.tcl \
    > $(ECO1_VIEWS)/$(subst :,_,$(1)).log 2>&1 || { tail -n 30 $(ECO1_VIEWS)/$(subst :,_,$(1)).log; exit 1; }

$(ECO1_VIEWS)/vdisp.gds: $(ECO1_GDS)
	@mkdir -p $(ECO1_VIEWS)
	cp $< $@

$(ECO1_VIEWS)/vdisp.lef $(ECO1_VIEWS)/vdisp.v $(ECO1_VIEWS)/vdisp_pg.v &: $(ECO1_VIEW_INPUTS)
	@mkdir -p $(ECO1_VIEWS)
	@$(call eco1_view,abstract,)

$(ECO1_VIEWS)/vdisp_%.lib: $(ECO1_VIEW_INPUTS) $(VIEW_SDC) $(ECO1_SPEF_DIR)/extract.done
	@mkdir -p $(ECO1_VIEWS)
	@$(call eco1_view,liberty:$*,$(VIEW_SDC))

$(ECO1_VIEWS)/vdisp_ports_%.tsv: $(ECO1_VIEW_INPUTS) $(VIEW_SDC) $(ECO1_SPEF_DIR)/extract.done
	@mkdir -p $(ECO1_VIEWS)
	@$(call eco1_view,ports:$*,$(VIEW_SDC))

$(ECO1_VIEWS)/vdisp_%.sdc: $(ECO1_VIEW_INPUTS) constraints/vdisp_%.sdc $(ECO1_SPEF_DIR)/extract.done
	@mkdir -p $(ECO1_VIEWS)
	@$(call eco1_view,sdc:$*,constraints/vdisp_$*.sdc)

$(ECO1_VIEWS)/%.spef: $(ECO1_SPEF_DIR)/extract.done
	@mkdir -p $(ECO1_VIEWS)
	cp $(ECO1_SPEF_DIR)/$*.spef $@

ECO1_VIEW_FILES := $(ECO1_VIEWS)/vdisp.gds $(ECO1_VIEWS)/vdisp.lef $(ECO1_VIEWS)/vdisp.v $(ECO1_VIEWS)/vdisp_pg.v \
    $(foreach corner,$(CORNERS),$(ECO1_VIEWS)/vdisp_$(corner).lib $(ECO1_VIEWS)/$(corner).spef \
        $(ECO1_VIEWS)/vdisp_ports_$(corner).tsv) \
    $(ECO1_VIEWS)/vdisp_func.sdc $(ECO1_VIEWS)/vdisp_shift.sdc

.PHONY: eco1-views eco1-views-compare
eco1-views: $(ECO1_VIEW_FILES)

eco1-views-compare: $(ECO1_VIEW_FILES) flow/compare_views.py flow/setup_tech.py
	$(PYTHON) flow/compare_views.py --lef $(ECO1_VIEWS)/vdisp.lef --netlist $(ECO1_VIEWS)/vdisp.v \
	    --netlist-pg $(ECO1_VIEWS)/vdisp_pg.v --sdc $(ECO1_VIEWS)/vdisp_func.sdc \
	    $(foreach corner,$(CORNERS),--liberty $(corner)=$(ECO1_VIEWS)/vdisp_$(corner).lib \
	        --ports $(corner)=$(ECO1_VIEWS)/vdisp_ports_$(corner).tsv --spef $(corner)=$(ECO1_VIEWS)/$(corner).spef) \
	    > $(ECO1_VIEWS)/compare.log 2>&1 || { cat $(ECO1_VIEWS)/compare.log; exit 1; }
	cat $(ECO1_VIEWS)/compare.log

# The ECO's sign-off configuration carries the release grid's feed points, checked as the
# release's are
eco1-power-sources-check: $(LAYOUT_DIR)/3_pdn.odb
	cp signoff/vdisp_eco1.toml $(ECO1_DIR)/power_config.toml
	$(call power_sources,$(ECO1_DIR)/power_config.toml)
	cmp signoff/vdisp_eco1.toml $(ECO1_DIR)/power_config.toml || \
	    { echo "layout: the feed points in signoff/vdisp_eco1.toml are not those of this grid"; exit 1; }

# Wire of the changed nets before and after the ECO; fails if any other net's routes moved
.PHONY: eco1-wire-report
eco1-wire-report: $(ECO1_DEF) $(LAYOUT_DIR)/final.def flow/eco1_wire.py
	$(PYTHON) flow/eco1_wire.py --start $(LAYOUT_DIR)/final.def --final $(ECO1_DEF) \
	    --changed $(ECO1_LAYOUT)/changed_nets.txt | tee $(ECO1_LAYOUT)/wire.txt
