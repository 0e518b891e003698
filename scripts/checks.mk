# Project checks that sign-off does not make, each with a self-test on a bad input in tests/cases

# Works included from the Makefile or on its own (make -f scripts/checks.mk)
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(CHECKS_TOP)
CHECKS_TOP := $(firstword $(MAKEFILE_LIST))
ifeq ($(origin TECH_LEF),undefined)
include flow/settings.mk
endif
include tools/checks_tools.mk

CHECKS ?= build/checks
SIGNOFF_CONFIG ?= signoff/fcj_lane.toml
B ?= build/fcj_lane
FINAL ?= $(B)/11_eco
DESIGN_JSON ?= design.json
TB_DIR ?= tb
CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

.PHONY: xcheck xcheck-selftest

# Reset X check: RTL, macro and clock-gate models, four-state testbench
XCHECK_FILES = $(CHECK_RTL) $(wildcard $(TB_DIR)/models/*.sv) tests/reset_x_tb.sv

# $(call xcheck_run,FOLDER,FILES)
define xcheck_run
	@mkdir -p $(1)
	@test -n "$(strip $(CHECK_RTL))" || { echo "xcheck: no RTL files in $(DESIGN_JSON)" >&2; exit 1; }
	@printf '%s\n' $(2) > $(1)/files.f
	@status=0; $(call check_sim,$(1)/files.f,reset_x_tb,$(1)/sim.log) || status=$$?; \
	  grep -E 'unknown at|XCHECK|samples:|[Ee]rror' $(1)/sim.log | head -25; \
	  if [ $$status -ne 0 ] || ! grep -qx 'XCHECK PASS' $(1)/sim.log; then \
	    echo "xcheck: failed (exit $$status), see $(1)/sim.log" >&2; exit 1; fi
endef

xcheck:
	$(call xcheck_run,$(CHECKS)/xcheck,$(XCHECK_FILES))

# The patched copy of the register port must fail on reg_rdata, not on a build error.
xcheck-selftest:
	@rm -rf $(CHECKS)/xcheck_bad && mkdir -p $(CHECKS)/xcheck_bad/rtl
	@cp $(CHECK_RTL) $(CHECKS)/xcheck_bad/rtl/
	@patch -s -p1 -d $(CHECKS)/xcheck_bad < tests/cases/xcheck_rdata_no_reset.patch
	@if $(CHECKS_MAKE) xcheck-bad-run; then \
	  echo "xcheck-selftest: the check passed a register without reset" >&2; exit 1; fi
	@grep -q 'reg_rdata unknown' $(CHECKS)/xcheck_bad/sim.log || \
	  { echo "xcheck-selftest: failed, but not on reg_rdata" >&2; exit 1; }
	@echo "xcheck-selftest: refused the register without reset, as it must"

.PHONY: xcheck-bad-run
xcheck-bad-run:
	$(call xcheck_run,$(CHECKS)/xcheck_bad,$(addprefix $(CHECKS)/xcheck_bad/,$(CHECK_RTL)) $(wildcard $(TB_DIR)/models/*.sv) tests/reset_x_tb.sv)

# Scan shift on a stitched netlist; SCAN_NETLIST moves to the final netlist once there is one.
SCAN_NETLIST ?= $(B)/7_scan_stitch.v
SCAN_STITCH_LOG ?= $(B)/logs/7_scan_stitch.log
SCAN_DIR = $(CHECKS)/scan_sim
CELL_MODELS = $(SCAN_DIR)/asap7_cells.v

.PHONY: scan-sim scan-sim-selftest scan-sim-run

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(dir $@)
	python3 scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

# $(call scan_run,FOLDER,NETLIST)
define scan_run
	@mkdir -p $(1)
	@test -s $(2) || { echo "scan-sim: no netlist $(2)" >&2; exit 1; }
	python3 scripts/scan_chains.py --netlist $(2) $(if $(SCAN_STITCH_LOG),--stitch-log $(SCAN_STITCH_LOG)) \
	  --tsv $(1)/chains.tsv --plusargs $(1)/chains.args
	@printf '%s\n' $(CELL_MODELS) $(TB_DIR)/models/fakeram7_256x34.sv $(2) tests/scan_shift_tb.sv > $(1)/files.f
	@status=0; $(call check_netlist_sim,$(1)/files.f,scan_shift_tb,$(1)/sim.log,$$(cat $(1)/chains.args)) || status=$$?; \
	  grep -E '^chain|SCAN|[Ee]rror' $(1)/sim.log | head -40; \
	  if [ $$status -ne 0 ] || ! grep -qx 'SCAN PASS' $(1)/sim.log; then \
	    echo "scan-sim: failed (exit $$status), see $(1)/sim.log" >&2; exit 1; fi
endef

scan-sim: $(CELL_MODELS)
	$(call scan_run,$(SCAN_DIR),$(SCAN_NETLIST))

# Chain 3 broken at flop 600 in two copies: SE tied low must fail the shift, SI tied low the trace.
SCAN_BAD = $(CHECKS)/scan_bad
scan-sim-selftest: $(CELL_MODELS)
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	@python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --tsv $(SCAN_BAD)/good_chains.tsv \
	  --plusargs $(SCAN_BAD)/good_chains.args > /dev/null
	python3 tests/cases/scan_link_broken.py --netlist $(SCAN_NETLIST) --chains $(SCAN_BAD)/good_chains.tsv \
	  --pin SE --out $(SCAN_BAD)/scan_enable_tied.v
	@if $(CHECKS_MAKE) scan-sim-run \
	    SCAN_RUN_DIR=$(SCAN_BAD)/scan_enable SCAN_RUN_NETLIST=$(SCAN_BAD)/scan_enable_tied.v; then \
	  echo "scan-sim-selftest: the shift passed a chain whose flop ignores scan_en" >&2; exit 1; fi
	@grep -q '^chain 3: .* [1-9][0-9]* wrong' $(SCAN_BAD)/scan_enable/sim.log || \
	  { echo "scan-sim-selftest: failed, but not on chain 3" >&2; exit 1; }
	python3 tests/cases/scan_link_broken.py --netlist $(SCAN_NETLIST) --chains $(SCAN_BAD)/good_chains.tsv \
	  --pin SI --out $(SCAN_BAD)/scan_input_tied.v
	@if python3 scripts/scan_chains.py --netlist $(SCAN_BAD)/scan_input_tied.v --tsv $(SCAN_BAD)/cut.tsv \
	    --plusargs $(SCAN_BAD)/cut.args > $(SCAN_BAD)/cut.log 2>&1; then \
	  echo "scan-sim-selftest: the trace passed a cut chain" >&2; exit 1; fi
	@cat $(SCAN_BAD)/cut.log | tail -1
	@grep -q 'chain 3 stops after 600 flops' $(SCAN_BAD)/cut.log || \
	  { echo "scan-sim-selftest: the trace failed, but not at the cut" >&2; exit 1; }
	@echo "scan-sim-selftest: refused both broken chains, as it must"

scan-sim-run:
	$(call scan_run,$(SCAN_RUN_DIR),$(SCAN_RUN_NETLIST))

# Clock report on a database of the router, at the slow corner and then the fast one, each in a
# session of its own; it needs a built tree, so the placed layout must fail.
CLOCK_DB ?= $(FINAL).odb
CLOCK_SPEF ?=
CLOCK_SDC ?= constraints/fcj_lane_func.sdc
CLOCK_CORNER ?= slow

.PHONY: clock-report clock-report-selftest clock-report-run

clock-report:
	@$(CHECKS_MAKE) clock-report-run CLOCK_RUN_DIR=$(CHECKS)/clock CLOCK_RUN_DB=$(CLOCK_DB) CLOCK_CORNER=slow
	@$(CHECKS_MAKE) clock-report-run CLOCK_RUN_DIR=$(CHECKS)/clock_fast CLOCK_RUN_DB=$(CLOCK_DB) CLOCK_CORNER=fast

# The gated copy of the routed database has two nested local gates in u_cg_stats, buffers ahead of
# the inner one, and a third gate on rxa_clk: each gate must be listed with its sinks, and the late
# sinks behind the inner gate must fail the core insertion.
CLOCK_GATED = $(CHECKS)/clock_gated

clock-report-selftest:
	@if $(CHECKS_MAKE) clock-report-run \
	    CLOCK_RUN_DIR=$(CHECKS)/clock_placed CLOCK_RUN_DB=$(B)/8_detail_place.odb; then \
	  echo "clock-report-selftest: the report passed a layout with ideal clocks" >&2; exit 1; fi
	@grep -q 'no clock tree is built' $(CHECKS)/clock_placed/clock_report.txt || \
	  { echo "clock-report-selftest: failed, but not for the missing tree" >&2; exit 1; }
	@echo "clock-report-selftest: refused the placed layout without a clock tree, as it must"
	@rm -rf $(CLOCK_GATED) && mkdir -p $(CLOCK_GATED)
	@CLOCK_GATED_IN=$(CLOCK_DB) CLOCK_GATED_OUT=$(CLOCK_GATED)/gated.odb CLOCK_GATED_DELAY=8 \
	  $(call check_pnr,tests/cases/clock_local_gates.tcl,$(CLOCK_GATED)/build.log) > /dev/null 2>&1 || \
	  { tail -5 $(CLOCK_GATED)/build.log; echo "clock-report-selftest: no gated copy of $(CLOCK_DB)" >&2; exit 1; }
	@if $(CHECKS_MAKE) clock-report-run CLOCK_RUN_DIR=$(CLOCK_GATED) CLOCK_RUN_DB=$(CLOCK_GATED)/gated.odb > /dev/null 2>&1; then \
	  echo "clock-report-selftest: the report passed late sinks behind a nested local gate" >&2; exit 1; fi
	@while read gate branch level sinks; do \
	  awk -v gate="$$gate" -v branch="$$branch" -v level="$$level" -v sinks="$$sinks" \
	    '$$1 == gate && $$2 == branch && $$3 == level && $$4 == sinks { found = 1 } END { exit !found }' \
	    $(CLOCK_GATED)/clock_report.txt || \
	    { echo "clock-report-selftest: no row of $$gate in $$branch at level $$level with $$sinks sinks" >&2; exit 1; }; \
	done < $(CLOCK_GATED)/gated.expected
	@grep '^FAIL: core_clk insertion .* at u_stats\.' $(CLOCK_GATED)/clock_report.txt || \
	  { echo "clock-report-selftest: failed, but not on the sinks behind the nested gate" >&2; exit 1; }
	@rm -f $(CLOCK_GATED)/gated.odb
	@echo "clock-report-selftest: listed the three local gates with their sinks and refused the late ones, as it must"

clock-report-run:
	@test -s $(CLOCK_RUN_DB) || { echo "clock-report: no database $(CLOCK_RUN_DB)" >&2; exit 1; }
	@mkdir -p $(CLOCK_RUN_DIR) && rm -f $(CLOCK_RUN_DIR)/clock_report.txt
	@status=0; STAGE_IN=$(CLOCK_RUN_DB) SDC_FILE=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$(CLOCK_CORNER) \
	  CLOCK_REPORT=$(CLOCK_RUN_DIR)/clock_report.txt \
	  $(call check_pnr,scripts/clock_report.tcl,$(CLOCK_RUN_DIR)/clock_report.log) > /dev/null 2>&1 || status=$$?; \
	  if [ -s $(CLOCK_RUN_DIR)/clock_report.txt ]; then cat $(CLOCK_RUN_DIR)/clock_report.txt; \
	  else tail -5 $(CLOCK_RUN_DIR)/clock_report.log; fi; \
	  if [ $$status -ne 0 ] || ! grep -Eq '^clock report: (every limit met|trees as planned)' $(CLOCK_RUN_DIR)/clock_report.txt 2>/dev/null; then \
	    echo "clock-report: failed (exit $$status), see $(CLOCK_RUN_DIR)" >&2; exit 1; fi

# Tables of the clocking note from the last clock reports; CLOCK_DOC_SOURCE names the run or database.
CLOCK_DOC_SOURCE ?= the database $(CLOCK_DB)

.PHONY: clock-doc
clock-doc:
	python3 scripts/clock_table.py --slow $(CHECKS)/clock/clock_report.txt --fast $(CHECKS)/clock_fast/clock_report.txt \
	  --source "$(CLOCK_DOC_SOURCE)" --doc doc/clocking.rst

# Cell mix of the final layout (CELL_MIX_DEF) and starting utilization of the floorplan
CELL_MIX_DEF ?= $(FINAL).def
CELL_MIX_FLOORPLAN ?= $(B)/2_floorplan.def
CELL_MIX_ARGS = --settings flow/settings.mk

.PHONY: cell-mix cell-mix-selftest

cell-mix:
	@mkdir -p $(CHECKS)/cell_mix
	@status=0; python3 scripts/cell_mix.py --def $(CELL_MIX_DEF) --floorplan-def $(CELL_MIX_FLOORPLAN) \
	  $(CELL_MIX_ARGS) > $(CHECKS)/cell_mix/cell_mix.txt 2>&1 || status=$$?; \
	  cat $(CHECKS)/cell_mix/cell_mix.txt; exit $$status

cell-mix-selftest:
	@mkdir -p $(CHECKS)/cell_mix_bad
	@if python3 scripts/cell_mix.py --def tests/cases/cell_mix_bad.def --floorplan-def tests/cases/cell_mix_bad.def \
	    $(CELL_MIX_ARGS) > $(CHECKS)/cell_mix_bad/cell_mix.txt 2>&1; then \
	  echo "cell-mix-selftest: passed a bad layout" >&2; exit 1; fi
	@cat $(CHECKS)/cell_mix_bad/cell_mix.txt
	@grep -q 'failed: SLVT share 75.0%, starting utilization .*, outline' $(CHECKS)/cell_mix_bad/cell_mix.txt || \
	  { echo "cell-mix-selftest: failed, but not on all three targets" >&2; exit 1; }
	@echo "cell-mix-selftest: refused the bad layout on all three targets, as it must"

# Idle power: two power runs of sign-off on the routed layout, workload and idle window
IDLE_POWER_OUT ?= $(CHECKS)/idle_power

.PHONY: idle-power idle-power-selftest

idle-power:
	python3 scripts/idle_power.py --config $(SIGNOFF_CONFIG) --out $(IDLE_POWER_OUT) --cores $(CHECK_THREADS)

idle-power-selftest:
	@mkdir -p $(CHECKS)/idle_power_bad
	@if python3 scripts/idle_power.py --reports tests/cases/idle_power_no_macro.json tests/cases/idle_power_no_macro.json \
	    > $(CHECKS)/idle_power_bad/run.log 2>&1; then \
	  echo "idle-power-selftest: passed a report without macro power" >&2; exit 1; fi
	@cat $(CHECKS)/idle_power_bad/run.log
	@grep -q 'no figure macro_power_mw' $(CHECKS)/idle_power_bad/run.log || \
	  { echo "idle-power-selftest: failed, but not on the missing figure" >&2; exit 1; }
	@echo "idle-power-selftest: refused the report without macro power, as it must"

.PHONY: checks-selftest
checks-selftest: xcheck-selftest scan-sim-selftest clock-report-selftest cell-mix-selftest idle-power-selftest
