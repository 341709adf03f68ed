# Vt recovery ECO on the closed databases of both levels

VT_VIEW_DIR := build/$(TILE)/vt
VT_TILE_VIEWS := $(VT_VIEW_DIR)/$(TILE).lef $(foreach corner,SS TT FF,$(VT_VIEW_DIR)/$(TILE)_$(corner).lib)
VT_STAGES := 6_final 7_vt
VT_LEAKAGE := $(foreach stage,$(VT_STAGES),build/vt_recovery/$(stage)/$(TILE).tsv build/vt_recovery/$(stage)/$(TOP).tsv)
VT_SCRATCH := build/vt_recovery/scratch

.PHONY: vt-tile vt-views-tile vt-top vt-leakage vt-leakage-fault signoff-vt-tile signoff-vt-top \
    check-vt-recovered check-vt-recovered-fault

vt-tile: build/$(TILE)/7_vt.gds
vt-views-tile: $(VT_TILE_VIEWS)
vt-top: build/$(TOP)/7_vt.gds
vt-leakage: build/vt_recovery/leakage.rpt

# sign-off's extraction of the closed layout, which the swaps are timed on
EXTRACTION = openroad -no_init -no_splash -threads 1 -exit
# and of the recovered one, which the hand-off carries
build/%/6_final_rcx.inputs: build/%/6_final.def flow/common/extract.tcl flow/%/setup.tcl FORCE
	$(call stamp,$(PICTURE_VERSION))
build/%/7_vt_rcx.inputs: build/%/7_vt.def flow/common/extract.tcl flow/%/setup.tcl FORCE
	$(call stamp,$(PICTURE_VERSION))
build/$(TOP)/6_final_rcx.inputs build/$(TOP)/7_vt_rcx.inputs: $(TILE_VIEWS)
build/%/6_final_rcx.spef: build/%/6_final_rcx.inputs
	BLOCK=$* EXTRACT_STAGE=6_final $(MEASURE) build/$*/6_final_rcx.time $(EXTRACTION) flow/common/extract.tcl \
	    > build/$*/6_final_rcx.log 2>&1 || { tail -20 build/$*/6_final_rcx.log; exit 1; }
build/%/7_vt_rcx.spef: build/%/7_vt_rcx.inputs
	BLOCK=$* EXTRACT_STAGE=7_vt $(MEASURE) build/$*/7_vt_rcx.time $(EXTRACTION) flow/common/extract.tcl \
	    > build/$*/7_vt_rcx.log 2>&1 || { tail -20 build/$*/7_vt_rcx.log; exit 1; }

# swaps on the closed database
build/%/7_vt.inputs: build/%/6_final.odb build/%/6_final_rcx.spef $(COMMON_LAYOUT) flow/common/vt_recovery.tcl \
    flow/common/vt_views.tcl flow/common/routed_reports.tcl flow/common/checks.tcl $(MODES) FORCE
	$(call stamp,$(LAYOUT_VERSION))
build/$(TOP)/7_vt.inputs: $(TILE_VIEWS) $(VT_TILE_VIEWS)

build/$(TILE)/7_vt.odb build/$(TILE)/7_vt.def build/$(TILE)/7_vt.v &: build/$(TILE)/7_vt.inputs
	$(call layout,$(TILE),vt_recovery,7_vt)
build/$(TOP)/7_vt.odb build/$(TOP)/7_vt.def build/$(TOP)/7_vt.v &: build/$(TOP)/7_vt.inputs
	TILE_VIEWS=$(VT_VIEW_DIR) $(call layout,$(TOP),vt_recovery,7_vt)

# GDS: the swapped DEF over the cells' layouts
build/%/7_vt.gds.inputs: build/%/7_vt.def flow/common/gds.py FORCE
	$(call stamp,$(KLAYOUT_VERSION) $(GDS_MERGE))
build/$(TOP)/7_vt.gds.inputs: build/$(TILE)/7_vt.gds $(VT_TILE_VIEWS)

