# ==========================================================================
# power.mk  idle against sustained standard-cell power
# ==========================================================================

# SOURCE=db runs on the latest flow databases with estimated parasitics,
# and always fails.
IDLE_POWER_THREADS ?= 4

.PHONY: own-idle_power
OWN_CHECKS += own-idle_power

own-idle_power:
	@THREADS=$(IDLE_POWER_THREADS) scripts/idle_power.sh
