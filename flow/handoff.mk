# The hand-off reads what the flow has built and builds nothing itself, so a
# missing database or view fails it instead of starting a long stage.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/checks
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT = 1800

# files as SOURCE=NAME
HANDOFF_TILE = $(TILE_DIR)/9_final.gds=cgra_tile.gds $(TILE_DIR)/9_final.odb=cgra_tile.odb \
  $(TILE_DIR)/9_final.v=cgra_tile.v $(TILE_VIEW_DIR)/cgra_tile.lef=cgra_tile.lef \
  $(foreach corner,$(TILE_CORNERS_ALL),$(TILE_VIEW_DIR)/cgra_tile_$(corner).lib=cgra_tile_$(corner).lib) \
  $(foreach corner,$(TILE_CORNERS_ALL),$(TILE_VIEW_DIR)/cgra_tile_$(corner).spef=cgra_tile_$(corner).spef) \
  $(TILE_SDC)=cgra_tile.func.sdc constraints/cgra_tile.shift.sdc=cgra_tile.shift.sdc

HANDOFF_TOP = $(TOP_DIR)/9_final.gds=cgra_top.gds $(TOP_DIR)/9_final.odb=cgra_top.odb \
  $(TOP_VIEW_DIR)/cgra_top.v=cgra_top.v $(TOP_VIEW_DIR)/cgra_top.lef=cgra_top.lef \
  $(foreach corner,$(TILE_CORNERS_ALL),$(TOP_VIEW_DIR)/cgra_top_$(corner).lib=cgra_top_$(corner).lib) \
  $(foreach corner,slow fast,$(TOP_VIEW_DIR)/cgra_top_$(corner).spef=cgra_top_$(corner).spef) \
  $(TOP_SDC)=cgra_top.func.sdc constraints/cgra_top.shift.sdc=cgra_top.shift.sdc

# timing the views were written with, % standing for the corner
# Every corner of the top's model was written on its slow parasitics.
HANDOFF_TILE_SPEF = $(HANDOFF_DIR)/cgra_tile/cgra_tile_%.spef
HANDOFF_TILE_LIBERTY = $(TILE_RAM_LIBS)
HANDOFF_TOP_SPEF = $(HANDOFF_DIR)/cgra_top/cgra_top_slow.spef
HANDOFF_TOP_LIBERTY = $(TOP_TILE_VIEW_DIR)/cgra_tile_%.lib

# Both levels' models are written with the constraints' derates set aside. A
# level whose views keep them on their setup and hold arcs is set to 1 here.
HANDOFF_DERATED_CHECKS_cgra_tile = 1
HANDOFF_DERATED_CHECKS_cgra_top = 0

# usage: $(call handoff_level,LEVEL,FILES,SPEF,MORE LIBERTY)
# The manifest is written only when every check has passed.
define handoff_level
	@missing=0; \
	for file in $(foreach pair,$(2),$(firstword $(subst =, ,$(pair)))) \
	    $(sort $(foreach corner,$(TILE_CORNERS_ALL),$(subst %,$(corner),$(4)))); do \
	  [ -f $$file ] || { echo "handoff: $(1): missing $$file"; missing=$$((missing + 1)); }; \
	done; \
	[ $$missing -eq 0 ] || { echo "handoff: $(1) FAIL, $$missing files missing, nothing copied"; exit 1; }
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_CHECK_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	@for pair in $(2); do \
	  cp -p $${pair%%=*} $(HANDOFF_DIR)/$(1)/$${pair#*=} && cmp -s $${pair%%=*} $(HANDOFF_DIR)/$(1)/$${pair#*=} \
	    || { echo "handoff: $(1): $(HANDOFF_DIR)/$(1)/$${pair#*=} is not a copy of $${pair%%=*}"; exit 1; }; \
	done
	HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_TIMEOUT=$(HANDOFF_TIMEOUT) OPENROAD=$(OPENROAD) STA=$(STA) \
	  HANDOFF_DERATED_CHECKS=$(HANDOFF_DERATED_CHECKS_$(1)) \
	  scripts/handoff_checks.sh $(1) $(HANDOFF_DIR)/$(1) $(HANDOFF_CHECK_DIR)/$(1) "$(TILE_CORNERS_ALL)" "$(3)" "$(4)" \
	  || { echo "handoff: $(1) FAIL, no manifest written; the checks' logs are in $(HANDOFF_CHECK_DIR)/$(1)"; exit 1; }
	cd $(HANDOFF_DIR)/$(1) && sha256sum -- * > ../$(1).manifest && mv ../$(1).manifest manifest.sha256
	@echo "handoff: $(1) manifest, $(HANDOFF_DIR)/$(1)/manifest.sha256"
	@cat $(HANDOFF_DIR)/$(1)/manifest.sha256
endef

.PHONY: handoff handoff-tile handoff-top
handoff:
	@status=0; \
	$(MAKE) handoff-tile || status=1; \
	$(MAKE) handoff-top || status=1; \
	exit $$status

handoff-tile:
	$(call handoff_level,cgra_tile,$(HANDOFF_TILE),$(HANDOFF_TILE_SPEF),$(HANDOFF_TILE_LIBERTY))

handoff-top:
	$(call handoff_level,cgra_top,$(HANDOFF_TOP),$(HANDOFF_TOP_SPEF),$(HANDOFF_TOP_LIBERTY))
