# Project checks of the targets that the sign-off command does not measure,
# run on the layouts that the flow has written. A missing input fails.

CHECK_STAGE ?= 4_place
CHECK_TILE_DEF ?= build/sdm_tile/$(CHECK_STAGE).def
CHECK_TOP_DEF ?= build/taree_sdm/$(CHECK_STAGE).def
CHECK_TILE_CHAINS ?= build/sdm_tile/scan_chains.json
CHECK_TOP_CHAINS ?= build/taree_sdm/scan_chains.json
CHECK_SCRATCH ?= build/checks_scratch
CHECK_OPENROAD ?= openroad -exit -no_splash -threads 4

# The RVT floor holds only once the recovery ECO has run.
RECOVERED_STAGE ?= 6_final

.PHONY: check-floorplan-tile check-floorplan-top check-floorplan-fault \
    check-vt-tile check-vt-top check-rvt-tile check-rvt-top check-cells

# floorplan and scan: BLOCK DEF CHAINS LOG, with the reader's messages kept in the log
floorplan_check = mkdir -p $(CHECK_SCRATCH); \
    BLOCK=$(1) DEF=$(2) SCAN_CHAINS=$(3) $(CHECK_OPENROAD) checks/floorplan.tcl \
        > $(CHECK_SCRATCH)/$(4).log 2>&1; \
    status=$$?; grep -v '^\[INFO' $(CHECK_SCRATCH)/$(4).log

check-floorplan-tile:
	@$(call floorplan_check,sdm_tile,$(CHECK_TILE_DEF),$(CHECK_TILE_CHAINS),floorplan_tile); exit $$status

check-floorplan-top:
	@$(call floorplan_check,taree_sdm,$(CHECK_TOP_DEF),$(CHECK_TOP_CHAINS),floorplan_top); exit $$status

# The fault run moves rec_valid to the east edge in a copy of the tile's DEF,
# and passes only when the check fails on that pin.
FAULT_DEF := $(CHECK_SCRATCH)/sdm_tile_pin_moved.def

$(FAULT_DEF): $(CHECK_TILE_DEF) checks/fault_pin.py
	mkdir -p $(@D)
	python3 checks/fault_pin.py $< rec_valid $@

check-floorplan-fault: $(FAULT_DEF)
	@$(call floorplan_check,sdm_tile,$(FAULT_DEF),$(CHECK_TILE_CHAINS),floorplan_fault); \
	if [ $$status -ne 0 ] && grep -q '^FAIL pins_west .*rec_valid (east)' $(CHECK_SCRATCH)/floorplan_fault.log; then \
	    echo "fault found: rec_valid off the west edge"; \
	else \
	    echo "fault missed: no FAIL pins_west for rec_valid"; exit 1; \
	fi

# threshold mix per level
check-vt-tile:
	python3 checks/vt_mix.py $(CHECK_TILE_DEF)
check-vt-top:
	python3 checks/vt_mix.py $(CHECK_TOP_DEF)
check-rvt-tile:
	python3 checks/vt_mix.py --rvt-floor build/sdm_tile/$(RECOVERED_STAGE).def
check-rvt-top:
	python3 checks/vt_mix.py --rvt-floor build/taree_sdm/$(RECOVERED_STAGE).def

# cell counts against the plan and the locked ceilings
check-cells:
	python3 checks/cell_counts.py $(CHECK_TILE_DEF) $(CHECK_TOP_DEF)
