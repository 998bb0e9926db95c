# ----------------------------------------------------------------------------
# config.mk    Flow settings of tl_tile, by stage
# ----------------------------------------------------------------------------

TL_FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TL_PROJECT_DIR := $(patsubst %/,%,$(dir $(TL_FLOW_DIR)))

export PLATFORM               = asap7
export DESIGN_NAME            = tl_tile
export DESIGN_NICKNAME        = tl_tile

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

# The place-and-route program (OPENROAD_EXE) and the synthesized netlist
# (SYNTH_NETLIST_FILES) are given on make's command line by tools/.
export VERILOG_FILES          = $(sort $(wildcard $(TL_PROJECT_DIR)/rtl/*.v))
export SDC_FILE               = $(TL_PROJECT_DIR)/constraints/func.sdc

# DONT_USE_CELLS goes on make's command line, because the platform's config.mk
# sets it after this file. It bars the weak xp cells, the scan flops with an
# inverted clock, the clock gates (only instantiated ones stay) and DFFHQx4,
# which has no scan twin. The HB delay cells, which pad hold in a quarter of
# the area of buffers, are freed for the hold repair in post_cts.tcl alone.
# SDFH stays usable so that scan flops can be sized.

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The first Vt gives the flops, taps, ties and hold buffers
export ASAP7_USE_VT           = RVT LVT SLVT

export CORNER                 = WC
export CORNERS                = WC BC

TL_MACRO_LIBS                 = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export WC_LIB_FILES           = $(WC_NLDM_LIB_FILES) $(TL_MACRO_LIBS)
export BC_LIB_FILES           = $(BC_NLDM_LIB_FILES) $(TL_MACRO_LIBS)

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                                $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS        = $(TL_MACRO_LIBS)

# The register files have no layout
export GDS_ALLOW_EMPTY        = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is frozen with the RTL: the figures that floorplan.tcl computed
# from the netlist for 52% utilization at 1.4:1 (51.8% at the floorplan).
# Without DIE_AREA and CORE_AREA it computes them again.
export DIE_AREA               = 0 0 304.560 425.520
export CORE_AREA              = 2.160 2.160 302.400 423.360
export TL_TARGET_UTILIZATION  = 52
export TL_ASPECT_RATIO        = 1.4
export TL_MACRO_HALO          = 5
export TL_SOUTH_BAND          = 120

export PRE_FLOORPLAN_TCL      = $(TL_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(TL_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS         = $(TL_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL    = $(TL_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO       = $(TL_MACRO_HALO) $(TL_MACRO_HALO)
export MACRO_ROWS_HALO_X      = $(TL_MACRO_HALO)
export MACRO_ROWS_HALO_Y      = $(TL_MACRO_HALO)
export PDN_TCL                = $(TL_FLOW_DIR)/pdn.tcl

# Link pins on M5 and M7 at the south edge, uplink pins at the north edge,
# test and static pins on M4 and M6 at the west edge
export IO_PLACER_H            = M4 M6
export IO_PLACER_V            = M5 M7
export PLACE_PINS_ARGS        = -min_distance 2 -min_distance_in_tracks -corner_avoidance 10

# M1 holds the cells' pins and rails, so signals start on M2; M8 and M9 carry
# only the power mesh.
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The south band holds the link FIFOs at about 60%
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(TL_FLOW_DIR)/scan_stitch.tcl
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The macro clock pins are sinks of the register tree, balanced with the
# registers. Port budgets count from the built tree, so timing is repaired
# in POST_CTS_TCL after the constraints are read again; SDC_FILE is unset by
# then. The repair reads flow.sdc, which leaves scan_en free so that scan
# paths get hold repair.
export TL_SDC_FILE            = $(TL_PROJECT_DIR)/constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TL_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TL_FLOW_DIR)/post_cts.tcl

# Skew is held to 30 ps, under the 80 ps target with room for routing. The
# tree is built of SLVT buffers alone, which took the insertion delay from
# about 450 to 370 ps at placement against LVT ones. The clock slew limit of
# 60 ps applies at TT, where cells are about a quarter faster than at SS, so
# the tree aims at 70 ps at SS; at 55 ps it took more levels. BUFx4f is left
# out: as the tree's root and below the clock gates it gave 50 to 90 ps
# edges, and without it the latest core_clk sink came 52 ps earlier in trial
# R5. BUFx24 serves the trunk.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -max_skew 30 -max_slew 70 -no_inverters \
                                -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                                           BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Clock gates of more than TL_GATE_FANOUT registers are copied near them,
# and every gate takes TL_GATE_CELL (pre_cts.tcl). ICGx5 loads the tree as
# ICGx3 does (2.2 fF at CLK) and drives 23 fF with a 53 ps edge at SS,
# against 81 ps for ICGx3, so most copies clock their registers without a
# buffer level below the gate. Copies of 32 registers left groups up to 51
# um wide, which still took two buffer levels below the gate and made the
# latest sinks; copies of 24 took the tree step's latest sink from 380.8 to
# 352.7 ps on the same placement, and copies of 16 put the macro-pin hold
# buffers over their budget.
export TL_GATE_FANOUT         = 24
export TL_GATE_CELL           = ICGx5_ASAP7_75t_SL

# Margins in ps. The setup margin of 12 ps covers the 3 ps by which
# sign-off's timing read below the flow's extraction in run 17, and keeps the
# 9.1 ps that sign-off gave there. The hold margin covers the difference
# between the flow's estimates and sign-off's extraction at the fast corner.
# The routed ECO repairs setup below 3 ps, the same difference.
export SETUP_SLACK_MARGIN     = 12
export HOLD_SLACK_MARGIN      = 10
export ECO_SETUP_MARGIN       = 3

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(TL_FLOW_DIR)/layer_rc.tcl
