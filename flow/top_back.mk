# tile views
# The tile's back end writes one view a corner. TOP_TILE_LEF is the abstract
# that the top was floorplanned with; the tile's GDS replaces it in the top's GDS.
# Both are order-only prerequisites of the stamps that hash them, so that a clean
# build makes them first.
TOP_TILE_VIEW_DIR ?= $(BUILD)/cgra_tile/views
TOP_TILE_LEF ?= $(TILE_LEF)
TOP_TILE_GDS ?= $(BUILD)/cgra_tile/9_final.gds
TOP_TILE_VIEWS = $(TOP_TILE_VIEW_DIR)/cgra_tile_slow.lib $(TOP_TILE_VIEW_DIR)/cgra_tile_fast.lib
export TOP_TILE_VIEW_DIR TOP_TILE_LEF TOP_TILE_GDS

# die of the current floorplan (top-place-3), in um
TOP_DIE = 468.720 299.430
TOP_BUMPS = signoff/cgra_top.bumps.toml

TOP_BACK_SETUP = scripts/top_back_setup.tcl
TOP_VIEW_DIR = $(TOP_DIR)/views
TOP_MODELS = $(TILE_CORNERS_ALL:%=$(TOP_VIEW_DIR)/cgra_top_%.lib)

.PHONY: top-scan top-cts top-groute top-route top-eco top-vt top-slew top-final top-views top-bumps top-check-bumps

top-scan: $(TOP_DIR)/6_scan.odb
top-cts: $(TOP_DIR)/7_cts.odb
top-groute: $(TOP_DIR)/8_groute.odb
top-route: $(TOP_DIR)/8_route.odb
top-eco: $(TOP_DIR)/8_eco.odb
top-vt: $(TOP_DIR)/8_vt.odb
top-slew: $(TOP_DIR)/8_slew.odb
top-final: $(TOP_DIR)/9_final.gds $(TOP_DIR)/top_final.png
top-views: $(TOP_VIEW_DIR)/cgra_top_slow.spef $(TOP_VIEW_DIR)/cgra_top.lef $(TOP_MODELS)
top-bumps: $(TOP_BUMPS)

# usage: $(call run_top_stage,SCRIPT,LOG)
define run_top_stage
	mkdir -p $(TOP_DIR)/logs
	start=$$(date +%s); \
	NUM_THREADS=$(TOP_THREADS) $(OPENROAD) -exit -no_init -no_splash $(1) > $(TOP_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/$(2).log; exit 1; }; \
	echo "cgra_top $(2) $$start $$(date +%s)" >> $(BUILD)/stage_times.txt
endef

# stamps
# The tile's views are order-only prerequisites: they are built when missing,
# and the stamps, which hash their content, decide whether a stage reruns.
$(TOP_DIR)/scan.hash: FORCE | $(TOP_TILE_VIEWS)
	@scripts/stamp $@ "$(DONT_USE_CELLS)" $(TOP_BACK_SETUP) flow/top_scan.tcl scripts/ordered_mirroring.tcl scripts/top_back_scan_check.tcl \
	  $(TOP_SDC) $(TOP_TILE_VIEWS)

# clock leaf split in the tree stage: limit in ps at register pins at the slow
# corner on the placement estimate, which read extracted leaves up to 10% low
# (the specification's limit is 60 ps at TT)
export TOP_TREE_SLEW_PS = 45

$(TOP_DIR)/cts.hash: FORCE | $(TOP_TILE_VIEWS)
	@scripts/stamp $@ "$(DONT_USE_CELLS) $(TOP_TREE_SLEW_PS)" $(TOP_BACK_SETUP) flow/top_cts.tcl scripts/ordered_mirroring.tcl scripts/top_back_balance.tcl \
	  scripts/top_back_split.tcl scripts/top_back_report.tcl \
	  $(TOP_SDC) $(TOP_TILE_VIEWS)

$(TOP_DIR)/groute.hash: FORCE | $(TOP_TILE_VIEWS)
	@scripts/stamp $@ "$(DONT_USE_CELLS) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS)" $(TOP_BACK_SETUP) flow/top_route.tcl scripts/top_back_ports.tcl \
	  scripts/top_clock_route.tcl scripts/eco_route.tcl scripts/top_back_droute.tcl \
	  scripts/top_back_report.tcl scripts/top_back_balance.tcl $(TOP_SDC) $(TOP_TILE_VIEWS)

$(TOP_DIR)/route.hash: FORCE | $(TOP_TILE_VIEWS)
	@scripts/stamp $@ "$(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_ROUTE_STEPS)" $(TOP_BACK_SETUP) flow/top_detail.tcl scripts/top_back_droute.tcl \
	  scripts/top_back_report.tcl

$(TOP_DIR)/eco.hash: FORCE | $(TOP_TILE_VIEWS)
	@scripts/stamp $@ "$(DONT_USE_CELLS) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_ECO_STEPS)" $(TOP_BACK_SETUP) flow/top_extract.tcl flow/top_eco.tcl scripts/top_back_ports.tcl scripts/eco_route.tcl scripts/eco_markers.tcl scripts/top_back_droute.tcl scripts/top_back_report.tcl \
	  $(TOP_SDC) $(TOP_TILE_VIEWS)

