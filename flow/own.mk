OWN_DIR = $(BUILD)/own
OWN_THREADS ?= 4
OWN_PLATFORM = --platform $(PLATFORM_DIR)
SIGNOFF_DIR ?= $(BUILD)/signoff

# The own checks read what the flow has built and build nothing themselves, so a
# missing netlist or database fails the check instead of starting a long stage.
.PHONY: own-checks own-xcheck own-scan own-slvt own-clock own-flat-timing own-tile-edge own-ir

own-checks: own-xcheck own-scan own-slvt own-clock own-flat-timing own-tile-edge own-ir

# four-state reset check
# The final netlists are simulated once the tile has one. Until the top has its
# own, the top's synthesized netlist stands in.
own-xcheck:
	@status=0; \
	python3 scripts/own_xcheck.py --view rtl --work $(OWN_DIR)/xcheck || status=1; \
	python3 scripts/own_xcheck.py --view synth --top $(BUILD)/cgra_top/1_synth.v \
	  --tile $(BUILD)/cgra_tile/1_synth.v $(OWN_PLATFORM) --work $(OWN_DIR)/xcheck || status=1; \
	if [ -f $(BUILD)/cgra_tile/9_final.v ]; then \
	  top=$(BUILD)/cgra_top/9_final.v; \
	  [ -f $$top ] || { top=$(BUILD)/cgra_top/1_synth.v; echo "own-xcheck: final view with the top's synthesized netlist"; }; \
	  python3 scripts/own_xcheck.py --view final --top $$top --tile $(BUILD)/cgra_tile/9_final.v \
	    $(OWN_PLATFORM) --work $(OWN_DIR)/xcheck || status=1; \
	else \
	  echo "own-xcheck: final view not run, $(BUILD)/cgra_tile/9_final.v does not exist"; \
	fi; \
	exit $$status

# scan shift through every chain
# Before the final netlists exist, the stitched databases are written out.
own-scan:
	@status=0; \
	python3 scripts/own_scan.py --level cgra_tile --netlist $(BUILD)/cgra_tile/9_final.v \
	  --database $(BUILD)/cgra_tile/6_stitch.odb --chains $(BUILD)/cgra_tile/scan_chains.txt \
	  $(OWN_PLATFORM) --work $(OWN_DIR)/scan || status=1; \
	python3 scripts/own_scan.py --level cgra_top --netlist $(BUILD)/cgra_top/9_final.v \
	  --database $(BUILD)/cgra_top/6_scan.odb --chains $(BUILD)/cgra_top/scan_chains.txt \
	  --tile-netlist $(BUILD)/cgra_tile/9_final.v --tile-database $(BUILD)/cgra_tile/6_stitch.odb \
	  --tile-chains $(BUILD)/cgra_tile/scan_chains.txt $(OWN_PLATFORM) --work $(OWN_DIR)/scan || status=1; \
	exit $$status

# threshold mix
own-slvt:
	scripts/own_slvt.sh $(BUILD) $(OWN_DIR)/slvt

# tile outline, pins and clock tree
own-clock:
	OWN_THREADS=$(OWN_THREADS) scripts/own_clock.sh $(BUILD) $(OWN_DIR)/clock

# flat timing across the hierarchy
# The parasitics are those that sign-off extracted from each level's final layout.
OWN_TOP_NETLIST ?= $(BUILD)/cgra_top/9_final.v
OWN_TILE_NETLIST ?= $(BUILD)/cgra_tile/9_final.v
OWN_PARASITICS_TOP ?= $(SIGNOFF_DIR)/cgra_top/parasitics
OWN_PARASITICS_TILE ?= $(SIGNOFF_DIR)/cgra_tile/parasitics
OWN_CLOCKS ?= propagated

own-flat-timing:
	@mkdir -p $(OWN_DIR)/flat
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    spef=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac).spef; \
	    OWN_MODE=$$mode OWN_CORNER=$$corner OWN_WORK=$(OWN_DIR)/flat/$${mode}_$$corner OWN_THREADS=$(OWN_THREADS) \
	      OWN_TOP_NETLIST=$(OWN_TOP_NETLIST) OWN_TILE_NETLIST=$(OWN_TILE_NETLIST) \
	      OWN_TOP_SPEF=$(OWN_PARASITICS_TOP)/$$spef OWN_TILE_SPEF=$(OWN_PARASITICS_TILE)/$$spef \
	      OWN_RAM_LIB_DIR=$(TILE_RAM_DIR) OWN_CLOCKS=$(OWN_CLOCKS) \
	      timeout 3600 $(STA) -no_init -no_splash -exit scripts/own_flat_timing.tcl > $(OWN_DIR)/flat/$${mode}_$$corner.log 2>&1; \
	    result=$$?; \
	    grep "^own-flat-timing:" $(OWN_DIR)/flat/$${mode}_$$corner.log; \
	    if [ $$result -ne 0 ]; then \
	      status=1; \
	      grep -q "^own-flat-timing: MISS" $(OWN_DIR)/flat/$${mode}_$$corner.log \
	        || echo "own-flat-timing: MISS $$mode $$corner: sta exited with $$result, see $(OWN_DIR)/flat/$${mode}_$$corner.log"; \
	    fi; \
	  done; \
	done; \
	exit $$status

# tile-boundary paths timed with the tiles' views against flat timing
# Every path from a top register into a tile pin and from a tile pin into a top
# register, all eight instances, slow and fast, with the top's wires and each
# boundary net built as one network from both levels' sign-off parasitics.
OWN_TILE_VIEW_DIR ?= $(TILE_DIR)/views

own-tile-edge:
	@mkdir -p $(OWN_DIR)/edge
	OWN_MODE=func OWN_WORK=$(OWN_DIR)/edge/func OWN_THREADS=$(OWN_THREADS) \
	  OWN_TOP_NETLIST=$(OWN_TOP_NETLIST) OWN_TILE_NETLIST=$(OWN_TILE_NETLIST) \
	  OWN_TILE_VIEW_DIR=$(OWN_TILE_VIEW_DIR) OWN_PARASITICS_TOP=$(OWN_PARASITICS_TOP) \
	  OWN_PARASITICS_TILE=$(OWN_PARASITICS_TILE) OWN_RAM_LIB_DIR=$(TILE_RAM_DIR) OWN_CLOCKS=$(OWN_CLOCKS) \
	  $(STA) -no_init -no_splash -exit scripts/own_tile_edge.tcl > $(OWN_DIR)/edge/func.log 2>&1; \
	  status=$$?; grep "^own-tile-edge:" $(OWN_DIR)/edge/func.log; \
	  if [ $$status -ne 0 ]; then \
	    grep -q "^own-tile-edge: MISS" $(OWN_DIR)/edge/func.log \
	      || echo "own-tile-edge: MISS sta exited with $$status, see $(OWN_DIR)/edge/func.log"; \
	    exit 1; \
	  fi

# static drop of every tile instance at 1.25 times the workload
own-ir:
	python3 scripts/own_ir.py --tile-run $(SIGNOFF_DIR)/cgra_tile --top-run $(SIGNOFF_DIR)/cgra_top
