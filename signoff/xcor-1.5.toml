include = ["signoff/xcor.limits.toml", "signoff/xcor.common.toml"]
name = "xcor"
design = "build/release-1.5/tree/design.json"

# Release 1.5 changes the bench alone (eco/1.5-bench-checks). The RTL and
# layout are release 1.4's: the tree takes the patches of releases 1.2 to
# 1.5, its synthesis is the reference for equivalence, and the layout is a
# copy of release 1.4's.
# There is no [frozen] table. The sign-off command refuses a start layout
# equal to the final one ("frozen.start is the final layout itself"), and
# release 1.5's DEF has release 1.4's bytes, which make check-layouts
# holds against the recorded hash.
[files]
synth = "build/release-1.5/synth/xcor.v"
def = "build/release-1.5/xcor.def"
gds = "build/release-1.5/xcor.gds"
