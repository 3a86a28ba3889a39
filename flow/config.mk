# DESIGN
export DESIGN_NAME = xcor
export FLOW_BUILD = build/xcor
export NETLIST ?= build/xcor/synth/xcor.v
export SDC_FILE ?= constraints/xcor_func.sdc
export NUM_CORES = 8

# KIT
export PDK_ROOT ?= /opt/pdk
KIT_REF = $(PDK_ROOT)/sky130A/libs.ref
# Sign-off reads the sky130hd platform's technology and merged cell LEF, whose
# antenna rules differ from the kit's own, so the flow repairs against them.
export FLOW_HOME ?= /opt/orfs/flow
export TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
export SLOW_LIB = $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB = $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_DIR = $(KIT_REF)/sky130_sram_macros
export SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export RC_RULES_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RC_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
# Wire RC per micron (kohm, pF), fitted to sign-off's extraction at ss
export CLOCK_WIRE_RES = 1.6e-4
export CLOCK_WIRE_CAP = 1.7e-4
export SIGNAL_WIRE_RES = 9.0e-4
export SIGNAL_WIRE_CAP = 1.7e-4
# Ohms a cut, which the technology LEF leaves out; extraction sets them as
# sign-off does
export CUT_RESISTANCE = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
# Layer, resistance and capacitance per micron: the technology LEF's sheet
# resistance over the minimum width, and 2.4 times its area and edge
# capacitance. The router estimates clock nets by these layer values alone,
# and at twice the LEF's values the own trees read 0.4 ns early against
# their extraction; at 2.4 times they lie within 3% at either end.
export LAYER_RC = met1 8.929e-4 2.034e-4 met2 8.929e-4 1.870e-4 met3 1.567e-4 2.057e-4 \
  met4 1.567e-4 1.822e-4 met5 1.781e-5 2.107e-4
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# FLOORPLAN
# The die is frozen from the run in doc/floorplan.rst: 48 % utilization of
# the core by cells, taps and macros on the scan-inserted netlist, and a
# width of 1.5 times the height.
export CORE_UTILIZATION = 48
export DIE_ASPECT_RATIO = 1.5
export DIE_WIDTH = 3260.02
export DIE_HEIGHT = 2173.28
export CORE_MARGIN_X = 10.12
export CORE_MARGIN_Y = 10.88
export PLACE_SITE = unithd
export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
export ENDCAP_CELL = sky130_fd_sc_hd__decap_3
export TAP_DISTANCE = 14
export MACRO_HALO = 6
export MACRO_MIN_SPACING = 60
export MACRO_TOP_GRID = 6.9
export MACRO_TOP_OFFSET = 1.2
export MACRO_SIDE_GRID = 6.9
export ROW_MIN_CHANNEL = 14
export LANE_JOIN_FANOUT = 40
export CORE_CLK_PIN_X = 1267

# Bands, west to east, and channels around the macros, in um
export WEST_BAND = 650
export LANE_WRITE_WIDTH = 300
export CORR_WEST_CHANNEL = 160
export ENGINE_EAST_CHANNEL = 90
export ENGINE_COLUMN_CHANNEL = 80
export CHANNEL_SOUTH = 62
export CHANNEL_READ = 130
export CHANNEL_STREET = 110
export CORR_READ_CHANNEL = 115
export CHANNEL_MOUTH = 30
export CORR_CORNER_BAND = 24

# Layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PIN_HOR_LAYER = met3
export PIN_VER_LAYER = met2
export PDN_STRAP_LAYERS = met4 met5
export PDN_PIN_LAYER = met5

# POWER GRID
export PDN_RAIL_WIDTH = 0.48
export PDN_MET4_WIDTH = 1.6
export PDN_MET4_PITCH = 54.28
export PDN_MET4_OFFSET = 13.57
export PDN_MET5_WIDTH = 3.2
export PDN_MET5_PITCH = 40.8
export PDN_MET5_OFFSET = 13.6

# SCAN
export SCAN_CHAINS_CORE = 8
export SCAN_FIRST_LANE_CHAIN = 8
export SCAN_PCLK_CHAIN = 12
export SCAN_PORT_BUFFER = sky130_fd_sc_hd__buf_2
export SCAN_OUT_GATE = sky130_fd_sc_hd__and2_1

# PLACEMENT
export PLACE_DENSITY = 0.40
export PLACE_SEED = 1
export CONB_PADDING = 1
export SETUP_PATH_COUNT = 10
