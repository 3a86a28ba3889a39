# NETLIST CHECKS
# Included by the top Makefile after flow/flow.mk, flow/release.mk and
# tools/synth.mk, whose FLOW_BUILD, layout and kit paths these rules use.
# The checks run on the layout and its synthesis.
CHECKS_BUILD ?= build/checks/$(RELEASE)
SCAN_REPORT ?= $(FLOW_BUILD)/place.log
CHECKS_PHYSICAL_CELLS ?= $(TAP_CELL) $(ENDCAP_CELL)

# NETLISTS
# The placed netlist is taken from the layout flow where it writes one. The
# placed and final netlists are otherwise written here from their DEF without
# taps, endcaps and fill, which have no logic.
PLACED_NETLIST = $(if $(wildcard $(FLOW_BUILD)/place.v),$(FLOW_BUILD)/place.v,$(CHECKS_BUILD)/place.v)
FINAL_NETLIST = $(CHECKS_BUILD)/final.v
CHECKS_NETLIST_CELLS = $(CHECKS_PHYSICAL_CELLS) $(FILL_CELLS)

define write_netlist
	@mkdir -p $(CHECKS_BUILD)
	{ echo 'read_lef $(TECH_LEF)'; echo 'read_lef $(SC_LEF)'; \
	  for macro in $(SRAM_MASTERS); do echo "read_lef $(SRAM_DIR)/lef/$$macro.lef"; done; \
	  echo 'read_def $(1)'; \
	  echo 'write_verilog -remove_cells {$(CHECKS_NETLIST_CELLS)} $@.tmp'; \
	} >$(basename $@)_netlist.tcl
	openroad -threads 2 -no_splash -exit $(basename $@)_netlist.tcl \
	  >$(basename $@)_netlist.log 2>&1 || { tail -n 20 $(basename $@)_netlist.log; exit 1; }
	mv $@.tmp $@
endef

$(CHECKS_BUILD)/place.v: $(FLOW_BUILD)/place.odb scripts/checks.mk
	$(call write_netlist,$(FLOW_BUILD)/place.def)

$(FINAL_NETLIST): $(LAYOUT_ODB) scripts/checks.mk
	$(call write_netlist,$(LAYOUT_DEF))

# The checks run on the final netlist once the layout exists, and on the
# placed one before that.
CHECKED_NETLIST = $(if $(wildcard $(LAYOUT_ODB)),$(FINAL_NETLIST),$(PLACED_NETLIST))

# CHECKS
.PHONY: scan-shift reset-xcheck deskew

scan-shift: $(CHECKED_NETLIST)
	scripts/scan_shift.sh $(CHECKED_NETLIST) $(SCAN_REPORT) $(CHECKS_BUILD)/scan_shift

# The laid-out netlist joins the synthesized one once a placement or the
# layout exists.
RESET_XCHECK_NETLISTS = $(SYNTH_NETLIST) \
  $(if $(wildcard $(FLOW_BUILD)/place.odb $(LAYOUT_ODB)),$(CHECKED_NETLIST))

reset-xcheck: $(RESET_XCHECK_NETLISTS)
	WORK_DIR=$(CHECKS_BUILD)/reset_xcheck scripts/reset_xcheck.sh $(RESET_XCHECK_NETLISTS)

# Lane deskew with every Gray-bus bit delayed on its own
deskew: $(RELEASE_DESIGN)
	WORK_DIR=$(CHECKS_BUILD)/deskew SOURCE_TREE=$(RELEASE_TREE) scripts/deskew.sh

# npc.2 pairs of the cell GDS against NPC_PAIRS, in any order
.PHONY: check-npc-pairs
check-npc-pairs:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/npc_pairs.py $(CELL_GDS) >$(CHECKS_BUILD)/npc_pairs.out
	@LC_ALL=C sort -u $(CHECKS_BUILD)/npc_pairs.out >$(CHECKS_BUILD)/npc_pairs.found
	@printf '%s\n' $(NPC_PAIRS) | LC_ALL=C sort -u >$(CHECKS_BUILD)/npc_pairs.listed
	@missing=$$(LC_ALL=C comm -23 $(CHECKS_BUILD)/npc_pairs.found $(CHECKS_BUILD)/npc_pairs.listed); \
	extra=$$(LC_ALL=C comm -13 $(CHECKS_BUILD)/npc_pairs.found $(CHECKS_BUILD)/npc_pairs.listed); \
	echo "npc.2 pairs: $$(wc -l <$(CHECKS_BUILD)/npc_pairs.found) found, $(words $(NPC_PAIRS)) listed"; \
	[ -z "$$missing" ] || echo "missing from NPC_PAIRS:" $$missing; \
	[ -z "$$extra" ] || echo "not found in the GDS:" $$extra; \
	[ -z "$$missing$$extra" ]
