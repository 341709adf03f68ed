# Scan shift and four-state reset checks on the layout netlists. A missing
# input, a crash or a time-out fails.

include tools/scan.mk

SCAN_STAGE ?= 6_final
SCAN_TILE_STAGE ?= 6_final
SCAN_DIR := build/scan
SCAN_TIMEOUT := 600
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODEL := tb/models/fakeram_256x128.v
CLOCK_GATE_MODEL := tb/models/ICGx1_ASAP7_75t_R.v

.PHONY: check-scan check-scan-tile check-scan-top check-scan-fault \
    check-four-state check-four-state-rtl check-four-state-netlist check-four-state-fault

# netlists
# The final stage has the flow's own netlist, an earlier one is written from
# its database.
scan_netlist = $(if $(filter 6_final,$(2)),build/$(1)/6_final.v,$(SCAN_DIR)/netlists/$(1)_$(2).v)
scan_stage = $(if $(filter 6_final,$(2)),final,database)

define scan_netlist_final
@test -f build/$(1)/6_final.v || { echo "scan: build/$(1)/6_final.v is missing"; exit 1; }
endef

define scan_netlist_database
@test -f build/$(1)/$(2).odb || { echo "scan: build/$(1)/$(2).odb is missing"; exit 1; }
mkdir -p $(SCAN_DIR)/netlists
$(call layout_netlist,build/$(1)/$(2).odb,$(SCAN_DIR)/netlists/$(1)_$(2).v)
endef

prepare_netlist = $(call scan_netlist_$(call scan_stage,$(1),$(2)),$(1),$(2))

TILE_NETLIST = $(call scan_netlist,$(TILE),$(SCAN_STAGE))
TOP_NETLIST = $(call scan_netlist,$(TOP),$(SCAN_STAGE))
TOP_TILE_NETLIST = $(call scan_netlist,$(TILE),$(SCAN_TILE_STAGE))
TILE_CHAINS := build/$(TILE)/scan_chains.json
TOP_CHAINS := build/$(TOP)/scan_chains.json

# bench inputs: OUT,GENERATOR_ARGUMENTS
define scan_files
rm -rf $(1)
mkdir -p $(1)
python3 checks/scan_chain_files.py $(2) --cells $(SCAN_CELLS) --out $(1) > $(1)/files.log 2>&1 \
    || { cat $(1)/files.log; exit 1; }
@cat $(1)/files.log
endef

netlist_models = $(sort $(wildcard $(SCAN_CELLS)/asap7sc7p5t_*_RVT_*.v)) $(1)/cells_L.v $(1)/cells_SL.v $(SRAM_MODEL)

# one run: OUT,TOP,SIMULATE,ARGUMENTS
# The status goes to a file, so that the verdict can name a time-out.
define scan_run
$(MEASURE) $(1)/sim.time timeout -k 10 $(SCAN_TIMEOUT) $(call $(3),$(2),$(4)) \
    > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status
endef

scan_status = status=$$(cat $(1)/sim.status 2>/dev/null || echo none)

define scan_failure
grep -E '^(FAIL|chain [0-9]+:|  position|.*(error|FATAL))' $(1)/sim.log | head -40; \
case $$status in \
124|137) echo "$(2): FAILED, timed out after $(SCAN_TIMEOUT) s" ;; \
0) echo "$(2): FAILED, the bench ended without its closing line" ;; \
*) echo "$(2): FAILED, exit $$status (see $(1)/sim.log)" ;; \
esac
endef

# verdicts: OUT,PASS_LINE,NAME and OUT,EXPECTED_LINE,NAME
define scan_expect_pass
@$(call scan_status,$(1)); \
if [ "$$status" = 0 ] && grep -q '$(2)' $(1)/sim.log; then \
    grep -h '$(2)' $(1)/sim.log; echo "$(3): PASS ($$(tail -1 $(1)/sim.time))"; exit 0; \
fi; \
$(call scan_failure,$(1),$(3)); exit 1
endef

define scan_expect_fault
@$(call scan_status,$(1)); \
grep -h 'fault planted' $(1)/files.log 2>/dev/null; \
if [ "$$status" = 1 ] && grep -Eq '$(2)' $(1)/sim.log; then \
    grep -Eh '$(2)|^FAIL' $(1)/sim.log | head -6; echo "$(3): fault found as expected"; exit 0; \
