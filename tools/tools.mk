# Tool commands

# synthesis
SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

# lint of the RTL
LINT = gatesyn lint --rules chip

# place and route, in the OpenROAD command language
PNR = laypnr -exit -no_splash -threads $(THREADS)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
PNR_HOOKS = tools/pnr_hooks.tcl

# simulation
SIMULATOR = poppy sim
SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null)
BENCH = python3 tools/bench.py
BENCH_RUN = tools/bench_run.sh

# equivalence of a netlist to the RTL
EQUIVALENCE = tools/equivalence.sh
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)

export SYNTHESIS SYNTHESIS_SCRIPT LINT PNR PNR_HOOKS SIMULATOR BENCH BENCH_RUN EQUIVALENCE

# lint one level: $(1) top, $(2) models of kit cells, $(3) sources
LINT_RTL = gatesyn lint --rules chip --top $(1) $(addprefix --ours ,$(2)) $(3)
