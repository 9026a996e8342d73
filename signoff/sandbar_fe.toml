# ------------------------------------------------------------------------------
# sandbar_fe.toml  Sign-off configuration of the base outline
# ------------------------------------------------------------------------------

include = ["signoff/sandbar_fe.limits.toml", "signoff/sandbar_fe.common.toml", "signoff/sandbar_fe.retimed.toml"]

[files]
synth = "build/base/1_synth.v"
def   = "build/base/7_final.def"
gds   = "build/base/7_final.gds"