fi; \
$(call scan_failure,$(1),$(3)) ; echo "$(3): FAILED, the planted fault was not reported as expected"; exit 1
endef

# scan shift
TILE_SCAN := $(SCAN_DIR)/$(TILE)
TOP_SCAN := $(SCAN_DIR)/$(TOP)
SCAN_PASS := scan shift: all [0-9]* chains PASS

check-scan: check-scan-tile check-scan-top

check-scan-tile:
	$(call prepare_netlist,$(TILE),$(SCAN_STAGE))
	$(call scan_files,$(TILE_SCAN),$(TILE_CHAINS) --netlist $(TILE_NETLIST))
	$(call scan_run,$(TILE_SCAN),scan_shift_tb,simulate_netlist,$(call simulate_include,$(TILE_SCAN)) \
	    $(call netlist_models,$(TILE_SCAN)) $(TILE_SCAN)/netlist.v checks/scan_shift_tb.sv +flops=$(TILE_SCAN)/flops.txt)
	$(call scan_expect_pass,$(TILE_SCAN),$(SCAN_PASS),scan $(TILE) $(SCAN_STAGE))

check-scan-top:
	$(call prepare_netlist,$(TOP),$(SCAN_STAGE))
	$(call prepare_netlist,$(TILE),$(SCAN_TILE_STAGE))
	$(call scan_files,$(TOP_SCAN),$(TOP_CHAINS) --tile-chains $(TILE_CHAINS) \
	    --netlist $(TOP_NETLIST) --netlist $(TOP_TILE_NETLIST))
	$(call scan_run,$(TOP_SCAN),scan_shift_tb,simulate_netlist,$(call simulate_define,SCAN_TOP) \
	    $(call simulate_include,$(TOP_SCAN)) $(call netlist_models,$(TOP_SCAN)) $(TOP_SCAN)/netlist.v \
	    checks/scan_shift_tb.sv +flops=$(TOP_SCAN)/flops.txt)
	$(call scan_expect_pass,$(TOP_SCAN),$(SCAN_PASS),scan $(TOP) $(SCAN_STAGE) with $(TILE) $(SCAN_TILE_STAGE))

# Two copies of the tile netlist with chain 0 broken: one link left open, and
# two flops exchanged, which keeps the length and shows only in the flops.
SCAN_FAULT_CUT := chain 0: scan_out follows scan_in at no length
SCAN_FAULT_SWAP := chain 0: 2 of [0-9]+ flops hold the wrong bit
SCAN_FAULT_ONLY := scan shift: 1 of 2 chains FAILED

check-scan-fault:
	$(call prepare_netlist,$(TILE),$(SCAN_STAGE))
	$(call scan_files,$(TILE_SCAN)_cut,$(TILE_CHAINS) --netlist $(TILE_NETLIST) --fault cut)
	$(call scan_run,$(TILE_SCAN)_cut,scan_shift_tb,simulate_netlist,$(call simulate_include,$(TILE_SCAN)_cut) \
	    $(call netlist_models,$(TILE_SCAN)_cut) $(TILE_SCAN)_cut/netlist.v checks/scan_shift_tb.sv \
	    +flops=$(TILE_SCAN)_cut/flops.txt)
	$(call scan_expect_fault,$(TILE_SCAN)_cut,$(SCAN_FAULT_CUT),scan fault cut)
	@grep -q '$(SCAN_FAULT_ONLY)' $(TILE_SCAN)_cut/sim.log || { echo "scan fault cut: FAILED, more than chain 0 failed"; exit 1; }
	$(call scan_files,$(TILE_SCAN)_swap,$(TILE_CHAINS) --netlist $(TILE_NETLIST) --fault swap)
	$(call scan_run,$(TILE_SCAN)_swap,scan_shift_tb,simulate_netlist,$(call simulate_include,$(TILE_SCAN)_swap) \
	    $(call netlist_models,$(TILE_SCAN)_swap) $(TILE_SCAN)_swap/netlist.v checks/scan_shift_tb.sv \
	    +flops=$(TILE_SCAN)_swap/flops.txt)
	$(call scan_expect_fault,$(TILE_SCAN)_swap,$(SCAN_FAULT_SWAP),scan fault swap)
	@grep -q '$(SCAN_FAULT_ONLY)' $(TILE_SCAN)_swap/sim.log || { echo "scan fault swap: FAILED, more than chain 0 failed"; exit 1; }

