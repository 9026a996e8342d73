# ------------------------------------------------------------------------------
# sandbar_fe-reduced-eco.toml  Sign-off configuration of the reduced outline's ECO layout
# ------------------------------------------------------------------------------

# Release 1.3: LINK_OFF added to the release 1.2 reduced layout in metal and via
# layers only, from its spare cells. files.synth is the patched RTL's
# synthesized netlist, which is not laid out.
include = ["signoff/sandbar_fe.limits.toml", "signoff/sandbar_fe-eco.common.toml", "signoff/sandbar_fe.retimed.toml"]

[files]
synth = "build/eco/reduced/1_synth.v"
def   = "build/eco/reduced/7_final.def"
gds   = "build/eco/reduced/7_final.gds"

# ==============================================================================
# Metal-only change
# ==============================================================================

# The start is the release 1.2 reduced layout as make rebuilds it from the
# frozen sources; the ECO stage stops unless its final DEF has the digest of
# run 14. Every cell, fill and tap keeps its master and place, the clock tree
# keeps its cells, places and sinks, and ports, pin shapes and the outline stay.
[frozen]
start  = "build/reduced/7_final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "outline"]
reason = "metal-only ECO of release 1.2: the patch is built from the spare cells that release 1.2 placed, so only metal and via layers may change and the re-spin keeps the base masks"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Base outline less a 5% strip of its height, as in release 1.2
[[goal]]
figure = "die_area_um2"
max    = 52289
