include = ["signoff/xcor.limits.toml", "signoff/xcor.common.toml"]
design = "design.json"

# Release 1.1, the frozen design: this tree's RTL and the flow's eco stage,
# which takes the finished database and mends what the last sign-off run
# reported. The ECO releases have configurations of their own.
[files]
synth = "build/xcor/synth/xcor.v"
def = "build/xcor/eco.def"
gds = "build/xcor/eco/xcor.gds"
