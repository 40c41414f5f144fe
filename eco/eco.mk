# ==========================================================================
# eco.mk  patched RTL copies and the ECO stages of tile and top
# ==========================================================================

ECO_BUILD    := build/eco
ECO_RTL_DIR  := $(ECO_BUILD)/rtl
ECO_TB_DIR   := $(ECO_BUILD)/tb
ECO_STAMP    := $(ECO_RTL_DIR)/.patched
ECO_TB_PATCH := $(wildcard eco/tb.patch)
ECO_INPUTS   := eco/eco.mk eco/rtl.patch $(sort $(wildcard rtl/*.sv)) $(if $(ECO_TB_PATCH),$(ECO_TB_PATCH) $(sort $(wildcard tb/*)))

.PHONY: eco-rtl FORCE

eco-rtl: $(ECO_STAMP)

# The copies are made again only when the content of an input changes. The
# file names go into the hash too, so an added tb.patch counts as a change.
$(ECO_BUILD)/rtl.hash: FORCE
	@mkdir -p $(dir $@)
	@{ echo $(ECO_INPUTS); cat $(ECO_INPUTS); } | sha1sum | cmp -s - $@ || ({ echo $(ECO_INPUTS); cat $(ECO_INPUTS); } | sha1sum > $@)

# A patch must apply with its exact context, and a failed one leaves no copy.
$(ECO_STAMP): $(ECO_BUILD)/rtl.hash
	@rm -rf $(ECO_RTL_DIR) $(ECO_TB_DIR)
	@cp -r rtl $(ECO_RTL_DIR)
	@patch -d $(ECO_BUILD) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < eco/rtl.patch \
	  || (rm -rf $(ECO_RTL_DIR); echo "eco-rtl: eco/rtl.patch does not apply to rtl/"; exit 1)
ifneq ($(ECO_TB_PATCH),)
	@cp -r tb $(ECO_TB_DIR)
	@patch -d $(ECO_BUILD) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO_TB_PATCH) \
	  || (rm -rf $(ECO_RTL_DIR) $(ECO_TB_DIR); echo "eco-rtl: $(ECO_TB_PATCH) does not apply to tb/"; exit 1)
endif
	@touch $@
	@echo "eco-rtl: $(ECO_RTL_DIR)$(if $(ECO_TB_PATCH), and $(ECO_TB_DIR)) patched"

# ==========================================================================
# ECO of the routed tile
# ==========================================================================

# The ECO tile is built from the frozen tile's final database in
# build/ste_tile_eco, by the frozen flow's scripts where a stage is the
# same (synthesis, threshold swaps, final views, abstract) and by the
# ECO's own scripts for the merge. Stages rerun when the content of their
# inputs changes, as in flow/flow.mk.
ECO_TILE_DIR     := $(BUILD_ROOT)/ste_tile_eco
ECO_TILE_VIEWS   := $(ECO_TILE_DIR)/views
# The runs of record of the ECO stages ran at six threads (runs/eco.rst,
# Run eco_slide), and the detailed router repeats exactly only at
# the same thread count.
ECO_THREADS      := 6
ECO_RTL_FILES    := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))
ECO_TILE_SDC     := constraints/ste_tile.func.sdc
ECO_FROZEN_TILE  := $(BUILD_ROOT)/ste_tile/9_final.odb $(BUILD_ROOT)/ste_tile/synth.v
ECO_MERGE_FILES  := flow/eco_netlist.tcl flow/eco_compare.tcl flow/eco_tables.tcl flow/eco_steps.tcl flow/eco_merge.tcl

.PHONY: ste_tile_eco.synth ste_tile_eco.merge ste_tile_eco.repair ste_tile_eco.wire ste_tile_eco.route ste_tile_eco.final ste_tile_eco.abstract

define eco_tile_stage
	@mkdir -p $(ECO_TILE_DIR)/reports $(ECO_TILE_DIR)/logs
	@echo "ste_tile_eco: $(1) $(2)"
	@LEVEL=ste_tile LEVEL_DIR=$(ECO_TILE_DIR) BUILD_ROOT=$(BUILD_ROOT) KIT_DIR=$(KIT_DIR) \
	  THREADS=$(ECO_THREADS) BLOCKS="" $(2) \
	  openroad -no_splash -no_init -threads $(ECO_THREADS) -exit flow/$(1).tcl \
	  > $(ECO_TILE_DIR)/logs/$(1)$(3).log 2>&1 \
	  || (tail -25 $(ECO_TILE_DIR)/logs/$(1)$(3).log; exit 1)
endef

$(ECO_TILE_DIR)/synth.hash: $(ECO_STAMP) FORCE
	$(call content_hash,flow/synth.tcl $(ECO_BUILD)/rtl.hash)
$(ECO_TILE_DIR)/synth.v: $(ECO_TILE_DIR)/synth.hash $(KIT_DIR)/views.stamp
	@mkdir -p $(ECO_TILE_DIR)/reports $(ECO_TILE_DIR)/logs
	@echo "ste_tile_eco: synth"
	@LEVEL=ste_tile LEVEL_DIR=$(ECO_TILE_DIR) KIT_DIR=$(KIT_DIR) RTL_FILES="$(ECO_RTL_FILES)" BLOCKS="" \
	  yosys -c flow/synth.tcl > $(ECO_TILE_DIR)/logs/synth.log 2>&1 \
	  || (tail -25 $(ECO_TILE_DIR)/logs/synth.log; exit 1)

# The frozen tile's files are hashed but are no prerequisites, so that
# these rules never build the frozen tile. The frozen database is copied
# first, so that a rebuild of it during the run cannot change what the
# merge reads. Each step of the route stage saves its database, and a
# change reruns the stage from its own step.
$(ECO_TILE_DIR)/merge.hash: $(ECO_TILE_DIR)/synth.v FORCE
	$(call content_hash,$(ECO_MERGE_FILES) $(FLOW_SETUP) $(ECO_FROZEN_TILE) $(ECO_TILE_DIR)/synth.v)
$(ECO_TILE_DIR)/8_merge.odb: $(ECO_TILE_DIR)/merge.hash $(ECO_TILE_DIR)/synth.v
	@mkdir -p $(ECO_TILE_DIR)/reports $(ECO_TILE_DIR)/logs
	@cp $(BUILD_ROOT)/ste_tile/9_final.odb $(ECO_TILE_DIR)/frozen.odb
	$(call eco_tile_stage,eco_netlist,NETLIST=$(BUILD_ROOT)/ste_tile/synth.v TABLE=$(ECO_TILE_DIR)/frozen.netlist,_frozen)
	$(call eco_tile_stage,eco_netlist,NETLIST=$(ECO_TILE_DIR)/synth.v TABLE=$(ECO_TILE_DIR)/eco.netlist,_eco)
	@echo "ste_tile_eco: eco_compare"
	@LEVEL_DIR=$(ECO_TILE_DIR) KIT_DIR=$(KIT_DIR) yosys -c flow/eco_compare.tcl > $(ECO_TILE_DIR)/logs/eco_compare.log 2>&1 \
	  || (tail -25 $(ECO_TILE_DIR)/logs/eco_compare.log; exit 1)
	$(call eco_tile_stage,eco_merge)

# The repair step reads the frozen tile's extracted parasitics for the
# nets that keep their wires.
ECO_FROZEN_SPEF := $(BUILD_ROOT)/ste_tile/views/ste_tile.spef
$(ECO_TILE_DIR)/repair.hash: $(ECO_TILE_DIR)/8_merge.odb FORCE
	$(call content_hash,flow/eco_repair.tcl flow/eco_steps.tcl flow/late.tcl $(FLOW_SETUP) $(ECO_TILE_SDC) $(ECO_TILE_DIR)/8_merge.odb $(ECO_FROZEN_SPEF))
$(ECO_TILE_DIR)/8_repair.odb: $(ECO_TILE_DIR)/repair.hash $(ECO_TILE_DIR)/8_merge.odb
	$(call eco_tile_stage,eco_repair,FROZEN_SPEF=$(ECO_FROZEN_SPEF))

# The first route keeps the frozen wires. The fix stage extracts it in a
# session of its own, mends it by threshold swaps and buffers beside
# drivers, and routes the nets that it changed.
$(ECO_TILE_DIR)/wire.hash: $(ECO_TILE_DIR)/8_repair.odb FORCE
	$(call content_hash,flow/eco_route.tcl flow/eco_steps.tcl flow/late.tcl $(FLOW_SETUP) $(ECO_TILE_SDC) $(ECO_TILE_DIR)/8_repair.odb)
$(ECO_TILE_DIR)/8_wire.odb: $(ECO_TILE_DIR)/wire.hash $(ECO_TILE_DIR)/8_repair.odb
	$(call eco_tile_stage,eco_route)

$(ECO_TILE_DIR)/route.hash: $(ECO_TILE_DIR)/8_wire.odb FORCE
	$(call content_hash,flow/eco_extract.tcl flow/eco_fix.tcl flow/eco_steps.tcl flow/late.tcl $(FLOW_SETUP) $(ECO_TILE_SDC) $(ECO_TILE_DIR)/8_wire.odb)
$(ECO_TILE_DIR)/8_route.odb: $(ECO_TILE_DIR)/route.hash $(ECO_TILE_DIR)/8_wire.odb
	$(call eco_tile_stage,eco_extract)
	$(call eco_tile_stage,eco_fix)

$(ECO_TILE_DIR)/eco.hash: $(ECO_TILE_DIR)/8_route.odb FORCE
	$(call content_hash,flow/eco_hold.tcl flow/eco.tcl flow/late.tcl $(FLOW_SETUP) $(ECO_TILE_SDC) $(ECO_TILE_DIR)/8_route.odb)
$(ECO_TILE_DIR)/8_eco.swaps: $(ECO_TILE_DIR)/eco.hash $(ECO_TILE_DIR)/8_route.odb
	$(call eco_tile_stage,eco_hold)
	$(call eco_tile_stage,eco)

$(ECO_TILE_DIR)/final.hash: $(ECO_TILE_DIR)/8_eco.swaps FORCE
	$(call content_hash,flow/final.tcl flow/late.tcl flow/gds.py $(FLOW_SETUP) $(ECO_TILE_SDC) $(ECO_TILE_DIR)/8_route.odb $(ECO_TILE_DIR)/8_eco.swaps)
$(ECO_TILE_DIR)/9_final.odb $(ECO_TILE_VIEWS)/ste_tile.gds &: $(ECO_TILE_DIR)/final.hash $(ECO_TILE_DIR)/8_eco.swaps
	@mkdir -p $(ECO_TILE_VIEWS)
	$(call eco_tile_stage,final)
	@echo "ste_tile_eco: gds"
	@LEVEL=ste_tile LEVEL_DIR=$(ECO_TILE_DIR) BUILD_ROOT=$(BUILD_ROOT) BLOCKS="" \
	  $(PYTHON_EXE) flow/gds.py > $(ECO_TILE_DIR)/logs/gds.log 2>&1 \
	  || (tail -25 $(ECO_TILE_DIR)/logs/gds.log; exit 1)

$(ECO_TILE_DIR)/abstract.hash: $(ECO_TILE_DIR)/9_final.odb FORCE
	$(call content_hash,flow/abstract.tcl flow/late.tcl $(FLOW_SETUP) $(ECO_TILE_SDC) $(ECO_TILE_DIR)/9_final.odb)
$(ECO_TILE_VIEWS)/ste_tile.lef $(ECO_TILE_VIEWS)/ste_tile_ss.lib $(ECO_TILE_VIEWS)/ste_tile_tt.lib $(ECO_TILE_VIEWS)/ste_tile_ff.lib &: $(ECO_TILE_DIR)/abstract.hash $(ECO_TILE_DIR)/9_final.odb
	@mkdir -p $(ECO_TILE_VIEWS)
	$(call eco_tile_stage,abstract,MODEL_CORNER=ss,_ss)
	$(call eco_tile_stage,abstract,MODEL_CORNER=tt,_tt)
	$(call eco_tile_stage,abstract,MODEL_CORNER=ff,_ff)

ste_tile_eco.synth:    $(ECO_TILE_DIR)/synth.v
ste_tile_eco.merge:    $(ECO_TILE_DIR)/8_merge.odb
ste_tile_eco.repair:   $(ECO_TILE_DIR)/8_repair.odb
ste_tile_eco.wire:     $(ECO_TILE_DIR)/8_wire.odb
ste_tile_eco.route:    $(ECO_TILE_DIR)/8_route.odb
ste_tile_eco.final:    $(ECO_TILE_DIR)/9_final.odb
ste_tile_eco.abstract: $(ECO_TILE_VIEWS)/ste_tile.lef

# ==========================================================================
# Top with the ECO tile
# ==========================================================================

# The top keeps the frozen top's routed database and threshold swaps, and
# only its tile views change. The final stage reads the partitions' views
# from a folder of links: the ECO tile's and the frozen crossbar's.
ECO_TOP_DIR    := $(BUILD_ROOT)/bressay_ste_eco
ECO_TOP_BLOCKS := $(ECO_TOP_DIR)/blocks
ECO_TOP_FROZEN := $(BUILD_ROOT)/bressay_ste/8_route.odb $(BUILD_ROOT)/bressay_ste/8_eco.swaps
ECO_TOP_VIEWS  := $(ECO_TILE_VIEWS)/ste_tile.lef $(ECO_TILE_VIEWS)/ste_tile_ss.lib $(ECO_TILE_VIEWS)/ste_tile_ff.lib $(ECO_TILE_VIEWS)/ste_tile.gds
ECO_XBAR_VIEWS := $(BUILD_ROOT)/ste_xbar/views/ste_xbar.lef $(BUILD_ROOT)/ste_xbar/views/ste_xbar_ss.lib $(BUILD_ROOT)/ste_xbar/views/ste_xbar_ff.lib $(BUILD_ROOT)/ste_xbar/views/ste_xbar.gds

.PHONY: bressay_ste_eco.final bressay_ste_eco.abstract

define eco_top_stage
	@echo "bressay_ste_eco: $(1) $(2)"
	@LEVEL=bressay_ste LEVEL_DIR=$(ECO_TOP_DIR) BUILD_ROOT=$(ECO_TOP_BLOCKS) KIT_DIR=$(KIT_DIR) \
	  THREADS=$(ECO_THREADS) BLOCKS="ste_tile ste_xbar" $(2) \
	  openroad -no_splash -no_init -threads $(ECO_THREADS) -exit flow/$(1).tcl \
	  > $(ECO_TOP_DIR)/logs/$(1)$(3).log 2>&1 \
	  || (tail -25 $(ECO_TOP_DIR)/logs/$(1)$(3).log; exit 1)
endef

# As for the tile, the frozen top's and crossbar's files are hashed but
# are no prerequisites.
$(ECO_TOP_DIR)/final.hash: $(ECO_TOP_VIEWS) FORCE
	$(call content_hash,flow/final.tcl flow/late.tcl flow/gds.py $(FLOW_SETUP) constraints/bressay_ste.func.sdc $(ECO_TOP_FROZEN) $(ECO_TOP_VIEWS) $(ECO_XBAR_VIEWS))
$(ECO_TOP_DIR)/9_final.odb $(ECO_TOP_DIR)/views/bressay_ste.gds &: $(ECO_TOP_DIR)/final.hash $(ECO_TOP_VIEWS)
	@mkdir -p $(ECO_TOP_DIR)/reports $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/views $(ECO_TOP_BLOCKS)
	@ln -sfn ../../ste_tile_eco $(ECO_TOP_BLOCKS)/ste_tile
	@ln -sfn ../../ste_xbar $(ECO_TOP_BLOCKS)/ste_xbar
	@cp $(ECO_TOP_FROZEN) $(ECO_TOP_DIR)/
	@echo "bressay_ste_eco: final"
	@LEVEL=bressay_ste LEVEL_DIR=$(ECO_TOP_DIR) BUILD_ROOT=$(ECO_TOP_BLOCKS) KIT_DIR=$(KIT_DIR) \
	  THREADS=$(ECO_THREADS) BLOCKS="ste_tile ste_xbar" \
	  openroad -no_splash -no_init -threads $(ECO_THREADS) -exit flow/final.tcl \
	  > $(ECO_TOP_DIR)/logs/final.log 2>&1 \
	  || (tail -25 $(ECO_TOP_DIR)/logs/final.log; exit 1)
	@echo "bressay_ste_eco: gds"
	@LEVEL=bressay_ste LEVEL_DIR=$(ECO_TOP_DIR) BUILD_ROOT=$(ECO_TOP_BLOCKS) BLOCKS="ste_tile ste_xbar" \
	  $(PYTHON_EXE) flow/gds.py > $(ECO_TOP_DIR)/logs/gds.log 2>&1 \
	  || (tail -25 $(ECO_TOP_DIR)/logs/gds.log; exit 1)

bressay_ste_eco.final: $(ECO_TOP_DIR)/9_final.odb

# Abstract and timing models of the top with the ECO tiles, for the hand-off
$(ECO_TOP_DIR)/abstract.hash: $(ECO_TOP_DIR)/9_final.odb FORCE
	$(call content_hash,flow/abstract.tcl flow/late.tcl $(FLOW_SETUP) constraints/bressay_ste.func.sdc $(ECO_TOP_DIR)/9_final.odb)
$(ECO_TOP_DIR)/views/bressay_ste.lef $(ECO_TOP_DIR)/views/bressay_ste_ss.lib $(ECO_TOP_DIR)/views/bressay_ste_tt.lib $(ECO_TOP_DIR)/views/bressay_ste_ff.lib &: $(ECO_TOP_DIR)/abstract.hash $(ECO_TOP_DIR)/9_final.odb
	$(call eco_top_stage,abstract,MODEL_CORNER=ss,_ss)
	$(call eco_top_stage,abstract,MODEL_CORNER=tt,_tt)
	$(call eco_top_stage,abstract,MODEL_CORNER=ff,_ff)

bressay_ste_eco.abstract: $(ECO_TOP_DIR)/views/bressay_ste.lef

# Placement pictures of the ECO tile's changes, new cells and moved frozen
# cells highlighted: runs/ste_tile_eco_changes.png (the tile) and
# runs/ste_tile_eco_split.png (around the chain-0 scan_out split)
.PHONY: ste_tile_eco.image
ste_tile_eco.image: $(ECO_TILE_DIR)/9_final.odb
	@LEVEL=ste_tile LEVEL_DIR=$(ECO_TILE_DIR) BUILD_ROOT=$(BUILD_ROOT) KIT_DIR=$(KIT_DIR) THREADS=2 IMAGE_STAGE=9_final \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -gui -exit flow/eco_image.tcl > $(ECO_TILE_DIR)/logs/eco_image.log 2>&1 \
	  || (tail -25 $(ECO_TILE_DIR)/logs/eco_image.log; exit 1)
