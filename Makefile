SHELL := /bin/bash
.SUFFIXES:
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

NUM_THREADS ?= 8
export NUM_THREADS

BUILD ?= build
RTL_DIR ?= rtl
YOSYS ?= yosys
STA ?= sta

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SLOW_LIB_NAMES = asap7sc7p5t_AO_LVT_SS_nldm_211120 \
                 asap7sc7p5t_INVBUF_LVT_SS_nldm_220122 \
                 asap7sc7p5t_OA_LVT_SS_nldm_211120 \
                 asap7sc7p5t_SEQ_LVT_SS_nldm_220123 \
                 asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120
SLOW_LIB_SOURCES = $(foreach name,$(SLOW_LIB_NAMES),$(firstword $(wildcard $(KIT_LIB_DIR)/$(name).lib.gz $(KIT_LIB_DIR)/$(name).lib)))
MACRO_NAMES = fakeram7_256x32 fakeram7_64x256
MACRO_LIB_FILES = $(MACRO_NAMES:%=$(KIT_LIB_DIR)/%.lib)

# cells kept out of synthesis and repair
# every flop must have a scan twin (SDFH, which has QN only), so DFFHQx4 and the
# negative-edge, set-reset and latch cells are never used.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE = $(DONT_USE_CELLS) DFFHQNx2* DFFHQNx3*
export DONT_USE_CELLS