$(TOP_DIR)/eco_rounds.hash: FORCE
	@scripts/stamp $@ "$(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_ECO_ROUND_STEPS) $(TOP_ECO_ROUNDS)" $(TOP_BACK_SETUP) flow/top_eco_rounds.tcl scripts/top_eco_rounds.sh scripts/eco_route.tcl scripts/eco_markers.tcl scripts/top_back_droute.tcl

# Vt swap: setup margin in ps on the ECO database's own extracted parasitics
export TOP_VT_MARGIN = 15
export VT_IN_ODB = $(TOP_DIR)/8_eco.odb
export VT_SPEF = $(TOP_DIR)/8_eco.spef
export VT_ODB = $(TOP_DIR)/8_vt.odb

$(TOP_DIR)/vt.hash: FORCE | $(TOP_TILE_VIEWS)
	@scripts/stamp $@ "$(DONT_USE_CELLS) $(TOP_VT_MARGIN)" $(TOP_BACK_SETUP) flow/top_extract.tcl flow/top_vt.tcl \
	  scripts/top_back_report.tcl $(TOP_SDC) $(TOP_TILE_VIEWS)

$(TOP_DIR)/slew.hash: FORCE | $(TOP_TILE_VIEWS)
	@scripts/stamp $@ "$(DONT_USE_CELLS) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_ECO_ROUND_STEPS)" $(TOP_BACK_SETUP) \
	  flow/top_extract.tcl flow/top_slew.tcl scripts/top_slew_check.tcl scripts/eco_route.tcl scripts/top_back_droute.tcl \
	  $(TOP_SDC) $(TOP_TILE_VIEWS)

$(TOP_DIR)/final.hash: FORCE | $(TOP_TILE_LEF) $(TOP_TILE_GDS)
	@scripts/stamp $@ "$(TOP_TILE_GDS)" $(TOP_BACK_SETUP) flow/top_finish.tcl scripts/top_back_stream.py \
	  scripts/top_back_scan_check.tcl $(TOP_TILE_LEF) $(TOP_TILE_GDS)

$(TOP_DIR)/views.hash: FORCE | $(TOP_TILE_VIEWS)
	@scripts/stamp $@ "" $(TOP_BACK_SETUP) flow/top_views.tcl flow/top_model.tcl scripts/top_model_outputs.tcl scripts/top_back_report.tcl $(TOP_SDC) $(TOP_TILE_VIEWS)

# usage: $(call check_top_chains,DATABASE,LOG)
define check_top_chains
	SCAN_DATABASE=$(1) SCAN_CHAINS=$(TOP_DIR)/scan_chains.txt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/top_back_scan_check.tcl > $(TOP_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/$(2).log; exit 1; }
endef

# stages
$(TOP_DIR)/6_scan.odb: $(TOP_DIR)/5_place.odb $(TOP_DIR)/scan.hash
	$(call run_top_stage,flow/top_scan.tcl,6_scan)
	$(call check_top_chains,$@,6_scan_chains)

$(TOP_DIR)/scan_chains.txt: $(TOP_DIR)/6_scan.odb

$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/6_scan.odb $(TOP_DIR)/cts.hash
	$(call run_top_stage,flow/top_cts.tcl,7_cts)

$(TOP_DIR)/8_groute.odb: $(TOP_DIR)/7_cts.odb $(TOP_DIR)/groute.hash
	$(call run_top_stage,flow/top_route.tcl,8_groute)

$(TOP_DIR)/8_route.odb: $(TOP_DIR)/8_groute.odb $(TOP_DIR)/route.hash
	$(call run_top_stage,flow/top_detail.tcl,8_route)

# The ECO reads the parasitics extracted from the routed database. Its first
# routing round is a stage of its own, and the rounds after it another.
$(TOP_DIR)/8_eco_round1.odb: $(TOP_DIR)/8_route.odb $(TOP_DIR)/eco.hash
	mkdir -p $(TOP_DIR)/logs
	EXTRACT_ODB=$(TOP_DIR)/8_route.odb EXTRACT_SPEF=$(TOP_DIR)/8_route.spef \
	  $(OPENROAD) -exit -no_init -no_splash flow/top_extract.tcl > $(TOP_DIR)/logs/8_route_extract.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/8_route_extract.log; exit 1; }
	$(call run_top_stage,flow/top_eco.tcl,8_eco)

$(TOP_DIR)/8_eco.odb: $(TOP_DIR)/8_eco_round1.odb $(TOP_DIR)/eco_rounds.hash
	mkdir -p $(TOP_DIR)/logs
	start=$$(date +%s); \
	NUM_THREADS=$(TOP_THREADS) OPENROAD=$(OPENROAD) scripts/top_eco_rounds.sh > $(TOP_DIR)/logs/8_eco_rounds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/8_eco_rounds.log; exit 1; }; \
	echo "cgra_top 8_eco_rounds $$start $$(date +%s)" >> $(BUILD)/stage_times.txt

