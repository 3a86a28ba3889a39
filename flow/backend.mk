# BACK END
# Included after flow/flow.mk, whose input stamps it shares.
export BACKEND_THREADS ?= 4
export TIMING_SDC = $(SDC_FILE)
export SHIFT_SDC = constraints/xcor_shift.sdc

# CLOCK TREES
# Limits of the clock check; the tree builder, which serves pclk alone, keeps
# 0.1 ns of its 0.5 ns skew limit in hand.
export PCLK_CLOCK_SKEW = 0.4
export CORE_CLOCK_INSERTION = 3.5
export LANE_CLOCK_INSERTION = 3.0
export CORE_CLOCK_SKEW_LIMIT = 0.6
export LANE_CLOCK_SKEW_LIMIT = 0.5
export HOLD_MARGIN = 0.15
export CLOCK_SINK_SLEW = 0.20

# Own trees of core_clk and the lane clocks: registers under a leaf buffer,
# leaves under a branch buffer, SRAM taps under a branch buffer of their own,
# branches under a region driver, regions and gates under a sector driver.
# The core has twelve sectors under four arm repeaters, a lane two sectors.
export CLOCK_TREE_CELL = sky130_fd_sc_hd__buf_16
export CLOCK_LEAF_SIZE = 24
export CLOCK_LEAF_SPAN = 160
export CLOCK_BRANCH_FANOUT = 4
export CLOCK_BRANCH_SPAN = 600
export CLOCK_GATE_FANOUT = 8
export CLOCK_SRAM_BRANCH_FANOUT = 2
export CLOCK_REGION_FANOUT = 6
export CORE_SECTORS = 12
export LANE_SECTORS = 2
export CLOCK_FEED_SPACING = 1200
export CLOCK_BALANCE_WINDOW = 0.12
export CLOCK_BALANCE_ROUNDS = 8
export CLOCK_BALANCE_PERCENTILE = 75
export CLOCK_DRIVER_SIZES = sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_8 \
  sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_4
export ECO_HOLD_TARGET ?= 0

# ROUTING
# Adjustments of 0.45, 0.35 and 0.1 left 251 tracks of overflow along the
# east edge of the lane regions and at the mouths of the SRAM channels.
# With 0.05 on met3 and met4, two gcell edges at the context engines stayed
# one track over once the pending table and the own clock trees had grown;
# these leave none.
export ROUTE_ADJUST_MET1 = 0.20
export ROUTE_ADJUST_MET2 = 0.10
export ROUTE_ADJUST_UPPER = 0.0
export ALLOW_OVERFLOW ?= 0
export CLOCK_NDR_SPACING = met1 0.28 met2 0.28 met3 0.6 met4 0.6
export ANTENNA_ITERATIONS = 5
export ANTENNA_MARGIN = 30
export DIODE_CELL = sky130_fd_sc_hd__diode_2

# Cell pairs, left then right, whose nitride poly-cut shapes come closer than
# 0.27 um when they abut (npc.2), found by a spacing check of every pair of
# the library's GDS. The route and ECO stages stop on any such abutment.
export NPC_PAIRS = sdfrbp_1:and2_0 o21ai_1:and2_0 o21ai_0:and2_0 conb_1:o21ai_0 \
  conb_1:a2111oi_0 conb_1:and3_1 conb_1:a21boi_2 \
  lpflow_clkbufkapwr_1:and2_0 lpflow_decapkapwr_12:and2_0 \
  buf_1:and2_0 clkbuf_1:and2_0 decap_12:and2_0 a32oi_1:and2_0 \
  a222oi_1:and2_0 a311oi_1:and2_0 a2111oi_0:and2_0 a21boi_0:conb_1 \
  a21boi_0:and2_0

