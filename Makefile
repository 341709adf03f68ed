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

# open tools for the GDS and the picture
GDS_MERGE = $(PYTHON_EXE) flow/common/gds.py
KLAYOUT_VERSION := $(shell $(PYTHON_EXE) -c 'import klayout.db; print("klayout", klayout.db.__version__)' 2>&1 | head -1)
PICTURE = openroad -no_init -no_splash -exit
PICTURE_VERSION := $(shell openroad -version 2>&1 | head -1)

MEASURE = /usr/bin/time -f '%e s wall, %U s user, %M kB peak' -o

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all tile top synth-tile floorplan-tile scan-tile place-tile clock-tile groute-tile \
    route-tile eco-tile fill-tile final-tile gds-tile views-tile picture-tile \
    synth-top floorplan-top scan-top place-top clock-top groute-top route-top eco-top \
    fill-top final-top gds-top picture-top power-sources-top clean-tile clean-top FORCE

all: tile

tile: gds-tile views-tile picture-tile
synth-tile: build/$(TILE)/1_synth.v
floorplan-tile: build/$(TILE)/2_floorplan.odb
scan-tile: build/$(TILE)/3_scan.odb
place-tile: build/$(TILE)/4_place.odb
clock-tile: build/$(TILE)/5_1_clock.odb
groute-tile: build/$(TILE)/5_2_groute.odb
route-tile: build/$(TILE)/5_3_route.odb
eco-tile: build/$(TILE)/5_4_eco.odb
fill-tile: build/$(TILE)/5_5_fill.odb
final-tile: build/$(TILE)/6_final.odb
gds-tile: build/$(TILE)/6_final.gds
views-tile: $(TILE_VIEWS)
picture-tile: build/$(TILE)/layout.png

top: gds-top picture-top power-sources-top
synth-top: build/$(TOP)/1_synth.v
floorplan-top: build/$(TOP)/2_floorplan.odb
scan-top: build/$(TOP)/3_scan.odb
place-top: build/$(TOP)/4_place.odb
clock-top: build/$(TOP)/5_1_clock.odb
groute-top: build/$(TOP)/5_2_groute.odb
route-top: build/$(TOP)/5_3_route.odb
eco-top: build/$(TOP)/5_4_eco.odb
fill-top: build/$(TOP)/5_5_fill.odb
final-top: build/$(TOP)/6_final.odb
gds-top: build/$(TOP)/6_final.gds
picture-top: build/$(TOP)/layout.png
power-sources-top: build/$(TOP)/power_sources.txt build/$(TOP)/power.toml

# Input stamps: the checksums of a stage's inputs and tools. A stamp is only
# rewritten when they change, so a stage reruns on new content, never on a
# newer date alone. The scratch copy is named by the shell's process, since
# CI runs several makes side by side.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.$$$$.new; \
if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

COMMON_LAYOUT := flow/common/setup.tcl flow/%/setup.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl)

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
MODES = constraints/%.func.sdc constraints/%.shift.sdc
build/%/5_1_clock.inputs: build/%/4_place.odb $(COMMON_LAYOUT) flow/common/clock.tcl \
    flow/%/clock.tcl flow/common/checks.tcl $(MODES) FORCE
	$(call stamp,$(LAYOUT_VERSION))
build/%/5_2_groute.inputs: build/%/5_1_clock.odb $(COMMON_LAYOUT) flow/common/groute.tcl \
    flow/common/checks.tcl $(MODES) FORCE
	$(call stamp,$(LAYOUT_VERSION))
build/%/5_3_route.inputs: build/%/5_2_groute.odb $(COMMON_LAYOUT) flow/common/route.tcl \
    flow/common/routed_reports.tcl $(MODES) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(ROUTE_THREADS))
build/%/5_4_eco.inputs: build/%/5_3_route.odb $(COMMON_LAYOUT) flow/common/eco_route.tcl \
    flow/%/eco_route.tcl flow/common/routed_reports.tcl $(MODES) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(ROUTE_THREADS))
build/%/5_5_fill.inputs: build/%/5_4_eco.odb $(COMMON_LAYOUT) flow/common/fill.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))
build/%/6_final.inputs: build/%/5_5_fill.odb $(COMMON_LAYOUT) flow/common/final.tcl \
    flow/common/routed_reports.tcl $(MODES) FORCE
	$(call stamp,$(LAYOUT_VERSION))
build/%/6_final.gds.inputs: build/%/6_final.def flow/common/gds.py FORCE
	$(call stamp,$(KLAYOUT_VERSION) $(GDS_MERGE))
build/%/layout.inputs: build/%/6_final.def flow/common/picture.tcl FORCE
	$(call stamp,$(PICTURE_VERSION) $(PICTURE))
build/$(TOP)/2_floorplan.inputs build/$(TOP)/4_place.inputs build/$(TOP)/5_1_clock.inputs \
    build/$(TOP)/5_2_groute.inputs build/$(TOP)/5_3_route.inputs build/$(TOP)/5_4_eco.inputs \
    build/$(TOP)/5_5_fill.inputs build/$(TOP)/6_final.inputs build/$(TOP)/power_sources.inputs \
    build/$(TOP)/layout.inputs: $(TILE_VIEWS)
