# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = env EDA_NO_STAMP=1 $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR := laypnr
PNR_HOOKS := tools/hooks
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
export FLOW_HOOKS := $(PNR_HOOKS)

# SIMULATION
SIM := poppy
SIM_RUN = $(SIM) sim

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config
