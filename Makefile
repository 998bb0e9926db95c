# ----------------------------------------------------------------------------
# Makefile    Build, check and hand-off targets of tl_tile
# ----------------------------------------------------------------------------

BUILD ?= build

include tools/tools.mk

SIGNOFF        = signoff
SIGNOFF_CONFIG = signoff/tl_tile.toml

.PHONY: all model bench floorplan place cts grt route eco finish layout ci ci-bench ci-place ci-equiv ci-early \
        ci-floorplan export-stage picture floorplan-picture clean layout-report final-files signoff \
        clock-wire-rc clock-power

all: place

# ============================================================================
# Protocol models (outside CI)
# ============================================================================

# The models need Debian's rumur
model:
	command -v rumur >/dev/null 2>&1 || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model BUILD=$(abspath $(BUILD))

# ============================================================================
# Function
# ============================================================================

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# ============================================================================
# Layout stages
# ============================================================================

PNR_FIXED   = -o $(PNR_NETLIST) -o $(PNR_RESULTS)/1_2_yosys.sdc
EXPORT_DIR  = $(BUILD)/export

floorplan: $(PNR_NETLIST)
	$(PNR_CMD) $(PNR_FIXED) do-floorplan

place: floorplan
	$(PNR_CMD) $(PNR_FIXED) do-place

# Each later stage starts from the saved database of the one before, so a
# change redoes only the stages from where it acts
cts:
	$(PNR_CMD) $(PNR_FIXED) do-cts

grt:
	$(PNR_CMD) $(PNR_FIXED) do-grt

# The ECO stage times the routed tile with extracted parasitics and repairs
# what misses; it writes the routed database that the final stage reads,
# also when it finds nothing to fix (reports/.../eco.rpt says which)
route:
	$(PNR_CMD) $(PNR_FIXED) do-5_2_route do-5_3_fillcell
	$(MAKE) eco
	$(PNR_CMD) $(PNR_FIXED) do-5_route.sdc

eco:
	$(PNR_CMD) $(PNR_FIXED) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	cat $(PNR_DIR)/reports/asap7/$(TOP)/base/eco.rpt

finish:
	$(PNR_CMD) $(PNR_FIXED) do-finish do-gds

layout: place cts grt route finish

# The routed tile as sign-off reads it, and the supply feed points of its
# straps under the assumed bump array (signoff/bumps.toml, committed)
FINAL_DIR = $(BUILD)/final
final-files:
	mkdir -p $(FINAL_DIR)
	cp $(PNR_RESULTS)/6_final.def $(FINAL_DIR)/$(TOP).def
	cp $(PNR_RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds
	cp $(PNR_RESULTS)/6_final.v $(FINAL_DIR)/$(TOP).v
	python3 scripts/bump_sources.py $(FINAL_DIR)/$(TOP).def signoff/bumps.toml

# DEF and netlist of a stage, e.g. make export-stage STAGE=3_place
STAGE ?= 3_place
export-stage:
	mkdir -p $(EXPORT_DIR)
	$(PNR_CMD) $(PNR_FIXED) run RUN_SCRIPT=$(abspath flow/export.tcl) \
	    ODB_FILE=$(PNR_RESULTS)/$(STAGE).odb \
	    DEF_FILE=$(abspath $(EXPORT_DIR))/$(STAGE).def \
	    VERILOG_FILE=$(abspath $(EXPORT_DIR))/$(STAGE).v

# ============================================================================
# Continuous integration
# ============================================================================

ci: ci-bench synth ci-place ci-equiv ci-early ci-floorplan

# The bench passes in full, so the mutants run in CI too, and coverage since
# RTL freeze
ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/ci_bench

# CI ends with placement: scan chains are stitched after global placement,
# and the halos hold only once detailed placement has legalized the cells.
ci-place: place
	$(MAKE) export-stage STAGE=3_place

ci-equiv:
	$(MAKE) equiv-place PLACED_NETLIST=$(EXPORT_DIR)/3_place.v

ci-early:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EXPORT_DIR)/3_place.def --out $(BUILD)/signoff/ci_early

ci-floorplan:
	$(PNR_CMD) $(PNR_FIXED) run OPENROAD_EXE=$$(command -v openroad) \
	    RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	    CHECK_DEF=$(abspath $(EXPORT_DIR))/3_place.def \
	    CHECK_NETLIST=$(PNR_NETLIST) CHECK_PENDING=$(abspath signoff/pending)

# ============================================================================
# Sign-off
# ============================================================================

# Everything from the sources: the whole sign-off run, one at a time since it
# needs most of the machine's memory, then the project's own layout checks.
# At 10 jobs the run peaked at 36.2 GB (run 16), so nothing else may run
# beside it on a machine of 47 GB.
SIGNOFF_JOBS ?= 10
signoff: synth layout final-files handoff
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/$(TOP) \
	    > $(BUILD)/signoff/$(TOP).log 2>&1 || status=1; \
	tail -3 $(BUILD)/signoff/$(TOP).log; \
	$(MAKE) -j 6 layout-report || status=1; \
	$(MAKE) clock-wire-rc || status=1; \
	$(MAKE) clock-power POWER_TABLE=$(abspath $(BUILD))/signoff/$(TOP)/power/instances.tsv \
	    POWER_REPORT=$(abspath $(BUILD))/signoff/$(TOP)/report.json || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(abspath $(FINAL_DIR))/$(TOP).v || status=1; \
	$(MAKE) reset-check || status=1; \
	exit $$status

