# Own checks: reset from X, scan flush, pixel latency and equivalence
# Included from the top Makefile after the synthesis and layout includes.

.PHONY: check-reset check-scan check-latency check-equiv check-own-fails

CHECK_DIR := build/checks
CHECK_OPENROAD ?= openroad

# Layout netlist, from the last stage that the flow writes
CHECK_LAYOUT_STAGE ?= 9_cts
CHECK_LAYOUT_NETLIST = $(CHECK_DIR)/layout/$(CHECK_LAYOUT_STAGE).v

$(CHECK_LAYOUT_NETLIST): $(LAYOUT_DIR)/$(CHECK_LAYOUT_STAGE).odb checks/write_netlist.tcl
	@mkdir -p $(dir $@)
	env CHECK_LEFS="$(PLATFORM_LEFS) $(TECH_SRAM_LEF)" CHECK_DEF=$(LAYOUT_DIR)/$(CHECK_LAYOUT_STAGE).def \
	    CHECK_NETLIST=$@ $(CHECK_OPENROAD) -no_init -no_splash -threads 4 -exit checks/write_netlist.tcl \
	    > $(basename $@).log 2>&1 || { tail -n 20 $(basename $@).log; exit 1; }
	test -s $@

# Reset from an all-X start, on the RTL and on the synthesized netlist
check-reset: $(SYNTH_NETLIST)
	$(PYTHON) checks/reset_x/run_reset_x.py --out $(CHECK_DIR)/reset_x/rtl
	$(PYTHON) checks/reset_x/run_reset_x.py --netlist $(SYNTH_NETLIST) --out $(CHECK_DIR)/reset_x/synth

# Reset from an all-X start on the layout's netlist
.PHONY: check-reset-layout
check-reset-layout: $(CHECK_LAYOUT_NETLIST)
	$(PYTHON) checks/reset_x/run_reset_x.py --stitched --netlist $(CHECK_LAYOUT_NETLIST) --out $(CHECK_DIR)/reset_x/layout

# Shift flush of every chain of the stitched layout
check-scan: $(CHECK_LAYOUT_NETLIST)
	$(PYTHON) checks/scan_flush/run_scan_flush.py --netlist $(CHECK_LAYOUT_NETLIST) \
	    --out $(CHECK_DIR)/scan_flush/layout

# Pixel to histogram write, at most six edges
check-latency:
	$(PYTHON) checks/latency/run_latency.py --out $(CHECK_DIR)/latency/rtl

include tools/equiv/equiv.mk

check-equiv: equiv-synth equiv-layout

# The clock check of a bench that uses checks/clock_pair.sv fails on split_clocks: $(1) is the
# check's folder and runner name, $(2) the tag of its log lines
define split_clocks_fails
	! $(PYTHON) checks/$(1)/run_$(1).py --bad split_clocks --out $(CHECK_DIR)/$(1)/bad_clocks \
	    > $(CHECK_DIR)/$(1)/bad_clocks.log 2>&1
	grep '^$(2) clock error: axil_clk rose at 12.500 ns, the last clk rising edge was at 6.250 ns' \
	    $(CHECK_DIR)/$(1)/bad_clocks.log
	grep '^$(1): FAIL (axil_clk rose [0-9]* times, [1-9][0-9]* of them off a rising edge of clk' \
	    $(CHECK_DIR)/$(1)/bad_clocks.log
endef

# Each check must fail on its bad input, and for the reason that it was made to show
check-own-fails: $(CHECK_LAYOUT_NETLIST) equiv-own-fails
	mkdir -p $(CHECK_DIR)/reset_x $(CHECK_DIR)/scan_flush $(CHECK_DIR)/latency
	! $(PYTHON) checks/reset_x/run_reset_x.py --bad packer_reset --out $(CHECK_DIR)/reset_x/bad \
	    > $(CHECK_DIR)/reset_x/bad.log 2>&1
	grep '^RESET-X unknown: m_res_tvalid' $(CHECK_DIR)/reset_x/bad.log | head -n 3
	grep '^reset_x: FAIL' $(CHECK_DIR)/reset_x/bad.log
	$(call split_clocks_fails,reset_x,RESET-X)
	! $(PYTHON) checks/scan_flush/run_scan_flush.py --netlist $(CHECK_LAYOUT_NETLIST) --cut 3 \
	    --out $(CHECK_DIR)/scan_flush/bad > $(CHECK_DIR)/scan_flush/bad.log 2>&1
	grep '^trace: FAIL (chain 3 ' $(CHECK_DIR)/scan_flush/bad.log
	grep -E '^SCAN-FLUSH chain 3 length [0-9]+ compared [0-9]+ errors [1-9]' $(CHECK_DIR)/scan_flush/bad.log
	grep '^scan_flush: FAIL' $(CHECK_DIR)/scan_flush/bad.log
	! $(PYTHON) checks/latency/run_latency.py --bad two_stages --out $(CHECK_DIR)/latency/bad \
	    > $(CHECK_DIR)/latency/bad.log 2>&1
	grep '^latency: FAIL (pixel to histogram write takes 7 edges' $(CHECK_DIR)/latency/bad.log
	$(call split_clocks_fails,latency,LATENCY)
