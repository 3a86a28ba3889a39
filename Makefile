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

.PHONY: help bench reset-seeds seed-runs prove-slot check-layouts check-reset-crossings early ci signoff \
  check-floorplan check-floorplan-place figures

help:
	@echo "make synth | floorplan | place | bench | reset-seeds | seed-runs | early | ci | model | signoff"

# FUNCTION CHECKS
bench: $(RELEASE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# SEED RUNS
# One run of the bench at seeds 1 to 100, reset_pclk unless SEED_TEST names
# another, on the RTL of the design file SEEDS_RTL (this tree's unless set).
# Not part of CI.
SEEDS_RTL ?= $(RELEASE_DESIGN)
SEED_TEST ?= reset_pclk
reset-seeds: $(RELEASE_DESIGN) $(SEEDS_RTL)
	WORK_DIR=$(BUILD)/checks/seeds/$(SEED_TEST) SEED_TEST=$(SEED_TEST) \
	  scripts/reset_seeds.sh $(RELEASE_DESIGN) $(SEEDS_RTL)

# The three reset runs at seeds 1 to 100, ten at a time, as one of
# sign-off's own checks. Every run is tried, and any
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
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/xcor/place.def --out $(BUILD)/signoff-early

# FLOORPLAN AND SCAN PLAN
# On the routed layout, with the registers that it may hold without scan,
# and on the placement before the layout is routed.
check-floorplan: $(LAYOUT_ODB)
	tclsh scripts/check_floorplan.tcl $(LAYOUT_DEF) flow/config.mk $(FLOW_BUILD)/floorplan.def \
	  flow/scan_exceptions.tcl $(RELEASE)

check-floorplan-place: place
	tclsh scripts/check_floorplan.tcl $(BUILD)/xcor/place.def flow/config.mk $(FLOW_BUILD)/floorplan.def \
	  flow/scan_exceptions.tcl $(RELEASE)

# CONTEXT RESULT SLOTS
# A proof that no parser fills its second slot of outstanding context
# results, and that it finds a planted late result.
prove-slot: $(RELEASE_DESIGN)
	scripts/prove_slot.sh $(RELEASE_TREE) $(BUILD)/checks/$(RELEASE)/prove_slot

# LAYOUT
# The routed DEF against the hash recorded in runs/layouts.sha256, so that a
# rebuild from a clean checkout is seen to give the recorded layout.
LAYOUT_HASHES ?= runs/layouts.sha256
check-layouts: $(LAYOUT_ODB)
	@expected=$$(awk -v def=$(LAYOUT_DEF) '$$2 == def { print $$1 }' $(LAYOUT_HASHES)); \
	actual=$$(sha256sum $(LAYOUT_DEF) 2>/dev/null | cut -d ' ' -f 1); \
	if [ -n "$$expected" ] && [ "$$actual" = "$$expected" ]; then \
	  echo "PASS release $(RELEASE): $(LAYOUT_DEF) $$actual"; \
	else \
	  echo "FAIL release $(RELEASE): $(LAYOUT_DEF) $${actual:-missing}, recorded $${expected:-none}"; exit 1; \
	fi

# RESET CROSSINGS
# No register that one domain's reset clears is loaded by another domain,
# other than through a synchronizer, on the elaborated RTL.
check-reset-crossings:
	python3 scripts/check_reset_crossings.py . $(BUILD)/checks/reset_crossings

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# FULL SIGN-OFF
# The flow builds the layout to GDS, the sign-off command judges it, and the
# project's own checks run on the same layout with sign-off's parasitics.
# SIGNOFF_FLAGS takes --release and --record for a release run.
SIGNOFF_OUT = $(BUILD)/signoff/$(DESIGN)-$(RELEASE)
SIGNOFF_STATUS = $(BUILD)/signoff-$(RELEASE).status
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-layouts check-reset-crossings check-floorplan scan-shift reset-xcheck check-clocks check-gray deskew \
  check-views check-model figures seed-runs prove-slot

signoff: $(SYNTH_NETLIST) $(LAYOUT_ODB) views
	signoff run $(SIGNOFF_CONFIG) -j 10 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); \
	  echo "sign-off exit $$?" >$(SIGNOFF_STATUS)
	$(MAKE) -k $(OWN_CHECKS) SLOW_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	  FAST_SPEF=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef CHECK_DEF=$(LAYOUT_DEF); \
	  echo "own checks exit $$?" >>$(SIGNOFF_STATUS)
	@cat $(SIGNOFF_STATUS)
	@! grep -q 'exit [^0]' $(SIGNOFF_STATUS)

# BENCH FIGURES
# The deskew spread, EOF-to-record latency and line rate come from the
# bench runs of the last sign-off; the unit bench of the four lanes gives
# the spread with Gray-bus delays.
figures:
	scripts/figures.sh $(SIGNOFF_OUT)

# Any make variable by name
print-%:
	@echo $($*)
