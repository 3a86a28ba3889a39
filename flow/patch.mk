# RELEASE 1.1 BASE
# Release 1.2 is a functional ECO on release 1.1's layout. The base is built
# from the committed sources of release 1.1 in a folder of its own, by that
# commit's own makefiles and pinned thread counts, up to its ECO stage, whose
# database RL3 signed off. Only PATH, HOME and the kit's location pass into
# that build, so no setting of this tree reaches it.
BASE_COMMIT = ff40f08fd5ec285582f57746905f6388aa7ed752
BASE_BUILD = $(BUILD)/base-1.1
BASE_SOURCE = $(BASE_BUILD)/source
BASE_DB = $(BASE_SOURCE)/build/xcor/eco.odb
BASE_DEF = $(BASE_SOURCE)/build/xcor/eco.def

$(BASE_BUILD)/commit: FORCE
	@mkdir -p $(BASE_BUILD)
	@echo $(BASE_COMMIT) >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The archive's files carry the commit's date, so a stamp of their own marks
# the extraction. Files are only ever overwritten with the same content, and
# the base's build folder inside stays.
$(BASE_BUILD)/source.stamp: $(BASE_BUILD)/commit
	mkdir -p $(BASE_SOURCE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	cp $< $@

.PHONY: base
base: $(BASE_BUILD)/source.stamp
	env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
	  $(MAKE) -C $(BASE_SOURCE) eco

# The base's figures against the release record: cell count, die and the
# DEF's hash, printed for the ECO's run record.
.PHONY: base-figures
base-figures: base
	@sha256sum $(BASE_DEF)
	@grep -m1 '^DIEAREA' $(BASE_DEF)
	@grep -m1 '^COMPONENTS' $(BASE_DEF)

# FUNCTIONAL ECO
# flow/patch.tcl takes the base's routed database, adds the gates of the
# parsers' EOF decode fix and the spare cells in free sites, routes only the
# touched nets and writes patch.odb, patch.def and patch/xcor.gds here.
export BASE_DB
export BASE_MERGE_SCRIPT = $(BASE_SOURCE)/build/xcor/final/merge_gds.py

# Spare groups: a tie cell and one each of these gates, about one group for
# every 320 registers of a unit and at least two a unit (doc/floorplan.rst,
# Spare cells).
export SPARE_GROUPS = 48
export SPARE_CELLS = inv_2 nand2_2 nor2_2 a21oi_2 o21ai_2 mux2_2 buf_4

patch_INPUTS = $(BACKEND_SCRIPTS) flow/patch.mk flow/patch.tcl flow/edit.tcl flow/extract.tcl \
  $(BASE_DB) $(SDC_FILE)
$(FLOW_BUILD)/patch.inputs: base

$(FLOW_BUILD)/patch.odb: $(FLOW_BUILD)/patch.inputs
	$(LAYOUT) -log $(FLOW_BUILD)/patch.log flow/patch.tcl >/dev/null || { rm -f $@; exit 1; }

.PHONY: patch
patch: $(FLOW_BUILD)/patch.odb
