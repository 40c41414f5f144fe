# ==========================================================================
# simulation.mk  scan shift and four-state reset simulations
# ==========================================================================

# Results go to SIM_OUT. SIM_RTL, and SIM_NETLIST_LEVEL in the
# environment, name other RTL and netlists, such as the ECO's.
SIM_OUT   ?= build/own
SIM_RTL   ?= rtl
SIM_CELLS := $(SIM_OUT)/cells/asap7_cells.v

OWN_CHECKS += own-scan_shift_simulation own-reset_four_state_simulation

.PHONY: own-scan_shift_simulation own-reset_four_state_simulation $(SIM_CELLS)

# Remade on every run, since the models come from the installed kit
$(SIM_CELLS):
	@scripts/scan_sim_cells.sh $@

own-scan_shift_simulation: $(SIM_CELLS)
	@SIM_OUT=$(SIM_OUT) scripts/scan_sim_run.sh ste_tile ste_xbar bressay_ste

own-reset_four_state_simulation: $(SIM_CELLS)
	@SIM_OUT=$(SIM_OUT) SIM_RTL=$(SIM_RTL) scripts/reset_sim_run.sh
