# Tools of the flow and how each is called

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck
export THREADS ?= 8

# Synthesis: reads DESIGN_TOP, RTL_FILES, SYNTH_SDC and the platform settings, writes $(SYNTH_OUT)/$(DESIGN_TOP).v
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Layout stage: $(call pnr_stage,SCRIPT,LOG)
pnr_stage = $(PNR) -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1)

# Equivalence of a netlist with the RTL: $(call equiv_run,FOLDER,NETLIST,SYNTHESIS_STAGES)
equiv_run = tools/equiv.sh $(1) $(2) $(3)

# Simulation: $(call sim_run,FILE_LIST,TOP,SEED)
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# Options of the router's own tree builder: a skew bound, which it otherwise spends on timing
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW)
