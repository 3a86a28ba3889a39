# EQUIVALENCE
EQ_NETLIST ?= build/xcor/synth/xcor.v
EQ_HINTS ?= build/xcor/synth/stages
EQ_DIR ?= build/xcor/eqcheck
EQ_RTL ?= $(shell jq -r '.files[]' design.json)
EQ_LIBS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the resolved folder with its inputs in in/. The scan outputs
# come off both sides, since the layout flow stitches chains onto them.
.PHONY: equivalence
equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	run=$$(realpath $(EQ_DIR)) \
	&& TMPDIR=/tmp gatesyn ref --top xcor $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  -o $$run/in/ref.v --findings $$run/in/findings.txt $(EQ_RTL) >$$run/ref.log 2>&1 \
	&& python3 tools/drop_outputs.py --top xcor --port scan_out $(EQ_NETLIST) $$run/in/xcor.v \
	&& cp -r $(EQ_HINTS) $$run/in/stages \
	&& sed 's|@PDK_ROOT@|$(PDK_ROOT)|g' tools/eqcheck.yaml >$$run/job.yaml \
	&& cd $$run && { eqcheck --config job.yaml >eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out; exit $$status; }

# The placed netlist carries the stitched scan chains and the repair
# buffers; it is compared with scan_en held at 0.
.PHONY: equivalence-place
equivalence-place: $(FLOW_BUILD)/place.v
	$(MAKE) equivalence EQ_NETLIST=$(FLOW_BUILD)/place.v EQ_DIR=$(FLOW_BUILD)/eqcheck-place
