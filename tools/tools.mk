# SYNTHESIS
SYNTH_RUN := gatesyn

# PLACE AND ROUTE
PNR_RUN = laypnr -threads $(THREADS) -exit

# SIMULATION
SIM_RUN := poppy sim

# EQUIVALENCE
EQUIV_RUN := eqcheck --config
EQUIV_SYNTH := tools/equiv.sh synth
EQUIV_PLACED := tools/equiv.sh placed

# CHECKS
FLOORPLAN_CHECK := tools/floorplan_check.sh
SIM_CHECK := tools/simulate.sh
CELL_MODELS := tools/cell_models.sh
