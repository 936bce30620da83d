FLOW_THREADS ?= 4

# SYNTHESIS
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# LAYOUT
# Each stage script is plain OpenROAD Tcl; -exit ends the session at its end.
PNR = laypnr -threads $(FLOW_THREADS) -no_init -no_splash
PNR_RUN = $(PNR) -exit

# EQUIVALENCE
EQUIV = eqcheck
EQUIV_REF = $(SYNTH) ref
EQUIV_RUN = tools/equiv/run.sh

# SIMULATION
SIM = poppy
SIM_RUN = $(SIM) sim
