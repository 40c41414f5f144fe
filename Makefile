# ==========================================================================
# Makefile  bressay-ste build, flow and checks
# ==========================================================================

SHELL        := /bin/bash
LEVELS       := ste_tile ste_xbar bressay_ste
ECO_LEVELS   := ste_tile_eco bressay_ste_eco
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: help check test-model bench mutants early signoff-configs signoff

help:
	@echo "make check        tests that CI runs (model, bench, mutants, flow, early sign-off)"
	@echo "make model        Murphi models of the commit and read-modify-write protocols"
	@echo "make LEVEL.place  flow of one level through placement"
	@echo "make handoff      every level to GDS, hand-off views, budgets and ECO in build/handoff"
	@echo "make signoff      handoff, then the sign-off of every level and the own scripts"

# ==========================================================================
# Checks run by CI
# ==========================================================================

check:
	scripts/check.sh

test-model:
	python3 -m pytest -q model

bench:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$$level.bench || exit 1; \
	done

mutants:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$$level.mutants || exit 1; \
	done

# ==========================================================================
# Sign-off
# ==========================================================================

# With make -j3 the partitions are built side by side, and each is signed
# off while the top is built on its views. The top is signed off after
# both partitions, since its levels check reads their results. Every level
# and every own script runs, and the target fails at the end if any of
# them failed.
#
# The ECO stages read the frozen databases without naming them as
# prerequisites, so the ECO is built, handed off and signed off by nested
# runs of make. The ECO tile starts once the frozen tile is routed, beside
# the rest of the frozen build; the ECO top waits for the frozen top and
# the frozen own checks. The options -o keep the nested runs from
# repeating the frozen hand-off and the sign-off of the crossbar and of
# the ECO tile. A failed ECO build leaves its sign-off out and fails the
# target.
.PHONY: $(addprefix signoff-,$(LEVELS) $(ECO_LEVELS)) signoff-frozen signoff-eco-tile
signoff-ste_tile: ste_tile.abstract
signoff-ste_xbar: ste_xbar.abstract
signoff-bressay_ste: bressay_ste.abstract signoff-ste_tile signoff-ste_xbar
signoff-ste_tile_eco: ste_tile_eco.abstract
signoff-bressay_ste_eco: bressay_ste_eco.final signoff-ste_tile_eco signoff-ste_xbar
$(addprefix signoff-,$(LEVELS) $(ECO_LEVELS)):
	@mkdir -p build/signoff
	signoff run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > build/signoff/$(@:signoff-%=%).status

signoff-frozen: handoff-frozen signoff-bressay_ste
	@mkdir -p build/signoff; status=0; \
	for level in $(LEVELS); do \
	  test "$$(cat build/signoff/$$level.status)" = 0 || status=1; \
	done; \
	$(MAKE) -k own-checks || status=1; \
	echo $$status > build/signoff/frozen.status

signoff-eco-tile: ste_tile.final
	@mkdir -p build/signoff
	@$(MAKE) signoff-ste_tile_eco || echo 1 > build/signoff/ste_tile_eco.status

signoff: signoff-frozen signoff-eco-tile
	@status=$$(cat build/signoff/frozen.status); \
	$(MAKE) -o handoff-frozen handoff-eco && $(MAKE) -o signoff-ste_xbar -o signoff-ste_tile_eco signoff-bressay_ste_eco || status=1; \
	for level in $(ECO_LEVELS); do \
	  test "$$(cat build/signoff/$$level.status)" = 0 || status=1; \
	done; \
	$(MAKE) -k own-checks-eco || status=1; \
	exit $$status

-include flow/flow.mk
-include formal/model.mk
include eco/eco.mk

# ==========================================================================
# Hand-off
# ==========================================================================

# Each deliverable is a folder of build/handoff, filled with copies of the
# views that the flow wrote. A folder is emptied first, so it never keeps a
# file of an older build.
HANDOFF_DIR      := build/handoff
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt
handoff_views = $(addprefix $(1)/$(2),.gds .lef _ss.lib _tt.lib _ff.lib .v .spef)
handoff_sdc   = constraints/$(1).func.sdc constraints/$(1).shift.sdc

# Frozen design
HANDOFF_FROZEN := ste_tile ste_xbar bressay_ste
HANDOFF_SOURCES_ste_tile    := $(call handoff_views,build/ste_tile/views,ste_tile) $(call handoff_sdc,ste_tile)
HANDOFF_SOURCES_ste_xbar    := $(call handoff_views,build/ste_xbar/views,ste_xbar) $(call handoff_sdc,ste_xbar)
HANDOFF_SOURCES_bressay_ste := $(call handoff_views,build/bressay_ste/views,bressay_ste) $(call handoff_sdc,bressay_ste)

# ECO, once eco/eco.mk has its stages
HANDOFF_ECO :=
ifneq ($(and $(ECO_TILE_DIR),$(ECO_TILE_VIEWS),$(ECO_TOP_DIR)),)
HANDOFF_ECO := ste_tile_eco bressay_ste_eco eco_database
HANDOFF_SOURCES_ste_tile_eco    := $(call handoff_views,$(ECO_TILE_VIEWS),ste_tile) $(call handoff_sdc,ste_tile)
HANDOFF_SOURCES_bressay_ste_eco := $(call handoff_views,$(ECO_TOP_DIR)/views,bressay_ste) $(call handoff_sdc,bressay_ste)
HANDOFF_SOURCES_eco_database    := $(ECO_TILE_DIR)/9_final.odb
endif

