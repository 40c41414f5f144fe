# ==========================================================================
# power.mk  idle against sustained standard-cell power
# ==========================================================================

# SOURCE=db runs on the latest flow databases with estimated parasitics,
# and always fails.
IDLE_POWER_THREADS ?= 4
IDLE_POWER_OUT     ?= build/own
IDLE_POWER_BENCH   ?= tb/bressay_ste_tb.sv

.PHONY: own-idle_power
OWN_CHECKS += own-idle_power

own-idle_power:
	@THREADS=$(IDLE_POWER_THREADS) IDLE_POWER_OUT=$(IDLE_POWER_OUT) IDLE_POWER_BENCH=$(IDLE_POWER_BENCH) \
	  scripts/idle_power.sh
