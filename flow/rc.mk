# Wire RC fitted to the block's extraction, its correlation after global route, and the setup
# and hold margin of each stage. Included after flow/block.mk and flow/layout.mk.

.PHONY: rc-fit rc-correlate stage-margins stage-margins-check rc-checks-fail

# Block values, from flow/block.mk. Without them the targets would run with empty arguments.
RC_BLOCK_VARIABLES := RC_CORNERS RC_CORNER_RULES RC_SETUP_CORNER RC_HOLD_CORNER RC_LAYERS RC_THIN_LAYERS \
    RC_SDC RC_WORST_NETS RC_DELAY_TOLERANCE RC_NET_SHARE RC_SLACK_TOLERANCE RC_MARGIN_ENDPOINTS RC_PROBE_METALS \
    RC_PROBE_VIAS
$(foreach name,$(RC_BLOCK_VARIABLES),$(if $(strip $($(name))),,$(error rc: $(name) is not set; flow/block.mk sets it)))
$(foreach corner,$(RC_CORNERS),$(if $(filter $(corner)=%,$(RC_CORNER_RULES)),,\
    $(error rc: no extraction rules for $(corner) in RC_CORNER_RULES)))
$(foreach corner,$(RC_SETUP_CORNER) $(RC_HOLD_CORNER),$(if $(filter $(corner),$(RC_CORNERS)),,\
    $(error rc: check corner $(corner) is not one of RC_CORNERS)))

# Layouts and reports. Each layout's measurements go to its rc/ folder, or with RC_OUT to
# RC_OUT/NAME, NAME being the layout folder's own name. Reports are named without their
# .csv and .rst.
RC_FIT_LAYOUTS ?= $(LAYOUT_DIR)
RC_OUT ?=
RC_REPORTS ?= runs
RC_REPORT ?= $(RC_REPORTS)/rc_correlation
RC_FIT_REPORT ?= $(RC_REPORTS)/rc_table
RC_FITTED ?= flow/layer_rc_fitted.tcl
RC_FIT_DIR ?= build/rc_fit

# A candidate table that the measurements take in place of the fitted one, for a look at a fit
# before it is committed
RC_ESTIMATE_TABLE ?=

# Files of a layout folder that the measurements read, as the layout flow leaves them
RC_CHECK_CORNERS := $(RC_SETUP_CORNER) $(RC_HOLD_CORNER)
RC_LAYOUT_FILES := 10_grt.odb 11_route.odb final.odb \
    $(foreach corner,$(RC_CHECK_CORNERS),parasitics_route/$(corner).spef) \
    $(foreach corner,$(RC_CORNERS),parasitics/$(corner).spef)

rc_dir = $(if $(RC_OUT),$(RC_OUT)/$(notdir $(patsubst %/,%,$(1))),$(1)/rc)
rc_fit_dir = $(RC_FIT_DIR)/$(notdir $(patsubst %/,%,$(1)))
rc_rules = $(patsubst $(1)=%,%,$(filter $(1)=%,$(RC_CORNER_RULES)))
rc_check = $(if $(filter $(1),$(RC_SETUP_CORNER)),setup,$(if $(filter $(1),$(RC_HOLD_CORNER)),hold))
rc_id = $$(cat $(call rc_dir,$(1))/layout.id)

RC_DIR = $(call rc_dir,$(LAYOUT_DIR))
RC_ALL_LAYOUTS := $(sort $(LAYOUT_DIR) $(RC_FIT_LAYOUTS))
RC_ALL_DIRS := $(foreach layout,$(RC_ALL_LAYOUTS),$(call rc_dir,$(layout)))
ifneq ($(words $(RC_ALL_DIRS)),$(words $(sort $(RC_ALL_DIRS))))
$(error rc: two layouts would share a measurement folder among $(RC_ALL_DIRS))
endif
ifeq ($(origin RC_DIR),command line)
$(error rc: RC_DIR follows LAYOUT_DIR; give RC_OUT to measure elsewhere)
endif

# Measurement sessions on 4 threads
RC_SESSION = $(subst -threads 8,-threads 4,$(PNR))

# The commit that measured, marked when the flow's files differ from it
RC_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- flow constraints || echo +changes)

# One measurement session: script, log, variables
rc_session = env $(LAYOUT_ENV) RC_SDC=$(RC_SDC) $(3) $(RC_SESSION) $(1) > $(2) 2>&1 \
    || { tail -n 30 $(2); exit 1; }

# The table that the estimates take
RC_TABLE_FILES := flow/layer_rc.tcl flow/layer_rc_fitted.tcl $(RC_ESTIMATE_TABLE)
RC_ESTIMATE_VARIABLES = $(if $(RC_ESTIMATE_TABLE),RC_TABLE=$(RC_ESTIMATE_TABLE) RC_RULES=$(call rc_rules,$(1)))
RC_TIMING_INPUTS := flow/rc_timing.tcl flow/layout_setup.tcl flow/held_routes.py flow/layer_rc.tcl $(RC_SDC)