# ============================================================================
# Layout figures of the project's own
# ============================================================================

# Clock trees, hold buffers by cause, threshold mix and utilization of the
# routed tile, one session for each mode and corner (make -j 6 layout-report)
REPORT_DIR      = $(BUILD)/report
REPORT_DEF     ?= $(PNR_RESULTS)/6_final.def
REPORT_SPEF    ?= $(PNR_RESULTS)/6_final.spef
REPORT_SESSIONS = func-WC func-TC func-BC shift-WC shift-TC shift-BC

layout-report: $(foreach session,$(REPORT_SESSIONS),layout-report-$(session))
	status=0; python3 scripts/layout_summary.py $(REPORT_DIR) > $(REPORT_DIR)/summary.txt || status=1; \
	cat $(REPORT_DIR)/summary.txt; exit $$status

layout-report-%:
	mkdir -p $(REPORT_DIR)
	$(PNR_CMD) $(PNR_FIXED) run OPENROAD_EXE=$$(command -v openroad) \
	    RUN_SCRIPT=$(abspath scripts/layout_report.tcl) RUN_LOG_NAME_STEM=report_$* \
	    REPORT_MODE=$(word 1,$(subst -, ,$*)) REPORT_CORNER=$(word 2,$(subst -, ,$*)) \
	    REPORT_SDC=$(abspath constraints/$(word 1,$(subst -, ,$*)).sdc) \
	    REPORT_DEF=$(abspath $(REPORT_DEF)) REPORT_SPEF=$(abspath $(REPORT_SPEF)) \
	    REPORT_OUT=$(abspath $(REPORT_DIR))/$*.tsv > $(REPORT_DIR)/$*.log 2>&1 \
	    || (tail -20 $(REPORT_DIR)/$*.log; exit 1)

# Clock wire by tree, level and layer, with the flow's layer resistance and
# capacitance (make clock-wire-rc)
clock-wire-rc:
	mkdir -p $(REPORT_DIR)
	$(PNR_CMD) $(PNR_FIXED) run OPENROAD_EXE=$$(command -v openroad) \
	    RUN_SCRIPT=$(abspath scripts/clock_wire_rc.tcl) RUN_LOG_NAME_STEM=clock_wire_rc \
	    CLOCK_DEF=$(abspath $(REPORT_DEF)) CLOCK_RC_OUT=$(abspath $(REPORT_DIR))/clock_wire_rc.tsv \
	    > $(REPORT_DIR)/clock_wire_rc.log 2>&1 || (tail -20 $(REPORT_DIR)/clock_wire_rc.log; exit 1)
	grep -v '^\[' $(REPORT_DIR)/clock_wire_rc.log

# Clock network share of the workload power at sign-off's power corner, from
# the per-instance table of its power check, which runs first:
# signoff run signoff/tl_tile.toml --only power --out build/signoff/power
POWER_TABLE  ?= $(BUILD)/signoff/power/power/instances.tsv
POWER_REPORT ?= $(BUILD)/signoff/power/report.json
clock-power:
	mkdir -p $(REPORT_DIR)
	$(PNR_CMD) $(PNR_FIXED) run OPENROAD_EXE=$$(command -v openroad) \
	    RUN_SCRIPT=$(abspath scripts/clock_power.tcl) RUN_LOG_NAME_STEM=clock_power \
	    CLOCK_DEF=$(abspath $(REPORT_DEF)) POWER_TABLE=$(abspath $(POWER_TABLE)) \
	    POWER_REPORT=$(abspath $(POWER_REPORT)) \
	    CLOCK_POWER_OUT=$(abspath $(REPORT_DIR))/clock_power.tsv \
	    > $(REPORT_DIR)/clock_power.log 2>&1 || (tail -20 $(REPORT_DIR)/clock_power.log; exit 1)
	grep -v '^\[' $(REPORT_DIR)/clock_power.log

# ============================================================================
# Pictures
# ============================================================================

# Cells show only at 0.25 um a pixel, so the picture is drawn at that scale
# and halved with ImageMagick (Debian package imagemagick)
PICTURE_DEF ?= $(EXPORT_DIR)/$(STAGE).def
picture:
	mkdir -p $(EXPORT_DIR)
	QT_QPA_PLATFORM=offscreen $(PNR_CMD) $(PNR_FIXED) run OPENROAD_EXE=$$(command -v openroad) \
	    RUN_SCRIPT=$(abspath scripts/picture.tcl) \
	    PICTURE_DEF=$(abspath $(PICTURE_DEF)) \
	    PICTURE_PNG=$(abspath $(EXPORT_DIR))/$(STAGE).png \
	    PICTURE_RESOLUTION=0.25
	magick $(EXPORT_DIR)/$(STAGE).png -resize 50% -colors 32 doc/layout_$(STAGE).png

# Floorplan picture of the routed tile: macros named by input, cells coloured
# by unit, no wiring
FLOORPLAN_PNG  ?= doc/layout_floorplan.png
FLOORPLAN_LEFS  = $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(KIT_DIR)/lef/fakeram7_256x256.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef
floorplan-picture:
	python3 scripts/floorplan_picture.py $(PNR_RESULTS)/6_final.def $(FLOORPLAN_PNG) $(FLOORPLAN_LEFS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/export $(BUILD)/equiv $(BUILD)/signoff

# Hand-off views for the chip (after the other rules, for its second expansion)
include handoff.mk
