# Reports on finished layouts, which build nothing themselves

# Cells by kind at every stage present, in order, since each stage's kinds
# carry over to the next. GROWTH_DIR_x points a level at layouts built
# elsewhere. The top's timing still reads the tile's views from build/sdm_tile.
GROWTH_STAGES := 2_floorplan 3_scan 4_1_global 4_place 5_1_clock 5_2_groute 5_3_route 5_4_eco 6_final 7_vt
GROWTH_DIR_$(TILE) ?= build/$(TILE)
GROWTH_DIR_$(TOP) ?= build/$(TOP)

.PHONY: report-cell-growth report-cell-growth-tile report-cell-growth-top
report-cell-growth: report-cell-growth-tile report-cell-growth-top
report-cell-growth-tile:
	$(call cell_growth,$(TILE))
report-cell-growth-top:
	$(call cell_growth,$(TOP))

define cell_growth
@rm -rf build/$(1)/cell_growth build/$(1)/cell_growth.rpt; mkdir -p build/$(1)/cell_growth
@found=0; for stage in $(GROWTH_STAGES); do \
    [ -f $(GROWTH_DIR_$(1))/$$stage.odb ] || continue; found=1; \
    echo "cell growth: $(1) $$stage"; \
    STAGE=$$stage BUILD_DIR=$(GROWTH_DIR_$(1)) \
        $(call layout,$(1),cell_growth,cell_growth/$$stage) || exit 1; \
done; \
if [ $$found = 0 ]; then echo "cell growth: no stage of $(1) in $(GROWTH_DIR_$(1))"; exit 1; fi
@cat build/$(1)/cell_growth.rpt
endef
