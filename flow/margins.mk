# Stage margins: each stage's timing view of a finished layout against sign-off's extraction of
# it, the table from the source layouts, and its check on LAYOUT_DIR. Included after
# flow/rc.mk, whose block values it uses.

.PHONY: stage-drifts stage-margins stage-margins-check stage-margins-fails

$(if $(strip $(CLOCK_GATE_ENABLES)),,$(error margins: CLOCK_GATE_ENABLES is not set; flow/block.mk sets it))

MARGIN_LAYOUTS ?= $(foreach name,$(SOURCES_MARGINS),$(SOURCE_ROOT)/$(name))
MARGIN_STAGES := place cts grt drt
MARGIN_REFERENCE := signoff
MARGIN_VIEWS := $(MARGIN_STAGES) $(MARGIN_REFERENCE)
MARGIN_COVERAGE := 0.95

# Placement times ideal clocks, so a clock gate's enable check sees none of the tree's latency
# from the gate to the registers that drive the enable, 1 to 3.5 ns at the slow corner. Those
# checks have over 2.5 ns of slack at placement, and the clock-tree row covers them.
MARGIN_EXCLUDE := place:$(CLOCK_GATE_ENABLES)
MARGIN_TABLE ?= runs/stage_margins
MARGIN_REPORT ?= runs/stage_margins_check
MARGIN_TCL ?= flow/stage_margins.tcl
MARGIN_SDC := constraints/vdisp_func.sdc
MARGIN_INPUTS := flow/stage_drift.tcl flow/layout_setup.tcl flow/held_routes.py $(LAYER_RC) $(MARGIN_SDC)

drift_dir = $(1)/drift
drift_view = $(if $(filter drt,$(1)),spef:$$$$(awk -v corner=$(3) '$$$$1 == corner {print $$$$2}' \
    $(2)/reports/final_judged.tsv),$(if $(filter signoff,$(1)),spef:$(2)/signoff/parasitics/$(3).spef,$(1)))
drift_inputs = $(if $(filter drt,$(1)),$(2)/reports/final_judged.tsv,$(if $(filter signoff,$(1)),\
    $(2)/signoff/parasitics.done))

# A layout's id is the hash of its final database, and its source note says what built it. The
# id waits for the database, so that no view times a final database that make is about to
# build again.
define margin_layout
$(call drift_dir,$(1))/layout.id: $(1)/final.odb FORCE
	@mkdir -p $(call drift_dir,$(1))
	@test -s $(1)/final.odb || { echo "margins: $(1)/final.odb is missing; these targets build no layout"; exit 1; }
	@sha256sum $(1)/final.odb | cut -c1-8 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/reports/final_judged.tsv: $(1)/final.odb ;

# Sign-off's own extraction of the layout, in a run of its own
$(1)/signoff/parasitics.done: $(call drift_dir,$(1))/layout.id
	@echo "margins: sign-off's extraction of $(1), log in $(1)/signoff.log"
	@signoff run signoff/vdisp.toml -j 4 --only parasitics -D layout=$(1) --out $(1)/signoff > $(1)/signoff.log 2>&1 \
	    || { tail -n 20 $(1)/signoff.log; exit 1; }
	@for corner in $(RC_CHECK_CORNERS); do test -s $(1)/signoff/parasitics/$$$$corner.spef \
	    || { echo "margins: no sign-off SPEF at $$$$corner"; exit 1; }; done
	@touch $$@

$(foreach view,$(MARGIN_VIEWS),$(foreach corner,$(RC_CHECK_CORNERS),$(eval $(call margin_view,$(1),$(view),$(corner)))))
endef

define margin_view
$(call drift_dir,$(1))/$(2)_$(3).tsv: $(call drift_dir,$(1))/layout.id $(MARGIN_INPUTS) $(call drift_inputs,$(2),$(1))
	@echo "margins: $(2) view of $(1) at $(3), log in $$(basename $$@).log"
	@env $$(LAYOUT_ENV) DRIFT_DB=$(1)/final.odb DRIFT_SDC=$(MARGIN_SDC) DRIFT_CORNER=$(3) \
	    DRIFT_VIEW=$(call drift_view,$(2),$(1),$(3)) DRIFT_OUT=$$@ $$(RC_SESSION) flow/stage_drift.tcl \
	    > $$(basename $$@).log 2>&1 || { tail -n 30 $$(basename $$@).log; rm -f $$@; exit 1; }