build/$(TOP)/6_final.gds.inputs: build/$(TILE)/6_final.gds
build/$(TILE)/views_%.inputs: build/$(TILE)/$(TILE_VIEW_STAGE).odb flow/common/setup.tcl \
    flow/$(TILE)/setup.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl) flow/common/views.tcl constraints/$(TILE).func.sdc FORCE
	$(call stamp,$(LAYOUT_VERSION) $(TILE_VIEW_STAGE))

# synthesis
build/%/1_synth.v: build/%/1_synth.inputs
	$(MEASURE) build/$*/1_synth.time $(SYNTHESIS) $* build/$* constraints/$*.func.sdc \
	    $(RTL_$*) $(MACRO_LIBS_$*) > build/$*/1_synth.log 2>&1 || { tail -20 build/$*/1_synth.log; exit 1; }

# layout stages: run flow/common/STAGE.tcl for the block, log and time it
layout = BLOCK=$(1) LAYOUT_THREADS=$(LAYOUT_THREADS) $(MEASURE) build/$(1)/$(3).time $(LAYOUT) flow/common/$(2).tcl \
    > build/$(1)/$(3).log 2>&1 || { tail -20 build/$(1)/$(3).log; exit 1; }

build/%/2_floorplan.odb: build/%/2_floorplan.inputs
	$(call layout,$*,floorplan,2_floorplan)
build/%/3_scan.odb: build/%/3_scan.inputs
	$(call layout,$*,scan_swap,3_scan)
build/%/4_place.odb: build/%/4_place.inputs
	$(call layout,$*,place,4_place)
build/%/5_1_clock.odb: build/%/5_1_clock.inputs
	$(call layout,$*,clock,5_1_clock)
build/%/5_2_groute.odb: build/%/5_2_groute.inputs
	$(call layout,$*,groute,5_2_groute)
build/%/5_3_route.odb: private LAYOUT_THREADS = $(ROUTE_THREADS)
build/%/5_3_route.odb: build/%/5_3_route.inputs
	$(call layout,$*,route,5_3_route)
build/%/5_4_eco.odb: private LAYOUT_THREADS = $(ROUTE_THREADS)
build/%/5_4_eco.odb: build/%/5_4_eco.inputs
	$(call layout,$*,eco_route,5_4_eco)
build/%/5_5_fill.odb: build/%/5_5_fill.inputs
	$(call layout,$*,fill,5_5_fill)
build/%/6_final.odb build/%/6_final.def &: build/%/6_final.inputs
	$(call layout,$*,final,6_final)

# GDS: the routed DEF over the cells' layouts, and the tiles' at the top
build/%/6_final.gds: build/%/6_final.gds.inputs
	BLOCK=$* $(MEASURE) build/$*/6_final_gds.time $(GDS_MERGE) build/$*/6_final.def $@ \
	    > build/$*/6_final_gds.log 2>&1 || { tail -20 build/$*/6_final_gds.log; exit 1; }

# bump source points of the top's supply for the drop analysis
build/$(TOP)/power_sources.inputs: build/$(TOP)/6_final.odb flow/common/setup.tcl \
    flow/$(TOP)/setup.tcl flow/$(TOP)/power_sources.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))
build/$(TOP)/power_sources.txt: build/$(TOP)/power_sources.inputs
	BLOCK=$(TOP) $(LAYOUT) flow/$(TOP)/power_sources.tcl > build/$(TOP)/power_sources.log 2>&1 \
	    || { tail -20 build/$(TOP)/power_sources.log; exit 1; }

# The committed sign-off part must equal this one ([[rebuilt]] in the top's
# configurations).
build/$(TOP)/power.toml: build/$(TOP)/power_sources.txt signoff/power_sources.py
	python3 signoff/power_sources.py $< $@

# layout picture, drawn from the DEF
build/%/layout.png: build/%/layout.inputs
	BLOCK=$* QT_QPA_PLATFORM=offscreen $(PICTURE) flow/common/picture.tcl \
	    > build/$*/layout_png.log 2>&1 || { tail -20 build/$*/layout_png.log; exit 1; }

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

# Checks, sign-off and CI
include tools/equivalence.mk
-include checks/checks.mk
include checks/power.mk
include checks/scan.mk
include checks/timing.mk
include flow/handoff.mk
include flow/report.mk
include project.mk
include eco/eco.mk

# Pictures for the documents, committed with their generators: the top's
# floorplan from its final DEF and the small routed pictures of both levels.
.PHONY: doc-pictures
doc-pictures: build/$(TOP)/6_final.def build/$(TILE)/6_final.def
	BLOCK=$(TOP) openroad -exit -no_splash doc/images/floorplan_shapes.tcl > build/$(TOP)/floorplan_shapes.log 2>&1
	$(PYTHON_EXE) doc/images/floorplan_picture.py build/$(TOP)/floorplan_shapes.txt doc/images/$(TOP)_floorplan.png 480
	BLOCK=$(TOP) WIDTH=480 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash doc/images/picture.tcl \
	    > build/$(TOP)/doc_picture.log 2>&1
	BLOCK=$(TILE) WIDTH=360 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash doc/images/picture.tcl \
	    > build/$(TILE)/doc_picture.log 2>&1
