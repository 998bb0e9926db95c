# ----------------------------------------------------------------------------
# Makefile    Build, check and hand-off targets of tl_tile
# ----------------------------------------------------------------------------

BUILD ?= build

include tools/tools.mk

SIGNOFF        = signoff
SIGNOFF_CONFIG = signoff/tl_tile.toml

.PHONY: all model bench floorplan place ci ci-bench ci-place ci-equiv ci-early \
        ci-floorplan export-stage picture clean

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

# The bench passes in full, so the mutants run in CI too
ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out $(BUILD)/signoff/ci_bench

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
	    CHECK_DEF=$(abspath $(EXPORT_DIR))/3_place.def

# ============================================================================
# Pictures
# ============================================================================

# Cells show only at 0.25 um a pixel, so the picture is drawn at that scale
# and halved with ImageMagick (Debian package imagemagick)
picture:
	$(PNR_CMD) $(PNR_FIXED) run OPENROAD_EXE=$$(command -v openroad) \
	    RUN_SCRIPT=$(abspath scripts/picture.tcl) \
	    PICTURE_DEF=$(abspath $(EXPORT_DIR))/$(STAGE).def \
	    PICTURE_PNG=$(abspath $(EXPORT_DIR))/$(STAGE).png \
	    PICTURE_RESOLUTION=0.25
	magick $(EXPORT_DIR)/$(STAGE).png -resize 50% -colors 32 doc/layout_$(STAGE).png

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/export $(BUILD)/equiv $(BUILD)/signoff
