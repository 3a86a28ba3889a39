# NETLIST CHECKS
# Included by the top Makefile after flow/flow.mk and tools/synth.mk, whose
# FLOW_BUILD, SYNTH_DIR and kit paths these rules use.
CHECKS_BUILD ?= build/checks
SCAN_REPORT ?= $(if $(filter patch,$(LAYOUT_STAGE)),$(BASE_SOURCE)/build/xcor/place.log,$(FLOW_BUILD)/place.log)
CHECKS_PHYSICAL_CELLS ?= $(TAP_CELL) $(ENDCAP_CELL)

# NETLISTS
# The placed netlist is taken from the layout flow where it writes one. The
# placed and final netlists are otherwise written here from their DEF without
# taps, endcaps and fill, which have no logic.
PLACED_NETLIST = $(if $(wildcard $(FLOW_BUILD)/place.v),$(FLOW_BUILD)/place.v,$(CHECKS_BUILD)/place.v)
FINAL_NETLIST = $(CHECKS_BUILD)/$(LAYOUT_STAGE).v
CHECKS_NETLIST_CELLS = $(CHECKS_PHYSICAL_CELLS) $(FILL_CELLS)

$(CHECKS_BUILD)/%.v: $(FLOW_BUILD)/%.odb scripts/checks.mk
	@mkdir -p $(CHECKS_BUILD)
	{ echo 'read_lef $(TECH_LEF)'; echo 'read_lef $(SC_LEF)'; \
	  for macro in $(SRAM_MASTERS); do echo "read_lef $(SRAM_DIR)/lef/$$macro.lef"; done; \
	  echo 'read_def $(FLOW_BUILD)/$*.def'; \
	  echo 'write_verilog -remove_cells {$(CHECKS_NETLIST_CELLS)} $@.tmp'; \
	} >$(CHECKS_BUILD)/write_$*_netlist.tcl
	openroad -threads 2 -no_splash -exit $(CHECKS_BUILD)/write_$*_netlist.tcl \
	  >$(CHECKS_BUILD)/write_$*_netlist.log 2>&1 || { tail -n 20 $(CHECKS_BUILD)/write_$*_netlist.log; exit 1; }
	mv $@.tmp $@

# The checks run on the released layout's netlist once it is written, and on
# the placed one before that.
CHECKED_NETLIST = $(if $(wildcard $(FLOW_BUILD)/$(LAYOUT_STAGE).odb),$(FINAL_NETLIST),$(PLACED_NETLIST))

# CHECKS
.PHONY: scan-shift reset-xcheck deskew

scan-shift: $(CHECKED_NETLIST)
	scripts/scan_shift.sh $(CHECKED_NETLIST) $(SCAN_REPORT) $(CHECKS_BUILD)/scan_shift

# The laid-out netlist joins the synthesized one once a placement or the
# released layout exists; the patch has no placement stage of its own.
RESET_XCHECK_NETLISTS = $(SYNTH_DIR)/xcor.v \
  $(if $(wildcard $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/$(LAYOUT_STAGE).odb),$(CHECKED_NETLIST))

reset-xcheck: $(RESET_XCHECK_NETLISTS)
	WORK_DIR=$(CHECKS_BUILD)/reset_xcheck scripts/reset_xcheck.sh $(RESET_XCHECK_NETLISTS)

# Lane deskew with every Gray-bus bit delayed on its own
deskew:
	WORK_DIR=$(CHECKS_BUILD)/deskew scripts/deskew.sh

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
