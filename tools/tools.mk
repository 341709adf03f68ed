# Command lines of the team's tools. The Makefile names only these variables.

# synthesis: TOP OUT_DIR SDC RTL.. [-macro_lib LIB]..
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>&1 | head -1)

# layout: one stage script of flow/, run from the project root with BLOCK set
# Detailed routing and the routed ECO take up to 8 threads, the other stages 4.
LAYOUT_THREADS = 4
ROUTE_THREADS = 8
LAYOUT = laypnr -threads $(LAYOUT_THREADS) -exit
# settings of the router's own, sourced by each stage (flow/common/setup.tcl)
export LAYOUT_HOOKS = tools/hooks
LAYOUT_VERSION := $(shell laypnr -version 2>&1 | head -1)
