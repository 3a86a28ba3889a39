# RELEASE
# Release 1.6 is the design that this tree's RTL and flow build, up to the
# eco stage. The ECO folders of releases 1.2 to 1.5 in eco/ run on the tree
# of commit 10e71a2, which built them; this tree does not use them.
# Included after flow/flow.mk and before flow/backend.mk, whose views and
# checks take the layout named here.
RELEASE = 1.6
RELEASE_BUILD = $(FLOW_BUILD)
RELEASE_TREE = .
RELEASE_DESIGN = design.json
LAYOUT_ODB = $(FLOW_BUILD)/eco.odb
LAYOUT_DEF = $(FLOW_BUILD)/eco.def
LAYOUT_GDS = $(FLOW_BUILD)/eco/$(DESIGN_NAME).gds
SYNTH_NETLIST = $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml
export LAYOUT_ODB LAYOUT_DEF LAYOUT_GDS

# Spare groups of the eco stage: a tie cell and one each of these gates,
# about one group for every 320 registers of a unit and at least two a unit
# (doc/floorplan.rst, Spare cells).
export SPARE_GROUPS = 48
export SPARE_CELLS = inv_2 nand2_2 nor2_2 a21oi_2 o21ai_2 mux2_2 buf_4
