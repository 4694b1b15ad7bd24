OPENROAD ?= openroad

TOP_DIR = $(BUILD)/cgra_top

# inputs
# The top reads the routed tile's own views from its floorplan on. The
# placement stage's abstract (cgra_tile_early.lef) serves early trials only.
export TOP_DIR
export TOP_NETLIST = $(TOP_DIR)/1_synth.v
export TOP_SDC = constraints/cgra_top.func.sdc
export TILE_LEF = $(BUILD)/cgra_tile/views/cgra_tile.lef
export TILE_LIB = $(BUILD)/cgra_tile/views/cgra_tile_slow.lib

# floorplan
# The spine is 40 um, not the planned 30, because the top has 2.5 times the
# planned cells. At 30 um its rows were 55.8% full and the detailed router's
# first pass left 31,462 markers, nearly all of them on M2 and M3 at cell pins.
export TOP_CHANNEL = 12
export TOP_SPINE = 40
export TOP_HALO = 2

# power grid
# The north pins stand in the gaps between the M7 straps.
export TOP_M7_WIDTH = 0.544
export TOP_M7_PITCH = 5.4
export TOP_M7_OFFSET = 2.0
export TOP_M8_WIDTH = 2.0
export TOP_M8_PITCH = 6.25
export TOP_M9_WIDTH = 2.0
export TOP_M9_PITCH = 6.25

# drop run at the typical corner
# The tile's workload power is an estimate until the tile has its own power run:
# 13 mW of SRAMs (2 mW a bank, 5 mW the context) and 20 mW of logic.
export TOP_SUPPLY_V = 0.7
export TOP_TILE_POWER_MW = 33
export TOP_IR_SCALE = 1.25

# threads
# The top's stages run at a fixed thread count, so that a run repeats exactly.
TOP_THREADS = 12

# routing layers
# M8 and M9 carry power only.
export TOP_SIGNAL_LAYERS = M2-M7
export TOP_CLOCK_LAYERS = M4-M7

# detailed route
# A pass of the router that rips up every net takes 45 to 64 minutes at the
# top. The route stage runs the router's two first passes and then repair
# passes at the markers, at most TOP_ROUTE_STEPS of them (25 is the whole
# repair schedule of scripts/top_back_droute.tcl), and the database is saved in
# every case. The limits count steps, not minutes, so that the stages write the
# same database on a faster or slower machine.
export TOP_ROUTE_STEPS = 25

# ECO route
# The first round of the ECO's held route runs at most TOP_ECO_STEPS repair
# passes, each later round at most TOP_ECO_ROUND_STEPS; a round
# that leaves markers is followed by one that routes their nets again, up to
# TOP_ECO_ROUNDS rounds in all.
export TOP_ECO_STEPS = 25
export TOP_ECO_ROUND_STEPS = 25
export TOP_ECO_ROUNDS = 3

# placement
export TOP_PLACE_DENSITY = 0.5
export TOP_PORT_REGION = 10

TOP_FLOORPLAN_SETTINGS = $(TOP_CHANNEL) $(TOP_SPINE) $(TOP_HALO) $(TOP_M7_WIDTH) $(TOP_M7_PITCH) $(TOP_M7_OFFSET)
TOP_PDN_SETTINGS = $(TOP_M7_WIDTH) $(TOP_M7_PITCH) $(TOP_M7_OFFSET) $(TOP_M8_WIDTH) $(TOP_M8_PITCH) \
                   $(TOP_M9_WIDTH) $(TOP_M9_PITCH) $(TOP_SUPPLY_V)
TOP_PLACE_SETTINGS = $(TOP_PLACE_DENSITY) $(TOP_PORT_REGION) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(DONT_USE_CELLS)

.PHONY: top-floorplan top-pdn top-grid-drop top-place top-check-floorplan

top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-grid-drop: $(TOP_DIR)/3_pdn_drop.rpt
top-place: $(TOP_DIR)/5_place.odb $(TOP_DIR)/top_place.png

# stamps
$(TOP_DIR)/floorplan.hash: FORCE | $(TILE_LEF)
	@scripts/stamp $@ "$(TOP_FLOORPLAN_SETTINGS)" flow/top_floorplan.tcl $(TILE_LEF)

$(TOP_DIR)/pdn.hash: FORCE
	@scripts/stamp $@ "$(TOP_PDN_SETTINGS)" flow/top_pdn.tcl

$(TOP_DIR)/drop.hash: FORCE | $(TILE_LIB)
	@scripts/stamp $@ "$(TOP_SUPPLY_V) $(TOP_TILE_POWER_MW) $(TOP_IR_SCALE)" flow/top_grid_drop.tcl $(TILE_LIB)

$(TOP_DIR)/place.hash: FORCE | $(TILE_LIB)
	@scripts/stamp $@ "$(TOP_PLACE_SETTINGS)" flow/top_place.tcl scripts/ordered_mirroring.tcl $(TOP_SDC) $(TILE_LIB)

# stages
$(TOP_DIR)/2_floorplan.odb: $(TILE_LEF) $(TOP_DIR)/1_synth.v $(TOP_DIR)/floorplan.hash
	start=$$(date +%s); \
	NUM_THREADS=$(TOP_THREADS) $(OPENROAD) -exit -no_init -log $(TOP_DIR)/2_floorplan.log flow/top_floorplan.tcl || exit 1; \
	echo "cgra_top 2_floorplan $$start $$(date +%s)" >> $(BUILD)/stage_times.txt

# The grid stage also writes bumps.toml, the bump list for the sign-off configuration.
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/pdn.hash $(TOP_DIR)/2_floorplan.odb
	start=$$(date +%s); \
	NUM_THREADS=$(TOP_THREADS) $(OPENROAD) -exit -no_init -log $(TOP_DIR)/3_pdn.log flow/top_pdn.tcl || exit 1; \
	echo "cgra_top 3_pdn $$start $$(date +%s)" >> $(BUILD)/stage_times.txt

$(TOP_DIR)/3_pdn_drop.rpt: $(TILE_LIB) $(TOP_DIR)/3_pdn.odb $(TOP_DIR)/drop.hash
	DROP_ODB=$(TOP_DIR)/3_pdn.odb DROP_REPORT=$@ \
	  $(OPENROAD) -exit -no_init -log $(TOP_DIR)/3_pdn_drop.log flow/top_grid_drop.tcl

$(TOP_DIR)/5_place.odb: $(TILE_LIB) $(TOP_DIR)/3_pdn.odb $(TOP_DIR)/place.hash
	start=$$(date +%s); \
	NUM_THREADS=$(TOP_THREADS) $(OPENROAD) -exit -no_init -log $(TOP_DIR)/5_place.log flow/top_place.tcl || exit 1; \
	echo "cgra_top 5_place $$start $$(date +%s)" >> $(BUILD)/stage_times.txt

$(TOP_DIR)/image.hash: FORCE
	@scripts/stamp $@ "" flow/top_image.tcl

$(TOP_DIR)/top_place.png: $(TOP_DIR)/5_place.odb $(TOP_DIR)/image.hash
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE=$(abspath $@) \
	  $(OPENROAD) -no_splash -gui -exit flow/top_image.tcl > $(TOP_DIR)/top_place_image.log 2>&1
	test -s $@

# floorplan and scan targets of the placed top
top-check-floorplan: $(TOP_DIR)/5_place.odb
	scripts/check_floorplan.tcl top $<
