# vdisp: technology set-up, synthesis and layout

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all tech synth flow-sdc model-test flow-test ci FORCE

PYTHON := python3

# Kit, platform, corners and macros of the block
include flow/block.mk

# RTL, in the order design.json gives
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Content stamps
# A stage depends on a file that holds the hashes of its inputs and its settings. The file is
# rewritten only when that content changes, so stages rerun on content and never on dates. Its
# draft has the shell's process number in its name, since source layouts built side by side
# stamp the same shared inputs.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)' && sha256sum $(2); } > $(1).new.$$$$ && \
	    if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
endef

all: synth

# Technology set-up
TECH_DIR := build/tech
TECH_DONE := $(TECH_DIR)/tech.mk
TECH_LISTS := $(TECH_DIR)/dont_use.txt $(TECH_DIR)/hold_fix.txt $(TECH_DIR)/clock_cells.txt
TECH_SRAM_LIB := $(TECH_DIR)/$(notdir $(SRAM_LIB))
TECH_SRAM_LEF := $(TECH_DIR)/$(notdir $(SRAM_LEF))
TECH_INPUTS := flow/setup_tech.py flow/npc_steps.py $(CELL_LIB_SS) $(CELL_LIB_FF) $(CELL_LIB_TT) $(CELL_LEF) $(CELL_GDS) \
    $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/make_tracks.tcl $(SRAM_LIB) $(SRAM_LEF)
TECH_ARGS := --slow $(CORNER_SLOW)=$(CELL_LIB_SS) --fast $(CORNER_FAST)=$(CELL_LIB_FF) \
    --typical $(CORNER_TYPICAL)=$(CELL_LIB_TT) --cell-lef $(CELL_LEF) --cell-gds $(CELL_GDS) \
    --platform-config $(PLATFORM_DIR)/config.mk --platform-tracks $(PLATFORM_DIR)/make_tracks.tcl \
    --macro $(SRAM) $(SRAM_LIB) $(SRAM_LEF) --slew-free $(SRAM_SLEW_FREE) \
    --antenna-gate-area $(SRAM_ANTENNA_GATE_AREA) $(BLOCK_FLAGS)

# Cell names from the lists, read when a recipe uses them
tech_cells = $(shell awk '!/^#/ {print $$1}' $(TECH_DIR)/$(1))
TECH_DONT_USE = $(call tech_cells,dont_use.txt)
TECH_HOLD_CELLS = $(call tech_cells,hold_fix.txt)
TECH_CLOCK_CELLS = $(call tech_cells,clock_cells.txt)

$(TECH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(TECH_INPUTS),$(shell $(PYTHON) --version) $(TECH_ARGS))

$(TECH_DONE): $(TECH_DIR)/inputs.sha256
	$(PYTHON) flow/setup_tech.py --out $(TECH_DIR) $(TECH_ARGS)

$(TECH_LISTS) $(TECH_SRAM_LIB) $(TECH_SRAM_LEF): $(TECH_DONE)

tech: $(TECH_DONE)

# Layout constraints
# The functional SDC without its scan_en case analysis, so that the layout repairs hold on shift
# paths too. Sign-off reads the committed SDCs.
FLOW_SDC := build/constraints/vdisp_flow.sdc
SCAN_CASE := set_case_analysis 0 \[get_ports scan_en\]

build/constraints/inputs.sha256: FORCE
	$(call content_stamp,$@,constraints/vdisp_func.sdc)

$(FLOW_SDC): build/constraints/inputs.sha256
	test "$$(grep -cx '$(SCAN_CASE)' constraints/vdisp_func.sdc)" = 1
	grep -vx -e '$(SCAN_CASE)' -e '# Scan enable held low' -e '# Functional timing only.*' \
	    constraints/vdisp_func.sdc > $@

flow-sdc: $(FLOW_SDC)

# Synthesis
include tools/tools.mk

synth: $(SYNTH_NETLIST)

# Layout
-include flow/layout.mk
include flow/rc.mk
include flow/sources.mk
include flow/margins.mk

# Own checks
include checks/checks.mk

# Release 1.3's layout, the start of the frozen footprint
include flow/footprint.mk

model-test:
	$(PYTHON) -m unittest model.test_model

# The long nets' bounded move, the path trace, the ECO's held routes, the DEF reader and the spare
# report, on small inputs and on bad ones
flow-test:
	$(PYTHON) -m unittest flow/test_held_routes.py flow/test_eco_held.py flow/test_def_file.py \
	    flow/test_spare_report.py

# Sign-off, in parts while working; each part writes to its own folder
SIGNOFF := signoff run signoff/vdisp.toml
SIGNOFF_THREADS := 8
PLACED_DEF := $(LAYOUT_DIR)/9_1_spares.def

.PHONY: signoff-function signoff-early signoff signoff-run signoff-own handoff

signoff-function:
	$(SIGNOFF) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: $(LAYOUT_DIR)/9_1_spares.odb
	$(SIGNOFF) -j $(SIGNOFF_THREADS) --early $(PLACED_DEF) --out build/signoff/early

# Hand-off views (GDS, LEF, Liberty by corner, netlists, SPEF, SDC by mode) of the released block,
# read against each other and against the block's own port timing
handoff: layout-views-compare

# Full sign-off from the committed files: the whole flow to GDS with its repair rounds, and
# release 1.3's layout beside it as the start of the frozen footprint; then the command and the
# own checks on the routed layout. Both layouts are built first, since some own checks only read
# a layout and must not start before it. -k runs every part and fails at the end if any part
# failed.
signoff:
	$(MAKE) -j 2 CHECK_LAYOUT_STAGE=final layout-final footprint-layout
	$(MAKE) -k -j 2 CHECK_LAYOUT_STAGE=final signoff-run signoff-own check-reset-layout

signoff-run: layout-final
	$(SIGNOFF) -j $(SIGNOFF_THREADS) --record

signoff-own: check-reset check-latency check-scan check-equiv layout-check power-sources-check layout-clocks \
    rc-correlate rc-substitute stage-margins-check held-routes-report spare-report

# Continuous integration: function, the flow through placement, its proof and its checks
.PHONY: ci ci-steps

ci:
	$(MAKE) CHECK_LAYOUT_STAGE=9_1_spares ci-steps

ci-steps: model-test flow-test tech flow-sdc synth signoff-function layout-place layout-check layout-check-fails power-sources-check \
    signoff-early check-reset check-latency check-scan check-equiv check-own-fails spare-report

FORCE:
