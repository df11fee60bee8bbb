# Source layouts of the RC table and the stage-margin table. Each is built by its own target
# from a commit whose flow files are all committed, on 4 threads, and differs from the sign-off
# layout only in the stage-margin rows given here. It keeps a note of the commit and the rows,
# which the tables name.

.PHONY: source-layouts-rc source-layouts-margins

SOURCE_ROOT := build/sources
SOURCE_PNR = $(subst -threads 8,-threads 4,$(PNR))

# Files that decide a layout, which must all be committed
SOURCE_FILES := Makefile design.json rtl constraints flow tools

# Margin rows by source, as stage,check=ns, over the committed table. The placement and
# clock-tree setup rows are set far apart, from 0.40 to 1.60 ns, to show whether a stage's drift
# follows the margin that it was repaired to.
SOURCES_RC := rc_table rc_low rc_mid
SOURCES_MARGINS := margin_table margin_low margin_mid margin_high
SOURCE_ROWS_rc_table :=
SOURCE_ROWS_rc_low := place,setup=0.40 cts,setup=0.30
SOURCE_ROWS_rc_mid := place,setup=0.80 cts,setup=0.60
SOURCE_ROWS_margin_table :=
SOURCE_ROWS_margin_low := place,setup=0.40 cts,setup=0.30
SOURCE_ROWS_margin_mid := place,setup=0.80 cts,setup=0.60
SOURCE_ROWS_margin_high := place,setup=1.60 cts,setup=1.20

source_rows = $(foreach row,$(SOURCE_ROWS_$(1)),echo 'set stage_margin($(word 1,$(subst =, ,$(row)))) $(word 2,$(subst =, ,$(row)))';)

$(SOURCE_ROOT)/%/source.txt: FORCE
	@test -n "$(filter $*,$(SOURCES_RC) $(SOURCES_MARGINS))" || { echo "sources: $* is no source layout"; exit 1; }
	@git diff --quiet HEAD -- $(SOURCE_FILES) || { echo "sources: $(SOURCE_FILES) differ from the commit"; exit 1; }
	@mkdir -p $(SOURCE_ROOT)/$*
	@{ cat $(STAGE_MARGINS); echo; echo '# Rows of this source layout'; $(call source_rows,$*) } \
	    > $(SOURCE_ROOT)/$*/stage_margins.tcl
	@printf 'commit\t%s\ntarget\tmake %s\nrows\t%s\n' "$$(git rev-parse --short HEAD)" "$@" \
	    "$(or $(SOURCE_ROWS_$*),the committed table)" > $@.new
	@echo "sources: $*, log in $(SOURCE_ROOT)/$*.log"
	@$(MAKE) LAYOUT_DIR=$(SOURCE_ROOT)/$* STAGE_MARGINS=$(SOURCE_ROOT)/$*/stage_margins.tcl PNR='$(SOURCE_PNR)' \
	    layout-route layout-extract layout-slack > $(SOURCE_ROOT)/$*.log 2>&1 || { tail -n 30 $(SOURCE_ROOT)/$*.log; exit 1; }
	@mv $@.new $@

source-layouts-rc: $(foreach name,$(SOURCES_RC),$(SOURCE_ROOT)/$(name)/source.txt)
source-layouts-margins: $(foreach name,$(SOURCES_MARGINS),$(SOURCE_ROOT)/$(name)/source.txt)
