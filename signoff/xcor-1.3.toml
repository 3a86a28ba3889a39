include = ["signoff/xcor.limits.toml", "signoff/xcor.common.toml"]
name = "xcor"
design = "build/release-1.3/tree/design.json"

# Release 1.3, the cut record's time, as a metal-only ECO on release 1.2's
# routed database (eco/1.3-cut-time). The RTL and bench are the tree's with
# the patches of releases 1.2 and 1.3, and the reference for equivalence is
# their synthesis.
[files]
synth = "build/release-1.3/synth/xcor.v"
def = "build/release-1.3/xcor.def"
gds = "build/release-1.3/xcor.gds"

# Every cell of release 1.2, fill and taps included, keeps its master and
# place, and so do the clock trees, pins and outline. The layers listed are
# compared too: via4 and met5 carry only the power grid and must not change.
# The ECO's wires lie on met1 to met4, and each new pin access adds an mcon
# with its li1 pad on a cell pin, so li1 to met4 and their vias are left out.
[frozen]
start = "build/release-1.2/xcor.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]

# TARGETS OF THE ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