# design
N_ALU := $(shell sed -n 's/^ *localparam int N_ALU *= *\([0-9][0-9]*\) *;.*/\1/p' $(RTL_DIR)/cgra_pkg.sv)
$(if $(N_ALU),,$(error no N_ALU found in $(RTL_DIR)/cgra_pkg.sv))
export N_ALU
CLOCK_PERIOD = 1017.25
TILE_RTL = $(shell tclsh scripts/rtl_files.tcl $(RTL_DIR) cgra_tile)
TOP_RTL = $(RTL_DIR)/cgra_pkg.sv $(filter-out $(RTL_DIR)/cgra_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# synthesis settings, stamped with the inputs
export PLATFORM_DIR CLOCK_PERIOD SYNTH_DONT_USE MACRO_LIB_FILES
export ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
export ABC_LOAD_IN_FF = 3.898
export TIEHI_CELL = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL = TIELOx1_ASAP7_75t_L L
export BUF_CELL = BUFx2_ASAP7_75t_L A Y
# The top keeps the RTL's state encodings: Yosys's FSM recoding renamed the AHB-Lite
# slave's state bits, which sign-off's rtl check pairs by name (top-signoff-3).
TOP_SYNTH_OPTIONS = -nofsm
YOSYS_VERSION := $(shell $(YOSYS) -V 2>/dev/null)
SYNTH_SETTINGS = $(YOSYS_VERSION) $(CLOCK_PERIOD) $(SYNTH_DONT_USE) $(ABC_DRIVER_CELL) $(ABC_LOAD_IN_FF) $(TIEHI_CELL) $(TIELO_CELL) $(BUF_CELL)

.PHONY: synth synth-tile synth-top check-sdc FORCE
FORCE:

synth: synth-tile synth-top
synth-tile: $(BUILD)/cgra_tile/1_synth.v
synth-top: $(BUILD)/cgra_top/1_synth.v

# content stamps
# targets depend on these stamps and never on source dates, because every checkout
# gives the sources new dates while the build folder is kept.
$(BUILD)/cgra_tile/synth.hash: FORCE
	@scripts/stamp $@ "$(SYNTH_SETTINGS) $(TILE_RTL)" flow/synth.tcl flow/synth.abc $(TILE_RTL) $(SLOW_LIB_SOURCES) $(MACRO_LIB_FILES)

$(BUILD)/cgra_top/synth.hash: FORCE
	@scripts/stamp $@ "$(SYNTH_SETTINGS) $(TOP_SYNTH_OPTIONS) $(TOP_RTL)" flow/synth.tcl flow/synth.abc $(TOP_RTL) $(SLOW_LIB_SOURCES) $(MACRO_LIB_FILES)

# synthesis
# usage: $(call run_synth,TOP,RTL FILES,BLACK BOXES,SYNTH OPTIONS)
# A netlist equal to the one before keeps its date (and the stamp takes that date),
# so that the later stages run again only when the netlist's content changes.
define run_synth
	if [ -f $@ ]; then mv $@ $@.prev; fi
	mkdir -p $(@D)/lib
	for source in $(SLOW_LIB_SOURCES); do \
	  name=$$(basename $$source .gz); \
	  if [ $${source%.gz} != $$source ]; then gunzip -c $$source; else cat $$source; fi > $(@D)/lib/$$name || exit 1; \
	done
	DESIGN=$(1) OUT_DIR=$(@D) RTL_FILES="$(2)" SYNTH_BLACKBOXES="$(3)" SYNTH_OPTIONS="$(4)" \
	  LIB_FILES="$(addprefix $(@D)/lib/,$(notdir $(SLOW_LIB_SOURCES:.gz=)))" \
	  TMPDIR=/tmp $(YOSYS) -q -c flow/synth.tcl -l $(@D)/1_synth.log
	tclsh scripts/cell_count.tcl $(@D)/1_synth_stat.json $(1) > $(@D)/cells.txt
	if [ -f $@.prev ] && cmp -s $@ $@.prev; then \
	  mv $@.prev $@; touch -r $@ $<; echo "synth: $@ unchanged"; \
	else \
	  rm -f $@.prev; \
	fi
endef

$(BUILD)/cgra_tile/1_synth.v: $(BUILD)/cgra_tile/synth.hash
	$(call run_synth,cgra_tile,$(TILE_RTL),)

$(BUILD)/cgra_top/1_synth.v: $(BUILD)/cgra_top/synth.hash
	$(call run_synth,cgra_top,$(TOP_RTL),cgra_tile,$(TOP_SYNTH_OPTIONS))

# constraints against the synthesized netlists
SDC_CHECKS = $(foreach level,cgra_tile cgra_top,$(foreach mode,func shift,$(BUILD)/$(level)/sdc_$(mode).log))

check-sdc: $(SDC_CHECKS)

# usage: $(call run_sta_check,LEVEL,MODE,VIEW TO WRITE,MORE LIBERTY,BLOCKS)
define run_sta_check
	DESIGN=$(1) NETLIST=$< SDC=constraints/$(1).$(2).sdc REPORT=$(@:.log=.rpt) MODEL=$(3) BLOCKS=$(5) \
	  LIB_FILES="$(addprefix $(BUILD)/$(1)/lib/,$(notdir $(SLOW_LIB_SOURCES:.gz=))) $(MACRO_LIB_FILES) $(4)" \
	  $(STA) -no_init -no_splash -exit scripts/check_sdc.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
endef

# the tile's check writes a timing view of the synthesized tile, so that the top's
# check also times the paths into and out of the tiles.
TILE_SYNTH_MODEL = $(BUILD)/cgra_tile/cgra_tile_synth.lib

$(BUILD)/cgra_tile/sdc_func.log: $(BUILD)/cgra_tile/1_synth.v FORCE
	$(call run_sta_check,cgra_tile,func,$(TILE_SYNTH_MODEL))

$(BUILD)/cgra_tile/sdc_shift.log: $(BUILD)/cgra_tile/1_synth.v FORCE
	$(call run_sta_check,cgra_tile,shift)

$(BUILD)/cgra_top/sdc_func.log: $(BUILD)/cgra_top/1_synth.v $(BUILD)/cgra_tile/sdc_func.log FORCE
	$(call run_sta_check,cgra_top,func,,$(TILE_SYNTH_MODEL),cgra_tile)

$(BUILD)/cgra_top/sdc_shift.log: $(BUILD)/cgra_top/1_synth.v $(BUILD)/cgra_tile/sdc_func.log FORCE
	$(call run_sta_check,cgra_top,shift,,$(TILE_SYNTH_MODEL),cgra_tile)

-include flow/tile.mk
-include flow/top.mk
-include flow/tile_back.mk
-include flow/top_back.mk
-include flow/handoff.mk
-include flow/own.mk

# continuous integration: sources, flow through the tile's placement, early sign-off
.PHONY: ci
ci:
	SIGNOFF_RTL_CHECKS=lock,design,bench,coverage,mutants scripts/ci.sh

# every level to GDS, then sign-off and the project's own checks
# The own checks run three at a time; each prints lines of its own prefix.
# The tile's sign-off runs beside the top's flow, and goes on (-k) when a top stage
# fails. A sign-off run that passed is
# kept until the committed files or its level's products change, so that a
# second make signoff resumes where the first one stopped.
# The tile's run shares the machine with the top's flow; the top's runs alone.
# SIGNOFF_FLAGS passes more options to every run, such as --release or --record.
SIGNOFF_THREADS ?= 4
SIGNOFF_TOP_THREADS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_TILE_PRODUCTS = $(TILE_DIR)/1_synth.v $(TILE_DIR)/9_final.odb $(TILE_DIR)/9_final.gds $(TILE_RAM_LIBS)
SIGNOFF_TOP_PRODUCTS = $(TOP_DIR)/1_synth.v $(TOP_DIR)/9_final.odb $(TOP_DIR)/9_final.gds $(TILE_VIEWS) \
  $(TILE_DIR)/9_final.gds $(TILE_RAM_LIBS)

.PHONY: signoff signoff-tile signoff-top
signoff:
	$(MAKE) -k -j 4 signoff-tile tile-scan-sim top-final top-views
	status=0; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) handoff || status=1; \
	for level in cgra_tile cgra_top; do \
	  if [ -f $(SIGNOFF_DIR)/$$level.pass ]; then echo "signoff: $$level passed"; \
	  else echo "signoff: $$level did not pass, see $(SIGNOFF_DIR)/$$level.log"; status=1; fi; \
	done; \
	$(MAKE) -k -j 3 own-checks || status=1; \
	exit $$status

