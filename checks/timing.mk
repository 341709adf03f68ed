# Flat timing of the top with the tiles' routed netlists, and the clock
# arrival at the port registers. A missing input or an unread report fails.

include tools/timing.mk

FLAT_SCRATCH ?= build/flat_timing
FLAT_TOP_NETLIST ?= build/taree_sdm/6_final.v
FLAT_TILE_NETLIST ?= build/sdm_tile/6_final.v
FLAT_TOP_SPEF ?= build/taree_sdm/6_final_rcx.spef
FLAT_TILE_SPEF ?= build/sdm_tile/6_final_rcx.spef
# A corner can have its own extraction, such as the sign-off run's
# build/signoff/sdm_tile/parasitics/FF.spef.
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_SPEF)
FLAT_TILE_SPEF_SS ?= $(FLAT_TILE_SPEF)
FLAT_TILE_SPEF_FF ?= $(FLAT_TILE_SPEF)
MEASURE ?= /usr/bin/time -f '%e s wall, %U s user, %M kB peak' -o

FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_TOP_SPEF_SS) $(FLAT_TOP_SPEF_FF) \
    $(FLAT_TILE_SPEF_SS) $(FLAT_TILE_SPEF_FF)

.PHONY: check-flat-timing check-flat-timing-fault check-flat-budget-fault check-port-skew \
    check-port-skew-fault late-clock-spef

# One run: SCRIPT RUN TOP_SPEF REPORT, whose last line must say "passed".
# Every run takes fresh netlist copies without fill, decap and tap cells,
# which have no pins and no timing view.
timing_check = run=$(FLAT_SCRATCH)/$(2); rm -rf $$run && mkdir -p $$run && \
    LC_ALL=C grep -Ev '^ *[A-Za-z0-9_]+ [^ ]+ \(\);$$' $(FLAT_TOP_NETLIST) > $$run/taree_sdm.v && \
    LC_ALL=C grep -Ev '^ *[A-Za-z0-9_]+ [^ ]+ \(\);$$' $(FLAT_TILE_NETLIST) > $$run/sdm_tile.v && \
    TOP_NETLIST=$$run/taree_sdm.v TILE_NETLIST=$$run/sdm_tile.v \
    TOP_SPEF_SS=$(if $(3),$(3),$(FLAT_TOP_SPEF_SS)) TOP_SPEF_FF=$(if $(3),$(3),$(FLAT_TOP_SPEF_FF)) \
    TILE_SPEF_SS=$(FLAT_TILE_SPEF_SS) TILE_SPEF_FF=$(FLAT_TILE_SPEF_FF) \
    REPORT_DIR=$$run $(MEASURE) $$run/run.time $(TIMING) $(1) > $$run/run.log 2>&1; \
    status=$$?; report=$$run/$(4); \
    if [ -s $$report ]; then cat $$report; elif [ -f $$run/run.log ]; then tail -20 $$run/run.log; fi; \
    if [ -f $$run/run.time ]; then cat $$run/run.time; fi; \
    if [ $$status -eq 0 ] && ! tail -1 $$report | grep -q ': passed$$'; then status=1; fi

check-flat-timing: $(FLAT_INPUTS)
	@$(call timing_check,checks/flat_timing.tcl,flat,,flat_timing.rpt); exit $$status

check-port-skew: $(FLAT_INPUTS)
	@$(call timing_check,checks/port_skew.tcl,skew,,port_skew.rpt); exit $$status

# The fault runs give the wire into one tile's clock pin 15 kohm in a copy of
# the top's SPEF, which makes that tile's clock late by about 100 ps. Each
# passes only when its check fails on that tile.
FAULT_TILE := u_tile_3
late_tile_clock = mkdir -p $(FLAT_SCRATCH)/fault && \
    awk -v instance=$(FAULT_TILE) -v ohms=15000 ' \
        BEGIN { pin = instance ":clk" } \
        $$1 ~ /^\*[0-9]+$$/ && $$2 == instance { pin = $$1 ":clk" } \
        /^\*D_NET/ { clock_net = 0 } \
        /^\*(CONN|CAP|RES|END)/ { section = $$1 } \
        section == "*CONN" && $$2 == pin { clock_net = 1 } \
        section == "*RES" && clock_net && ($$2 == pin || $$3 == pin) { $$4 = ohms; found = 1 } \
        { print } \
        END { if (!found) { print "no wire to " pin > "/dev/stderr"; exit 1 } }' $(FLAT_TOP_SPEF_SS) > $(1)

# The same late clock alone, which the sign-off configurations' fault entries
# write over the top's SPEF in their copy of the build
LATE_CLOCK_SPEF := $(FLAT_SCRATCH)/fault/late_clock.spef

late-clock-spef: $(FLAT_TOP_SPEF_SS)
	$(call late_tile_clock,$(LATE_CLOCK_SPEF))

check-flat-timing-fault: $(FLAT_INPUTS)
	$(call late_tile_clock,$(FLAT_SCRATCH)/fault/flat_timing.spef)
	@$(call timing_check,checks/flat_timing.tcl,flat_fault,$(FLAT_SCRATCH)/fault/flat_timing.spef,flat_timing.rpt); \
	if [ $$status -ne 0 ] && grep -q '^FAIL hold .* at $(FAULT_TILE)/' $$report; then \
	    echo "fault found: hold into $(FAULT_TILE) fails with its clock late"; \
	else \
	    echo "fault missed: no failing hold path into $(FAULT_TILE)"; exit 1; \
	fi

# A copy of the tile's SDC that leaves the alphas 350 ps outside, less than
# the top takes, must fail the budget table.
check-flat-budget-fault: $(FLAT_INPUTS)
	mkdir -p $(FLAT_SCRATCH)/fault
	sed 's/-max 550 $$alpha_out/-max 350 $$alpha_out/' constraints/sdm_tile.func.sdc > $(FLAT_SCRATCH)/fault/sdm_tile.func.sdc
	grep -q -- '-max 350 $$alpha_out' $(FLAT_SCRATCH)/fault/sdm_tile.func.sdc
	@export TILE_FUNC_SDC=$(FLAT_SCRATCH)/fault/sdm_tile.func.sdc; \
	$(call timing_check,checks/flat_timing.tcl,budget_fault,,flat_timing.rpt); \
	if [ $$status -ne 0 ] && grep -q '^FAIL tile port budget output alpha_out' $$report; then \
	    echo "fault found: the alphas' outside share is over a 350 ps budget"; \
	else \
	    echo "fault missed: no alpha budget over 350 ps"; exit 1; \
	fi

check-port-skew-fault: $(FLAT_INPUTS)
	$(call late_tile_clock,$(FLAT_SCRATCH)/fault/port_skew.spef)
	@$(call timing_check,checks/port_skew.tcl,skew_fault,$(FLAT_SCRATCH)/fault/port_skew.spef,port_skew.rpt); \
	if [ $$status -ne 0 ] && grep -q '^  $(FAULT_TILE)/' $$report; then \
	    echo "fault found: port registers of $(FAULT_TILE) off the mean"; \
	else \
	    echo "fault missed: no port register of $(FAULT_TILE) over the limit"; exit 1; \
	fi
