# RELEASES
# Release 1.1 is the design that this tree's RTL and flow build, up to the
# eco stage. Each later release is an ECO on the database of the one before
# it. Its folder in eco/ holds its RTL and bench changes as patches, which
# are applied in release order to a copy of rtl/ and tb/ in its build
# folder, and its script on the previous release's database. A release
# without a script changes only the bench and keeps the previous layout.
# Included after flow/flow.mk and before flow/backend.mk, whose views and
# checks take the layout that RELEASE names.
RELEASE ?= 1.5
ECO_RELEASES = 1.2 1.3 1.4 1.5
ECO_FOLDER.1.2 = eco/1.2-eof-decode
ECO_FOLDER.1.3 = eco/1.3-cut-time
ECO_FOLDER.1.4 = eco/1.4-reload-hold
ECO_FOLDER.1.5 = eco/1.5-bench-checks
PREVIOUS.1.2 = 1.1
PREVIOUS.1.3 = 1.2
PREVIOUS.1.4 = 1.3
PREVIOUS.1.5 = 1.4

# Release 1.4's ECO route takes its options from the layout tool's settings.
ECO_INPUTS.1.4 = $(LAYOUT_SETTINGS)

# Release 1.1 is the flow's own eco stage.
RELEASE_BUILD.1.1 = $(FLOW_BUILD)
RELEASE_TREE.1.1 = .
LAYOUT_ODB.1.1 = $(FLOW_BUILD)/eco.odb
LAYOUT_DEF.1.1 = $(FLOW_BUILD)/eco.def
LAYOUT_GDS.1.1 = $(FLOW_BUILD)/eco/$(DESIGN_NAME).gds
SYNTH_NETLIST.1.1 = $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
SIGNOFF_CONFIG.1.1 = signoff/$(DESIGN_NAME).toml

# Spare groups of release 1.2: a tie cell and one each of these gates, about
# one group for every 320 registers of a unit and at least two a unit
# (doc/floorplan.rst, Spare cells).
export SPARE_GROUPS = 48
export SPARE_CELLS = inv_2 nand2_2 nor2_2 a21oi_2 o21ai_2 mux2_2 buf_4

# Every ECO is streamed with the merge script of release 1.1's finish stage.
export MERGE_SCRIPT = $(FLOW_BUILD)/final/merge_gds.py

