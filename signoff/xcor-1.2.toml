include = ["signoff/xcor.limits.toml", "signoff/xcor.common.toml"]
name = "xcor"
design = "build/release-1.2/tree/design.json"

# Release 1.2, the EOF decode fix as a functional ECO on release 1.1's
# routed database (eco/1.2-eof-decode). The RTL and bench are the tree's
# with the release's patches, and the reference for equivalence is their
# synthesis.
[files]
synth = "build/release-1.2/synth/xcor.v"
def = "build/release-1.2/xcor.def"
gds = "build/release-1.2/xcor.gds"

# Every cell of release 1.1 keeps its place, and its clock trees, pins and
# outline stay. Fill cells are taken out where new cells go and put back
# round them, under new names.
[frozen]
start = "build/xcor/eco.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# TARGETS OF THE ECO
# Nothing of release 1.1 is removed, resized or moved. The 440 cells added
# are 8 gates of the fix and 54 spare groups of a tie and seven gates each.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 440
