# ------------------------------------------------------------------------------
# sandbar_fe-reduced-eco-logic.toml  Reduced ECO layout against the base one
# ------------------------------------------------------------------------------

# Run with --only frozen (make eco-logic). The reduced ECO layout must keep
# the logic of the base ECO layout, as the reduced outline of release 1.2
# keeps that of the base outline: the same patch on the same spare cells.
include = ["signoff/sandbar_fe.limits.toml", "signoff/sandbar_fe-eco.common.toml", "signoff/sandbar_fe.retimed.toml"]

[files]
synth = "build/eco/reduced/1_synth.v"
def   = "build/eco/reduced/7_final.def"
gds   = "build/eco/reduced/7_final.gds"

[frozen]
start  = "build/eco/base/7_final.def"
keep   = ["logic", "pin_order"]
reason = "the reduced ECO layout takes the named patch of the base ECO layout: its logic is frozen at the base ECO layout, pins in the same order on every edge"
