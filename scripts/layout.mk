# ==========================================================================
# layout.mk  own layout checks of every level
# ==========================================================================

# The checks judge the final databases. An earlier stage can be named
# while the flow is still short of them, for example LAYOUT_STAGE=5_place.
LAYOUT_STAGE   ?= 9_final
LAYOUT_THREADS ?= 2
LAYOUT_OWN     := build/own

# Folders that hold each level's build folder under the level's name. The
# floorplan check's start utilization is read from the global placement
# in LAYOUT_START, which for the ECO is the frozen build.
LAYOUT_BUILD   ?= build
LAYOUT_START   ?= build

.PHONY: own-slvt_share own-floorplan own-ir_levels
OWN_CHECKS += own-slvt_share own-floorplan own-ir_levels

# One OpenROAD run of a script per level, partitions first. A run that
# stops without its verdict line fails with the end of its log.
define layout_levels
	@rm -rf $(LAYOUT_OWN)/$(1)
	@mkdir -p $(LAYOUT_OWN)/$(1)
	@failed=0; \
	for level in $(LEVELS); do \
	  LEVEL=$$level DATABASE=$(LAYOUT_BUILD)/$$level/$(LAYOUT_STAGE).odb START_DATABASE=$(LAYOUT_START)/$$level/4_gpl.odb \
	    RESULTS=$(LAYOUT_OWN)/$(1) openroad -no_splash -no_init -threads $(LAYOUT_THREADS) -exit scripts/$(2).tcl \
	    > $(LAYOUT_OWN)/$(1)/$$level.log 2>&1 || failed=1; \
	  grep "^$(1)$(OWN_SUFFIX) $$level" $(LAYOUT_OWN)/$(1)/$$level.log \
	    || { echo "$(1)$(OWN_SUFFIX) $$level: FAIL no verdict, see $(LAYOUT_OWN)/$(1)/$$level.log"; tail -5 $(LAYOUT_OWN)/$(1)/$$level.log; failed=1; }; \
	done; \
	exit $$failed
endef

own-slvt_share:
	$(call layout_levels,slvt_share,slvt_share)

own-floorplan:
	$(call layout_levels,floorplan,floorplan_figures)

# Static IR results of the whole sign-off runs, or of the hand-made case
# in tests/cases/ir_levels when IR_RUNS names it.
IR_RUNS    ?= build/signoff
IR_LIBERTY ?= build/kit/asap7sc7p5t_INVBUF_RVT_TT.lib

own-ir_levels:
	@mkdir -p $(LAYOUT_OWN)/ir_levels
	@python3 scripts/ir_levels.py --runs $(IR_RUNS) --levels "$(LEVELS)" --liberty $(IR_LIBERTY) \
	  --report $(LAYOUT_OWN)/ir_levels/report.txt
