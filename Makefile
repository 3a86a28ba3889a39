# Changdel-XCOR block build
.DEFAULT_GOAL := help
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
DESIGN := xcor

include tools/pnr.mk
include flow/flow.mk
include flow/release.mk
include flow/backend.mk
include tools/synth.mk
include scripts/checks.mk
include tools/equivalence.mk
include model/model.mk

.PHONY: help bench reset-seeds seed-runs prove-slot check-layouts early ci signoff signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 \
  check-floorplan check-floorplan-place figures

help:
	@echo "make synth | floorplan | place | bench | reset-seeds | seed-runs | early | ci | model | signoff | signoff-1.1 ... signoff-1.4"

# FUNCTION CHECKS
# On the RTL and bench of RELEASE, the released one unless set
bench: $(RELEASE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# SEED RUNS
# One run of RELEASE's bench at seeds 1 to 100, reset_pclk unless SEED_TEST
# names another, on the RTL of SEEDS_RTL (RELEASE unless set). Not part of CI.
SEEDS_RTL ?= $(RELEASE)
SEED_TEST ?= reset_pclk
reset-seeds: $(RELEASE_DESIGN) $(RELEASE_TREE.$(SEEDS_RTL))/design.json
	WORK_DIR=$(BUILD)/checks/seeds/$(SEED_TEST)-bench-$(RELEASE)-rtl-$(SEEDS_RTL) SEED_TEST=$(SEED_TEST) \
	  scripts/reset_seeds.sh $(RELEASE_DESIGN) $(RELEASE_TREE.$(SEEDS_RTL))/design.json

# The three reset runs at seeds 1 to 100 on RELEASE's RTL and bench, ten at
# a time, as one of sign-off's own checks. Every run is tried, and any
# failing seed fails the target.
SEED_RUNS = reset_lane reset_core reset_pclk
seed-runs: $(RELEASE_DESIGN)
	status=0; \
	for test in $(SEED_RUNS); do \
	  WORK_DIR=$(BUILD)/checks/$(RELEASE)/seeds/$$test SEED_TEST=$$test SEED_JOBS=10 \
	    scripts/reset_seeds.sh $(RELEASE_DESIGN) $(RELEASE_DESIGN) || status=1; \
	done; \
	exit $$status

# CONSTRAINTS ON THE PLACED DESIGN
# Every release keeps release 1.1's floorplan and placement.
early: place
	signoff run $(SIGNOFF_CONFIG.1.1) --early $(BUILD)/xcor/place.def --out $(BUILD)/signoff-early

# FLOORPLAN AND SCAN PLAN
# On the layout of RELEASE, with the registers that it may hold without
# scan, and on release 1.1's placement before any layout is routed.
check-floorplan: $(LAYOUT_ODB)
	tclsh scripts/check_floorplan.tcl $(LAYOUT_DEF) flow/config.mk $(FLOW_BUILD)/floorplan.def \
	  flow/scan_exceptions.tcl $(RELEASE)

check-floorplan-place: place
	tclsh scripts/check_floorplan.tcl $(BUILD)/xcor/place.def flow/config.mk $(FLOW_BUILD)/floorplan.def \
	  flow/scan_exceptions.tcl 1.1

# CONTEXT RESULT SLOTS
# A proof on RELEASE's RTL that no parser fills its second slot of
# outstanding context results, and that it finds a planted late result.
prove-slot: $(RELEASE_DESIGN)
	scripts/prove_slot.sh $(RELEASE_TREE) $(BUILD)/checks/$(RELEASE)/prove_slot

# LAYOUTS
# The DEF of RELEASE and of every release before it against the hash
# recorded in runs/layouts.sha256. A rebuilt release must keep its layout,
# and release 1.5 keeps release 1.4's.
LAYOUT_HASHES ?= runs/layouts.sha256
check-layouts: $(LAYOUT_ODB)
	@status=0; \
	for entry in $(foreach release,1.1 $(ECO_RELEASES),$(release):$(LAYOUT_DEF.$(release))); do \
	  release=$${entry%%:*}; def=$${entry#*:}; \
	  [ "$$(printf '%s\n' $$release $(RELEASE) | sort -V | tail -n 1)" = "$(RELEASE)" ] || continue; \
	  expected=$$(awk -v def=$$def '$$2 == def { print $$1 }' $(LAYOUT_HASHES)); \
	  actual=$$(sha256sum $$def 2>/dev/null | cut -d ' ' -f 1); \
	  if [ -n "$$expected" ] && [ "$$actual" = "$$expected" ]; then \
	    echo "PASS release $$release: $$def $$actual"; \
	  else \
	    echo "FAIL release $$release: $$def $${actual:-missing}, recorded $${expected:-none}"; status=1; \
	  fi; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# FULL SIGN-OFF
# The chain of releases up to RELEASE is rebuilt to GDS, the sign-off command
# judges RELEASE's configuration, and the project's own checks run on the
# same layout with sign-off's parasitics. The synthesized netlist of the
# release's RTL is sign-off's reference for equivalence.
# SIGNOFF_FLAGS takes --release and --record for a release run. The checks
# get the release's layout on the command line, since the CHECK_DEF of a
# calling make (signoff-1.1 run from the released tree) reaches them
# through the environment.
SIGNOFF_OUT = $(BUILD)/signoff/$(DESIGN)-$(RELEASE)
SIGNOFF_STATUS = $(BUILD)/signoff-$(RELEASE).status
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-layouts check-floorplan scan-shift reset-xcheck check-clocks check-gray deskew \
  check-views check-model figures seed-runs prove-slot

signoff: $(SYNTH_NETLIST) $(LAYOUT_ODB) views
	signoff run $(SIGNOFF_CONFIG) -j 10 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); \
	  echo "sign-off exit $$?" >$(SIGNOFF_STATUS)
	$(MAKE) -k $(OWN_CHECKS) SLOW_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	  FAST_SPEF=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef CHECK_DEF=$(LAYOUT_DEF); \
	  echo "own checks exit $$?" >>$(SIGNOFF_STATUS)
	@cat $(SIGNOFF_STATUS)
	@! grep -q 'exit [^0]' $(SIGNOFF_STATUS)

# The earlier releases, each against its own configuration
signoff-1.1:
	$(MAKE) signoff RELEASE=1.1

signoff-1.2:
	$(MAKE) signoff RELEASE=1.2

signoff-1.3:
	$(MAKE) signoff RELEASE=1.3

signoff-1.4:
	$(MAKE) signoff RELEASE=1.4

# BENCH FIGURES
# The deskew spread, EOF-to-record latency and line rate come from the
# bench runs of the last sign-off; the unit bench of the four lanes gives
# the spread with Gray-bus delays.
figures:
	scripts/figures.sh $(SIGNOFF_OUT)

# The release's copy of the RTL and bench, and any make variable by name
.PHONY: release-tree
release-tree: $(RELEASE_DESIGN)

print-%:
	@echo $($*)
