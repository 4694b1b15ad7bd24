OPENROAD ?= openroad

TILE_DIR = $(BUILD)/cgra_tile
TILE_SDC = constraints/cgra_tile.func.sdc
TILE_RAM_DIR = $(TILE_DIR)/ram
TILE_RAM_LIBS = $(MACRO_NAMES:%=$(TILE_RAM_DIR)/%.lib)
TILE_SETUP = flow/tile_setup.tcl

# The image step needs Qt, which runs headless on its offscreen platform.
TILE_ENV = TILE_OUT=$(TILE_DIR) TILE_SDC=$(TILE_SDC) TILE_RAM_LIB_DIR=$(TILE_RAM_DIR) QT_QPA_PLATFORM=offscreen

# usage: $(call run_tile_stage,SCRIPT,LOG,MORE ENVIRONMENT)
define run_tile_stage
	mkdir -p $(TILE_DIR)/logs
	start=$$(date +%s); \
	$(TILE_ENV) $(3) $(OPENROAD) -no_init -no_splash -exit $(1) > $(TILE_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/$(2).log; exit 1; }; \
	echo "cgra_tile $(2) $$start $$(date +%s)" >> $(BUILD)/stage_times.txt
endef

.PHONY: tile-floorplan tile-pdn tile-scan tile-place tile-abstract

tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pdn: $(TILE_DIR)/3_pdn.odb
tile-scan: $(TILE_DIR)/4_scan.odb
tile-place: $(TILE_DIR)/5_place.odb
tile-abstract: $(TILE_DIR)/abstract/cgra_tile_early_slow.lib $(TILE_DIR)/abstract/cgra_tile_early_fast.lib

# stamps
$(TILE_DIR)/floorplan.hash: FORCE
	@scripts/stamp $@ "$(DONT_USE_CELLS)" $(TILE_SETUP) flow/tile_floorplan.tcl

$(TILE_DIR)/pdn.hash: FORCE
	@scripts/stamp $@ "" $(TILE_SETUP) flow/tile_pdn.tcl

$(TILE_DIR)/scan.hash: FORCE
	@scripts/stamp $@ "" $(TILE_SETUP) flow/tile_scan.tcl

$(TILE_DIR)/place.hash: FORCE
	@scripts/stamp $@ "$(DONT_USE_CELLS)" $(TILE_SETUP) flow/tile_place.tcl $(TILE_SDC)

$(TILE_DIR)/abstract.hash: FORCE
	@scripts/stamp $@ "" $(TILE_SETUP) flow/tile_abstract.tcl $(TILE_SDC)

# sram views without power groups
# A view equal to the one before keeps its date, and its stamp takes that date.
.SECONDARY: $(MACRO_NAMES:%=$(TILE_RAM_DIR)/%.hash)
$(TILE_RAM_DIR)/%.hash: FORCE
	@scripts/stamp $@ "" scripts/tile_ram_liberty.py $(KIT_LIB_DIR)/$*.lib

$(TILE_RAM_DIR)/%.lib: $(TILE_RAM_DIR)/%.hash
	mkdir -p $(@D)
	python3 scripts/tile_ram_liberty.py $(KIT_LIB_DIR)/$*.lib $@.new
	if [ -f $@ ] && cmp -s $@.new $@; then rm $@.new; touch -r $@ $<; else mv $@.new $@; fi

# stages
# The floorplan also writes an early LEF (outline and signal pins) of its own,
# and the placement stage an early abstract for trials; the top reads only the
# routed tile's views.
$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/floorplan.hash $(TILE_DIR)/1_synth.v $(TILE_RAM_LIBS)
	$(call run_tile_stage,flow/tile_floorplan.tcl,2_floorplan)

$(TILE_DIR)/3_pdn.odb: $(TILE_DIR)/2_floorplan.odb $(TILE_DIR)/pdn.hash
	$(call run_tile_stage,flow/tile_pdn.tcl,3_pdn)

$(TILE_DIR)/4_scan.odb: $(TILE_DIR)/3_pdn.odb $(TILE_DIR)/scan.hash
	$(call run_tile_stage,flow/tile_scan.tcl,4_scan)

$(TILE_DIR)/5_place.odb: $(TILE_DIR)/4_scan.odb $(TILE_DIR)/place.hash
	$(call run_tile_stage,flow/tile_place.tcl,5_place)

# abstract
# Each corner is written in a session of its own, from a copy of the SDC
# without set_driving_cell, which would otherwise be counted into every arc.
$(TILE_DIR)/abstract/cgra_tile.sdc: $(TILE_DIR)/abstract.hash
	mkdir -p $(@D)
	grep -v set_driving_cell $(TILE_SDC) > $@

$(TILE_DIR)/abstract/cgra_tile_early_slow.lib: $(TILE_DIR)/5_place.odb $(TILE_DIR)/abstract/cgra_tile.sdc
	$(call run_tile_stage,flow/tile_abstract.tcl,abstract_slow,TILE_CORNERS=slow TILE_SDC=$(TILE_DIR)/abstract/cgra_tile.sdc)

$(TILE_DIR)/abstract/cgra_tile_early_fast.lib: $(TILE_DIR)/5_place.odb $(TILE_DIR)/abstract/cgra_tile.sdc
	$(call run_tile_stage,flow/tile_abstract.tcl,abstract_fast,TILE_CORNERS=fast TILE_SDC=$(TILE_DIR)/abstract/cgra_tile.sdc)

# floorplan and scan targets of the placed tile
.PHONY: tile-check-floorplan
tile-check-floorplan: $(TILE_DIR)/5_place.odb
	scripts/check_floorplan.tcl tile $<
