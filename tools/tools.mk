# Tool commands

# thread counts, pinned again by the Makefile
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
SIM_THREADS ?= 4
EQUIV_THREADS ?= 4

# synthesis: $(SYNTH) LEVEL writes build/LEVEL/1_synth.v
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# place and route: $(PNR) SCRIPT.tcl, OpenROAD's Tcl
PNR = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_VERSION = laypnr --version

# simulation in four states: $(SIM) -f FILES.f --top TOP +ARGS
# The build threads are capped too, since the simulator otherwise compiles on every core.
SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_VERSION = poppy --version

# the simulator's warning that delays of the SDF matched no cell, which a netlist run with no edits must not give
SIM_SDF_MISSED = entries were not applied

# equivalence: $(EQUIV) LEVEL NETLIST proves the netlist against the RTL
EQUIV = bash tools/equiv.sh
EQUIV_VERSION = eqcheck --version

# clock tree options of the place-and-route tool beyond OpenROAD's own
export PNR_OPTIONS ?= tools/pnr_options.tcl
