# Simulator and layout tool command lines of the scan and four-state checks,
# included by checks/scan.mk

# simulate TOP,ARGUMENTS: compile and run at once in four states, exit 1 on $fatal
simulate = poppy sim --threads 4 --top $(1) $(2)
# netlists run from X with the cell models' timing left out
simulate_netlist = poppy sim -nospecify --threads 4 --top $(1) $(2)
simulate_define = -D$(1)
simulate_include = -I $(1)
SIMULATOR_VERSION := $(shell poppy --version 2>&1 | head -1)

# layout_netlist DATABASE,NETLIST: the netlist of a stage that the flow keeps only as a database
define layout_netlist
printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2).tcl
laypnr -threads 4 -exit $(2).tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
endef