# usage: $(call signoff_stamp,LEVEL,PRODUCTS)
define signoff_stamp
	@mkdir -p $(SIGNOFF_DIR)
	@scripts/stamp $@ "" $$(git ls-files) $(2)
endef

# usage: $(call run_signoff,LEVEL,THREADS)
# The pass file is written only on SIGNOFF PASS; any other end leaves the run to
# be made again.
define run_signoff
	start=$$(date +%s); \
	scripts/signoff_level.sh $(1) $(2) $(SIGNOFF_DIR) $< $(SIGNOFF_FLAGS); \
	echo "$(1) signoff $$start $$(date +%s)" >> $(BUILD)/stage_times.txt; \
	tail -3 $(SIGNOFF_DIR)/$(1).log
endef

$(SIGNOFF_DIR)/cgra_tile.hash: FORCE | $(SIGNOFF_TILE_PRODUCTS)
	$(call signoff_stamp,cgra_tile,$(SIGNOFF_TILE_PRODUCTS))

$(SIGNOFF_DIR)/cgra_top.hash: FORCE | $(SIGNOFF_TOP_PRODUCTS)
	$(call signoff_stamp,cgra_top,$(SIGNOFF_TOP_PRODUCTS))

$(SIGNOFF_DIR)/cgra_tile.pass: $(SIGNOFF_DIR)/cgra_tile.hash
	$(call run_signoff,cgra_tile,$(SIGNOFF_THREADS))

$(SIGNOFF_DIR)/cgra_top.pass: $(SIGNOFF_DIR)/cgra_top.hash
	$(call run_signoff,cgra_top,$(SIGNOFF_TOP_THREADS))

signoff-tile: $(SIGNOFF_DIR)/cgra_tile.pass
signoff-top: $(SIGNOFF_DIR)/cgra_top.pass
