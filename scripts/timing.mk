# ==========================================================================
# timing.mk  flat timing, clock-pin slew and port-register skew checks
# ==========================================================================

# Every check reads the final netlists and parasitics of all levels, flat,
# in one sta session for each mode and corner.
TIMING_DATA    ?= build/signoff
TIMING_OUT     ?= build/own
TIMING_THREADS := 3
TIMING_MODES   := func shift

flat_timing_SESSIONS        := $(foreach mode,$(TIMING_MODES),$(mode)_SS $(mode)_FF)
clock_pin_slew_SESSIONS     := $(foreach mode,$(TIMING_MODES),$(mode)_SS $(mode)_TT $(mode)_FF)
port_register_skew_SESSIONS := $(foreach mode,$(TIMING_MODES),$(mode)_SS $(mode)_TT $(mode)_FF)

TIMING_CHECKS := flat_timing clock_pin_slew port_register_skew
OWN_CHECKS    += $(addprefix own-,$(TIMING_CHECKS))

TIMING_SESSION_FILES := $(foreach key,$(TIMING_CHECKS),$(foreach session,$($(key)_SESSIONS),$(TIMING_OUT)/$(key)/$(session).txt))

.PHONY: $(addprefix own-,$(TIMING_CHECKS)) timing-force

# ==========================================================================
# Sessions
# ==========================================================================

# A session that stops or crashes fails the check, with the end of its log.
timing-force:

$(TIMING_SESSION_FILES): $(TIMING_OUT)/%.txt: timing-force
	@mkdir -p $(dir $@)
	@key=$(notdir $(patsubst %/,%,$(dir $@))); session=$(basename $(notdir $@)); \
	mode=$${session%_*}; corner=$${session#*_}; \
	TIMING_DATA=$(TIMING_DATA) MODE=$$mode CORNER=$$corner SDC=constraints/bressay_ste.$$mode.sdc \
	  REPORT=$@ sta -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/$$key.tcl \
	  > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; echo "$$key $$session: FAIL the session could not run"; rm -f $@; exit 1; }

# ==========================================================================
# Flat timing
# ==========================================================================

# Setup is judged at SS and hold at FF, in both modes, on every endpoint.
# A net with loads and no parasitics fails too.
own-flat_timing: $(foreach session,$(flat_timing_SESSIONS),$(TIMING_OUT)/flat_timing/$(session).txt)
	@cd $(TIMING_OUT)/flat_timing && awk ' \
	  function level(region) { return region ~ /^u_tile/ ? "ste_tile" : region ~ /^u_xbar/ ? "ste_xbar" : "bressay_ste" } \
	  function session() { f = FILENAME; sub(/\.txt$$/, "", f); return f } \
	  $$1 == "setup" || $$1 == "hold" { \
	    if ($$5 == 1) { judged[session()] = $$1; printf "  %-9s %-5s WNS %9.1f ps  TNS %12.1f ps  %6d failing endpoints\n", session(), $$1, $$2, $$3, $$4 } } \
	  $$1 == "unannotated" { unannotated += $$2; if ($$2 > 0) printf "  %-9s %d loaded nets without parasitics\n", session(), $$2 } \
	  $$1 == "unannotated_driver" { if (!seen[$$3]++) print "    no parasitics: " $$3 } \
	  $$1 == "region" && judged[session()] == $$3 { \
	    key = level($$2) SUBSEP $$3; \
	    if (!(key in worst) || $$4 < worst[key]) { worst[key] = $$4; where[key] = $$2 " " session() } } \
	  $$1 == "crossing" && judged[session()] == $$2 { \
	    if (!(session() in crossing)) { crossing[session()] = 1; \
	      printf "  %-9s worst %s across a boundary %.1f ps, %s, %s to %s\n", session(), $$2, $$3, $$6, $$4, $$5 } } \
	  END { \
	    failed = 0; \
	    split("ste_tile ste_xbar bressay_ste", levels, " "); \
	    for (i = 1; i <= 3; i++) { \
	      name = levels[i]; verdict = "PASS"; text = ""; \
	      for (side = 1; side <= 2; side++) { \
	        check = side == 1 ? "setup" : "hold"; key = name SUBSEP check; \
	        if (!(key in worst)) { verdict = "FAIL"; text = text " " check " not timed"; continue } \
	        if (worst[key] < 0) verdict = "FAIL"; \
	        text = text sprintf(" %s %.1f ps (%s)", check, worst[key], where[key]) } \
	      if (name == "bressay_ste") { text = text sprintf(", %d unannotated loaded nets", unannotated); if (unannotated > 0) verdict = "FAIL" } \
	      if (verdict == "FAIL") failed = 1; \
	      printf "flat_timing %s: %s%s\n", name, verdict, text } \
	    exit failed }' $(addsuffix .txt,$(flat_timing_SESSIONS))

