# Tool commands for the root Makefile

THREADS ?= 4

SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# OpenROAD's command set; the flow scripts use nothing else
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_VERSION = laypnr -version
LAYOUT_OPTIONS = tools/layout_options.tcl

SIMULATE = poppy sim
EQUIVALENCE = eqcheck --config

TOOL_VERSIONS = $(SYNTH_VERSION); $(LAYOUT_VERSION)

# equivalence of a stage's netlist with the RTL
EQUIVALENCE_CHECK = tools/equivalence.sh

# gate-level runs: the kit's cell models bring their own time unit and
# specify blocks, which the zero-delay runs leave out
SIMULATE_NETLIST = poppy sim -nospecify --timescale 1ns/1ps
