# Four-state simulator for the project's own checks
# The checks call the target four-state-sim with SIM_TOP and SIM_FILES (a file list).

FOUR_STATE_SIM = poppy sim --seed 1 --threads 2 -nospecify -DFUNCTIONAL

.PHONY: four-state-sim
four-state-sim:
	$(FOUR_STATE_SIM) --top $(SIM_TOP) -f $(SIM_FILES)
