# Power measurements of the workload: register group load rates (RTL) and the breakdown of a
# sign-off power run by unit and kind

POWER_DIR = build/power
LOAD_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LOAD_BENCH = model/fcj_ref_model.sv tb/fcj_tb_pkg.sv tb/fcj_lane_tb.sv
LOAD_FLAGS = --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
             --x-initial unique --x-assign unique
LOAD_RUN = +verilator+seed+1 +test=workload
POWER_REPORT ?= $(B)/signoff
POWER_NETLIST ?= $(B)/handoff/fcj_lane.v
# Behind the local gates no register group is clocked without loading, so the clock share per unit
# of Liberty energy comes from run r7, the last layout without them.
POWER_TABLE_FLAGS ?= --clock-share 1.912

.PHONY: load-rates power-table

# The workload runs twice: once for its window, then with the counters held to that window.
load-rates:
	@mkdir -p $(POWER_DIR)/load
	verilator $(LOAD_FLAGS) --top-module fcj_lane_tb --Mdir $(POWER_DIR)/load/obj -o bench \
	  $(wildcard tb/models/*.sv) $(LOAD_RTL) $(LOAD_BENCH) scripts/load_rates.sv > $(POWER_DIR)/load/build.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/load/build.log; exit 1; }
	$(POWER_DIR)/load/obj/bench $(LOAD_RUN) +period_ns=1 > $(POWER_DIR)/load/window.log 2>&1
	@from=$$(sed -n 's/^FIGURE workload_start_ns //p' $(POWER_DIR)/load/window.log); \
	to=$$(sed -n 's/^FIGURE workload_end_ns //p' $(POWER_DIR)/load/window.log); \
	test -n "$$from" && test -n "$$to" || { echo "load-rates: the workload printed no window" >&2; exit 1; }; \
	echo "load-rates: window $$from to $$to ns"; \
	$(POWER_DIR)/load/obj/bench $(LOAD_RUN) +load_from_ns=$$from +load_to_ns=$$to +period_ns=1 > $(POWER_DIR)/load/run.log 2>&1
	python3 scripts/load_rates.py $(POWER_DIR)/load/run.log --tsv $(POWER_DIR)/load_rates.tsv --gates-tsv $(POWER_DIR)/gate_rates.tsv

# Unit and kind breakdown of the power check in $(POWER_REPORT), with the load rates beside it
power-table: load-rates
	python3 scripts/power_table.py --report $(POWER_REPORT)/report.json --instances $(POWER_REPORT)/power/instances.tsv \
	  --loads $(POWER_DIR)/load_rates.tsv --gates $(POWER_DIR)/gate_rates.tsv --netlist $(POWER_NETLIST) --liberty $(LIB_TYPICAL) --out $(POWER_DIR)/power_table.rst $(POWER_TABLE_FLAGS)
