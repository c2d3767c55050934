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
SIM = poppy sim --threads $(SIM_THREADS)
SIM_VERSION = poppy --version

# equivalence: $(EQUIV) LEVEL NETLIST proves the netlist against the RTL
EQUIV = bash tools/equiv.sh
EQUIV_VERSION = eqcheck --version

# clock tree options of the place-and-route tool beyond OpenROAD's own
export PNR_OPTIONS ?= tools/pnr_options.tcl
