include flow/config.mk

FLOW_SCRIPTS = flow/config.mk flow/setup.tcl tools/pnr.mk

floorplan_INPUTS = $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(NETLIST) $(SDC_FILE)
place_INPUTS = $(FLOW_SCRIPTS) flow/place.tcl flow/scan.tcl $(FLOW_BUILD)/floorplan.odb $(SDC_FILE)

# INPUT STAMPS
# A stamp is rewritten only when the hashes of its stage's inputs change,
# so a stage reruns on new content and never on a new date alone.
$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(FLOW_BUILD)
	@sha256sum $($*_INPUTS) >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_BUILD)/floorplan.inputs: $(NETLIST)
$(FLOW_BUILD)/place.inputs: $(FLOW_BUILD)/floorplan.odb

.PHONY: FORCE
FORCE:

# STAGES
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(LAYOUT) -log $(FLOW_BUILD)/floorplan.log flow/floorplan.tcl >/dev/null \
	  || { tail -n 20 $(FLOW_BUILD)/floorplan.log; exit 1; }

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.inputs
	$(LAYOUT) -log $(FLOW_BUILD)/place.log flow/place.tcl >/dev/null \
	  || { tail -n 20 $(FLOW_BUILD)/place.log; exit 1; }

.PRECIOUS: $(FLOW_BUILD)/%.inputs

# GLOBAL-ROUTE TRIAL
# Routes the placed design globally with the router's layer adjustments and
# writes the overflow to reports/groute_trial_congestion.rpt. Nothing is
# saved, so the stage databases stay as placed.
groute-trial: $(FLOW_BUILD)/place.odb flow/groute_trial.tcl
	$(LAYOUT) -log $(FLOW_BUILD)/groute_trial.log flow/groute_trial.tcl >/dev/null \
	  || { tail -n 20 $(FLOW_BUILD)/groute_trial.log; exit 1; }
	@grep -E 'overflow:|^(worst slack|tns)' $(FLOW_BUILD)/groute_trial.log

.PHONY: floorplan place picture groute-trial
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.odb

# PICTURE
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl >$(FLOW_BUILD)/picture.log 2>&1

picture: $(FLOW_BUILD)/place.png
	cp $< runs/place.png

# STAGE NETLISTS
$(FLOW_BUILD)/place.v: $(FLOW_BUILD)/place.odb flow/netlist.tcl
	NETLIST_STAGE=place $(LAYOUT) -log $(FLOW_BUILD)/place_netlist.log flow/netlist.tcl >/dev/null \
	  || { tail -n 20 $(FLOW_BUILD)/place_netlist.log; exit 1; }
