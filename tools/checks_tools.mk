# Tool commands of the project's own checks (scripts/checks.mk)

SIM ?= poppy
PNR ?= laypnr
CHECK_THREADS ?= 4

# Four-state simulation of RTL: $(call check_sim,FILE_LIST,TOP,LOG)
check_sim = $(SIM) sim --threads $(CHECK_THREADS) --seed 1 -f $(1) --top $(2) > $(3) 2>&1

# Netlist simulation from X with the cells' functions only: $(call check_netlist_sim,FILE_LIST,TOP,LOG,PLUSARGS)
check_netlist_sim = $(SIM) sim --threads $(CHECK_THREADS) --seed 1 -nospecify -f $(1) --top $(2) $(4) > $(3) 2>&1

# Router session that runs one script on a database: $(call check_pnr,SCRIPT,LOG)
check_pnr = $(PNR) -threads $(CHECK_THREADS) -no_init -no_splash -exit -log $(2) $(1)
