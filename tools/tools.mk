# Tools and their command lines

THREADS := 4

# Synthesis: settings come from the environment (see mk/synth.mk)
SYNTH_TOOL := gatesyn
SYNTH_RUN = gatesyn tools/synth.tcl

# Place and route: runs the Tcl script given last, from the repository root,
# and exits non-zero on a Tcl error
PNR_TOOL := laypnr
PNR_RUN = laypnr -exit -no_init -no_splash -threads $(THREADS)

# Simulation: $(call SIM_RUN,top,file list,seed) followed by plusargs
SIM_TOOL := poppy
SIM_RUN = poppy sim --threads $(THREADS) --top $(1) -f $(2) --seed $(3)

# Place and route: settings of the tool itself, sourced by the flow's setup
PNR_HOOK := tools/pnr_hook.tcl


TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