# ECO RELEASE
# $(1) is the release, $(2) its folder in eco/, $(3) the previous release.
# The tree's stamp holds the hashes of the sources and of every patch up to
# this release, so the copy is made again only when one of them changes.
define eco_release
RELEASE_BUILD.$(1) = $(BUILD)/release-$(1)
RELEASE_TREE.$(1) = $(BUILD)/release-$(1)/tree
LAYOUT_ODB.$(1) = $(BUILD)/release-$(1)/$(DESIGN_NAME).odb
LAYOUT_DEF.$(1) = $(BUILD)/release-$(1)/$(DESIGN_NAME).def
LAYOUT_GDS.$(1) = $(BUILD)/release-$(1)/$(DESIGN_NAME).gds
SYNTH_NETLIST.$(1) = $(BUILD)/release-$(1)/synth/$(DESIGN_NAME).v
SIGNOFF_CONFIG.$(1) = signoff/$(DESIGN_NAME)-$(1).toml
PATCHES.$(1) = $$(PATCHES.$(3)) $$(wildcard $(2)/*.patch)

$(BUILD)/release-$(1)/tree.inputs: FORCE
	@mkdir -p $(BUILD)/release-$(1)
	@sha256sum design.json $$$$(find rtl tb -type f | LC_ALL=C sort) $$(PATCHES.$(1)) >$$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(BUILD)/release-$(1)/tree/design.json: $(BUILD)/release-$(1)/tree.inputs
	rm -rf $(BUILD)/release-$(1)/tree
	mkdir -p $(BUILD)/release-$(1)/tree
	cp -r rtl tb $(BUILD)/release-$(1)/tree/
	for file in $$(PATCHES.$(1)); do \
	  patch -p1 -s -d $(BUILD)/release-$(1)/tree <$$$$file || exit 1; \
	done
	jq --arg tree $(BUILD)/release-$(1)/tree/ \
	  '.files |= map($$$$tree + .) | .bench.files |= map($$$$tree + .) | .model = $$$$tree + .model' \
	  design.json >$$@.tmp
	mv $$@.tmp $$@

# Synthesis of the release's RTL, by the same script as release 1.1's, in
# a make of its own whose synthesis rules take the release's folder
ifneq ($$(SYNTH_DIR),$(BUILD)/release-$(1)/synth)
$(BUILD)/release-$(1)/synth/$(DESIGN_NAME).v: $(BUILD)/release-$(1)/tree/design.json FORCE
	$(MAKE) synth SYNTH_DIR=$(BUILD)/release-$(1)/synth \
	  SYNTH_RTL="$$$$(jq -r '.files | join(" ")' $(BUILD)/release-$(1)/tree/design.json)"
endif

# The ECO script on the previous release's database, or a copy of that
# release's layout where the folder has no script
ifneq ($(wildcard $(2)/patch.tcl),)
release-$(1)_INPUTS = $(BACKEND_SCRIPTS) $(2)/patch.tcl flow/edit.tcl flow/extract.tcl \
  $$(LAYOUT_ODB.$(3)) $(SDC_FILE) $$(ECO_INPUTS.$(1))
else
release-$(1)_INPUTS = $$(LAYOUT_ODB.$(3)) $$(LAYOUT_DEF.$(3)) $$(LAYOUT_GDS.$(3))
endif

$(BUILD)/release-$(1)/layout.inputs: $$(LAYOUT_ODB.$(3)) FORCE
	@mkdir -p $(BUILD)/release-$(1)
	@sha256sum $$(release-$(1)_INPUTS) >$$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

ifneq ($(wildcard $(2)/patch.tcl),)
$(BUILD)/release-$(1)/$(DESIGN_NAME).odb: $(BUILD)/release-$(1)/layout.inputs
	START_DB=$$(LAYOUT_ODB.$(3)) ECO_OUT=$(BUILD)/release-$(1) \
	  $(LAYOUT) -log $(BUILD)/release-$(1)/layout.log $(2)/patch.tcl >/dev/null || { rm -f $$@; exit 1; }
else
$(BUILD)/release-$(1)/$(DESIGN_NAME).odb: $(BUILD)/release-$(1)/layout.inputs
	cp $$(LAYOUT_DEF.$(3)) $(BUILD)/release-$(1)/$(DESIGN_NAME).def
	cp $$(LAYOUT_GDS.$(3)) $(BUILD)/release-$(1)/$(DESIGN_NAME).gds
	cp $$(LAYOUT_ODB.$(3)) $$@
endif

$(BUILD)/release-$(1)/$(DESIGN_NAME).def $(BUILD)/release-$(1)/$(DESIGN_NAME).gds: \
  $(BUILD)/release-$(1)/$(DESIGN_NAME).odb

.PHONY: release-$(1) release-$(1)-tree
release-$(1)-tree: $(BUILD)/release-$(1)/tree/design.json
release-$(1): $(BUILD)/release-$(1)/$(DESIGN_NAME).odb
endef

PATCHES.1.1 =
$(foreach release,$(ECO_RELEASES),$(eval $(call eco_release,$(release),$(ECO_FOLDER.$(release)),$(PREVIOUS.$(release)))))

.PRECIOUS: $(BUILD)/release-%/tree.inputs $(BUILD)/release-%/layout.inputs

# THE RELEASE IN HAND
# Views, checks, picture and sign-off take these.
RELEASE_BUILD = $(RELEASE_BUILD.$(RELEASE))
RELEASE_TREE = $(RELEASE_TREE.$(RELEASE))
LAYOUT_ODB = $(LAYOUT_ODB.$(RELEASE))
LAYOUT_DEF = $(LAYOUT_DEF.$(RELEASE))
LAYOUT_GDS = $(LAYOUT_GDS.$(RELEASE))
SYNTH_NETLIST = $(SYNTH_NETLIST.$(RELEASE))
SIGNOFF_CONFIG = $(SIGNOFF_CONFIG.$(RELEASE))
RELEASE_DESIGN = $(RELEASE_TREE)/design.json
export LAYOUT_ODB LAYOUT_DEF LAYOUT_GDS

ifeq ($(LAYOUT_ODB),)
$(error RELEASE $(RELEASE) is not one of 1.1 $(ECO_RELEASES))
endif