build/$(TILE)/7_vt.gds: build/$(TILE)/7_vt.gds.inputs
	BLOCK=$(TILE) $(MEASURE) build/$(TILE)/7_vt_gds.time $(GDS_MERGE) build/$(TILE)/7_vt.def $@ \
	    > build/$(TILE)/7_vt_gds.log 2>&1 || { tail -20 build/$(TILE)/7_vt_gds.log; exit 1; }

# The merge takes the tile's layout and LEF from build/$(TILE)/ under its
# working folder, so at the top it runs in a folder whose links there lead to
# the recovered tile.
VT_MERGE_DIR := build/$(TOP)/7_vt_merge
build/$(TOP)/7_vt.gds: build/$(TOP)/7_vt.gds.inputs
	rm -rf $(VT_MERGE_DIR) && mkdir -p $(VT_MERGE_DIR)/build/$(TILE) $(VT_MERGE_DIR)/flow/common
	ln -s $(CURDIR)/build/$(TILE)/7_vt.gds $(VT_MERGE_DIR)/build/$(TILE)/6_final.gds
	ln -s $(CURDIR)/$(VT_VIEW_DIR)/$(TILE).lef $(VT_MERGE_DIR)/build/$(TILE)/$(TILE).lef
	ln -s $(CURDIR)/flow/common/gds.py $(VT_MERGE_DIR)/flow/common/gds.py
	cd $(VT_MERGE_DIR) && BLOCK=$(TOP) $(MEASURE) $(CURDIR)/build/$(TOP)/7_vt_gds.time $(GDS_MERGE) \
	    $(CURDIR)/build/$(TOP)/7_vt.def $(CURDIR)/$@ > $(CURDIR)/build/$(TOP)/7_vt_gds.log 2>&1 \
	    || { tail -20 $(CURDIR)/build/$(TOP)/7_vt_gds.log; exit 1; }

# views of the recovered tile for the top, one corner a session
# The views stage reads BUILD_DIR/VIEW_STAGE.odb and writes beside it, so the
# recovered database is linked into the view folder.
$(VT_VIEW_DIR)/7_vt.odb: build/$(TILE)/7_vt.odb
	mkdir -p $(@D) && ln -sf ../7_vt.odb $@
$(VT_VIEW_DIR)/views_%.inputs: build/$(TILE)/7_vt.odb build/$(TILE)/6_final_rcx.spef flow/common/setup.tcl \
    flow/$(TILE)/setup.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl) flow/common/views.tcl constraints/$(TILE).func.sdc FORCE
	$(call stamp,$(LAYOUT_VERSION) 7_vt)

VT_VIEW_SPEF := VIEW_SPEF=build/$(TILE)/6_final_rcx.spef
$(VT_VIEW_DIR)/$(TILE)_SS.lib $(VT_VIEW_DIR)/$(TILE).lef &: $(VT_VIEW_DIR)/views_SS.inputs $(VT_VIEW_DIR)/7_vt.odb
	CORNER=SS VIEW_STAGE=7_vt BUILD_DIR=$(VT_VIEW_DIR) $(VT_VIEW_SPEF) $(call layout,$(TILE),views,vt/views_SS)
$(VT_VIEW_DIR)/$(TILE)_%.lib: $(VT_VIEW_DIR)/views_%.inputs $(VT_VIEW_DIR)/7_vt.odb
	CORNER=$* VIEW_STAGE=7_vt BUILD_DIR=$(VT_VIEW_DIR) $(VT_VIEW_SPEF) $(call layout,$(TILE),views,vt/views_$*)

# leakage at TT before and after, one session a level and stage
LEAKAGE_LAYOUT = flow/common/setup.tcl flow/%/setup.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl) \
    flow/common/vt_leakage.tcl flow/common/vt_views.tcl constraints/%.func.sdc
build/vt_recovery/6_final/%.inputs: build/%/6_final.odb $(LEAKAGE_LAYOUT) FORCE
	$(call stamp,$(LAYOUT_VERSION))
build/vt_recovery/7_vt/%.inputs: build/%/7_vt.odb $(LEAKAGE_LAYOUT) FORCE
	$(call stamp,$(LAYOUT_VERSION))
build/vt_recovery/6_final/$(TOP).inputs: $(TILE_VIEWS)
build/vt_recovery/7_vt/$(TOP).inputs: $(VT_TILE_VIEWS)