# four-state reset
FOUR_STATE_RTL := $(SCAN_DIR)/four_state_rtl
FOUR_STATE_NETLIST := $(SCAN_DIR)/four_state_netlist
FOUR_STATE_FAULT := $(SCAN_DIR)/four_state_fault
FOUR_STATE_PASS := four-state: all [0-9]* control outputs known

check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl:
	@test -n "$(RTL_$(TOP))" || { echo "four-state: no RTL file list for $(TOP)"; exit 1; }
	rm -rf $(FOUR_STATE_RTL)
	mkdir -p $(FOUR_STATE_RTL)
	$(call scan_run,$(FOUR_STATE_RTL),four_state_tb,simulate,$(RTL_$(TOP)) $(SRAM_MODEL) $(CLOCK_GATE_MODEL) \
	    checks/four_state_tb.sv)
	$(call scan_expect_pass,$(FOUR_STATE_RTL),$(FOUR_STATE_PASS),four-state $(TOP) RTL)

check-four-state-netlist:
	$(call prepare_netlist,$(TOP),$(SCAN_STAGE))
	$(call prepare_netlist,$(TILE),$(SCAN_TILE_STAGE))
	$(call scan_files,$(FOUR_STATE_NETLIST),$(TOP_CHAINS) --tile-chains $(TILE_CHAINS) \
	    --netlist $(TOP_NETLIST) --netlist $(TOP_TILE_NETLIST))
	$(call scan_run,$(FOUR_STATE_NETLIST),four_state_tb,simulate_netlist,$(call netlist_models,$(FOUR_STATE_NETLIST)) \
	    $(FOUR_STATE_NETLIST)/netlist.v checks/four_state_tb.sv)
	$(call scan_expect_pass,$(FOUR_STATE_NETLIST),$(FOUR_STATE_PASS),four-state $(TOP) $(SCAN_STAGE) with $(TILE) $(SCAN_TILE_STAGE))

# The copy of the RTL loses the reset of the AXI4-Lite slave's bvalid, which
# nothing else sets while the bus is idle.
check-four-state-fault:
	@test -n "$(RTL_$(TOP))" || { echo "four-state: no RTL file list for $(TOP)"; exit 1; }
	rm -rf $(FOUR_STATE_FAULT)
	mkdir -p $(FOUR_STATE_FAULT)/rtl
	cp $(filter rtl/%,$(RTL_$(TOP))) $(FOUR_STATE_FAULT)/rtl/
	sed -i -e '0,/s_axil_bvalid <= 1.b0;/{//d}' $(FOUR_STATE_FAULT)/rtl/sdm_axil_slave.sv
	@test "$$(diff rtl/sdm_axil_slave.sv $(FOUR_STATE_FAULT)/rtl/sdm_axil_slave.sv | grep -c '^<')" = 1 \
	    || { echo "four-state fault: FAILED, the reset line of s_axil_bvalid was not found"; exit 1; }
	@echo "fault planted: s_axil_bvalid keeps no reset value" > $(FOUR_STATE_FAULT)/files.log
	$(call scan_run,$(FOUR_STATE_FAULT),four_state_tb,simulate,$(patsubst rtl/%,$(FOUR_STATE_FAULT)/rtl/%,$(RTL_$(TOP))) \
	    $(SRAM_MODEL) $(CLOCK_GATE_MODEL) checks/four_state_tb.sv)
	$(call scan_expect_fault,$(FOUR_STATE_FAULT),FAIL s_axil_bvalid unknown,four-state fault)
	@test "$$(grep -c '^FAIL' $(FOUR_STATE_FAULT)/sim.log)" = 1 \
	    || { echo "four-state fault: FAILED, more than s_axil_bvalid failed"; exit 1; }
