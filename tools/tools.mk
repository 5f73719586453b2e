# Tools of the flow, for the Makefile. Each step names its tool only through these variables.

THREADS ?= 4

# Synthesis: $(SYNTH) OUT_DIR SDC RTL_FILES.. writes OUT_DIR/mapped.v and reports for the design's MACROS and
# configuration DEFINES,
# then $(SYNTH_FIX) moves the inferred clock gates' test pins onto scan_en.
SYNTH = THREADS=$(THREADS) MACROS="$(MACROS)" DEFINES="$(DEFINES)" gatesyn tools/synth.tcl
SYNTH_FIX = python3 tools/gate_test_enable.py

# Place and route: $(PNR) SCRIPT runs one stage script from the project root.
PNR = laypnr -exit -no_splash -threads $(THREADS)

# Equivalence: $(EQUIV) NETLIST_OR_ODB WORK_DIR RTL_FILES..
EQUIV = THREADS=$(THREADS) MACROS="$(MACROS)" DEFINES="$(DEFINES)" tools/equiv.sh

# Four-state simulation: $(SIM) sim -f FILE_LIST --top TOP, and a netlist with the kit's cell models
SIM = poppy
NETLIST_SIM = poppy sim -nospecify --threads $(THREADS)

# Clock tree options that only the router takes: bounds on skew and on clock slew, so that the tree builder
# does not trade skew for setup slack
CTS_ARGS = -max_skew 0.2 -max_slew 0.15

# Release 2.0 of the 117.5 MHz grade: fine clock gates of up to eight register bits, which the tree stage can
# drive with one small buffer or none
SYNTH_LP = CLOCK_GATE_MAX_BITS=8 $(SYNTH)