build/vt_recovery/6_final/%.tsv: build/vt_recovery/6_final/%.inputs
	CORNER=TT LEAKAGE_STAGE=6_final $(call layout,$*,vt_leakage,6_final_leakage)
build/vt_recovery/7_vt/$(TILE).tsv: build/vt_recovery/7_vt/$(TILE).inputs
	CORNER=TT LEAKAGE_STAGE=7_vt $(call layout,$(TILE),vt_leakage,7_vt_leakage)
build/vt_recovery/7_vt/$(TOP).tsv: build/vt_recovery/7_vt/$(TOP).inputs
	TILE_VIEWS=$(VT_VIEW_DIR) CORNER=TT LEAKAGE_STAGE=7_vt $(call layout,$(TOP),vt_leakage,7_vt_leakage)

# The report fails where recovery raised the leakage of a level.
build/vt_recovery/leakage.rpt build/vt_recovery/leakage.csv &: $(VT_LEAKAGE) eco/leakage_report.py
	python3 eco/leakage_report.py --tile $(foreach stage,$(VT_STAGES),build/vt_recovery/$(stage)/$(TILE).tsv) \
	    --top $(foreach stage,$(VT_STAGES),build/vt_recovery/$(stage)/$(TOP).tsv) --out build/vt_recovery/leakage

# The fault run gives the report the stages in the wrong order, so that
# recovery seems to raise leakage, and passes only when the report fails so.
vt-leakage-fault: $(VT_LEAKAGE) eco/leakage_report.py
	@mkdir -p $(VT_SCRATCH); \
	python3 eco/leakage_report.py --tile build/vt_recovery/7_vt/$(TILE).tsv build/vt_recovery/6_final/$(TILE).tsv \
	    --top build/vt_recovery/7_vt/$(TOP).tsv build/vt_recovery/6_final/$(TOP).tsv \
	    --out $(VT_SCRATCH)/leakage > $(VT_SCRATCH)/leakage_fault.log 2>&1; \
	status=$$?; cat $(VT_SCRATCH)/leakage_fault.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL leakage $(TILE)' $(VT_SCRATCH)/leakage_fault.log; then \
	    echo "fault found: leakage raised at $(TILE)"; \
	else \
	    echo "fault missed: no FAIL leakage for $(TILE)"; exit 1; \
	fi

# threshold mix after recovery: SLVT cap and RVT floor at each level
check-vt-recovered: build/$(TILE)/7_vt.def build/$(TOP)/7_vt.def
	@$(MAKE) --no-print-directory RECOVERED_STAGE=7_vt check-rvt-tile check-rvt-top

# The fault run takes every RVT cell of the recovered tile to SLVT in a copy
# of its DEF, and passes only when both shares fail there.
VT_FAULT_DEF := $(VT_SCRATCH)/$(TILE)_all_slvt.def
$(VT_FAULT_DEF): build/$(TILE)/7_vt.def
	mkdir -p $(@D)
	sed -E 's/^( *- [^ ]+ [^ ]+)_R( |$$)/\1_SL\2/' $< > $@

check-vt-recovered-fault: $(VT_FAULT_DEF)
	@python3 checks/vt_mix.py --rvt-floor $(VT_FAULT_DEF) > $(VT_SCRATCH)/vt_fault.log 2>&1; \
	status=$$?; cat $(VT_SCRATCH)/vt_fault.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL rvt_share' $(VT_SCRATCH)/vt_fault.log \
	    && grep -q '^FAIL slvt_share' $(VT_SCRATCH)/vt_fault.log; then \
	    echo "fault found: RVT floor and SLVT cap fail on an all-SLVT tile"; \
	else \
	    echo "fault missed: vt_mix passed an all-SLVT tile"; exit 1; \
	fi

# sign-off of the recovered levels
signoff-vt-tile: vt-tile
	$(SIGNOFF) run signoff/$(TILE).vt.toml $(RECORD) $(RELEASE) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(TILE)_vt
signoff-vt-top: vt-top
	$(SIGNOFF) run signoff/$(TOP).vt.toml $(RECORD) $(RELEASE) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(TOP)_vt
