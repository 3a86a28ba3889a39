# SYNTHESIS
SYNTH_DIR ?= build/xcor/synth
SYNTH_SDC ?= constraints/xcor_func.sdc
SYNTH_RTL ?= $(shell jq -r '.files[]' design.json)

# gatesyn writes the netlist before it judges the run, so a failed run must
# not leave a netlist that make takes for fresh. An SDC line that gatesyn
# cannot run, or a name that matches nothing, is only a warning there (SDC-002)
# and fails the build here.
# The stamp changes only when an input's content does, so a new date alone
# never reruns synthesis.
$(SYNTH_DIR)/synth.inputs: FORCE
	@mkdir -p $(SYNTH_DIR)
	@sha256sum tools/synth.tcl design.json $(SYNTH_SDC) $(SYNTH_RTL) >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_DIR)/xcor.v: $(SYNTH_DIR)/synth.inputs
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/run.json
	TMPDIR=/tmp gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) >$(SYNTH_DIR)/synth.log 2>&1 \
	  || { rm -f $@; tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	! grep 'SDC-002' $(SYNTH_DIR)/synth.log || { rm -f $@; exit 1; }

.PHONY: synth
synth: $(SYNTH_DIR)/xcor.v