endef

$(foreach layout,$(sort $(LAYOUT_DIR) $(MARGIN_LAYOUTS)),$(eval $(call margin_layout,$(layout))))

margin_files = $(foreach layout,$(1),$(foreach view,$(MARGIN_VIEWS),$(foreach corner,$(RC_CHECK_CORNERS),\
    $(call drift_dir,$(layout))/$(view)_$(corner).tsv)))
margin_source = $(if $(wildcard $(1)/source.txt),$$(awk -F'\t' '$$1 == "target" {target = $$2} \
    $$1 == "commit" {commit = $$2} END {print target " at " commit}' $(1)/source.txt),$(1))
margin_layouts = $(foreach layout,$(1),--layout $$(cat $(call drift_dir,$(layout))/layout.id) $(layout) \
    "$(call margin_source,$(layout))" '$(call drift_dir,$(layout))/{view}_{corner}.tsv')
MARGINS = $(PYTHON) flow/stage_margins.py --stages '$(MARGIN_STAGES)' --reference $(MARGIN_REFERENCE) \
    --setup-corner $(RC_SETUP_CORNER) --hold-corner $(RC_HOLD_CORNER) --endpoints $(RC_MARGIN_ENDPOINTS) \
    --coverage $(MARGIN_COVERAGE) $(foreach item,$(MARGIN_EXCLUDE),--exclude '$(item)') --commit '$(RC_COMMIT)'

# The views of the source layouts alone, with -j for several at once
stage-drifts: $(call margin_files,$(MARGIN_LAYOUTS))

stage-margins: $(call margin_files,$(MARGIN_LAYOUTS)) flow/stage_margins.py flow/rc_tables.py
	@for layout in $(MARGIN_LAYOUTS); do test -s $$layout/source.txt \
	    || { echo "stage-margins: $$layout has no source note; build it by its source target"; exit 1; }; done
	@mkdir -p $(dir $(MARGIN_TABLE) $(MARGIN_TCL))
	$(MARGINS) $(call margin_layouts,$(MARGIN_LAYOUTS)) --csv $(MARGIN_TABLE).csv --rst $(MARGIN_TABLE).rst \
	    --tcl $(MARGIN_TCL)

stage-margins-check: $(call margin_files,$(LAYOUT_DIR)) flow/stage_margins.py flow/rc_tables.py
	@mkdir -p $(dir $(MARGIN_REPORT))
	$(MARGINS) $(call margin_layouts,$(LAYOUT_DIR)) --check $(MARGIN_TABLE).csv \
	    --csv $(MARGIN_REPORT).csv --rst $(MARGIN_REPORT).rst

# The check must fail on a table with its largest margin cut to zero, on one without the
# clock-tree rows, on a source layout of the table, and on a view cut short
MARGIN_BAD := $(call drift_dir,$(LAYOUT_DIR))/bad
MARGIN_SOURCE := $(firstword $(MARGIN_LAYOUTS))

