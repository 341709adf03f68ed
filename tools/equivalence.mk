# Equivalence of the placed netlists with the RTL (eqcheck), included by the Makefile

EQUIV_STAGE ?= 4_place
EQUIV_BUDGET := 600
EQUIV_TIMEOUT := 660

.PHONY: equiv-tile equiv-tile-fault equiv-top

equiv-tile: build/$(TILE)/$(EQUIV_STAGE).odb
	$(call equiv_prepare,$(TILE),$(call equiv_dir,$(TILE)),tools/equivalence.tcl)
	$(call equiv_job,$(TILE),$(call equiv_dir,$(TILE)),net.v,job)
	$(call equiv_run,$(TILE),$(call equiv_dir,$(TILE)),job)
	@$(call equiv_expect_pass,$(TILE),$(call equiv_dir,$(TILE)),job)

# One AND2 near an output becomes an OR2, and the checker has to say so.
equiv-tile-fault: build/$(TILE)/$(EQUIV_STAGE).odb
	$(call equiv_prepare,$(TILE),$(call equiv_dir,$(TILE)_fault),tools/equivalence_fault.tcl)
	$(call equiv_job,$(TILE),$(call equiv_dir,$(TILE)_fault),fault.v,fault)
	$(call equiv_run,$(TILE),$(call equiv_dir,$(TILE)_fault),fault)
	@$(call equiv_expect_fault,$(TILE),$(call equiv_dir,$(TILE)_fault),fault)

equiv-top: build/$(TOP)/$(EQUIV_STAGE).odb
	$(call equiv_prepare,$(TOP),$(call equiv_dir,$(TOP)),tools/equivalence.tcl)
	$(call equiv_job,$(TOP),$(call equiv_dir,$(TOP)),net.v,job)
	$(call equiv_run,$(TOP),$(call equiv_dir,$(TOP)),job)
	@$(call equiv_expect_pass,$(TOP),$(call equiv_dir,$(TOP)),job)

# libraries and boxes
# The same SS views as synthesis and layout. At the top the tiles are black
# boxes and the SRAMs library cells, both compared at their pins.
equiv_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = $(equiv_lib_dir)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120 INVBUF_$(vt)VT_SS_nldm_220122 \
        OA_$(vt)VT_SS_nldm_211120 SIMPLE_$(vt)VT_SS_nldm_211120,$(equiv_lib_dir)/asap7sc7p5t_$(group).lib.gz))
EQUIV_LIBS_$(TILE) = $(EQUIV_CELL_LIBS)
EQUIV_LIBS_$(TOP) = $(EQUIV_CELL_LIBS) $(SRAM_LIB)
EQUIV_BOXES_$(TOP) := --blackbox $(TILE)

# clocks of the design descriptions
equiv_clocks = $(shell python3 -c 'import json, sys; \
    print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(1))
EQUIV_CLOCKS_$(TILE) := $(call equiv_clocks,designs/$(TILE).json)
EQUIV_CLOCKS_$(TOP) := $(call equiv_clocks,design.json)

# The checker refuses a path through a symbolic link, so the folder is the
# resolved build path, and its inputs lie one level down in in/.
equiv_dir = $(realpath build)/equiv/$(1)

equiv_comma := ,
equiv_space := $(subst x,,x x)
equiv_list = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach item,$(1),'$(item)')))]

# reference without scan_out, netlists from the layout database
define equiv_prepare
@test -n "$(realpath build)" || { echo "equivalence: no build folder"; exit 1; }
rm -rf $(2)
mkdir -p $(2)/in
cp -r build/$(1)/1_stages $(2)/in/stages
gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS_$(1))) $(EQUIV_BOXES_$(1)) --remove-port scan_out \
    --threads 4 --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_$(1)) \
    > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
EQUIV_ODB=build/$(1)/$(EQUIV_STAGE).odb EQUIV_INPUTS=$(2)/in laypnr -threads 4 -exit $(3) \
    > $(2)/netlist.log 2>&1 || { tail -20 $(2)/netlist.log; exit 1; }
endef

# Functional mode only: scan_en is held low. Several clocks need the control
# rule off, which leaves glitches and crossings unchecked.
define equiv_job
printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/$(3)', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(1)'" \
    "verilog_design2_top: '$(1)'" \
    "liberty_files: $(call equiv_list,$(EQUIV_LIBS_$(1)))" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: $(call equiv_list,$(EQUIV_CLOCKS_$(1)))" \
    $(if $(word 2,$(EQUIV_CLOCKS_$(1))),"control_rule: off") \
    "constants: {scan_en: 0}" \
    "hints: ['in/stages']" \
    "threads: 4" \
    "budget_wall_s: $(EQUIV_BUDGET)" \
    "report_json: $(4).json" \
    "log_file: $(4).log" \
    > $(2)/$(4).yaml
endef

# The exit status goes to a file, so that the next line can report it
# before make stops.
define equiv_run
cd $(2) && { timeout -k 30 $(EQUIV_TIMEOUT) /usr/bin/time -f '%e s wall, %U s user, %M kB peak' -o $(3).time \
    eqcheck --config $(3).yaml > $(3).out 2>&1; echo $$? > $(3).status; }
endef

equiv_status = $$(cat $(2)/$(3).status 2>/dev/null || echo none)

define equiv_expect_pass
status=$(equiv_status); \
case $$status in \
0) if grep -Eq '"verdict": *"EQUIVALENT"' $(2)/$(3).json 2>/dev/null; then \
       grep -h 'Verdict:' $(2)/$(3).out | sed 's/.*Verdict: /  /'; \
       echo "equivalence: $(1) $(EQUIV_STAGE) equals the RTL ($$(tail -1 $(2)/$(3).time))"; exit 0; \
   fi; \
   echo "equivalence: $(1) FAILED, exit 0 but $(2)/$(3).json does not say EQUIVALENT" ;; \
1) grep -h 'Found difference\|suspect' $(2)/$(3).out | head -12; \
   echo "equivalence: $(1) FAILED, the netlist is NOT equivalent to the RTL (see $(2)/$(3).log)" ;; \
2) grep -h 'Verdict:' $(2)/$(3).out; \
   echo "equivalence: $(1) FAILED, no answer from the checker, which counts as a failure" ;; \
124|137) echo "equivalence: $(1) FAILED, timed out after $(EQUIV_TIMEOUT) s" ;; \
*) tail -5 $(2)/$(3).out 2>/dev/null; \
   echo "equivalence: $(1) FAILED, the checker could not run or refused its inputs (exit $$status)" ;; \
esac; \
exit 1
endef

define equiv_expect_fault
status=$(equiv_status); \
grep -h 'fault planted' $(2)/netlist.log; \
case $$status in \
1) grep -h 'Found difference' $(2)/$(3).out; \
   echo "equivalence: $(1) planted fault found as expected ($$(tail -1 $(2)/$(3).time))"; exit 0 ;; \
0) echo "equivalence: $(1) FAILED, the netlist with a planted fault passed" ;; \
*) echo "equivalence: $(1) FAILED, no verdict on the planted fault (exit $$status)" ;; \
esac; \
exit 1
endef