# FINISH
export FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
export KLAYOUT_TECH = /opt/orfs/flow/platforms/sky130hd/sky130hd.lyt
export CELL_GDS = $(KIT_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export SRAM_GDS = $(foreach sram,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(sram).gds)

# PARASITICS AND CHECKS
export GRAY_DELAY_LIMIT ?= 8.0
export GRAY_SPREAD_LIMIT ?= 1.5

BACKEND_SCRIPTS = $(FLOW_SCRIPTS) flow/backend.mk
cts_INPUTS = $(BACKEND_SCRIPTS) flow/cts.tcl $(FLOW_BUILD)/place.odb $(SDC_FILE)
route_INPUTS = $(BACKEND_SCRIPTS) flow/route.tcl $(FLOW_BUILD)/cts.odb $(SDC_FILE)
finish_INPUTS = $(BACKEND_SCRIPTS) flow/finish.tcl $(FLOW_BUILD)/route.odb
eco_INPUTS = $(BACKEND_SCRIPTS) flow/eco.tcl $(FLOW_BUILD)/final.odb $(SDC_FILE)
views_INPUTS = $(BACKEND_SCRIPTS) flow/views.tcl $(FLOW_BUILD)/eco.odb $(SDC_FILE) $(SHIFT_SDC)

$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/route.inputs: $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/finish.inputs: $(FLOW_BUILD)/route.odb
$(FLOW_BUILD)/eco.inputs: $(FLOW_BUILD)/final.odb
$(FLOW_BUILD)/views.inputs: $(FLOW_BUILD)/eco.odb

# STAGES
# A failed stage leaves no database behind, so make starts it again.
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.inputs
	$(LAYOUT) -log $(FLOW_BUILD)/cts.log flow/cts.tcl >/dev/null || { rm -f $@; exit 1; }

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.inputs
	$(LAYOUT) -log $(FLOW_BUILD)/route.log flow/route.tcl >/dev/null || { rm -f $@; exit 1; }

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/finish.inputs
	$(LAYOUT) -log $(FLOW_BUILD)/finish.log flow/finish.tcl >/dev/null || { rm -f $@; exit 1; }

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.inputs
	$(LAYOUT) -log $(FLOW_BUILD)/eco.log flow/eco.tcl >/dev/null || { rm -f $@; exit 1; }

# The parasitics are extracted by openroad from the DEF, since the layout
# tool's own extraction differs from sign-off's. The sessions after it read
# its SPEF files, and the abstract comes last, so that its LEF stands for the
# set.
export TYPICAL_LIB = $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export RC_RULES_TYPICAL = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
VIEW_SESSIONS = slow fast typical func shift abstract
$(FLOW_BUILD)/views/xcor.lef: $(FLOW_BUILD)/views.inputs
	@mkdir -p $(FLOW_BUILD)/views
	VIEW_SESSION=parasitics openroad -threads $(BACKEND_THREADS) -no_splash -exit \
	  -log $(FLOW_BUILD)/views_parasitics.log flow/views.tcl >/dev/null || { rm -f $@; exit 1; }
	for session in $(VIEW_SESSIONS); do \
	  VIEW_SESSION=$$session $(LAYOUT) -log $(FLOW_BUILD)/views_$$session.log flow/views.tcl >/dev/null \
	    || { rm -f $@; exit 1; }; \
	done

# The abstract's die and pins against the DEF and GDS it was written from.
.PHONY: check-views check-model
check-views: $(FLOW_BUILD)/views/xcor.lef
	python3 scripts/check_views.py --lef $(FLOW_BUILD)/views/xcor.lef \
	  --def $(FLOW_BUILD)/eco.def --gds $(FLOW_BUILD)/views/xcor.gds

# The port slack of each timing model, instantiated alone under the view
# constraints of its corner, against sign-off's flat timing of the layout.
SIGNOFF_TIMING ?= build/signoff/xcor/timing/func
check-model: $(FLOW_BUILD)/views/xcor.lef
	@mkdir -p $(FLOW_BUILD)/views_compare
	for pair in ss_100C_1v60:$(SLOW_LIB) ff_n40C_1v95:$(FAST_LIB); do \
	  corner=$${pair%%:*}; rm -f $(FLOW_BUILD)/views_compare/model_$$corner.tsv; \
	  VIEWS=$(FLOW_BUILD)/views MODEL_CORNER=$$corner CELL_LIB=$${pair#*:} COMPARE_DIR=$(FLOW_BUILD)/views_compare \
	    sta -threads $(BACKEND_THREADS) -no_splash -no_init -exit scripts/compare_model.tcl \
	    >$(FLOW_BUILD)/views_compare/$$corner.log 2>&1 || exit 1; \
	  python3 scripts/compare_model.py --model $(FLOW_BUILD)/views_compare/model_$$corner.tsv \
	    --signoff $(SIGNOFF_TIMING)/$$corner/sta.tsv --corner $$corner || exit 1; \
	done

.PHONY: cts route finish eco views layout-picture check-clocks check-gray rc-calibration
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
finish: $(FLOW_BUILD)/final.odb
eco: $(FLOW_BUILD)/eco.odb
views: $(FLOW_BUILD)/views/xcor.lef

# PICTURES
# The layout at 800 px from the final DEF, and beside the route stage's
# congestion table a map of its wire demand (RUDY). The script is written
# here.
runs/xcor_layout.png: $(FLOW_BUILD)/final.odb flow/backend.mk
	@printf '%s\n' \
	  'read_lef $$::env(TECH_LEF)' \
	  'read_lef $$::env(SC_LEF)' \
	  'foreach sram $$::env(SRAM_MASTERS) { read_lef $$::env(FLOW_BUILD)/kit/$$sram.lef }' \
	  'read_def $$::env(FLOW_BUILD)/final.def' \
	  'save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} runs/xcor_layout.png' \
	  'save_image -width 800 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} -display_option {Nets/Ground false} $$::env(FLOW_BUILD)/reports/route_congestion.png' \
	  >$(FLOW_BUILD)/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -log $(FLOW_BUILD)/layout_picture.log \
	  $(FLOW_BUILD)/layout_picture.tcl >/dev/null || { rm -f $@; exit 1; }

layout-picture: runs/xcor_layout.png

# CHECKS
# Each runs one openroad session a corner on CHECK_DEF, with sign-off's SPEF
# files when SLOW_SPEF and FAST_SPEF name them.
CHECK_DEF ?= $(FLOW_BUILD)/eco.def
export CHECK_DEF

check-clocks:
	openroad -no_splash -exit scripts/check_clocks.tcl

# WIRE RC CALIBRATION
# Estimates on a routed layout against its extraction: make rc-calibration
# CAL_DEF=... CAL_SPEF=... (sign-off's ss SPEF of that layout)
CAL_DEF ?= $(FLOW_BUILD)/eco.def
CAL_SPEF ?= build/signoff/xcor/parasitics/ss_100C_1v60.spef
rc-calibration:
	@test -f $(CAL_DEF) -a -f $(CAL_SPEF) || { echo "rc-calibration: no $(CAL_DEF) or $(CAL_SPEF)"; exit 1; }
	set -o pipefail; for session in extracted estimated; do \
	  CAL_SESSION=$$session CAL_DEF=$(CAL_DEF) CAL_SPEF=$(CAL_SPEF) CAL_WORK=$(BUILD)/rc_calibration \
	    openroad -no_splash -exit scripts/rc_calibration.tcl || exit 1; \
	done | grep '^CALIBRATION'

check-gray:
	openroad -no_splash -exit scripts/check_gray.tcl