stage-margins-fails: $(call margin_files,$(LAYOUT_DIR) $(MARGIN_SOURCE))
	@mkdir -p $(MARGIN_BAD)
	awk -F, -v OFS=, 'NR == FNR {if (FNR > 1 && $$NF + 0 > top) {top = $$NF + 0; key = $$4 "," $$5}; next} \
	    FNR > 1 && $$4 "," $$5 == key {$$NF = "0.000"} {print}' $(MARGIN_TABLE).csv $(MARGIN_TABLE).csv \
	    > $(MARGIN_BAD)/cut.csv
	! $(MARGINS) $(call margin_layouts,$(LAYOUT_DIR)) --check $(MARGIN_BAD)/cut.csv > $(MARGIN_BAD)/cut.log 2>&1
	grep 'FAIL .* above its margin of 0.000 ns' $(MARGIN_BAD)/cut.log
	awk -F, '$$4 != "cts"' $(MARGIN_TABLE).csv > $(MARGIN_BAD)/short.csv
	! $(MARGINS) $(call margin_layouts,$(LAYOUT_DIR)) --check $(MARGIN_BAD)/short.csv > $(MARGIN_BAD)/short.log 2>&1
	grep 'FAIL no margin for cts' $(MARGIN_BAD)/short.log
	! $(MARGINS) $(call margin_layouts,$(MARGIN_SOURCE)) --check $(MARGIN_TABLE).csv > $(MARGIN_BAD)/source.log 2>&1
	grep "FAIL layout .* is one of the table's sources" $(MARGIN_BAD)/source.log
	mkdir -p $(MARGIN_BAD)/views
	cp $(call drift_dir,$(LAYOUT_DIR))/*_*.tsv $(MARGIN_BAD)/views/
	head -n 500 $(call drift_dir,$(LAYOUT_DIR))/grt_$(RC_SETUP_CORNER).tsv > $(MARGIN_BAD)/views/grt_$(RC_SETUP_CORNER).tsv
	! $(MARGINS) --layout bad $(LAYOUT_DIR) bad '$(MARGIN_BAD)/views/{view}_{corner}.tsv' --check $(MARGIN_TABLE).csv \
	    > $(MARGIN_BAD)/views.log 2>&1
	grep 'FAIL .*endpoints, 1000 or more expected' $(MARGIN_BAD)/views.log

# One path traced arc by arc at the setup corner in the global-route stage's own view (its
# database, routes and move), in the global-route view as the margin check builds it, and in
# sign-off's extraction. The stage's database precedes the ECO rounds, so a cell that they add
# shows as absent there.
.PHONY: path-trace
TRACE_FROM ?= rst_n
TRACE_TO ?= u_dp.write_data[27]$$_SDFF_PP0_/D
TRACE_OUT ?= runs/path_trace
TRACE_DIR := $(call drift_dir,$(LAYOUT_DIR))/trace
trace_view = env $(LAYOUT_ENV) DRIFT_DB=$(1) DRIFT_SDC=$(MARGIN_SDC) DRIFT_CORNER=$(RC_SETUP_CORNER) DRIFT_VIEW=$(2) \
    DRIFT_OUT=$(TRACE_DIR)/$(3).tsv DRIFT_TRACE=$(TRACE_DIR)/pairs.txt DRIFT_TRACE_OUT=$(TRACE_DIR)/$(3).json \
    $(RC_SESSION) flow/stage_drift.tcl > $(TRACE_DIR)/$(3).log 2>&1 || { tail -n 30 $(TRACE_DIR)/$(3).log; exit 1; }

path-trace: $(call drift_dir,$(LAYOUT_DIR))/layout.id $(LAYOUT_DIR)/signoff/parasitics.done $(MARGIN_INPUTS) \
    flow/path_trace.py
	@mkdir -p $(TRACE_DIR) $(dir $(TRACE_OUT))
	@printf '%s\t%s\n' '$(TRACE_FROM)' '$(TRACE_TO)' > $(TRACE_DIR)/pairs.txt
	@echo 'trace: $(TRACE_FROM) to $(TRACE_TO), logs in $(TRACE_DIR)'
	@$(call trace_view,$(LAYOUT_DIR)/10_grt.odb,stage,stage)
	@$(call trace_view,$(LAYOUT_DIR)/final.odb,grt,grt)
	@$(call trace_view,$(LAYOUT_DIR)/final.odb,spef:$(LAYOUT_DIR)/signoff/parasitics/$(RC_SETUP_CORNER).spef,signoff)
	$(PYTHON) flow/path_trace.py --title "Path trace of layout $$(cat $(call drift_dir,$(LAYOUT_DIR))/layout.id)" \
	    --view stage $(TRACE_DIR)/stage.json --view grt $(TRACE_DIR)/grt.json --view signoff $(TRACE_DIR)/signoff.json \
	    --csv $(TRACE_OUT).csv --rst $(TRACE_OUT).rst
