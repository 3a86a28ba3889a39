# Changdel-XCOR block build
.DEFAULT_GOAL := help
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
DESIGN := xcor
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

include tools/pnr.mk
include flow/flow.mk
include flow/backend.mk
include flow/patch.mk
include tools/synth.mk
include tools/equivalence.mk
include model/model.mk
include scripts/checks.mk

.PHONY: help bench early ci signoff check-floorplan figures

help:
	@echo "make synth | floorplan | place | bench | early | ci | model | signoff"

# FUNCTION CHECKS
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# CONSTRAINTS ON THE PLACED DESIGN
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/xcor/place.def --out $(BUILD)/signoff-early

# The released patch keeps release 1.1's floorplan, so its placement is checked.
FLOORPLAN_DEF = $(if $(filter patch,$(LAYOUT_STAGE)),$(BASE_SOURCE)/build/xcor/place.def,$(BUILD)/xcor/place.def)
FLOORPLAN_STAGE = $(if $(filter patch,$(LAYOUT_STAGE)),base,place)

check-floorplan: $(FLOORPLAN_STAGE)
	tclsh scripts/check_floorplan.tcl $(FLOORPLAN_DEF) flow/config.mk

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# FULL SIGN-OFF
# The released layout (LAYOUT_STAGE) is rebuilt to GDS, the sign-off command
# judges it, and the project's own checks run on the same database with
# sign-off's parasitics. The synthesized netlist of the RTL is sign-off's
# reference for equivalence.
# SIGNOFF_FLAGS takes --release and --record for a release run.
SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan scan-shift reset-xcheck check-clocks check-gray deskew \
  check-views check-model figures

signoff: synth $(LAYOUT_STAGE) views
	signoff run $(SIGNOFF_CONFIG) -j 10 $(SIGNOFF_FLAGS); echo "sign-off exit $$?" >$(BUILD)/signoff.status
	$(MAKE) -k $(OWN_CHECKS) SLOW_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	  FAST_SPEF=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing/func; \
	  echo "own checks exit $$?" >>$(BUILD)/signoff.status
	@cat $(BUILD)/signoff.status
	@! grep -q 'exit [^0]' $(BUILD)/signoff.status

# BENCH FIGURES
# The deskew spread, EOF-to-record latency and line rate come from the
# bench runs of the last sign-off; the unit bench of the four lanes gives
# the spread with Gray-bus delays.
figures:
	scripts/figures.sh $(SIGNOFF_OUT)
