# ----------------------------------------------------------------------------
# handoff.mk    Hand-off views of the routed tile for the chip
# ----------------------------------------------------------------------------

# Every view is built from the routed database of PNR_RESULTS into
# $(BUILD)/handoff. HANDOFF_RUN names the layout in the documents made here.
HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_RUN    ?= run 24
HANDOFF_THREADS = 4
HANDOFF_ODB     = $(PNR_RESULTS)/6_final.odb
HANDOFF_LOGS    = $(abspath $(HANDOFF_DIR))/logs

# Sessions on the database, one corner each, at four threads
HANDOFF_SESSION = $(PNR_CMD) run ODB_FILE=$(HANDOFF_ODB)
$(HANDOFF_DIR)/%: PNR_THREADS = $(HANDOFF_THREADS)

corner_ss = WC
corner_tt = TC
corner_ff = BC

HANDOFF_VIEWS = $(HANDOFF_DIR)/gds/$(TOP).gds \
                $(HANDOFF_DIR)/lef/$(TOP).lef \
                $(HANDOFF_DIR)/lib/$(TOP)_ss.lib \
                $(HANDOFF_DIR)/lib/$(TOP)_ff.lib \
                $(HANDOFF_DIR)/netlist/$(TOP).v \
                $(HANDOFF_DIR)/netlist/$(TOP)_supply.v \
                $(HANDOFF_DIR)/spef/$(TOP)_ss.spef \
                $(HANDOFF_DIR)/spef/$(TOP)_ff.spef \
                $(HANDOFF_DIR)/sdc/$(TOP)_func.sdc \
                $(HANDOFF_DIR)/sdc/$(TOP)_shift.sdc \
                $(HANDOFF_DIR)/hold_report.rst \
                $(HANDOFF_DIR)/model_compare.rst \
                $(HANDOFF_DIR)/tables/pins.rst \
                $(HANDOFF_DIR)/tables/clocks.rst

.PHONY: handoff handoff-commit

handoff: $(HANDOFF_VIEWS)

# Copies the built LEF and Liberty views and the tables of the integration
# notes over the committed ones, which sign-off holds equal to a fresh build
handoff-commit: $(HANDOFF_VIEWS)
	mkdir -p lef lib
	cp $(HANDOFF_DIR)/lef/$(TOP).lef lef/$(TOP).lef
	cp $(HANDOFF_DIR)/lib/$(TOP)_ss.lib $(HANDOFF_DIR)/lib/$(TOP)_ff.lib lib/
	for table in pins clocks power scan; do \
	    cp $(HANDOFF_DIR)/tables/$$table.rst doc/integration_$$table.rst; \
	done

# ============================================================================
# Layout and netlists
# ============================================================================

# The flow's GDS is already merged with the cells' layouts and holds the
# fill and decap cells; the kit's flow adds no metal fill
$(HANDOFF_DIR)/gds/$(TOP).gds: $(PNR_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lef/$(TOP).lef: $(HANDOFF_ODB) flow/handoff_lef.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_SESSION) RUN_SCRIPT=$(abspath flow/handoff_lef.tcl) RUN_LOG_NAME_STEM=handoff_lef \
	    LEF_FILE=$(abspath $@) > $(HANDOFF_LOGS)/lef.log 2>&1 \
	    || (tail -20 $(HANDOFF_LOGS)/lef.log; exit 1)

$(HANDOFF_DIR)/netlist/$(TOP).v: $(PNR_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/netlist/$(TOP)_supply.v: $(HANDOFF_ODB) flow/handoff_netlist.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_SESSION) RUN_SCRIPT=$(abspath flow/handoff_netlist.tcl) RUN_LOG_NAME_STEM=handoff_netlist \
	    VERILOG_FILE=$(abspath $@) > $(HANDOFF_LOGS)/netlist.log 2>&1 \
	    || (tail -20 $(HANDOFF_LOGS)/netlist.log; exit 1)