# The layout being measured. Its id is the hash of its databases and SPEFs under their names in
# the folder, so that a copied layout keeps its id. These steps rerun when any of its files changes, and never
# build it, because a layout run takes minutes and may be under way in another session.
define rc_layout
$(2)/layout.sha256: FORCE
	@mkdir -p $(2)
	@cd $(1) && for file in $(RC_LAYOUT_FILES); do \
	    test -s $$$$file || { echo "rc: $(1)/$$$$file is missing; the rc targets build no layout"; exit 1; }; done
	@cd $(1) && sha256sum $(RC_LAYOUT_FILES) > $(abspath $(2))/layout.sha256.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/layout.id: $(2)/layout.sha256
	sha256sum < $$< | cut -c1-8 > $$@

$(2)/table.sha256: FORCE
	$$(call content_stamp,$$@,$(RC_TABLE_FILES))

# Wire length by net and layer of the global and of the detailed route
$(2)/wires_grt.txt: $(2)/layout.id flow/wire_layers.tcl
	@$$(call rc_session,flow/wire_layers.tcl,$(2)/wires_grt.log,RC_DB=$(1)/10_grt.odb \
	    RC_ROUTE=global_route RC_WIRES=$$@)

$(2)/wires_route.txt: $(2)/layout.id flow/wire_layers.tcl
	@$$(call rc_session,flow/wire_layers.tcl,$(2)/wires_route.log,RC_DB=$(1)/11_route.odb \
	    RC_ROUTE=detailed_route RC_WIRES=$$@)

# Length of each net by layer as the estimates see it, and the span of its pins, for the fit
$(2)/probes/probes.tsv: $(2)/layout.id flow/dump_net_layers.tcl
	@mkdir -p $(2)/probes
	@echo "rc: probes of the estimate, log in $(2)/dump_net_layers.log"
	@$$(call rc_session,flow/dump_net_layers.tcl,$(2)/dump_net_layers.log,RC_DB=$(1)/10_grt.odb \
	    RC_CORNER=$(RC_SETUP_CORNER) RC_LAYERS="$(RC_LAYERS)" RC_PROBE_DIR=$(2)/probes)
	@test -s $$@ && test -s $(2)/probes/span.tsv

$(2)/probes/span.tsv: $(2)/probes/probes.tsv ;

$(2)/worst_%.tsv: $(2)/nets_%.tsv ;
endef

# Net delays of one database at one corner: net delay file, layout, corner, database,
# parasitics, other inputs, other variables. At the setup and hold corners the session also
# times its check.
define rc_timing
$(strip $(1)): $(call rc_dir,$(strip $(2)))/layout.id $(RC_TIMING_INPUTS) $(6)
	@mkdir -p $(dir $(strip $(1)))
	@echo "rc: net delays of $(strip $(4)) at $(strip $(3)) ($(strip $(5))), log in $(basename $(strip $(1))).log"
	@$$(call rc_session,flow/rc_timing.tcl,$(basename $(strip $(1))).log,RC_DB=$(strip $(4)) \
	    RC_CORNER=$(strip $(3)) RC_PARASITICS=$(strip $(5)) RC_CHECK=$(call rc_check,$(strip $(3))) RC_NETS=$$@ $(7))
endef

$(foreach layout,$(RC_ALL_LAYOUTS),$(eval $(call rc_layout,$(layout),$(call rc_dir,$(layout)))))

# Extracted: the final layout at every corner, and the routed layout before the ECO with its own extraction, which has the
# netlist of global route but for the router's antenna diodes. Estimated: global route with the
# table in use.
$(foreach layout,$(RC_ALL_LAYOUTS),\
    $(foreach corner,$(RC_CORNERS),\
        $(eval $(call rc_timing,$(call rc_dir,$(layout))/nets_routed_$(corner).tsv,$(layout),$(corner),\
            $(layout)/final.odb,spef:$(layout)/parasitics/$(corner).spef)))\
    $(foreach corner,$(RC_CHECK_CORNERS),\
        $(eval $(call rc_timing,$(call rc_dir,$(layout))/nets_route_$(corner).tsv,$(layout),$(corner),\
            $(layout)/11_route.odb,spef:$(layout)/parasitics_route/$(corner).spef,,\
            RC_WORST=$(call rc_dir,$(layout))/worst_route_$(corner).tsv))\
        $(eval $(call rc_timing,$(call rc_dir,$(layout))/nets_grt_$(corner).tsv,$(layout),$(corner),\
            $(layout)/10_grt.odb,global_routing,$(call rc_dir,$(layout))/table.sha256,\
            RC_WORST=$(call rc_dir,$(layout))/worst_grt_$(corner).tsv $(call RC_ESTIMATE_VARIABLES,$(corner))))))

