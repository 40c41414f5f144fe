# ==========================================================================
# simulation.mk  scan shift and four-state reset simulations
# ==========================================================================

SIM_CELLS := build/own/cells/asap7_cells.v

OWN_CHECKS += own-scan_shift_simulation own-reset_four_state_simulation

.PHONY: own-scan_shift_simulation own-reset_four_state_simulation $(SIM_CELLS)

# Remade on every run, since the models come from the installed kit
$(SIM_CELLS):
	@scripts/scan_sim_cells.sh $@

own-scan_shift_simulation: $(SIM_CELLS)
	@scripts/scan_sim_run.sh ste_tile ste_xbar bressay_ste

own-reset_four_state_simulation: $(SIM_CELLS)
	@scripts/reset_sim_run.sh
