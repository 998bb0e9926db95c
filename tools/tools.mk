# ----------------------------------------------------------------------------
# tools.mk    Tool commands for synthesis, layout, simulation, equivalence
# ----------------------------------------------------------------------------

# ============================================================================
# Tools and common settings
# ============================================================================

GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
POPPY     ?= poppy
EQCHECK   ?= eqcheck
THREADS   ?= 4
# Layout results repeat exactly only at one thread count
PNR_THREADS ?= 8
BUILD     ?= build

TOP        = tl_tile
RTL_FILES  = $(sort $(wildcard rtl/*.v))
KIT_DIR    = $(FLOW_HOME)/platforms/asap7

export GATESYN EQCHECK

# Every program the flow needs, with its version in the log
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	    command -v $$tool >/dev/null 2>&1 || { echo "missing: $$tool"; exit 1; }; \
	    echo "$$tool: $$($$tool --version 2>&1 | head -1)"; \
	done

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_DIR     = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC    ?= constraints/func.sdc
SYNTH_CMD     = $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
                $(SYNTH_DIR) $(THREADS) $(SYNTH_SDC)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/liberty.tcl
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	cat $(SYNTH_DIR)/summary.txt

synth: $(SYNTH_NETLIST)

# ============================================================================
# Place and route
# ============================================================================

# The stock flow runs on laypnr from the synthesized netlist, which its
# synth step only copies. Later calls name the copy and its constraints as
# old files, or every stage would run again. The barred cells go on the
# command line, since the platform sets its own list after the design's
# configuration. The HB delay cells are barred too; the hold repair after
# the tree frees them for itself. SDFH stays free so that scan flops can be
# sized.
PNR_DONT_USE  = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* \
                *xp75_ASAP7* AOI*xp67_ASAP7* OAI*xp67_ASAP7* INVxp67_ASAP7* \
                NAND2xp67_ASAP7* NOR2xp67_ASAP7* HB*_ASAP7* SDFL* ICG* DFFHQx4*
FLOW_CONFIG  ?= flow/config.mk
PNR_DIR       = $(BUILD)/pnr
PNR_RESULTS   = $(abspath $(PNR_DIR))/results/asap7/$(TOP)/base
PNR_TARGET   ?= finish
PNR_CMD       = $(MAKE) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
                WORK_HOME=$(abspath $(PNR_DIR)) \
                OPENROAD_EXE=$(LAYPNR) \
                SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
                NUM_CORES=$(PNR_THREADS) \
                DONT_USE_CELLS='$(PNR_DONT_USE)'

PNR_NETLIST   = $(PNR_RESULTS)/1_2_yosys.v

$(PNR_NETLIST): $(SYNTH_NETLIST)
	mkdir -p $(PNR_DIR)
	$(PNR_CMD) synth

pnr: $(PNR_NETLIST)
	$(PNR_CMD) -o $(PNR_NETLIST) -o $(PNR_RESULTS)/1_2_yosys.sdc $(PNR_TARGET)

# Netlist of a layout stage, such as 3_place.odb.v
$(PNR_RESULTS)/%.odb.v: $(PNR_RESULTS)/%.odb
	$(PNR_CMD) -o $(PNR_NETLIST) -o $(PNR_RESULTS)/1_2_yosys.sdc $(notdir $@)

# ============================================================================
# Simulation
# ============================================================================

# RTL runs with the kit's cell models. A netlist runs with models written
# from the slow Liberty, which lack the clock gates that the kit's file gives.
SIM_TOP    ?= $(TOP)_tb
SIM_BENCH  ?= $(sort $(wildcard tb/*.sv tb/*.v))
SIM_SEED   ?= 1
SIM_ARGS   ?=
SIM_DIR     = $(BUILD)/sim
SIM_MODELS  = $(sort $(wildcard sim/*.v))
KIT_CELLS   = $(foreach file,$(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)),-v $(file))
GATE_CELLS  = $(SIM_DIR)/cells.v
SIM_FLAGS   = --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(THREADS) $(SIM_ARGS)

SIM_CMD      = $(POPPY) sim $(SIM_FLAGS) $(KIT_CELLS) $(SIM_BENCH) $(SIM_MODELS) $(RTL_FILES)
SIM_GATE_CMD = $(POPPY) sim $(SIM_FLAGS) $(GATE_CELLS) $(KIT_CELLS) $(SIM_BENCH) $(SIM_MODELS)

# Layout repair may give flops the other flavours, so their models join
GATE_SEQ    = $(foreach vt,LVT SLVT,--lib $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(GATE_CELLS): tools/liberty.tcl tools/tools.mk
	mkdir -p $(SIM_DIR)
	$(GATESYN) models $(shell tclsh tools/liberty.tcl) $(GATE_SEQ) -o $@ 2> $(SIM_DIR)/models.log

sim:
	$(SIM_CMD)

# Runs of the testbench beyond the sign-off bench list's time budget; each
# passes only on its BENCH PASS line
EXTRA_TESTS ?= busy_input uplink_share
bench-extra:
	mkdir -p $(SIM_DIR)
	status=0; \
	for test in $(EXTRA_TESTS); do \
	    $(POPPY) sim --top $(SIM_TOP) --seed $(SIM_SEED) --threads 1 $(KIT_CELLS) $(SIM_BENCH) \
	        $(SIM_MODELS) $(RTL_FILES) +test=$$test +seed=$(SIM_SEED) > $(SIM_DIR)/extra_$$test.log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/extra_$$test.log | tail -1); \
	    echo "$$test: $${verdict:-no verdict line}"; \
	    case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# Four-state check that no control output is unknown during and after reset
RESET_CHECK_TB = tests/reset/reset_check_tb.sv
reset-check:
	$(POPPY) sim --top reset_check_tb $(KIT_CELLS) tests/unit/icg_cell.v $(SIM_MODELS) $(RTL_FILES) $(RESET_CHECK_TB)

sim-synth: $(GATE_CELLS) $(SYNTH_NETLIST)
	$(SIM_GATE_CMD) $(SYNTH_NETLIST)

# Shift through every scan chain of a netlist, against the chain order that
# the layout flow recorded
SCAN_NETLIST ?= $(PNR_RESULTS)/6_final.v
SCAN_CHAINS  ?= $(abspath $(PNR_DIR))/reports/asap7/$(TOP)/base/scan_chains.txt
SCAN_DIR      = $(BUILD)/scan
scan-shift: $(GATE_CELLS)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains_svh.py $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.svh
	$(POPPY) sim --top scan_shift_tb --seed 1 --threads $(THREADS) -I $(SCAN_DIR) -nospecify \
	    $(GATE_CELLS) $(KIT_CELLS) $(SIM_MODELS) tests/scan/clock_gate_cells.v $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv \
	    > $(SCAN_DIR)/scan_shift.log 2>&1 || (tail -30 $(SCAN_DIR)/scan_shift.log; exit 1)
	grep "scan shift:" $(SCAN_DIR)/scan_shift.log

# ============================================================================
# Equivalence
# ============================================================================

# Both netlists are proved against the RTL, with the synthesis stages as
# hints. PLACED_NETLIST is the last netlist of the layout, by default the
# one of global and detailed placement.
EQUIV_DIR       = $(BUILD)/equiv
PLACED_NETLIST ?= $(PNR_RESULTS)/3_place.odb.v
EQUIV_CMD       = tclsh tools/equiv.tcl

equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV_CMD) $(EQUIV_DIR)/synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(THREADS)

equiv-place: $(SYNTH_NETLIST) $(PLACED_NETLIST)
	$(EQUIV_CMD) $(EQUIV_DIR)/place $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(THREADS)

.PHONY: tools-check reset-check synth pnr sim bench-extra sim-synth equiv-synth equiv-place
