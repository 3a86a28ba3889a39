# SIMULATION
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_PLUSARGS ?=
SIM_DIR ?= build/checks/sim
SIM_LOG ?= $(SIM_DIR)/sim.log

.PHONY: sim-four-state sim-compiled

# FOUR STATES
# Every net and register starts at X. A $error or $fatal exits 1.
SIM_FOUR_STATE = poppy sim -nospecify --threads 1 --build-threads $(SIM_THREADS)

sim-four-state:
	@mkdir -p $(SIM_DIR)
	$(SIM_FOUR_STATE) -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) \
	  $(SIM_PLUSARGS) >$(SIM_LOG) 2>&1

# TWO STATES, COMPILED
# Registers and undriven values start from random bits drawn from the seed.
# The model is built at -O0 because the C++ of a flat netlist of 34,000
# cells takes 17 minutes to build at the default level and under one at -O0,
# and a shift run lasts seconds either way.
SIM_COMPILED = verilator --binary --timing --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

sim-compiled:
	@mkdir -p $(SIM_DIR)
	$(SIM_COMPILED) -f $(SIM_FILES) --top-module $(SIM_TOP) --Mdir $(SIM_DIR)/obj \
	  >$(SIM_DIR)/build.log 2>&1 || { tail -n 20 $(SIM_DIR)/build.log; exit 1; }
	$(SIM_DIR)/obj/V$(SIM_TOP) +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) \
	  $(SIM_PLUSARGS) >$(SIM_LOG) 2>&1
