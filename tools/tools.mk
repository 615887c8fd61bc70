# How each step is run

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := $(shell command -v laypnr)
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# Synthesis
# tools/synth.tcl takes its inputs from the environment: DESIGN_NAME,
# RTL_FILES, SYNTH_SDC, SYNTH_LIB_FILES, SYNTH_LEF_FILES, SYNTH_DONT_USE,
# SYNTH_TIEHI, SYNTH_TIELO, SYNTH_EFFORT, SYNTH_NETLIST, SYNTH_REPORTS and
# THREADS, and SYNTH_BLACKBOXES if some modules stay boxes. An SDC that
# sources the sign-off helper may read /opt/signoff.
SYNTH_EFFORT ?= medium
SYNTHESIZE = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# The same synthesis with each module's cells counted apart, for UNITS_REPORT
SYNTHESIZE_UNITS = $(SYNTH_TOOL) $(TOOLS_DIR)/synth_units.tcl

# Place and route
# The stock flow runs with the router as its OpenROAD, from our own
# netlist. Each stage is called by its do- target, so that the stock
# flow's own dependencies never redo synthesis.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS)

# Settings of the router's own, kept in the design from the first
# placement step of a level that names them
export LAYOUT_PARTS_TCL := $(abspath $(TOOLS_DIR)/layout_parts.tcl)

# A layout session of our own, for reports and checks on saved stages
LAYOUT_SHELL = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Simulation: compiles and runs in one go, $(SIMULATE) -f FILES.f --top TB
# One thread builds and one runs, and files that set no time unit get 1 ns.
SIMULATE = $(SIM_TOOL) sim --threads 1 --build-threads 1 --timescale 1ns/1ps

# A bench built as a C++ model with a harness of our own, in Verilator's
# options: $(VERILATE) --cc --exe --build ... FILES HARNESS.cpp
VERILATE = $(SIM_TOOL) verilate

# Equivalence
# tools/equiv.sh takes its inputs from the environment: EQUIV_TOP, EQUIV_RTL,
# EQUIV_NETLIST, EQUIV_LIBS, EQUIV_CLOCKS, EQUIV_STAGES (the synthesis
# stages, under SYNTH_REPORTS/stages), EQUIV_DIR (its working folder),
# EQUIV_BUDGET (seconds) and THREADS, and if needed EQUIV_BLACKBOXES,
# EQUIV_HOLD (inputs held, as scan_en=0), EQUIV_REMOVE_PORTS (outputs left
# out on both sides) and EQUIV_X (any, where an x of the RTL may take any
# value). It ends with a PASS or FAIL line, and fails unless the proof is
# complete.
EQUIVALENCE = EQUIV_TOOL=$(EQUIV_TOOL) REF_TOOL=$(SYNTH_TOOL) $(TOOLS_DIR)/equiv.sh