# The Vt swap reads the parasitics extracted from the ECO's database.
$(TOP_DIR)/8_vt.odb: $(TOP_DIR)/8_eco.odb $(TOP_DIR)/vt.hash
	mkdir -p $(TOP_DIR)/logs
	EXTRACT_ODB=$(TOP_DIR)/8_eco.odb EXTRACT_SPEF=$(VT_SPEF) \
	  $(OPENROAD) -exit -no_init -no_splash flow/top_extract.tcl > $(TOP_DIR)/logs/8_eco_extract.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/8_eco_extract.log; exit 1; }
	$(call run_top_stage,flow/top_vt.tcl,8_vt)

# A north input port whose one load is over the slew limit on the extracted
# Vt database is routed again straight down M7 (flow/top_slew.tcl).
$(TOP_DIR)/8_slew.odb: $(TOP_DIR)/8_vt.odb $(TOP_DIR)/slew.hash
	mkdir -p $(TOP_DIR)/logs
	EXTRACT_ODB=$(TOP_DIR)/8_vt.odb EXTRACT_SPEF=$(TOP_DIR)/8_vt.spef \
	  $(OPENROAD) -exit -no_init -no_splash flow/top_extract.tcl > $(TOP_DIR)/logs/8_vt_extract.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/8_vt_extract.log; exit 1; }
	$(call run_top_stage,flow/top_slew.tcl,8_slew)
	EXTRACT_ODB=$@ EXTRACT_SPEF=$(TOP_DIR)/8_slew.spef \
	  $(OPENROAD) -exit -no_init -no_splash flow/top_extract.tcl > $(TOP_DIR)/logs/8_slew_extract.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/8_slew_extract.log; rm -f $@; exit 1; }
	SLEW_ODB=$@ SLEW_SPEF=$(TOP_DIR)/8_slew.spef \
	  $(OPENROAD) -exit -no_init -no_splash scripts/top_slew_check.tcl > $(TOP_DIR)/logs/8_slew_check.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/8_slew_check.log; rm -f $@; exit 1; }

$(TOP_DIR)/9_final.odb: $(TOP_DIR)/8_slew.odb $(TOP_DIR)/final.hash
	$(call run_top_stage,flow/top_finish.tcl,9_final)
	$(call check_top_chains,$@,9_final_chains)

$(TOP_DIR)/9_final.gds $(TOP_DIR)/9_final.v $(TOP_DIR)/9_final.def: $(TOP_DIR)/9_final.odb

$(TOP_DIR)/top_final.png: $(TOP_DIR)/9_final.odb $(TOP_DIR)/image.hash
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE=$(abspath $@) IMAGE_WIRES=1 \
	  $(OPENROAD) -no_splash -gui -exit flow/top_image.tcl > $(TOP_DIR)/logs/top_final_image.log 2>&1
	test -s $@

# views
$(TOP_VIEW_DIR)/cgra_top_slow.spef: $(TOP_DIR)/9_final.odb $(TOP_DIR)/views.hash
	$(call run_top_stage,flow/top_views.tcl,views)

$(TOP_VIEW_DIR)/cgra_top_fast.spef $(TOP_VIEW_DIR)/cgra_top.v: $(TOP_VIEW_DIR)/cgra_top_slow.spef

# Timing models are written one corner a session, from a copy of the SDC
# without set_driving_cell, which write_timing_model would count into every arc.
$(TOP_VIEW_DIR)/cgra_top.sdc: $(TOP_DIR)/views.hash
	mkdir -p $(@D)
	grep -v set_driving_cell $(TOP_SDC) > $@

# Each corner's model reads the tile's view of that corner, typical included.
$(TOP_VIEW_DIR)/cgra_top_%.lib: $(TOP_VIEW_DIR)/cgra_top_slow.spef $(TOP_VIEW_DIR)/cgra_top.sdc $(TOP_TILE_VIEW_DIR)/cgra_tile_%.lib
	TOP_VIEW_CORNER=$* $(OPENROAD) -exit -no_init -no_splash flow/top_model.tcl > $(TOP_DIR)/logs/model_$*.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/model_$*.log; exit 1; }

$(TOP_VIEW_DIR)/cgra_top.lef: $(TOP_VIEW_DIR)/cgra_top_slow.lib

# bump list
# The sign-off configuration includes a committed copy, which must equal the
# list that the grid stage writes from the database.
$(TOP_BUMPS): scripts/top_back_bumps.py flow/top_back.mk
	python3 scripts/top_back_bumps.py --die $(TOP_DIE) --output $@

top-check-bumps: $(TOP_BUMPS) $(TOP_DIR)/3_pdn.odb
	diff <(tail -n +2 $(TOP_BUMPS)) <(tail -n +2 $(TOP_DIR)/bumps.toml) > /dev/null \
	  || { echo "bumps: $(TOP_BUMPS) differs from $(TOP_DIR)/bumps.toml"; exit 1; }
	@echo "bumps: $(TOP_BUMPS) equals $(TOP_DIR)/bumps.toml"