# Fit, on every layout of RC_FIT_LAYOUTS together. Capacitance comes from the length probes and
# the extraction at each corner. Resistance comes from net delays of a trial table: once as it
# is and once with one kind of wire resistance at a millionth, since a value of 0 would leave
# the earlier one in place. The layers' resistance is cut in two steps, first the thin layers'
# and then all of it, so that the thin layers and the others get a factor each. The layouts used
# the table that flow/layer_rc.tcl holds inline or sources, or the candidate given.
RC_TRIAL := $(RC_FIT_DIR)/trial.tcl

# The factors are fitted on the nets of largest pin span of each layout, which neither side's
# error chooses. The correlation's nets are nearly all held to met3/met4, and the widest nets
# reach below the long-net length far enough that about a fifth of them run on met1/met2 and set
# that pair's factor: 6,500 of about 58,000 signal nets reach down to about 175 um. Once the long
# nets' global routes were kept on their layers, the 4,000 widest held no net under 230 um and
# left the met1/met2 factor to pin access alone (run 23).
RC_FIT_NETS ?= 6500
RC_FIT_CLOCK_NETS ?= 500

# The kit's table, which the report shows beside the fitted one: OpenRCX on probe wires with the
# kit's rules, inline in flow/layer_rc.tcl at the commit given
RC_KIT_COMMIT := a3009f0

# The layer resistance that the table takes: the factors fitted on the widest nets (fit), or the
# kit's values (kit). The kit's values measured 15 to 18% within 10% on four layouts built with
# them, and the fitted factors 17 to 26% on the same layouts (run 18).
RC_TABLE_RESISTANCE := fit
RC_KIT := $(RC_FIT_DIR)/kit.tcl

RC_FITS := $(RC_FIT_DIR)/fits.json
RC_INLINE_TABLE = $(shell grep -l '^set layer_rc {' flow/layer_rc.tcl)
RC_BASIS = $(or $(RC_ESTIMATE_TABLE),$(RC_INLINE_TABLE),flow/layer_rc_fitted.tcl)
RC_FIT_TRIALS := grt grt_thin0 grt_wire0 place place_signal0 place_clock0
rc_trial_variables = $(if $(filter grt_wire0,$(1)),RC_LAYER_R_SCALE=1e-6) \
    $(if $(filter grt_thin0,$(1)),RC_THIN_R_SCALE=1e-6 RC_THIN_LAYERS='$(RC_THIN_LAYERS)') \
    $(if $(filter place_signal0,$(1)),RC_SIGNAL_R_SCALE=1e-6) $(if $(filter place_clock0,$(1)),RC_CLOCK_R_SCALE=1e-6)
rc_trial_parasitics = $(if $(filter grt%,$(1)),global_routing,placement)

$(RC_FIT_DIR)/layouts.sha256: $(foreach layout,$(RC_FIT_LAYOUTS),$(call rc_dir,$(layout))/layout.id) FORCE
	$(call content_stamp,$@,$(foreach layout,$(RC_FIT_LAYOUTS),$(call rc_dir,$(layout))/layout.sha256),\
	    $(RC_FIT_LAYOUTS) $(RC_CORNER_RULES) $(RC_LAYERS) thin $(RC_THIN_LAYERS))

$(RC_TRIAL): $(RC_FIT_DIR)/layouts.sha256 $(RC_BASIS) flow/rc_fit.py flow/rc_tables.py \
    $(foreach layout,$(RC_FIT_LAYOUTS),$(call rc_dir,$(layout))/probes/probes.tsv \
        $(call rc_dir,$(layout))/nets_grt_$(RC_SETUP_CORNER).tsv)
	$(PYTHON) flow/rc_fit.py capacitance $(foreach layout,$(RC_FIT_LAYOUTS),--layout $(call rc_id,$(layout)) \
	    $(layout) $(call rc_dir,$(layout))/probes/probes.tsv $(call rc_dir,$(layout))/nets_grt_$(RC_SETUP_CORNER).tsv \
	    '$(layout)/parasitics/{corner}.spef') --corner-rules '$(RC_CORNER_RULES)' --layers '$(RC_LAYERS)' \
	    --basis $(RC_BASIS) --trial $@ --fits $(RC_FITS)

$(RC_FITS): $(RC_TRIAL) ;

$(RC_KIT):
	@mkdir -p $(dir $@)
	git show $(RC_KIT_COMMIT):flow/layer_rc.tcl > $@.new
	grep -q '^set layer_rc {' $@.new
	mv $@.new $@

$(foreach layout,$(RC_FIT_LAYOUTS),\
    $(foreach corner,$(RC_CORNERS),\
        $(foreach trial,$(RC_FIT_TRIALS),\
            $(eval $(call rc_timing,$(call rc_fit_dir,$(layout))/nets_$(trial)_$(corner).tsv,$(layout),$(corner),\
                $(layout)/10_grt.odb,$(call rc_trial_parasitics,$(trial)),$(RC_TRIAL),\
                RC_TABLE=$(RC_TRIAL) RC_RULES=$(call rc_rules,$(corner)) $(call rc_trial_variables,$(trial)))))))