$(HANDOFF_DIR)/spef/$(TOP)_%.spef: $(HANDOFF_ODB) flow/handoff_spef.tcl flow/layer_rc.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_SESSION) RUN_SCRIPT=$(abspath flow/handoff_spef.tcl) RUN_LOG_NAME_STEM=handoff_spef_$* \
	    HANDOFF_CORNER=$(corner_$*) SPEF_FILE=$(abspath $@) > $(HANDOFF_LOGS)/spef_$*.log 2>&1 \
	    || (tail -20 $(HANDOFF_LOGS)/spef_$*.log; exit 1)

# ============================================================================
# Constraints and timing views
# ============================================================================

$(HANDOFF_DIR)/sdc/$(TOP)_%.sdc: constraints/%.sdc scripts/handoff_sdc.py $(PNR_RESULTS)/6_final.v
	mkdir -p $(@D)
	python3 scripts/handoff_sdc.py $< $(PNR_RESULTS)/6_final.v $@

# One session for each corner and mode (ss_func, ff_shift and so on)
model_corner = $(word 1,$(subst _, ,$*))
model_mode   = $(word 2,$(subst _, ,$*))

.SECONDEXPANSION:
$(HANDOFF_DIR)/model/$(TOP)_%.lib: $(HANDOFF_ODB) flow/handoff_model.tcl \
        $(HANDOFF_DIR)/spef/$(TOP)_$$(word 1,$$(subst _, ,$$*)).spef \
        $(HANDOFF_DIR)/sdc/$(TOP)_$$(word 2,$$(subst _, ,$$*)).sdc
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_SESSION) RUN_SCRIPT=$(abspath flow/handoff_model.tcl) RUN_LOG_NAME_STEM=handoff_model_$* \
	    HANDOFF_CORNER=$(corner_$(model_corner)) \
	    SPEF_FILE=$(abspath $(HANDOFF_DIR)/spef/$(TOP)_$(model_corner).spef) \
	    MODEL_SDC=$(abspath $(HANDOFF_DIR)/sdc/$(TOP)_$(model_mode).sdc) \
	    MODEL_LIBRARY=$(TOP)_$(model_corner) MODEL_FILE=$(abspath $@) \
	    MACRO_PINS_FILE=$(abspath $@).macros PORTS_FILE=$(abspath $@).ports \
	    > $(HANDOFF_LOGS)/model_$*.log 2>&1 \
	    || (tail -20 $(HANDOFF_LOGS)/model_$*.log; exit 1)

$(HANDOFF_DIR)/lib/$(TOP)_%.lib: $(HANDOFF_DIR)/model/$(TOP)_%_func.lib $(HANDOFF_DIR)/model/$(TOP)_%_shift.lib \
        scripts/handoff_liberty.py
	mkdir -p $(@D)
	python3 scripts/handoff_liberty.py $* $(word 1,$^) $(word 2,$^) $@

# Port arcs of each view against the routed netlist with its parasitics,
# timed by OpenROAD's own timer from the netlist
ARC_PORTS_func  = up_rx_data[5] up_rx_valid up_rx_cr_class[1] link0_rx_data[0] link3_tx_ready \
                  up_tx_data[5] up_rx_ready link2_tx_data[100] link1_rx_ready
ARC_PORTS_shift = scan_in[0] scan_in[15] scan_out[0] scan_out[15]

$(HANDOFF_DIR)/compare/%.tsv: $(HANDOFF_DIR)/netlist/$(TOP).v flow/handoff_arcs.tcl \
        $(HANDOFF_DIR)/spef/$(TOP)_$$(word 1,$$(subst _, ,$$*)).spef \
        $(HANDOFF_DIR)/sdc/$(TOP)_$$(word 2,$$(subst _, ,$$*)).sdc
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(PNR_CMD) run OPENROAD_EXE=$$(command -v openroad) \
	    RUN_SCRIPT=$(abspath flow/handoff_arcs.tcl) RUN_LOG_NAME_STEM=handoff_arcs_$* \
	    HANDOFF_CORNER=$(corner_$(model_corner)) NETLIST_FILE=$(abspath $<) \
	    SPEF_FILE=$(abspath $(HANDOFF_DIR)/spef/$(TOP)_$(model_corner).spef) \
	    ARC_SDC=$(abspath $(HANDOFF_DIR)/sdc/$(TOP)_$(model_mode).sdc) \
	    ARC_PORTS='$(ARC_PORTS_$(model_mode))' ARC_OUT=$(abspath $@) \
	    > $(HANDOFF_LOGS)/arcs_$*.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/arcs_$*.log; exit 1)

