# ----------------------------------------------------------------------------
# tl_tile.toml    Sign-off configuration of tl_tile
# ----------------------------------------------------------------------------
include = ["signoff/tl_tile.limits.toml", "signoff/bumps.toml"]
design  = "design.json"

# About 235,000 instances: every tool gets three times its usual time
patience = 3

# ============================================================================
# Files from the flow
# ============================================================================

[files]
synth = "build/synth/tl_tile.v"
def   = "build/final/tl_tile.def"
gds   = "build/final/tl_tile.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The kit's model of the data macro ORs each write into the old word, and the
# register file has no model with its LEF's pins.
[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

# ============================================================================
# Ports without a budget in the limits
# ============================================================================

# Clocks, resets, tile_id and the tester pins have no functional-mode entry
# in the limits, so their driver and load are given here at the link and
# uplink values. Their paths are bounded by set_max_delay in the SDC.
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5