# The ceiling of each layout compares with its routed layout before the ECO, as the correlation does
RC_FIT_INPUTS = $(RC_FITS) $(RC_KIT) $(foreach layout,$(RC_FIT_LAYOUTS),$(call rc_dir,$(layout))/probes/span.tsv \
    $(foreach corner,$(RC_CHECK_CORNERS),$(call rc_dir,$(layout))/nets_route_$(corner).tsv) \
    $(foreach corner,$(RC_CORNERS),$(call rc_dir,$(layout))/nets_routed_$(corner).tsv \
        $(foreach trial,$(RC_FIT_TRIALS),$(call rc_fit_dir,$(layout))/nets_$(trial)_$(corner).tsv)))

# The layouts' files, with the span file ($(2)) or the routed layout's net delays ($(3)) of layout
# $(1) replaced for a bad input
rc_fit_layouts = $(foreach layout,$(RC_FIT_LAYOUTS),--layout $(call rc_id,$(layout)) \
    '$(call rc_fit_dir,$(layout))/nets_{kind}_{corner}.tsv' '$(call rc_dir,$(layout))/nets_routed_{corner}.tsv' \
    $(or $(if $(filter $(layout),$(1)),$(2)),$(call rc_dir,$(layout))/probes/span.tsv) \
    '$(or $(if $(filter $(layout),$(1)),$(3)),$(call rc_dir,$(layout))/nets_route_{corner}.tsv)')
RC_FIT_RESISTANCE = $(PYTHON) flow/rc_fit.py resistance --fits $(RC_FITS) --thin-layers '$(RC_THIN_LAYERS)' \
    --fit-nets $(RC_FIT_NETS) --clock-nets $(RC_FIT_CLOCK_NETS) --compared-nets $(RC_WORST_NETS) \
    --tolerance $(RC_DELAY_TOLERANCE) --check-corners '$(RC_CHECK_CORNERS)' --kit $(RC_KIT) \
    --kit-source 'flow/layer_rc.tcl at $(RC_KIT_COMMIT)' --resistance $(RC_TABLE_RESISTANCE) --commit '$(RC_COMMIT)'

rc-fit: $(RC_FIT_INPUTS)
	@mkdir -p $(dir $(RC_FITTED) $(RC_FIT_REPORT))
	$(RC_FIT_RESISTANCE) $(call rc_fit_layouts) \
	    --tcl $(RC_FITTED) --csv $(RC_FIT_REPORT).csv --rst $(RC_FIT_REPORT).rst

# The fit must fail on a bad input: more nets asked for than a layout has, the first layout's pin
# spans cut short, its routed layout's net delays missing, its routed net delays cut to a
# hundredth, where no pair of factors tried brings a net within the tolerance, and its routed
# net delays times ten, whose best share the factors reach only on their edge
RC_FIT_BAD = $(RC_FIT_DIR)/bad
RC_FIT_FIRST = $(firstword $(RC_FIT_LAYOUTS))
rc_fit_bad = if $(RC_FIT_RESISTANCE) $(2) --tcl $(RC_FIT_BAD)/$(1).tcl --csv $(RC_FIT_BAD)/$(1).csv \
    --rst $(RC_FIT_BAD)/$(1).rst > $(RC_FIT_BAD)/$(1).log 2>&1; then cat $(RC_FIT_BAD)/$(1).log; \
    echo "rc-fit-fail: the fit passed on the bad input $(1)"; exit 1; fi; cat $(RC_FIT_BAD)/$(1).log

