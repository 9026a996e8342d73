# ------------------------------------------------------------------------------
# sandbar_fe-eco.common.toml  Sign-off settings shared by both ECO layouts
# ------------------------------------------------------------------------------

# The ECO layouts of release 1.3 are judged against the patched copy of the
# sources that make writes (scripts/eco_src.py): RTL, bench and model with
# the patches of eco/ applied. Below this line the file equals
# sandbar_fe.common.toml, which make eco-config compares.
design = "build/eco/src/design.json"

# axi_clk is divided from the source of clk outside the block, in fixed phase
related_clocks = [["clk", "axi_clk"]]

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sandbar_fe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sandbar_fe_shift.sdc"]

# ==============================================================================
# SRAM macros
# ==============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

# ==============================================================================
# Scan
# ==============================================================================

# The clock gates of the RTL and those that synthesis adds take test_mode as
# their test enable. With it high a gated register loads where the RTL holds,
# so both are held at 0; the scan shift runs cover test_mode high.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_en", "scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched into 16 chains after placement; clock gates load with test_mode high, which the scan shift runs cover"

# ==============================================================================
# Structure
# ==============================================================================

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so the low response bit is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "accesses are 32-bit words, so the two low address bits are ignored, as the interface states"
