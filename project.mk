# Verification, sign-off and CI targets. The flow's targets are above in the
# Makefile; the tools' command lines are in tools/.

SIGNOFF := signoff
SIGNOFF_OUT := build/signoff

.PHONY: model-test function-tile function-top coverage-top early-tile early-top ci

# reference model self-test
model-test:
	python3 model/test_model.py

# testbench, coverage and mutants on the RTL
FUNCTION_CORES ?= 4
function-tile:
	$(SIGNOFF) run signoff/$(TILE).toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) \
	    --out $(SIGNOFF_OUT)/function_$(TILE)
function-top:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,mutants -j $(FUNCTION_CORES) \
	    --out $(SIGNOFF_OUT)/function_$(TOP)
coverage-top:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,coverage -j $(FUNCTION_CORES) \
	    --out $(SIGNOFF_OUT)/coverage_$(TOP)

# constraints and taps before routing: the tile on its placed layout, the top on
# its synthesized netlist, read with tile views from the placed tile
early-tile: build/$(TILE)/4_place.odb
	$(SIGNOFF) run signoff/$(TILE).toml --early build/$(TILE)/4_place.def --out $(SIGNOFF_OUT)/early_$(TILE)
early-top:
	$(MAKE) TILE_VIEW_STAGE=4_place views-tile synth-top
	$(SIGNOFF) run signoff/$(TOP).toml --early build/$(TOP)/1_synth.v --out $(SIGNOFF_OUT)/early_$(TOP)

# CI places the tile first, then runs four lanes side by side at pinned
# thread counts (two sign-off runs at FUNCTION_CORES, the layout lane at
# LAYOUT_THREADS, the rest on one or two). The top's coverage follows the
# layout lane's short steps, beside the top's mutants, which take longest.
# Every step runs even when an earlier one failed, so one CI run shows every
# miss, and each step's output is printed whole after the lanes end.
CI_FIRST := place-tile
CI_LANES := function-top|function-tile|check-floorplan-tile check-floorplan-fault \
    check-floorplan-fault-die early-tile early-top coverage-top|model-test equiv-tile \
    equiv-tile-fault check-scan-tile-placed check-four-state-rtl check-four-state-fault
CI_LOGS := build/ci

# CI has no routed tile, so the scan check reads the placed one
.PHONY: check-scan-tile-placed
check-scan-tile-placed:
	$(MAKE) --no-print-directory SCAN_STAGE=4_place check-scan-tile check-scan-fault

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	run_step() { \
	    if $(MAKE) --no-print-directory $$1 > $(CI_LOGS)/$$1.log 2>&1; then echo 0; else echo 1; fi \
	        > $(CI_LOGS)/$$1.status; \
	}; \
	start=$$(date +%s); \
	for step in $(CI_FIRST); do run_step $$step; done; \
	echo '$(CI_LANES)' | tr '|' '\n' > $(CI_LOGS)/lanes; \
	while read -r lane; do \
	    ( for step in $$lane; do run_step $$step; done ) & \
	done < $(CI_LOGS)/lanes; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_FIRST) $$(cat $(CI_LOGS)/lanes); do \
	    echo "=== $$step"; cat $(CI_LOGS)/$$step.log; \
	    if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# Whole sign-off: every level to GDS, the sign-off command on each, the Vt
# recovery ECO and its sign-off at both levels, the project's own checks on
# the final layouts, and the hand-off views with their checks. RECORD=--record
# renews runs/signoff.csv from the runs, and RELEASE=--release applies the
# release bars at every level. Each whole run takes SIGNOFF_CORES.
RECORD ?=
RELEASE ?=
SIGNOFF_CORES ?= 12
# The configurations' faults read what the own steps build (scratch folders,
# hand-off views, leakage tables), so the sign-off runs come last.
SIGNOFF_STEPS := vt-leakage \
    check-floorplan-tile check-floorplan-top check-vt-final check-vt-recovered \
    check-cells check-scan check-four-state check-flat-timing check-port-skew \
    check-flat-timing-vt check-current-density equiv-tile-final equiv-top-final views check-views \
    signoff-tile signoff-top signoff-vt-tile signoff-vt-top

.PHONY: signoff signoff-tile signoff-top equiv-tile-final equiv-top-final check-flat-timing-vt \
    check-vt-final
signoff-tile: tile
	$(SIGNOFF) run signoff/$(TILE).toml $(RECORD) $(RELEASE) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(TILE)
signoff-top: top
	$(SIGNOFF) run signoff/$(TOP).toml $(RECORD) $(RELEASE) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(TOP)
equiv-tile-final:
	$(MAKE) --no-print-directory EQUIV_STAGE=6_final equiv-tile
equiv-top-final:
	$(MAKE) --no-print-directory EQUIV_STAGE=6_final equiv-top

# The floorplan checks hold the placed design to the plan's utilization, so
# they read the placed stage; the Vt mix is read on the routed layouts.
check-vt-final:
	$(MAKE) --no-print-directory CHECK_STAGE=6_final check-vt-tile check-vt-top

# flat timing and port skew of the handed-over, recovered netlists
check-flat-timing-vt: build/$(TOP)/7_vt.v build/$(TILE)/7_vt.v
	$(MAKE) --no-print-directory FLAT_SCRATCH=build/flat_timing_vt \
	    FLAT_TOP_NETLIST=build/$(TOP)/7_vt.v FLAT_TILE_NETLIST=build/$(TILE)/7_vt.v \
	    FLAT_TOP_SPEF=build/$(TOP)/6_final_rcx.spef FLAT_TILE_SPEF=build/$(TILE)/6_final_rcx.spef \
	    check-flat-timing check-port-skew

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
