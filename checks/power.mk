# Current density of the top's supply straps on M5 to M9, from a strap-level
# resistor model of the routed layout. A missing input fails.

CHECK_SCRATCH ?= build/checks_scratch
CHECK_DENSITY_STAGE ?= 7_vt
CHECK_DENSITY_DEF ?= build/$(TOP)/$(CHECK_DENSITY_STAGE).def
CHECK_DENSITY_SOURCES ?= build/$(TOP)/power_sources.txt
CHECK_DENSITY_TILE_LEF ?= build/$(TILE)/$(TILE).lef
CHECK_DENSITY_SRAM_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
CHECK_DENSITY_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CHECK_DENSITY_RC ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
CHECK_DENSITY_FIGURES ?= runs/signoff.csv
CHECK_DENSITY_REPORT ?= $(CHECK_SCRATCH)/current_density_$(CHECK_DENSITY_STAGE).rpt

# The recovered top is loaded with the recovered configurations' power, any
# other stage with the closed ones.
CHECK_DENSITY_POWER ?= $(if $(filter 7_vt,$(CHECK_DENSITY_STAGE)),.vt)

.PHONY: check-current-density check-current-density-fault

# DEF REPORT [REDIRECT], with the verdict in status: 0 pass, 1 fail, 2 not measured
density_check = mkdir -p $(CHECK_SCRATCH); \
    python3 checks/current_density.py $(1) --sources $(CHECK_DENSITY_SOURCES) \
        --tile-lef $(CHECK_DENSITY_TILE_LEF) --sram-lef $(CHECK_DENSITY_SRAM_LEF) \
        --tech-lef $(CHECK_DENSITY_TECH_LEF) --rc-file $(CHECK_DENSITY_RC) \
        --figures $(CHECK_DENSITY_FIGURES) --top $(TOP)$(CHECK_DENSITY_POWER) --tile $(TILE)$(CHECK_DENSITY_POWER) \
        --report $(2) $(3); \
    status=$$?

check-current-density: $(CHECK_DENSITY_DEF) $(CHECK_DENSITY_SOURCES)
	@$(call density_check,$(CHECK_DENSITY_DEF),$(CHECK_DENSITY_REPORT)); exit $$status

# The fault run narrows the busiest M9 strap of the worst pad to a quarter of
# its width in a copy of the DEF, and passes only when the check fails with
# that strap's end as the worst pad's worst. The layout may fail the limit
# already, so a FAIL verdict alone proves nothing.
FAULT_STRAP_DEF := $(CHECK_SCRATCH)/taree_sdm_strap_narrowed.def
FAULT_STRAP_EXPECT := $(CHECK_SCRATCH)/taree_sdm_strap_narrowed.expect
FAULT_STRAP_REPORT := $(CHECK_SCRATCH)/current_density_fault.rpt

check-current-density-fault:
	@$(call density_check,$(CHECK_DENSITY_DEF),$(CHECK_DENSITY_REPORT),> /dev/null); \
	if ! tail -1 $(CHECK_DENSITY_REPORT) | grep -q '^\(PASS\|FAIL\) current density:'; then \
	    echo "fault not run: no verdict on $(CHECK_DENSITY_DEF)"; exit 1; \
	fi; \
	python3 checks/fault_strap.py $(CHECK_DENSITY_DEF) $(CHECK_DENSITY_REPORT) $(FAULT_STRAP_DEF) \
	    $(FAULT_STRAP_EXPECT) || exit 1; \
	$(call density_check,$(FAULT_STRAP_DEF),$(FAULT_STRAP_REPORT),> /dev/null); \
	grep '^worst pad:' $(FAULT_STRAP_REPORT); tail -1 $(FAULT_STRAP_REPORT); \
	if [ $$status -eq 1 ] && tail -1 $(FAULT_STRAP_REPORT) | grep -q '^FAIL current density:' \
	    && grep '^worst pad:' $(FAULT_STRAP_REPORT) | grep -qF -f $(FAULT_STRAP_EXPECT); then \
	    echo "fault found: $$(cat $(FAULT_STRAP_EXPECT))"; \
	else \
	    echo "fault missed: no FAIL with $$(cat $(FAULT_STRAP_EXPECT))"; exit 1; \
	fi
