# Wire RC fitted to the block's extraction, its correlation after global route, and the setup
# and hold margin of each stage. Included after flow/layout.mk.

.PHONY: rc-fit rc-correlate stage-margins stage-margins-check rc-checks-fail

RC_DIR := $(LAYOUT_DIR)/rc
RC_GRT_DB := $(LAYOUT_DIR)/10_grt.odb
RC_ROUTE_DB := $(LAYOUT_DIR)/11_route.odb
RC_ROUTED_DB := $(LAYOUT_DIR)/final.odb
RC_FITTED := flow/layer_rc_fitted.tcl
RC_REPORTS := runs
RC_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Measurement sessions on 4 threads
RC_SESSION = $(subst -threads 8,-threads 4,$(PNR))

# What a table or report records: the layout by the hash of its files, and the commit that
# measured it, marked when the flow's files differ from that commit
RC_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- flow constraints || echo +changes)
RC_RUN = layout $(shell cut -c1-8 < $(RC_LAYOUT_STAMP).id) (measured at $(RC_COMMIT))

# One measurement session: script, log, variables
rc_session = env $(LAYOUT_ENV) REPORT_SDC=$(REPORT_SDC) $(3) $(RC_SESSION) $(1) > $(2) 2>&1 \
    || { tail -n 30 $(2); exit 1; }

# The layout being measured. These steps rerun when its content changes, and never build it,
# because a layout run takes minutes and may be under way in another session.
RC_STAGES := place cts grt drt final
RC_STAGE_SLACKS = $(foreach stage,$(RC_STAGES),$(LAYOUT_DIR)/slack_$(stage).tsv)
RC_LAYOUT = $(RC_GRT_DB) $(RC_ROUTE_DB) $(RC_ROUTED_DB) $(ROUTE_SPEFS) $(RC_STAGE_SLACKS) \
    $(foreach corner,$(RC_CORNERS),$(SPEF_DIR)/$(corner).spef)
RC_LAYOUT_STAMP := $(RC_DIR)/layout.sha256

$(RC_LAYOUT_STAMP): FORCE
	@for file in $(RC_LAYOUT); do \
	    test -s $$file || { echo "rc: $$file is missing: run make layout-final first"; exit 1; }; done
	$(call content_stamp,$@,$(RC_LAYOUT))
	@sha256sum < $@ > $@.id

# Endpoints that any stage report lists
RC_ENDPOINTS := $(RC_DIR)/endpoints.txt

$(RC_ENDPOINTS): $(RC_LAYOUT_STAMP)
	awk -F'\t' 'FNR > 1 {print $$3}' $(RC_STAGE_SLACKS) | sort -u > $@
	test -s $@

# Net delays of one database at one corner: name, corner, database, parasitics, other inputs,
# other variables
define rc_timing
$(RC_DIR)/nets_$(1)_$(2).tsv: $(RC_LAYOUT_STAMP) flow/rc_timing.tcl flow/layer_rc.tcl $(5)
	@mkdir -p $(RC_DIR)
	@echo "rc: $(1) net delays at $(2), log in $(RC_DIR)/timing_$(1)_$(2).log"
	@$$(call rc_session,flow/rc_timing.tcl,$(RC_DIR)/timing_$(1)_$(2).log,RC_DB=$(3) RC_CORNER=$(2) \
	    RC_PARASITICS=$(4) RC_NETS=$$@ $(6))
endef

# Estimated after global route, and extracted after routing with the slack of every listed
# endpoint
$(foreach corner,$(RC_CORNERS),\
    $(eval $(call rc_timing,grt,$(corner),$(RC_GRT_DB),global_routing))\
    $(eval $(call rc_timing,routed,$(corner),$(RC_ROUTED_DB),spef:$(SPEF_DIR)/$(corner).spef,\
        $(RC_ENDPOINTS),RC_ENDPOINTS=$(RC_ENDPOINTS) RC_SLACKS=$(RC_DIR)/slacks_$(corner).tsv)))

$(RC_DIR)/slacks_%.tsv: $(RC_DIR)/nets_routed_%.tsv ;

# The routed layout before the ECO, with its own extraction: the same netlist as global route
# but for antenna diodes, so the reference for the estimate's worst path
RC_CHECK_CORNERS := ss_100C_1v60 ff_n40C_1v95

$(foreach corner,$(RC_CHECK_CORNERS),\
    $(eval $(call rc_timing,route,$(corner),$(RC_ROUTE_DB),spef:$(ROUTE_SPEF_DIR)/$(corner).spef,,\
        RC_WORST=$(RC_DIR)/worst_route_$(corner).tsv)))