handoff_files = $(foreach folder,$(1),$(addprefix $(HANDOFF_DIR)/$(folder)/,$(notdir $(HANDOFF_SOURCES_$(folder)))))
handoff_pairs = $(foreach folder,$(1),$(addprefix $(folder):,$(HANDOFF_SOURCES_$(folder))))

# A missing source is only named here. The manifest then fails on it, so
# that one run names every missing file.
define handoff_copy
	@for folder in $(1); do rm -rf $(HANDOFF_DIR)/$$folder; mkdir -p $(HANDOFF_DIR)/$$folder; done
	@for pair in $(call handoff_pairs,$(1)); do \
	  folder=$${pair%%:*}; source=$${pair#*:}; \
	  if [[ -f $$source ]]; then cp $$source $(HANDOFF_DIR)/$$folder/; else echo "handoff: no $$source"; fi; \
	done
endef

.PHONY: handoff handoff-frozen handoff-eco

handoff: handoff-frozen handoff-eco

# Partitions first, since the top is placed on their views
handoff-frozen: ste_tile.abstract ste_xbar.abstract bressay_ste.abstract
	$(call handoff_copy,$(HANDOFF_FROZEN))
	@python3 scripts/handoff_manifest.py $(HANDOFF_MANIFEST) $(call handoff_files,$(HANDOFF_FROZEN))

# The ECO stages read the frozen databases without naming them as
# prerequisites, so they are built here only once the frozen hand-off is
# complete. The manifest then lists both parts.
ifneq ($(HANDOFF_ECO),)
handoff-eco: handoff-frozen
	@$(MAKE) --no-print-directory ste_tile_eco.abstract bressay_ste_eco.abstract
	$(call handoff_copy,$(HANDOFF_ECO))
	@python3 scripts/handoff_manifest.py $(HANDOFF_MANIFEST) $(call handoff_files,$(HANDOFF_FROZEN) $(HANDOFF_ECO))
else
handoff-eco:
	@echo "handoff-eco: FAIL eco/eco.mk defines no ECO stages of ste_tile and the top"; exit 1
endif

# Pin map of the top for the integration notes
.PHONY: pin-map
pin-map:
	@python3 scripts/pin_map.py --lef build/bressay_ste/views/bressay_ste.lef \
	  --sdc constraints/bressay_ste.func.sdc --out doc/pin_map.rst

# ==========================================================================
# Own sign-off scripts
# ==========================================================================

OWN_CHECKS :=
-include $(wildcard scripts/*.mk)

# Verdict lines carry OWN_SUFFIX after the name of the check.
OWN_SUFFIX ?=
export OWN_SUFFIX

.PHONY: own-checks own-checks-eco
own-checks: $(OWN_CHECKS)

# The same checks on the ECO tile and the top with four ECO tiles, beside
# the frozen crossbar. The timing and layout scripts find each level under
# its own name in a folder of sign-off runs or of build folders, so they
# are given folders of links to the ECO's.
OWN_ECO          := build/own_eco
OWN_ECO_RUNS     := $(OWN_ECO)/runs
OWN_ECO_LEVELS   := $(OWN_ECO)/levels
OWN_ECO_SETTINGS := OWN_SUFFIX=_eco \
                    SIM_OUT=$(OWN_ECO) \
                    SIM_RTL=$(ECO_RTL_DIR) \
                    SIM_NETLIST_ste_tile=$(ECO_TILE_VIEWS)/ste_tile.v \
                    SIM_NETLIST_bressay_ste=$(ECO_TOP_DIR)/views/bressay_ste.v \
                    TIMING_DATA=$(OWN_ECO_RUNS) \
                    TIMING_VIEWS=$(OWN_ECO_LEVELS) \
                    TIMING_OUT=$(OWN_ECO) \
                    LAYOUT_OWN=$(OWN_ECO) \
                    LAYOUT_BUILD=$(OWN_ECO_LEVELS) \
                    LAYOUT_START=$(BUILD_ROOT) \
                    IR_RUNS=$(OWN_ECO_RUNS) \
                    IDLE_POWER_OUT=$(OWN_ECO) \
                    IDLE_POWER_BENCH=$(ECO_TB_DIR)/bressay_ste_tb.sv \
                    RUN_ste_tile=build/signoff/ste_tile_eco \
                    RUN_bressay_ste=build/signoff/bressay_ste_eco

own-checks-eco: eco-rtl
	@mkdir -p $(OWN_ECO_RUNS) $(OWN_ECO_LEVELS)
	@ln -sfn $(abspath build/signoff/ste_tile_eco) $(OWN_ECO_RUNS)/ste_tile
	@ln -sfn $(abspath build/signoff/ste_xbar) $(OWN_ECO_RUNS)/ste_xbar
	@ln -sfn $(abspath build/signoff/bressay_ste_eco) $(OWN_ECO_RUNS)/bressay_ste
	@ln -sfn $(abspath $(ECO_TILE_DIR)) $(OWN_ECO_LEVELS)/ste_tile
	@ln -sfn $(abspath $(BUILD_ROOT)/ste_xbar) $(OWN_ECO_LEVELS)/ste_xbar
	@ln -sfn $(abspath $(ECO_TOP_DIR)) $(OWN_ECO_LEVELS)/bressay_ste
	@$(MAKE) --no-print-directory own-checks $(OWN_ECO_SETTINGS)
