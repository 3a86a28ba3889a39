include = ["signoff/xcor.limits.toml", "signoff/xcor.common.toml"]
design = "design.json"

# Release 1.6: this tree's RTL and the flow's eco stage, which takes the
# finished database, mends what timing still misses and places the spare
# groups.
[files]
synth = "build/xcor/synth/xcor.v"
def = "build/xcor/eco.def"
gds = "build/xcor/eco/xcor.gds"
