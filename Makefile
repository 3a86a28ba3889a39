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
include tools/synth.mk
include tools/eqcheck.mk
include model/model.mk
include scripts/checks.mk

.PHONY: help bench early ci signoff check-floorplan

help:
	@echo "make synth | floorplan | place | bench | early | ci | model | signoff"

# FUNCTION CHECKS
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# CONSTRAINTS ON THE PLACED DESIGN
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/xcor/place.def --out $(BUILD)/signoff-early

check-floorplan: place
	tclsh scripts/check_floorplan.tcl $(BUILD)/xcor/place.def flow/config.mk

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# FULL SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG) -j 8
