# Release 1.3's routed layout, built from its release commit in a folder of its own, layout only.
# Its final DEF is the start of the frozen footprint (ports, pins, pin order and outline) that the
# respin keeps.

.PHONY: footprint-layout

FOOTPRINT_COMMIT := 5da87bf
FOOTPRINT_DIR := build/footprint
FOOTPRINT_DEF := $(FOOTPRINT_DIR)/build/layout/final.def

$(FOOTPRINT_DIR)/source.done:
	rm -rf $(FOOTPRINT_DIR)
	mkdir -p $(FOOTPRINT_DIR)
	git archive --format=tar $(FOOTPRINT_COMMIT) | tar -x -C $(FOOTPRINT_DIR)
	touch $@

# Its own make, with none of this one's flags, rebuilds what its content stamps call for
footprint-layout: $(FOOTPRINT_DIR)/source.done
	@echo "layout: release 1.3 from $(FOOTPRINT_COMMIT), log in $(FOOTPRINT_DIR)/layout.log"
	@env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(FOOTPRINT_DIR) layout-route > $(FOOTPRINT_DIR)/layout.log 2>&1 \
	    || { tail -n 30 $(FOOTPRINT_DIR)/layout.log; exit 1; }
	test -s $(FOOTPRINT_DEF)

# The released pins as place_pin commands for the floorplan stage, written again from that DEF
.PHONY: pin-file
pin-file: footprint-layout flow/pin_file.py flow/def_file.py
	$(PYTHON) flow/pin_file.py --def $(FOOTPRINT_DEF) \
	    --source "release 1.3's final DEF (commit $(FOOTPRINT_COMMIT), built by make footprint-layout)" \
	    --out $(PIN_FILE)