$(RC_DIR)/worst_route_%.tsv: $(RC_DIR)/nets_route_%.tsv ;

# Fit: wire length by layer from probes of the estimate, capacitance fitted to the extracted
# nets, then one resistance factor per corner from the net delays of a trial table, once with
# its wire resistance and once with a millionth of it, since a value of 0 would leave the
# earlier one in place. The run being fitted used the table that layer_rc.tcl holds or sources.
RC_PROBES := $(RC_DIR)/probes/probes.tsv
RC_TRIAL := $(RC_DIR)/trial.tcl
RC_INLINE_TABLE = $(shell grep -l '^set layer_rc {' flow/layer_rc.tcl)
RC_BASIS = $(if $(RC_INLINE_TABLE),flow/layer_rc.tcl,flow/layer_rc_fitted.tcl)

$(RC_PROBES): $(RC_LAYOUT_STAMP) flow/dump_net_layers.tcl
	@mkdir -p $(RC_DIR)
	@echo "rc: probes of the estimate, log in $(RC_DIR)/dump_net_layers.log"
	@$(call rc_session,flow/dump_net_layers.tcl,$(RC_DIR)/dump_net_layers.log,RC_DB=$(RC_GRT_DB) \
	    RC_PROBE_DIR=$(RC_DIR)/probes)
	@test -s $@

$(RC_TRIAL): $(RC_PROBES) flow/rc_fit.py flow/rc_tables.py flow/layer_rc.tcl
	$(PYTHON) flow/rc_fit.py capacitance --probes $(RC_PROBES) \
	    $(foreach corner,$(RC_CORNERS),--spef $(corner)=$(SPEF_DIR)/$(corner).spef) \
	    --basis $(RC_BASIS) --trial $@ --fits $(RC_DIR)/fits.json

$(foreach corner,$(RC_CORNERS),\
    $(eval $(call rc_timing,trial,$(corner),$(RC_GRT_DB),global_routing,$(RC_TRIAL),\
        RC_TABLE=$(RC_TRIAL) RC_R_SCALE=1))\
    $(eval $(call rc_timing,trial_vias,$(corner),$(RC_GRT_DB),global_routing,$(RC_TRIAL),\
        RC_TABLE=$(RC_TRIAL) RC_R_SCALE=1e-6)))

rc_fit_delays = $(RC_DIR)/nets_trial_$(1).tsv,$(RC_DIR)/nets_trial_vias_$(1).tsv,$(RC_DIR)/nets_routed_$(1).tsv

rc-fit: $(RC_TRIAL) $(foreach corner,$(RC_CORNERS),$(RC_DIR)/nets_trial_$(corner).tsv \
    $(RC_DIR)/nets_trial_vias_$(corner).tsv $(RC_DIR)/nets_routed_$(corner).tsv)
	$(PYTHON) flow/rc_fit.py resistance --fits $(RC_DIR)/fits.json \
	    $(foreach corner,$(RC_CORNERS),--delays $(corner)=$(call rc_fit_delays,$(corner))) \
	    --run '$(RC_RUN)' --tcl $(RC_FITTED) \
	    --csv $(RC_REPORTS)/rc_table.csv --rst $(RC_REPORTS)/rc_table.rst

# Correlation after global route with the routed layout before the ECO, at the setup and the
# hold corner
RC_CORRELATE_INPUTS = $(foreach corner,$(RC_CHECK_CORNERS),$(RC_DIR)/nets_grt_$(corner).tsv \
    $(RC_DIR)/nets_route_$(corner).tsv $(RC_DIR)/worst_route_$(corner).tsv)
RC_CORRELATE = $(PYTHON) flow/rc_correlate.py --slack-estimated $(LAYOUT_DIR)/slack_grt.tsv \
    $(foreach corner,$(RC_CHECK_CORNERS),--estimated $(corner)=$(RC_DIR)/nets_grt_$(corner).tsv)

rc-correlate: $(RC_CORRELATE_INPUTS) flow/rc_correlate.py flow/rc_tables.py
	$(RC_CORRELATE) $(foreach corner,$(RC_CHECK_CORNERS),\
	    --extracted $(corner)=$(RC_DIR)/nets_route_$(corner).tsv \
	    --slack-extracted $(RC_DIR)/worst_route_$(corner).tsv) \
	    --run '$(RC_RUN)' --csv $(RC_REPORTS)/rc_correlation.csv --rst $(RC_REPORTS)/rc_correlation.rst

