# ------------------------------------------------------------------------------
# sandbar_fe-reduced.toml  Sign-off configuration of the reduced outline
# ------------------------------------------------------------------------------

include = ["signoff/sandbar_fe.limits.toml", "signoff/sandbar_fe.common.toml", "signoff/sandbar_fe.retimed.toml"]

[files]
synth = "build/reduced/1_synth.v"
def   = "build/reduced/7_final.def"
gds   = "build/reduced/7_final.gds"

# ==============================================================================
# Late change
# ==============================================================================

# The reduced outline is a late change of the signed-off base outline. Only
# buffering and sizing may differ from the base layout, and the scan chains
# keep their order. The north edge moves with the outline, so pin shapes and
# the outline itself change, while every edge keeps its pin order.
[frozen]
start  = "build/base/7_final.def"
keep   = ["logic", "pin_order"]
reason = "late change of the outline: logic frozen at the base layout, pins in the same order on every edge"

# Base outline less a 5% strip of its height
[[goal]]
figure = "die_area_um2"
max    = 52289
