# Equivalence of the synthesized and layout netlists with the RTL, by eqcheck
# Included from checks/checks.mk, after tools/tools.mk and flow/layout.mk.

EQUIV_DIR := build/checks/equiv
EQUIV_HINTS := $(EQUIV_DIR)/hints
EQUIV_BUDGET_S ?= 900
EQUIV_PROVE = $(PYTHON) tools/equiv/run_equiv.py --cell-lib $(CELL_LIB_SS) --sram-lib $(TECH_SRAM_LIB) \
    --hints $(EQUIV_HINTS) --budget $(EQUIV_BUDGET_S)

.PHONY: equiv-synth equiv-layout equiv-own-fails

# Synthesis once more with its stages and hints. The hints guide the proof only for the netlist
# of the same run, so the netlist has to match the flow's byte for byte.
$(EQUIV_HINTS)/hints.lec: $(SYNTH_NETLIST) tools/equiv/synth_stages.tcl tools/synth.tcl
	rm -rf $(EQUIV_DIR)/stages $(EQUIV_HINTS) $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth
	@echo "equiv: synthesis with stages and hints, log in $(EQUIV_DIR)/synth.log"
	$(GATESYN) tools/equiv/synth_stages.tcl $(EQUIV_DIR)/stages $(EQUIV_HINTS) $(EQUIV_DIR)/synth \
	    $(TECH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(EQUIV_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(EQUIV_DIR)/synth.log; exit 1; }
	cmp $(EQUIV_DIR)/synth/vdisp.v $(SYNTH_NETLIST) \
	    || { echo "equiv: FAIL (the run with hints built another netlist than $(SYNTH_NETLIST))"; exit 1; }
	test -s $@

equiv-synth: $(EQUIV_HINTS)/hints.lec
	$(EQUIV_PROVE) --netlist $(SYNTH_NETLIST) --out $(EQUIV_DIR)/synth_proof $(RTL_FILES)

# The layout netlist is proved in functional mode: scan_en held at 0, scan_out off both sides
equiv-layout: $(EQUIV_HINTS)/hints.lec $(CHECK_LAYOUT_NETLIST)
	$(EQUIV_PROVE) --scan --netlist $(CHECK_LAYOUT_NETLIST) --out $(EQUIV_DIR)/layout_proof $(RTL_FILES)

# Bad input: the synthesized netlist with m_res_tlast inverted at its port must be refuted
equiv-own-fails: $(EQUIV_HINTS)/hints.lec
	! $(EQUIV_PROVE) --bad --netlist $(SYNTH_NETLIST) --out $(EQUIV_DIR)/bad_proof $(RTL_FILES) \
	    > $(EQUIV_DIR)/bad_proof.log 2>&1
	cat $(EQUIV_DIR)/bad_proof.log
	grep -q '^equiv: FAIL (.*differs from the RTL' $(EQUIV_DIR)/bad_proof.log