.PHONY: rc-fit-fail
rc-fit-fail: $(RC_FIT_INPUTS)
	@mkdir -p $(RC_FIT_BAD)
	$(call rc_fit_bad,few,$(call rc_fit_layouts) --fit-nets 100000)
	grep 'FAIL .*only [0-9]* signal nets are alike in estimate and extraction, 100000 needed' $(RC_FIT_BAD)/few.log
	head -n $(RC_FIT_NETS) $(call rc_dir,$(RC_FIT_FIRST))/probes/span.tsv > $(RC_FIT_BAD)/span_cut.tsv
	$(call rc_fit_bad,span,$(call rc_fit_layouts,$(RC_FIT_FIRST),$(RC_FIT_BAD)/span_cut.tsv))
	grep 'FAIL .*span_cut.tsv: [0-9]* of [0-9]* estimated nets have no pin span' $(RC_FIT_BAD)/span.log
	$(call rc_fit_bad,missing,$(call rc_fit_layouts,$(RC_FIT_FIRST),,$(RC_FIT_BAD)/missing_{corner}.tsv))
	grep 'FAIL .*missing_$(RC_SETUP_CORNER).tsv: missing' $(RC_FIT_BAD)/missing.log
	$(foreach corner,$(RC_CHECK_CORNERS),awk -F'\t' -v OFS='\t' 'NR > 1 {$$2 = sprintf("%.7f", $$2 / 100)} {print}' \
	    $(call rc_dir,$(RC_FIT_FIRST))/nets_route_$(corner).tsv > $(RC_FIT_BAD)/scaled_$(corner).tsv;)
	$(call rc_fit_bad,scaled,$(call rc_fit_layouts,$(RC_FIT_FIRST),,$(RC_FIT_BAD)/scaled_{corner}.tsv))
	grep 'FAIL .*the ceiling of layout .* lies on the edge of the factors tried' $(RC_FIT_BAD)/scaled.log
	$(foreach corner,$(RC_CHECK_CORNERS),awk -F'\t' -v OFS='\t' 'NR > 1 {$$2 = sprintf("%.7f", $$2 * 10)} {print}' \
	    $(call rc_dir,$(RC_FIT_FIRST))/nets_route_$(corner).tsv > $(RC_FIT_BAD)/stretched_$(corner).tsv;)
	$(call rc_fit_bad,stretched,$(call rc_fit_layouts,$(RC_FIT_FIRST),,$(RC_FIT_BAD)/stretched_{corner}.tsv))
	grep 'FAIL .*the ceiling of layout .* lies on the edge of the factors tried$$' $(RC_FIT_BAD)/stretched.log

# Correlation of LAYOUT_DIR after global route with its routed layout before the ECO, at the
# setup and the hold corner, and how the worst nets' wire moves between layers on the way. The
# report says whether the layout was built with the table that the estimate takes here.
RC_CORRELATE_INPUTS = $(foreach corner,$(RC_CHECK_CORNERS),$(RC_DIR)/nets_grt_$(corner).tsv \
    $(RC_DIR)/nets_route_$(corner).tsv $(RC_DIR)/worst_grt_$(corner).tsv $(RC_DIR)/worst_route_$(corner).tsv) \
    $(RC_DIR)/wires_grt.txt $(RC_DIR)/wires_route.txt flow/rc_correlate.py flow/rc_tables.py
rc_files = '$(foreach corner,$(RC_CHECK_CORNERS),$(corner)=$(RC_DIR)/$(1)_$(corner).tsv)'
RC_CORRELATE = $(PYTHON) flow/rc_correlate.py --setup-corner $(RC_SETUP_CORNER) --hold-corner $(RC_HOLD_CORNER) \
    --nets $(RC_WORST_NETS) --tolerance $(RC_DELAY_TOLERANCE) --share $(RC_NET_SHARE) \
    --slack-tolerance $(RC_SLACK_TOLERANCE) --estimated $(call rc_files,nets_grt) \
    --worst-estimated $(call rc_files,worst_grt)
RC_OTHER_TABLE = $(shell for file in $(RC_TABLE_FILES); do \
    grep -qxF "$$(sha256sum $$file)" $(LAYOUT_DIR)/10_grt.sha256 2>/dev/null || echo $$file; done)
RC_TABLE_NOTE = $(if $(RC_ESTIMATE_TABLE),The estimate takes the candidate table $(RC_ESTIMATE_TABLE).,$(if \
    $(RC_OTHER_TABLE),By its global-route stamp the layout was not built with the table that the estimate \
    takes here.,The layout was built with the table that the estimate takes here.))

rc-correlate: $(RC_CORRELATE_INPUTS)
	@mkdir -p $(dir $(RC_REPORT))
	$(RC_CORRELATE) --extracted $(call rc_files,nets_route) --worst-extracted $(call rc_files,worst_route) \
	    --wires-estimated $(RC_DIR)/wires_grt.txt --wires-extracted $(RC_DIR)/wires_route.txt \
	    --thin-layers '$(RC_THIN_LAYERS)' --note '$(RC_TABLE_NOTE)' \
	    --layout "layout $(call rc_id,$(LAYOUT_DIR)) ($(LAYOUT_DIR)), measured at $(RC_COMMIT)" \
	    --csv $(RC_REPORT).csv --rst $(RC_REPORT).rst

# Each check must fail on a bad input, for the reason that it was made to show: extracted
# capacitance raised by 30% and a missing file for the correlation
RC_BAD = $(RC_DIR)/bad
RC_BAD_SPEF = $(RC_BAD)/$(RC_SETUP_CORNER).spef
rc_bad_files = $(RC_SETUP_CORNER)=$(2)/$(1)_$(RC_SETUP_CORNER).tsv $(RC_HOLD_CORNER)=$(RC_DIR)/$(1)_$(RC_HOLD_CORNER).tsv

