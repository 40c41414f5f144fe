# ==========================================================================
# timing.mk  flat timing, clock-pin slew, port-register skew, boundary slack
# ==========================================================================

# Every check reads the final netlists and parasitics of all levels, flat,
# in one sta session for each mode and corner. Sessions run in parallel
# under make -j.
TIMING_DATA    ?= build/signoff
TIMING_OUT     ?= build/own
TIMING_THREADS := 3
TIMING_MODES   := func shift
TIMING_CHECKS  := flat_timing clock_pin_slew port_register_skew

flat_timing_SESSIONS        := $(foreach mode,$(TIMING_MODES),$(mode)_SS $(mode)_FF)
clock_pin_slew_SESSIONS     := $(foreach mode,$(TIMING_MODES),$(mode)_SS $(mode)_TT $(mode)_FF)
port_register_skew_SESSIONS := $(foreach mode,$(TIMING_MODES),$(mode)_SS $(mode)_TT $(mode)_FF)

TIMING_SESSION_FILES := $(foreach key,$(TIMING_CHECKS),$(foreach session,$($(key)_SESSIONS),$(TIMING_OUT)/$(key)/$(session).txt))

OWN_CHECKS += $(addprefix own-,$(TIMING_CHECKS))

.PHONY: $(addprefix own-,$(TIMING_CHECKS)) timing-force

timing-force:

# ==========================================================================
# Sessions
# ==========================================================================

# A session that stops or crashes leaves an error line, which fails its
# check at every level.
$(TIMING_SESSION_FILES): $(TIMING_OUT)/%.txt: timing-force
	@mkdir -p $(dir $@); rm -f $@
	@key=$(notdir $(patsubst %/,%,$(dir $@))); session=$(basename $(notdir $@)); \
	mode=$${session%_*}; corner=$${session#*_}; \
	TIMING_DATA=$(TIMING_DATA) MODE=$$mode CORNER=$$corner SDC=constraints/bressay_ste.$$mode.sdc REPORT=$@ \
	  sta -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/$$key.tcl > $(basename $@).log 2>&1 \
	  || { tail -3 $(basename $@).log; echo "error $$session stopped, see $(basename $@).log" >> $@; }

# ==========================================================================
# Verdicts
# ==========================================================================

# Setup and hold at SS and FF in both modes, and parasitics on every
# loaded net.
own-flat_timing: $(foreach session,$(flat_timing_SESSIONS),$(TIMING_OUT)/flat_timing/$(session).txt)
	@TIMING_SUMMARY="$(TIMING_OUT)/flat_timing $(flat_timing_SESSIONS)" tclsh scripts/flat_timing.tcl

# Every pin of every clock tree, the partitions' trees included, against
# the clock-path transition limit that the SDC sets.
own-clock_pin_slew: $(foreach session,$(clock_pin_slew_SESSIONS),$(TIMING_OUT)/clock_pin_slew/$(session).txt)
	@TIMING_SUMMARY="$(TIMING_OUT)/clock_pin_slew $(clock_pin_slew_SESSIONS)" tclsh scripts/clock_pin_slew.tcl

# Registers on paths through each partition's pins and through the top's
# ports, against the mean arrival of their clock.
own-port_register_skew: $(foreach session,$(port_register_skew_SESSIONS),$(TIMING_OUT)/port_register_skew/$(session).txt)
	@TIMING_SUMMARY="$(TIMING_OUT)/port_register_skew $(port_register_skew_SESSIONS)" tclsh scripts/port_register_skew.tcl

# ==========================================================================
# Boundary slack
# ==========================================================================

# Each partition pin's slack with the top on the partitions' timing models,
# as sign-off times it, against the same pin timed flat. A view that is
# more optimistic than flat by more than the bound (ps) fails. The view
# sessions read the top's database, which only openroad reads.
TIMING_VIEWS         ?= build
BOUNDARY_SLACK_BOUND ?= 30

boundary_slack_SESSIONS := $(foreach kind,view flat,$(addprefix $(kind)_,$(flat_timing_SESSIONS)))
BOUNDARY_SLACK_FILES    := $(foreach session,$(boundary_slack_SESSIONS),$(TIMING_OUT)/boundary_slack/$(session).txt)

OWN_CHECKS += own-boundary_slack

.PHONY: own-boundary_slack

$(BOUNDARY_SLACK_FILES): $(TIMING_OUT)/boundary_slack/%.txt: timing-force
	@mkdir -p $(dir $@); rm -f $@
	@session=$*; kind=$${session%%_*}; mode=$${session#*_}; mode=$${mode%_*}; corner=$${session##*_}; \
	TIMING_DATA=$(TIMING_DATA) TIMING_VIEWS=$(TIMING_VIEWS) SESSION_KIND=$$kind MODE=$$mode CORNER=$$corner \
	  SDC=constraints/bressay_ste.$$mode.sdc REPORT=$@ \
	  $$(if [ $$kind = view ]; then echo openroad; else echo sta; fi) \
	  -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/boundary_slack.tcl > $(basename $@).log 2>&1 \
	  || { tail -3 $(basename $@).log; echo "error $$session stopped, see $(basename $@).log" >> $@; }

own-boundary_slack: $(BOUNDARY_SLACK_FILES)
	@TIMING_SUMMARY="$(TIMING_OUT)/boundary_slack $(boundary_slack_SESSIONS)" BOUNDARY_SLACK_BOUND=$(BOUNDARY_SLACK_BOUND) \
	  tclsh scripts/boundary_slack.tcl
