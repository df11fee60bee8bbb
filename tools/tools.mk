# Synthesis with gatesyn

GATESYN := gatesyn
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/vdisp.v
SYNTH_SDC := constraints/vdisp_func.sdc

SYNTH_INPUTS = tools/synth.tcl design.json $(RTL_FILES) $(SYNTH_SDC) /opt/signoff/sdc.tcl \
    $(TECH_LISTS) $(TECH_SRAM_LIB) $(TECH_SRAM_LEF) $(CELL_LIB_SS) $(PLATFORM_LEFS)

# The thread count is set inside the script (8).
$(SYNTH_DIR)/inputs.sha256: FORCE | $(TECH_DONE)
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(shell $(GATESYN) --version))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(words $(RTL_FILES)) RTL files, log in $(SYNTH_DIR)/synth.log"
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(TECH_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	test -s $(SYNTH_DIR)/cells_by_unit.txt
	cat $(SYNTH_DIR)/cells_by_unit.txt

# Place and route with laypnr, on 8 threads
PNR := laypnr -no_init -no_splash -threads 8 -exit

# laypnr's own options for the clock tree stage
LAYOUT_CTS_HOOK := tools/cts_options.tcl

# laypnr's own options for the detailed router
LAYOUT_ROUTE_HOOK := tools/route_options.tcl
