# ----------------------------------------------------------------------------
# tl_tile.toml    Sign-off configuration of tl_tile
# ----------------------------------------------------------------------------
include = ["signoff/tl_tile.limits.toml", "signoff/bumps.toml"]
design  = "design.json"

# About 235,000 instances and 71,000 clock sinks: the port audit times each
# of about 1,040 inputs twice a mode at about 2 s a search, so each audit
# takes two to three and a half hours, and every tool gets five times its
# usual time
patience = 5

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

# Each crossing of a chain between the core and link trees has a lockup
# latch, open while the launching tree's clock is low
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the scan chain crossings between the two clock trees"

# ============================================================================
# Crossings between core_clk and link_clk
# ============================================================================

# Request, acknowledge and state levels of each link's handshakes, and the
# Gray pointers of the link FIFOs, each bit into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["g_link[*].u_link_rx.fc_ack", "g_link[*].u_link_rx.fc_req", "g_link[*].u_link_rx.rd_state",
          "g_link[*].u_link_rx.wr_ack", "g_link[*].u_link_rx.wr_need", "g_link[*].u_link_tx.adv_ack",
          "g_link[*].u_link_tx.adv_req", "g_link[*].u_link_tx.rd_ack", "g_link[*].u_link_tx.rd_need",
          "g_link[*].u_link_tx.wr_state", "g_link[*].u_link_tx.wr_gray", "g_link[*].u_link_tx.rd_gray",
          "g_link[*].u_link_rx.wr_gray"]
gated_by = ["g_link[*].u_link_rx.rd_state", "g_link[*].u_link_tx.rd_state", "g_link[*].u_link_tx.wr_state"]
reason = "handshake levels and Gray pointers, each bit into its own synchronizer; the reading side's stop state clears its pointer synchronizers while the FIFO is held in reset"

[[crossing]]
scheme = "reset"
from   = ["link_rst_n"]
to     = ["u_clk_rst.u_link_rst_sync.meta", "u_clk_rst.u_link_rst_sync.sync"]
reason = "link reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clk_rst.u_core_rst_sync.meta", "u_clk_rst.u_core_rst_sync.sync"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_clk_rst.u_core_rst_sync.sync", "u_clk_rst.u_link_rst_sync.sync"]
reason = "each domain's synchronized reset reaches the other's handshake synchronizers"

# FIFO words and held values, read only while a synchronized pointer or
# handshake says they are stable
[[crossing]]
scheme = "qualified"
from   = ["g_link[*].u_link_tx.g_store[*].hi", "g_link[*].u_link_tx.g_store[*].lo",
          "g_link[*].u_link_tx.g_store[*].flag", "g_link[*].u_link_tx.snap_init",
          "g_link[*].u_link_tx.snap_hdr", "g_link[*].u_link_tx.snap_data",
          "g_link[*].u_link_tx.snap_armed", "g_link[*].u_link_rx.g_store[*].flag",
          "g_link[*].u_link_rx.g_store[*].hi", "g_link[*].u_link_rx.g_store[*].lo",
          "g_link[*].u_link_rx.held_hdr", "g_link[*].u_link_rx.held_data"]
reason = "link FIFO words and credit snapshots, read after the pointer or acknowledge that guards them is synchronized"

[[crossing]]
scheme = "static"
from   = ["tile_id"]
reason = "tile_id is strapped, and stable while core_rst_n is low and after"

# ============================================================================
# Ports without a budget in the limits
# ============================================================================

# The chip's clock tree hands over at each functional clock pin through a
# buffer of the largest mid-size drive
[[timing.port]]
name    = "core_clk"
modes   = ["func"]
driver  = "BUFx8_ASAP7_75t_SL"
load_ff = 5

[[timing.port]]
name    = "link_clk"
modes   = ["func"]
driver  = "BUFx8_ASAP7_75t_SL"
load_ff = 5

# Resets, tile_id and the tester pins have no functional-mode entry in the
# limits, so their driver and load are given here at the link and uplink
# values. Their paths are bounded by set_max_delay in the SDC.
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ============================================================================
# Hand-off views
# ============================================================================

# make handoff builds them from the routed tile; the committed ones must equal
# a fresh build
[[rebuilt]]
committed = "lef/tl_tile.lef"
built     = "build/handoff/lef/tl_tile.lef"

[[rebuilt]]
committed = "lib/tl_tile_*.lib"
built     = "build/handoff/lib/tl_tile_*.lib"