HANDOFF_COMPARE = $(foreach corner,ss ff,$(foreach mode,func shift,$(HANDOFF_DIR)/compare/$(corner)_$(mode).tsv))
HANDOFF_MODELS  = $(foreach corner,ss ff,$(foreach mode,func shift,$(HANDOFF_DIR)/model/$(TOP)_$(corner)_$(mode).lib))
.SECONDARY: $(HANDOFF_MODELS) $(HANDOFF_COMPARE)

$(HANDOFF_DIR)/model_compare.rst: $(HANDOFF_COMPARE) $(HANDOFF_MODELS) $(HANDOFF_DIR)/lib/$(TOP)_ss.lib \
        $(HANDOFF_DIR)/lib/$(TOP)_ff.lib $(HANDOFF_DIR)/hold/func_ss.tsv $(HANDOFF_DIR)/hold/func_ff.tsv \
        scripts/handoff_arcs.py scripts/handoff_liberty.py
	python3 scripts/handoff_arcs.py "$(HANDOFF_RUN)" $(HANDOFF_DIR) > $@

# ============================================================================
# Hold report
# ============================================================================

# One session for each mode and corner on the flow's own parasitics
HOLD_SESSIONS = $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner)))

$(HANDOFF_DIR)/hold/%.tsv: $(HANDOFF_ODB) $(PNR_RESULTS)/6_final.spef flow/hold_report.tcl \
        constraints/$$(word 1,$$(subst _, ,$$*)).sdc
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_SESSION) RUN_SCRIPT=$(abspath flow/hold_report.tcl) RUN_LOG_NAME_STEM=handoff_hold_$* \
	    HOLD_CORNER=$(corner_$(word 2,$(subst _, ,$*))) SPEF_FILE=$(PNR_RESULTS)/6_final.spef \
	    HOLD_SDC=$(abspath constraints/$(word 1,$(subst _, ,$*)).sdc) HOLD_OUT=$(abspath $@) \
	    > $(HANDOFF_LOGS)/hold_$*.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/hold_$*.log; exit 1)

$(HANDOFF_DIR)/hold_report.rst: $(foreach session,$(HOLD_SESSIONS),$(HANDOFF_DIR)/hold/$(session).tsv) \
        scripts/hold_report.py
	python3 scripts/hold_report.py "$(HANDOFF_RUN)" $(HANDOFF_DIR)/hold > $@

# ============================================================================
# Integration tables
# ============================================================================

$(HANDOFF_DIR)/tables/pins.rst: $(HANDOFF_DIR)/lef/$(TOP).lef scripts/handoff_pins.py
	mkdir -p $(@D)
	python3 scripts/handoff_pins.py "$(HANDOFF_RUN)" $< $@ $(HANDOFF_DIR)/tables/pins.csv

# Clock arrival, power and scan chains; the chain order is the layout
# flow's own report beside its results
HANDOFF_CHAINS = $(subst /results/,/reports/,$(PNR_RESULTS))/scan_chains.txt

$(HANDOFF_DIR)/tables/clocks.rst: $(foreach session,$(HOLD_SESSIONS),$(HANDOFF_DIR)/hold/$(session).tsv) \
        $(HANDOFF_CHAINS) scripts/handoff_tables.py
	python3 scripts/handoff_tables.py "$(HANDOFF_RUN)" $(HANDOFF_DIR)/hold $(HANDOFF_CHAINS) $(@D)