rc-checks-fail: $(RC_CORRELATE_INPUTS)
	@mkdir -p $(RC_BAD)
	awk '/^\*D_NET/ {$$3 *= 1.3} /^\*CAP/ {cap = 1} /^\*(RES|END)/ {cap = 0} \
	    cap && $$1 ~ /^[0-9]+$$/ {$$NF *= 1.3} {print}' $(LAYOUT_DIR)/parasitics_route/$(RC_SETUP_CORNER).spef \
	    > $(RC_BAD_SPEF)
	@echo "rc: routed layout timed with the scaled SPEF, log in $(RC_BAD)/timing.log"
	@$(call rc_session,flow/rc_timing.tcl,$(RC_BAD)/timing.log,RC_DB=$(LAYOUT_DIR)/11_route.odb \
	    RC_CORNER=$(RC_SETUP_CORNER) RC_PARASITICS=spef:$(RC_BAD_SPEF) RC_CHECK=setup \
	    RC_NETS=$(RC_BAD)/nets_route_$(RC_SETUP_CORNER).tsv RC_WORST=$(RC_BAD)/worst_route_$(RC_SETUP_CORNER).tsv)
	! $(RC_CORRELATE) --extracted '$(call rc_bad_files,nets_route,$(RC_BAD))' \
	    --worst-extracted '$(call rc_bad_files,worst_route,$(RC_BAD))' > $(RC_BAD)/correlate_scaled.log 2>&1
	cat $(RC_BAD)/correlate_scaled.log
	grep 'FAIL $(RC_SETUP_CORNER) worst setup slack' $(RC_BAD)/correlate_scaled.log
	! $(RC_CORRELATE) --extracted '$(call rc_bad_files,missing,$(RC_BAD))' \
	    --worst-extracted $(call rc_files,worst_route) > $(RC_BAD)/correlate_missing.log 2>&1
	grep 'FAIL .*missing_$(RC_SETUP_CORNER).tsv: missing' $(RC_BAD)/correlate_missing.log

# The estimate taken apart on the nets that the correlation compares, at the setup corner
# (runs/rc_substitution): each wire and via layer's part of the path from the driver to the
# worst load, in the estimate and in OpenRCX's extraction of the routed layout before the ECO,
# by probes that double one layer's resistance; then the routed layout's parts put in place of
# the estimate's one at a time, and the nets timed again from the estimate's own SPEF so
# scaled.
RC_SUBSTITUTION_REPORT ?= $(RC_REPORTS)/rc_substitution
RC_TRACE_REPORT ?= $(RC_REPORTS)/rc_trace
RC_PROBE_DIR = $(RC_DIR)/probes_$(RC_SETUP_CORNER)
RC_SUBSTITUTE_DIR = $(RC_DIR)/substitute_$(RC_SETUP_CORNER)
RC_SETUP_RULES := $(RCX_RULES_DIR)/rules.openrcx.sky130A.$(call rc_rules,$(RC_SETUP_CORNER)).calibre
RC_PROBE_WIRES := $(foreach item,$(RC_PROBE_METALS),$(firstword $(subst =, ,$(item))))
RC_SUBSTITUTE_STEPS := estimate length vias capacitance resistance only_vias only_capacitance \
    only_resistance

$(RC_PROBE_DIR)/estimate/probes.tsv: $(RC_DIR)/layout.id $(RC_DIR)/table.sha256 flow/rc_probe_estimate.tcl \
    flow/layout_setup.tcl flow/held_routes.py flow/layer_rc.tcl $(RC_SDC)
	@mkdir -p $(dir $@)
	@echo "rc: probes of the estimate, log in $(dir $@)probes.log"
	@$(call rc_session,flow/rc_probe_estimate.tcl,$(dir $@)probes.log,RC_DB=$(LAYOUT_DIR)/10_grt.odb \
	    RC_CORNER=$(RC_SETUP_CORNER) PROBE_DIR=$(dir $@) PROBE_VIAS="$(RC_PROBE_VIAS)")

# One OpenRCX session a probe, since OpenRCX keeps the via resistance of its first extraction
$(RC_PROBE_DIR)/extraction/rules/metal%.rules: $(RC_SETUP_RULES) flow/rc_probe_rules.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/rc_probe_rules.py $< $* 2 $@ > $@.log || { cat $@.log; exit 1; }

rc_probe_rules_of = $(if $(filter base $(RC_PROBE_VIAS),$(1)),$(RC_SETUP_RULES),$(RC_PROBE_DIR)/extraction/rules/metal$(patsubst $(1)=%,%,$(filter $(1)=%,$(RC_PROBE_METALS))).rules)
define rc_probe_extraction
$(RC_PROBE_DIR)/extraction/$(1).spef: $(RC_DIR)/layout.id $(call rc_probe_rules_of,$(1)) flow/rc_probe_extract.tcl \
    flow/via_resistance.tcl
	@mkdir -p $$(dir $$@)
	@echo "rc: extraction probe $(1), log in $$(basename $$@).log"
	@env $$(LAYOUT_FILES) PROBE_DEF=$(LAYOUT_DIR)/11_route.def PROBE_RULES=$(call rc_probe_rules_of,$(1)) \
	    PROBE_VIA=$(filter $(1),$(RC_PROBE_VIAS)) PROBE_SPEF=$$@ \
	    $$(LAYOUT_OPENROAD) -no_init -threads 4 -exit flow/rc_probe_extract.tcl > $$(basename $$@).log 2>&1 \
	    || { tail -n 30 $$(basename $$@).log; exit 1; }
