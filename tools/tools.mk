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

# Four-state runs of the project's own checks, without timing: the kit's memory models in their
# functional form and the cells from Liberty. $(call sim_check,TOP,SOURCE LIST)
sim_check = $(SIM_RUN) --threads $(FLOW_THREADS) --timescale 1ns/1ps -nospecify +define+FUNCTIONAL --seed 1 --top $(1) -f $(2)

# INSTALLED TOOLS
# The four team tools and the open ones that the flow and sign-off call.
TOOL_COMMANDS := $(SYNTH) laypnr $(EQUIV) $(SIM) signoff openroad verilator yosys klayout

.PHONY: tools-check
tools-check:
	@missing=""; \
	for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || missing="$$missing $$tool"; \
	done; \
	if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi; \
	echo "tools-check: $(TOOL_COMMANDS) found"

# LAYOUT HOOKS
# The flow's stages source this file for the layout tool's own commands.
export FLOW_HOOKS := tools/hooks/layout.tcl
