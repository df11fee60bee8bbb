# Synthesis of the ECO 1 copy with gatesyn, and its equivalence proofs by eqcheck
# Included from flow/eco1.mk.

ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/vdisp.v
ECO1_EQUIV_DIR := $(ECO1_DIR)/checks/equiv
ECO1_EQUIV_HINTS := $(ECO1_EQUIV_DIR)/hints

$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_COPIED) FORCE | $(TECH_DONE)
	$(call content_stamp,$@,tools/synth.tcl $(ECO1_RTL_FILES) $(SYNTH_SDC) /opt/signoff/sdc.tcl $(TECH_LISTS) \
	    $(TECH_SRAM_LIB) $(TECH_SRAM_LEF) $(CELL_LIB_SS) $(PLATFORM_LEFS),$(shell $(GATESYN) --version))

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha256
	@echo "synthesis of the ECO 1 copy, log in $(ECO1_SYNTH_DIR)/synth.log"
	$(GATESYN) tools/synth.tcl $(ECO1_SYNTH_DIR) $(TECH_DIR) $(SYNTH_SDC) $(ECO1_RTL_FILES) \
	    > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO1_SYNTH_DIR)/synth.log
	cat $(ECO1_SYNTH_DIR)/cells_by_unit.txt

eco1-synth: $(ECO1_SYNTH_NETLIST)

# Equivalence: the copy's netlist with hints from its own synthesis, and the ECO layout, which
# keeps the release's gates, with the release synthesis's hints. Both against the copy's RTL.
$(ECO1_EQUIV_HINTS)/hints.lec: $(ECO1_SYNTH_NETLIST) tools/equiv/synth_stages.tcl tools/synth.tcl
	rm -rf $(ECO1_EQUIV_DIR)/stages $(ECO1_EQUIV_HINTS) $(ECO1_EQUIV_DIR)/synth
	mkdir -p $(ECO1_EQUIV_DIR)/synth
	@echo "equiv: ECO 1 synthesis with stages and hints, log in $(ECO1_EQUIV_DIR)/synth.log"
	$(GATESYN) tools/equiv/synth_stages.tcl $(ECO1_EQUIV_DIR)/stages $(ECO1_EQUIV_HINTS) $(ECO1_EQUIV_DIR)/synth \
	    $(TECH_DIR) $(SYNTH_SDC) $(ECO1_RTL_FILES) > $(ECO1_EQUIV_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO1_EQUIV_DIR)/synth.log; exit 1; }
	cmp $(ECO1_EQUIV_DIR)/synth/vdisp.v $(ECO1_SYNTH_NETLIST) \
	    || { echo "equiv: FAIL (the run with hints built another netlist than $(ECO1_SYNTH_NETLIST))"; exit 1; }
	test -s $@

ECO1_EQUIV_PROVE = $(PYTHON) tools/equiv/run_equiv.py --cell-lib $(CELL_LIB_SS) --sram-lib $(TECH_SRAM_LIB) \
    --budget $(EQUIV_BUDGET_S)

.PHONY: eco1-equiv eco1-equiv-synth eco1-equiv-layout

eco1-equiv-synth: $(ECO1_EQUIV_HINTS)/hints.lec
	$(ECO1_EQUIV_PROVE) --hints $(ECO1_EQUIV_HINTS) --netlist $(ECO1_SYNTH_NETLIST) \
	    --out $(ECO1_EQUIV_DIR)/synth_proof $(ECO1_RTL_FILES)

eco1-equiv-layout: $(EQUIV_HINTS)/hints.lec $(ECO1_NETLIST)
	$(ECO1_EQUIV_PROVE) --hints $(EQUIV_HINTS) --scan --netlist $(ECO1_NETLIST) \
	    --out $(ECO1_EQUIV_DIR)/layout_proof $(ECO1_RTL_FILES)

eco1-equiv: eco1-equiv-synth eco1-equiv-layout