endef
$(foreach probe,base $(RC_PROBE_WIRES) $(RC_PROBE_VIAS),$(eval $(call rc_probe_extraction,$(probe))))

$(RC_PROBE_DIR)/extraction/probes.tsv: $(foreach probe,base $(RC_PROBE_WIRES) $(RC_PROBE_VIAS),$(RC_PROBE_DIR)/extraction/$(probe).spef)
	@printf 'probe\tspef\n' > $@.new
	@for spef in $^; do printf '%s\t%s\n' $$(basename $$spef .spef) $$spef >> $@.new; done
	@mv $@.new $@

RC_SUBSTITUTE = $(PYTHON) flow/rc_substitute.py --corner $(RC_SETUP_CORNER) \
    --estimated $(RC_DIR)/nets_grt_$(RC_SETUP_CORNER).tsv --extracted $(RC_DIR)/nets_route_$(RC_SETUP_CORNER).tsv \
    --nets $(RC_WORST_NETS) --tolerance $(RC_DELAY_TOLERANCE) --wires '$(RC_PROBE_METALS)' --vias '$(RC_PROBE_VIAS)' \
    --table '$(RC_TABLE_FILES)' --rules $(call rc_rules,$(RC_SETUP_CORNER)) \
    --extraction-rules $(RC_SETUP_RULES) --via-ohms flow/via_resistance.tcl \
    --estimate-probes $(RC_PROBE_DIR)/estimate/probes.tsv --extraction-probes $(RC_PROBE_DIR)/extraction/probes.tsv \
    --layout "layout $(call rc_id,$(LAYOUT_DIR)) ($(LAYOUT_DIR)), measured at $(RC_COMMIT)"
RC_SUBSTITUTE_INPUTS = $(RC_DIR)/nets_grt_$(RC_SETUP_CORNER).tsv $(RC_DIR)/nets_route_$(RC_SETUP_CORNER).tsv \
    $(RC_PROBE_DIR)/estimate/probes.tsv $(RC_PROBE_DIR)/extraction/probes.tsv flow/rc_substitute.py flow/spef.py \
    flow/rc_tables.py flow/rc_correlate.py

$(RC_SUBSTITUTE_DIR)/parts.tsv: $(RC_SUBSTITUTE_INPUTS)
	$(RC_SUBSTITUTE) prepare --out $(dir $@)

$(foreach step,$(RC_SUBSTITUTE_STEPS),$(RC_SUBSTITUTE_DIR)/$(step).spef): $(RC_SUBSTITUTE_DIR)/parts.tsv ;

$(foreach step,$(RC_SUBSTITUTE_STEPS),$(eval $(call rc_timing,$(RC_SUBSTITUTE_DIR)/nets_$(step).tsv,$(LAYOUT_DIR),\
    $(RC_SETUP_CORNER),$(LAYOUT_DIR)/10_grt.odb,spef:$(RC_SUBSTITUTE_DIR)/$(step).spef,$(RC_SUBSTITUTE_DIR)/$(step).spef)))

.PHONY: rc-substitute rc-trace rc-substitute-fail
rc-substitute: $(foreach step,$(RC_SUBSTITUTE_STEPS),$(RC_SUBSTITUTE_DIR)/nets_$(step).tsv)
	@mkdir -p $(dir $(RC_SUBSTITUTION_REPORT))
	$(RC_SUBSTITUTE) report --out $(RC_SUBSTITUTE_DIR) --csv $(RC_SUBSTITUTION_REPORT).csv \
	    --rst $(RC_SUBSTITUTION_REPORT).rst

# Three nets of the compared ones, named on the command line with what each stands for, traced
# from their guides to their extraction (runs/rc_trace)
RC_TRACE_NETS ?=
RC_TRACE_KINDS ?=
$(RC_SUBSTITUTE_DIR)/guides.tsv: $(RC_DIR)/layout.id flow/rc_guides.tcl
	@test -n "$(RC_TRACE_NETS)" || { echo "rc: give RC_TRACE_NETS, the nets to trace"; exit 1; }
	@$(call rc_session,flow/rc_guides.tcl,$(basename $@).log,RC_DB=$(LAYOUT_DIR)/10_grt.odb \
	    RC_TRACE_NETS="$(RC_TRACE_NETS)" RC_GUIDES=$@)

rc-trace: $(RC_SUBSTITUTE_DIR)/parts.tsv $(RC_SUBSTITUTE_DIR)/guides.tsv $(RC_DIR)/wires_grt.txt $(RC_DIR)/wires_route.txt
	@test -n "$(RC_TRACE_KINDS)" || { echo "rc: give RC_TRACE_KINDS, what each traced net stands for"; exit 1; }
	@mkdir -p $(dir $(RC_TRACE_REPORT))
	$(RC_SUBSTITUTE) trace --out $(RC_SUBSTITUTE_DIR) --trace-nets "$(RC_TRACE_NETS)" --trace-kinds "$(RC_TRACE_KINDS)" \
	    --guides $(RC_SUBSTITUTE_DIR)/guides.tsv --wires-estimated $(RC_DIR)/wires_grt.txt \
	    --wires-extracted $(RC_DIR)/wires_route.txt --rst $(RC_TRACE_REPORT).rst

# The substitution must fail on bad inputs: an extraction probe that lacks a compared net, an
# estimate that its own SPEF no longer gives back, parts of other nets, and a traced net that is
# not compared
RC_SUBSTITUTE_BAD = $(RC_SUBSTITUTE_DIR)/bad
rc_substitute_bad = if $(RC_SUBSTITUTE) $(2) > $(RC_SUBSTITUTE_BAD)/$(1).log 2>&1; then cat $(RC_SUBSTITUTE_BAD)/$(1).log; \
    echo "rc-substitute-fail: the substitution passed on the bad input $(1)"; exit 1; fi; cat $(RC_SUBSTITUTE_BAD)/$(1).log

rc-substitute-fail: $(foreach step,$(RC_SUBSTITUTE_STEPS),$(RC_SUBSTITUTE_DIR)/nets_$(step).tsv)
	@rm -rf $(RC_SUBSTITUTE_BAD) && mkdir -p $(RC_SUBSTITUTE_BAD)/probes $(RC_SUBSTITUTE_BAD)/steps
	awk -F'\t' 'NR == 2 {print $$1; exit}' $(RC_SUBSTITUTE_DIR)/parts.tsv > $(RC_SUBSTITUTE_BAD)/first_net.txt
	awk -v net="$$(cat $(RC_SUBSTITUTE_BAD)/first_net.txt)" '/^\*D_NET/ {skip = 0} \
	    /^\*[0-9]+ / && $$2 == net {id = $$1} /^\*D_NET/ && $$2 == id {skip = 1} !skip {print}' \
	    $(RC_PROBE_DIR)/extraction/via3.spef > $(RC_SUBSTITUTE_BAD)/probes/via3.spef
	sed 's|$(RC_PROBE_DIR)/extraction/via3.spef|$(RC_SUBSTITUTE_BAD)/probes/via3.spef|' \
	    $(RC_PROBE_DIR)/extraction/probes.tsv > $(RC_SUBSTITUTE_BAD)/probes/probes.tsv
	$(call rc_substitute_bad,probe,prepare --out $(RC_SUBSTITUTE_BAD)/prepare \
	    --extraction-probes $(RC_SUBSTITUTE_BAD)/probes/probes.tsv)
	grep 'FAIL .*via3.spef: 1 of $(RC_WORST_NETS) nets are missing' $(RC_SUBSTITUTE_BAD)/probe.log
	cp $(RC_SUBSTITUTE_DIR)/parts.tsv $(RC_SUBSTITUTE_DIR)/nets_*.tsv $(RC_SUBSTITUTE_BAD)/steps/
	awk -F'\t' -v OFS='\t' 'NR > 1 {$$2 = sprintf("%.5f", $$2 * 1.01)} {print}' \
	    $(RC_SUBSTITUTE_DIR)/nets_estimate.tsv > $(RC_SUBSTITUTE_BAD)/steps/nets_estimate.tsv
	$(call rc_substitute_bad,readback,report --out $(RC_SUBSTITUTE_BAD)/steps)
	grep 'FAIL the estimate timed from its own SPEF differs from the estimate by up to' $(RC_SUBSTITUTE_BAD)/readback.log
	cp $(RC_SUBSTITUTE_DIR)/nets_estimate.tsv $(RC_SUBSTITUTE_BAD)/steps/
	head -n 100 $(RC_SUBSTITUTE_DIR)/parts.tsv > $(RC_SUBSTITUTE_BAD)/steps/parts.tsv
	$(call rc_substitute_bad,parts,report --out $(RC_SUBSTITUTE_BAD)/steps)
	grep 'FAIL .*parts.tsv: not the compared nets' $(RC_SUBSTITUTE_BAD)/parts.log
	$(call rc_substitute_bad,trace,trace --out $(RC_SUBSTITUTE_DIR) --trace-nets no_such_net --trace-kinds none \
	    --guides $(RC_SUBSTITUTE_BAD)/none.tsv --wires-estimated $(RC_DIR)/wires_grt.txt \
	    --wires-extracted $(RC_DIR)/wires_route.txt --rst $(RC_SUBSTITUTE_BAD)/trace.rst)
	grep 'FAIL trace: no_such_net not among the compared nets' $(RC_SUBSTITUTE_BAD)/trace.log