# Stage margins from the drift of each stage's slack to the extracted slack of the same endpoints
RC_MARGIN_INPUTS = $(foreach corner,$(RC_CHECK_CORNERS),$(RC_DIR)/slacks_$(corner).tsv)
RC_MARGINS = $(PYTHON) flow/stage_margins.py \
    $(foreach stage,$(RC_STAGES),--stage $(stage)=$(LAYOUT_DIR)/slack_$(stage).tsv) \
    $(foreach corner,$(RC_CHECK_CORNERS),--extracted $(RC_DIR)/slacks_$(corner).tsv)

stage-margins: $(RC_MARGIN_INPUTS) flow/stage_margins.py
	$(RC_MARGINS) --run '$(RC_RUN)' \
	    --csv $(RC_REPORTS)/stage_margins.csv --rst $(RC_REPORTS)/stage_margins.rst

stage-margins-check: $(RC_MARGIN_INPUTS) flow/stage_margins.py
	$(RC_MARGINS) --check $(RC_REPORTS)/stage_margins.csv

# Each check must fail on a bad input, for the reason that it was made to show: extracted
# capacitance raised by 30% and a missing file for the correlation, and for the margin table
# the largest margin cut to zero and a stage left out
RC_BAD := $(RC_DIR)/bad

rc-checks-fail: $(RC_CORRELATE_INPUTS) $(RC_MARGIN_INPUTS)
	@mkdir -p $(RC_BAD)
	awk '/^\*D_NET/ {$$3 *= 1.3} /^\*CAP/ {cap = 1} /^\*(RES|END)/ {cap = 0} \
	    cap && $$1 ~ /^[0-9]+$$/ {$$NF *= 1.3} {print}' $(ROUTE_SPEF_DIR)/ss_100C_1v60.spef \
	    > $(RC_BAD)/ss_100C_1v60.spef
	@echo "rc: routed layout timed with the scaled SPEF, log in $(RC_BAD)/timing.log"
	@$(call rc_session,flow/rc_timing.tcl,$(RC_BAD)/timing.log,RC_DB=$(RC_ROUTE_DB) \
	    RC_CORNER=ss_100C_1v60 RC_PARASITICS=spef:$(RC_BAD)/ss_100C_1v60.spef \
	    RC_NETS=$(RC_BAD)/nets_route_ss_100C_1v60.tsv RC_WORST=$(RC_BAD)/worst_route_ss_100C_1v60.tsv)
	! $(RC_CORRELATE) --extracted ss_100C_1v60=$(RC_BAD)/nets_route_ss_100C_1v60.tsv \
	    --extracted ff_n40C_1v95=$(RC_DIR)/nets_route_ff_n40C_1v95.tsv \
	    --slack-extracted $(RC_BAD)/worst_route_ss_100C_1v60.tsv \
	    --slack-extracted $(RC_DIR)/worst_route_ff_n40C_1v95.tsv > $(RC_BAD)/correlate_scaled.log 2>&1
	cat $(RC_BAD)/correlate_scaled.log
	grep 'FAIL ss_100C_1v60 worst setup slack' $(RC_BAD)/correlate_scaled.log
	! $(RC_CORRELATE) --extracted ss_100C_1v60=$(RC_BAD)/missing.tsv \
	    --extracted ff_n40C_1v95=$(RC_DIR)/nets_route_ff_n40C_1v95.tsv \
	    $(foreach corner,$(RC_CHECK_CORNERS),--slack-extracted $(RC_DIR)/worst_route_$(corner).tsv) \
	    > $(RC_BAD)/correlate_missing.log 2>&1
	grep 'FAIL .*missing.tsv: missing' $(RC_BAD)/correlate_missing.log
	awk -F, -v OFS=, 'NR == FNR {if (FNR > 1 && $$NF + 0 > top) {top = $$NF + 0; row = FNR}; next} \
	    FNR == row {$$NF = "0.000"} {print}' $(RC_REPORTS)/stage_margins.csv \
	    $(RC_REPORTS)/stage_margins.csv > $(RC_BAD)/stage_margins_cut.csv
	! $(RC_MARGINS) --check $(RC_BAD)/stage_margins_cut.csv > $(RC_BAD)/margins_cut.log 2>&1
	grep 'FAIL .* above its margin of 0.000 ns' $(RC_BAD)/margins_cut.log
	grep -v '^[^,]*,cts,' $(RC_REPORTS)/stage_margins.csv > $(RC_BAD)/stage_margins_short.csv
	! $(RC_MARGINS) --check $(RC_BAD)/stage_margins_short.csv > $(RC_BAD)/margins_short.log 2>&1
	grep 'FAIL no margin for cts' $(RC_BAD)/margins_short.log
