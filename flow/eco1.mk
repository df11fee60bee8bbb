# ECO 1 of release 1.3: the patched copy of the sources, and the functional ECO on the routed
# database of the release

ECO1_DIR := build/eco1
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_START ?= $(LAYOUT_DIR)/final.odb

.PHONY: eco1-plan

eco1-plan: $(ECO1_START) flow/eco1.tcl
	@mkdir -p $(ECO1_LAYOUT)
	env $(LAYOUT_ENV) ECO1_START=$(ECO1_START) ECO1_DIR=$(ECO1_LAYOUT) ECO1_PLAN=1 $(PNR) flow/eco1.tcl \
	    > $(ECO1_LAYOUT)/plan.log 2>&1 || { tail -n 30 $(ECO1_LAYOUT)/plan.log; exit 1; }
	grep '^eco1:' $(ECO1_LAYOUT)/plan.log