# ==========================================================================
# Clock-pin slew
# ==========================================================================

# Every pin of every clock tree, the partitions' trees included, against
# the clock-path transition limit that the SDC sets.
own-clock_pin_slew: $(foreach session,$(clock_pin_slew_SESSIONS),$(TIMING_OUT)/clock_pin_slew/$(session).txt)
	@cd $(TIMING_OUT)/clock_pin_slew && awk ' \
	  function session() { f = FILENAME; sub(/\.txt$$/, "", f); return f } \
	  $$1 == "limit" { limits[session()]++ } \
	  $$1 == "unlimited" && $$2 > 0 { unlimited[session()] = $$2 } \
	  $$1 == "level" && $$3 != "none" { \
	    excess = $$3 - $$4; \
	    printf "  %-9s %-11s worst %7.1f ps of %5.1f, %s\n", session(), $$2, $$3, $$4, $$6; \
	    if (!($$2 in worst) || excess > worst[$$2]) { worst[$$2] = excess; text[$$2] = sprintf("%.1f ps of %.1f at %s, %s", $$3, $$4, session(), $$6) } \
	    failing[$$2] += $$5 } \
	  $$1 == "over" && shown[$$2]++ < 5 { printf "    over the SDC clock-path limit: %s %.1f ps at %s\n", $$5, $$3, session() } \
	  END { \
	    failed = 0; \
	    for (s in unlimited) { printf "  %-9s %d clock pins with no clock-path limit in the SDC\n", s, unlimited[s]; failed = 1 } \
	    n = 0; for (s in limits) n++; \
	    if (n < '$(words $(clock_pin_slew_SESSIONS))') { print "  the SDC sets no clock-path transition limit in some session"; failed = 1 } \
	    split("ste_tile ste_xbar bressay_ste", levels, " "); \
	    for (i = 1; i <= 3; i++) { \
	      name = levels[i]; \
	      if (!(name in worst)) { printf "clock_pin_slew %s: FAIL no clock pin found\n", name; failed = 1; continue } \
	      verdict = failing[name] > 0 || failed ? "FAIL" : "PASS"; \
	      if (failing[name] > 0) failed = 1; \
	      printf "clock_pin_slew %s: %s worst %s, %d pins over\n", name, verdict, text[name], failing[name] } \
	    exit failed }' $(addsuffix .txt,$(clock_pin_slew_SESSIONS))

# ==========================================================================
# Port-register skew
# ==========================================================================

# Registers on paths through each partition's pins and through the top's
# ports, against the mean arrival of their clock.
own-port_register_skew: $(foreach session,$(port_register_skew_SESSIONS),$(TIMING_OUT)/port_register_skew/$(session).txt)
	@cd $(TIMING_OUT)/port_register_skew && awk ' \
	  function session() { f = FILENAME; sub(/\.txt$$/, "", f); return f } \
	  $$1 == "boundary" { \
	    printf "  %-9s %-7s %-7s %5d registers, offsets %7.1f to %6.1f ps, spread %6.1f, bar %5.1f, %d over, %d over 30 ps\n", \
	      session(), $$2, $$4, $$5, $$6, $$7, $$8, $$9, $$10, $$11; \
	    worst = -$$6 > $$7 ? -$$6 : $$7; \
	    if (!($$3 in largest) || worst - $$9 > largest[$$3] - bar[$$3]) { \
	      largest[$$3] = worst; bar[$$3] = $$9; where[$$3] = session() " " $$2 " " $$4 } \
	    over[$$3] += $$10 } \
	  $$1 == "over" && shown[$$2]++ < 5 { printf "    off the mean by %.1f ps: %s (%s, %s)\n", $$4, $$5, $$2, session() } \
	  END { \
	    failed = 0; \
	    split("ste_tile ste_xbar bressay_ste", levels, " "); \
	    for (i = 1; i <= 3; i++) { \
	      name = levels[i]; \
	      if (!(name in largest)) { printf "port_register_skew %s: FAIL no register on a boundary path\n", name; failed = 1; continue } \
	      verdict = over[name] > 0 ? "FAIL" : "PASS"; \
	      if (over[name] > 0) failed = 1; \
	      printf "port_register_skew %s: %s largest offset %.1f ps against %.1f (%s), %d registers over\n", \
	        name, verdict, largest[name], bar[name], where[name], over[name] } \
	    exit failed }' $(addsuffix .txt,$(port_register_skew_SESSIONS))
