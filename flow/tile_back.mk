TILE_VIEW_DIR = $(TILE_DIR)/views
TILE_CORNERS_ALL = slow fast typical
TILE_VIEWS = $(TILE_VIEW_DIR)/cgra_tile.lef $(TILE_CORNERS_ALL:%=$(TILE_VIEW_DIR)/cgra_tile_%.lib)

.PHONY: tile-stitch tile-cts tile-route tile-eco tile-final tile-views tile-scan-sim

tile-stitch: $(TILE_DIR)/6_stitch.odb
tile-cts: $(TILE_DIR)/7_cts.odb
tile-route: $(TILE_DIR)/8_route.odb
tile-eco: $(TILE_DIR)/8_eco.odb
tile-final: $(TILE_DIR)/9_final.odb
tile-views: $(TILE_VIEWS)
tile-scan-sim: $(TILE_DIR)/scan_sim.log

# stamps
$(TILE_DIR)/stitch.hash: FORCE
	@scripts/stamp $@ "" $(TILE_SETUP) flow/tile_stitch.tcl scripts/tile_back_scan_check.tcl

$(TILE_DIR)/cts.hash: FORCE
	@scripts/stamp $@ "$(DONT_USE_CELLS)" $(TILE_SETUP) flow/tile_cts.tcl scripts/tile_back_report.tcl $(TILE_SDC)

$(TILE_DIR)/route.hash: FORCE
	@scripts/stamp $@ "$(DONT_USE_CELLS)" $(TILE_SETUP) flow/tile_route.tcl scripts/tile_back_report.tcl $(TILE_SDC)

$(TILE_DIR)/eco.hash: FORCE
	@scripts/stamp $@ "$(DONT_USE_CELLS)" $(TILE_SETUP) flow/tile_extract.tcl flow/tile_eco.tcl scripts/eco_route.tcl scripts/top_back_droute.tcl \
	  scripts/tile_back_report.tcl $(TILE_SDC)

$(TILE_DIR)/final.hash: FORCE
	@scripts/stamp $@ "" $(TILE_SETUP) flow/tile_finish.tcl scripts/tile_back_stream.py scripts/tile_back_scan_check.tcl

$(TILE_DIR)/views.hash: FORCE
	@scripts/stamp $@ "" flow/tile_views.tcl scripts/tile_back_report.tcl $(TILE_SDC)

$(TILE_DIR)/scan_sim.hash: FORCE
	@scripts/stamp $@ "" scripts/tile_back_scan_sim.py

# usage: $(call check_chains,DATABASE,LOG)
define check_chains
	SCAN_DATABASE=$(1) SCAN_CHAINS=$(TILE_DIR)/scan_chains.txt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/tile_back_scan_check.tcl > $(TILE_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/$(2).log; exit 1; }
endef

# stages
$(TILE_DIR)/6_stitch.odb: $(TILE_DIR)/5_place.odb $(TILE_DIR)/stitch.hash $(TILE_RAM_LIBS)
	$(call run_tile_stage,flow/tile_stitch.tcl,6_stitch)
	$(call check_chains,$@,6_stitch_scan)

$(TILE_DIR)/scan_chains.txt: $(TILE_DIR)/6_stitch.odb

$(TILE_DIR)/7_cts.odb: $(TILE_DIR)/6_stitch.odb $(TILE_DIR)/cts.hash
	$(call run_tile_stage,flow/tile_cts.tcl,7_cts)

$(TILE_DIR)/8_route.odb: $(TILE_DIR)/7_cts.odb $(TILE_DIR)/route.hash
	$(call run_tile_stage,flow/tile_route.tcl,8_route)

# The ECO reads the parasitics extracted from the routed database.
$(TILE_DIR)/8_eco.odb: $(TILE_DIR)/8_route.odb $(TILE_DIR)/eco.hash
	$(call run_tile_stage,flow/tile_extract.tcl,8_route_extract,EXTRACT_ODB=$(TILE_DIR)/8_route.odb EXTRACT_SPEF=$(TILE_DIR)/8_route.spef)
	$(call run_tile_stage,flow/tile_eco.tcl,8_eco)

$(TILE_DIR)/9_final.odb: $(TILE_DIR)/8_eco.odb $(TILE_DIR)/final.hash
	$(call run_tile_stage,flow/tile_finish.tcl,9_final)
	$(call check_chains,$@,9_final_scan)

$(TILE_DIR)/9_final.gds $(TILE_DIR)/9_final.v $(TILE_DIR)/9_final.def: $(TILE_DIR)/9_final.odb

# views
# Each corner is written in a session of its own, from a copy of the SDC
# without set_driving_cell or set_load, which write_timing_model would count
# into every arc. The 5 fF load put 26 ps on the mean clock-to-output arc at
# the slow corner.
$(TILE_VIEW_DIR)/cgra_tile.sdc: $(TILE_DIR)/views.hash
	mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_load $(TILE_SDC) > $@

$(TILE_VIEW_DIR)/cgra_tile_%.lib: $(TILE_DIR)/9_final.odb $(TILE_VIEW_DIR)/cgra_tile.sdc
	$(call run_tile_stage,flow/tile_views.tcl,views_$*,TILE_VIEW_CORNER=$*)

$(TILE_VIEW_DIR)/cgra_tile.lef: $(TILE_VIEW_DIR)/cgra_tile_slow.lib

# scan shift
$(TILE_DIR)/scan_sim.log: $(TILE_DIR)/9_final.v $(TILE_DIR)/scan_chains.txt $(TILE_DIR)/scan_sim.hash
	python3 scripts/tile_back_scan_sim.py --netlist $< --chains $(TILE_DIR)/scan_chains.txt \
	  --platform $(PLATFORM_DIR) --work $(TILE_DIR)/scan_sim > $@ 2>&1 || { tail -20 $@; exit 1; }
