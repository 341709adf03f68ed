# Taree-SDM implementation flow

include tools/tools.mk

TILE := sdm_tile
TOP := taree_sdm

# RTL of a design description, globs expanded in order, each file once
design_files = $(shell python3 -c 'import glob, json, sys; \
    names = [n for p in json.load(open(sys.argv[1]))["files"] for n in (sorted(glob.glob(p)) or [p])]; \
    print(" ".join(dict.fromkeys(names)))' $(1))
RTL_$(TILE) := $(call design_files,designs/$(TILE).json)
RTL_$(TOP) := $(call design_files,design.json)

# The top reads the tile as a macro, from views of this tile stage.
TILE_VIEW_STAGE ?= 6_final
TILE_VIEWS := build/$(TILE)/$(TILE).lef $(foreach corner,SS TT FF,build/$(TILE)/$(TILE)_$(corner).lib)
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
MACRO_LIBS_$(TILE) :=
MACRO_LIBS_$(TOP) := -macro_lib $(SRAM_LIB) -macro_lib build/$(TILE)/$(TILE)_SS.lib

MEASURE = /usr/bin/time -f '%e s wall, %U s user, %M kB peak' -o

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all tile top synth-tile floorplan-tile scan-tile place-tile views-tile \
    synth-top floorplan-top scan-top place-top clean-tile clean-top FORCE

all: tile

tile: place-tile
synth-tile: build/$(TILE)/1_synth.v
floorplan-tile: build/$(TILE)/2_floorplan.odb
scan-tile: build/$(TILE)/3_scan.odb
place-tile: build/$(TILE)/4_place.odb
views-tile: $(TILE_VIEWS)

top: place-top
synth-top: build/$(TOP)/1_synth.v
floorplan-top: build/$(TOP)/2_floorplan.odb
scan-top: build/$(TOP)/3_scan.odb
place-top: build/$(TOP)/4_place.odb

# Input stamps: the checksums of a stage's inputs and tools. A stamp is only
# rewritten when they change, so a stage reruns on new content, never on a
# newer date alone.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON_LAYOUT := flow/common/setup.tcl flow/%/setup.tcl

build/$(TILE)/1_synth.inputs: $(RTL_$(TILE)) constraints/$(TILE).func.sdc tools/synth.tcl FORCE
	$(call stamp,$(SYNTHESIS_VERSION))
build/$(TOP)/1_synth.inputs: $(RTL_$(TOP)) constraints/$(TOP).func.sdc tools/synth.tcl \
    build/$(TILE)/$(TILE)_SS.lib FORCE
	$(call stamp,$(SYNTHESIS_VERSION))
build/%/2_floorplan.inputs: build/%/1_synth.v $(COMMON_LAYOUT) flow/common/floorplan.tcl \
    flow/%/floorplan.tcl constraints/%.func.sdc FORCE
	$(call stamp,$(LAYOUT_VERSION))
build/%/3_scan.inputs: build/%/2_floorplan.odb $(COMMON_LAYOUT) flow/common/scan_swap.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))
build/%/4_place.inputs: build/%/3_scan.odb $(COMMON_LAYOUT) flow/common/place.tcl \
    flow/common/scan_stitch.tcl flow/common/checks.tcl flow/%/eco.tcl constraints/%.func.sdc FORCE
	$(call stamp,$(LAYOUT_VERSION))
build/$(TOP)/2_floorplan.inputs build/$(TOP)/4_place.inputs: $(TILE_VIEWS)
build/$(TILE)/views_%.inputs: build/$(TILE)/$(TILE_VIEW_STAGE).odb flow/common/setup.tcl \
    flow/$(TILE)/setup.tcl flow/common/views.tcl constraints/$(TILE).func.sdc FORCE
	$(call stamp,$(LAYOUT_VERSION) $(TILE_VIEW_STAGE))

# synthesis
build/%/1_synth.v: build/%/1_synth.inputs
	$(MEASURE) build/$*/1_synth.time $(SYNTHESIS) $* build/$* constraints/$*.func.sdc \
	    $(RTL_$*) $(MACRO_LIBS_$*) > build/$*/1_synth.log 2>&1 || { tail -20 build/$*/1_synth.log; exit 1; }

# layout stages: run flow/common/STAGE.tcl for the block, log and time it
layout = BLOCK=$(1) $(MEASURE) build/$(1)/$(3).time $(LAYOUT) flow/common/$(2).tcl \
    > build/$(1)/$(3).log 2>&1 || { tail -20 build/$(1)/$(3).log; exit 1; }

build/%/2_floorplan.odb: build/%/2_floorplan.inputs
	$(call layout,$*,floorplan,2_floorplan)
build/%/3_scan.odb: build/%/3_scan.inputs
	$(call layout,$*,scan_swap,3_scan)
build/%/4_place.odb: build/%/4_place.inputs
	$(call layout,$*,place,4_place)

# tile views for the top, one corner a session
build/$(TILE)/$(TILE)_SS.lib build/$(TILE)/$(TILE).lef &: build/$(TILE)/views_SS.inputs
	CORNER=SS VIEW_STAGE=$(TILE_VIEW_STAGE) $(call layout,$(TILE),views,views_SS)
build/$(TILE)/$(TILE)_%.lib: build/$(TILE)/views_%.inputs
	CORNER=$* VIEW_STAGE=$(TILE_VIEW_STAGE) $(call layout,$(TILE),views,views_$*)

clean-tile:
	rm -rf build/$(TILE)
clean-top:
	rm -rf build/$(TOP)

FORCE:
