include = ["signoff/xcor.limits.toml", "signoff/xcor.common.toml"]
name = "xcor"
design = "build/release-1.4/tree/design.json"

# Release 1.4, the reload hold after a pclk reset, as a functional ECO on
# release 1.3's routed database (eco/1.4-reload-hold). The RTL and bench are
# the tree's with the patches of releases 1.2 to 1.4, and the reference for
# equivalence is their synthesis.
[files]
synth = "build/release-1.4/synth/xcor.v"
def = "build/release-1.4/xcor.def"
gds = "build/release-1.4/xcor.gds"

# Every cell of release 1.3 keeps its master and place, and so do the pins
# and outline. The clock tree is not kept: the new flop is a sink of a
# core_clk leaf, so that leaf's sinks and route change, while every clock
# cell keeps its master and place under the placement rule. The layers
# listed carry only the power grid and must not change.
[frozen]
start = "build/release-1.3/xcor.def"
keep = ["placement", "ports", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]

# TARGETS OF THE ECO
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
