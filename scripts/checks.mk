# NETLIST CHECKS
# Included by the top Makefile after flow/flow.mk and tools/synth.mk, whose
# FLOW_BUILD, SYNTH_DIR and kit paths these rules use.
CHECKS_BUILD ?= build/checks
SCAN_REPORT ?= $(FLOW_BUILD)/place.log
CHECKS_PHYSICAL_CELLS ?= $(TAP_CELL) $(ENDCAP_CELL)

# PLACED NETLIST
# Taken from the layout flow where it writes one, otherwise written here from
# the placed DEF without taps and endcaps, which have no logic.
PLACED_NETLIST = $(if $(wildcard $(FLOW_BUILD)/place.v),$(FLOW_BUILD)/place.v,$(CHECKS_BUILD)/place.v)

$(CHECKS_BUILD)/place.v: $(FLOW_BUILD)/place.odb scripts/checks.mk
	@mkdir -p $(CHECKS_BUILD)
	{ echo 'read_lef $(TECH_LEF)'; echo 'read_lef $(SC_LEF)'; \
	  for macro in $(SRAM_MASTERS); do echo "read_lef $(SRAM_DIR)/lef/$$macro.lef"; done; \
	  echo 'read_def $(FLOW_BUILD)/place.def'; \
	  echo 'write_verilog -remove_cells {$(CHECKS_PHYSICAL_CELLS)} $@.tmp'; \
	} >$(CHECKS_BUILD)/write_netlist.tcl
	openroad -threads 2 -no_splash -exit $(CHECKS_BUILD)/write_netlist.tcl \
	  >$(CHECKS_BUILD)/write_netlist.log 2>&1 || { tail -n 20 $(CHECKS_BUILD)/write_netlist.log; exit 1; }
	mv $@.tmp $@

# CHECKS
.PHONY: scan-shift reset-xcheck deskew

scan-shift: $(PLACED_NETLIST)
	scripts/scan_shift.sh $(PLACED_NETLIST) $(SCAN_REPORT) $(CHECKS_BUILD)/scan_shift

# The placed netlist joins the synthesized one once a placement exists.
RESET_XCHECK_NETLISTS = $(SYNTH_DIR)/xcor.v $(if $(wildcard $(FLOW_BUILD)/place.odb),$(PLACED_NETLIST))

reset-xcheck: $(RESET_XCHECK_NETLISTS)
	WORK_DIR=$(CHECKS_BUILD)/reset_xcheck scripts/reset_xcheck.sh $(RESET_XCHECK_NETLISTS)

# Lane deskew with every Gray-bus bit delayed on its own
deskew:
	WORK_DIR=$(CHECKS_BUILD)/deskew scripts/deskew.sh
