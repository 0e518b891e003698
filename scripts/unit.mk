# Unit benches: every tb_*.sv of the unit folder, built with Verilator and run in its own folder under build/unit

DESIGN_JSON ?= design.json
TB_DIR ?= tb
UNIT_DIR ?= build/unit
UNIT_BENCHES ?= $(sort $(basename $(notdir $(wildcard $(TB_DIR)/unit/tb_*.sv))))
UNIT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
UNIT_MODELS = $(wildcard $(TB_DIR)/models/*.sv)
UNIT_JOBS ?= 8
UNIT_SECONDS ?= 240
UNIT_FLAGS = --binary --timing -j $(UNIT_JOBS) -Wno-fatal --x-initial unique --x-assign unique
# Every flop and undriven input starts random, and each seed also sets the bench's own stream
UNIT_SEEDS ?= 1 2 3
UNIT_PLUSARGS ?= +verilator+rand+reset+2

# A run passes when it exits with 0 inside UNIT_SECONDS, prints no FAIL, %Error or %Fatal
# line, and prints its pass line, PASS or "N passed, 0 failed" with N above 0. A bench passes
# when its run at every seed of UNIT_SEEDS passes. The seeds run side by side, one process each.
# $(call unit_bench,FOLDER,TOP,FILES) builds and runs one bench and prints its result line.
define unit_bench
mkdir -p $(1) && rm -f $(1)/*.log $(1)/*.code && printf '%s\n' $(3) > $(1)/files.f; \
start=$$(date +%s%N); result=pass; run=0; \
if ! verilator $(UNIT_FLAGS) --top-module $(2) --Mdir $(1)/obj -o $(2) -f $(1)/files.f > $(1)/build.log 2>&1; then \
  result="build failed"; built=$$(date +%s%N); \
else \
  built=$$(date +%s%N); \
  for seed in $(UNIT_SEEDS); do \
    ( timeout $(UNIT_SECONDS) $(1)/obj/$(2) +verilator+seed+$$seed $(UNIT_PLUSARGS) > $(1)/sim_$$seed.log 2>&1; \
      echo $$? > $(1)/sim_$$seed.code ) & \
  done; \
  wait; \
  run=$$(( ($$(date +%s%N) - built) / 100000000 )); \
  for seed in $(UNIT_SEEDS); do \
    log=$(1)/sim_$$seed.log; code=$$(cat $(1)/sim_$$seed.code); \
    if [ $$code -eq 124 ]; then result="timed out"; \
    elif [ $$code -ne 0 ]; then result="failed (exit $$code)"; \
    elif grep -qE '^FAIL|%Error|%Fatal' $$log; then result=failed; \
    elif ! grep -qE '^(PASS|[1-9][0-9]* passed, 0 failed)$$' $$log; then result="no pass line"; fi; \
    if [ "$$result" != pass ]; then result="$$result, seed $$seed"; break; fi; \
  done; \
fi; \
build=$$(( (built - start) / 100000000 )); \
printf '%-24s %-18s build %3d.%d s  run %3d.%d s\n' $(2) "$$result" $$((build / 10)) $$((build % 10)) $$((run / 10)) $$((run % 10)); \
test "$$result" = pass
endef

.PHONY: unit unit-selftest

unit:
	@test -n "$(strip $(UNIT_RTL))" || { echo "unit: no RTL files in $(DESIGN_JSON)" >&2; exit 1; }
	@test -n "$(strip $(UNIT_BENCHES))" || { echo "unit: no benches in $(TB_DIR)/unit" >&2; exit 1; }
	@failed=0; for bench in $(UNIT_BENCHES); do \
	  ( $(call unit_bench,$(UNIT_DIR)/$$bench,$$bench,$(UNIT_RTL) $(UNIT_MODELS) $(TB_DIR)/unit/$$bench.sv) ) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "unit: $$failed of $(words $(UNIT_BENCHES)) benches failed, logs in $(UNIT_DIR)" >&2; exit 1; fi; \
	echo "unit: all $(words $(UNIT_BENCHES)) benches passed"

# Each case is a bench run on a patched copy of the RTL and must fail on the named check at
# every seed.
# $(call unit_broken,CASE,BENCH,PATCH,MESSAGE)
UNIT_BAD = $(UNIT_DIR)/selftest
define unit_broken
	@rm -rf $(UNIT_BAD)/$(1)/rtl && mkdir -p $(UNIT_BAD)/$(1)/rtl
	@cp $(UNIT_RTL) $(UNIT_BAD)/$(1)/rtl/
	@patch -s -p1 -d $(UNIT_BAD)/$(1) < $(3)
	@if ( $(call unit_bench,$(UNIT_BAD)/$(1),$(2),$(addprefix $(UNIT_BAD)/$(1)/,$(UNIT_RTL)) $(UNIT_MODELS) $(TB_DIR)/unit/$(2).sv) ); then \
	  echo "unit-selftest: $(2) passed the RTL with $(notdir $(3))" >&2; exit 1; fi
	@for seed in $(UNIT_SEEDS); do \
	  grep -q '$(4)' $(UNIT_BAD)/$(1)/sim_$$seed.log || \
	    { echo "unit-selftest: $(2) at seed $$seed did not fail on '$(4)'" >&2; exit 1; }; \
	done
endef

unit-selftest:
	$(call unit_broken,rate_gate_long,tb_fcj_rate_mon,tests/cases/rate_mon_gate0_long.patch,gate 0: 5 counts add up to)
	$(call unit_broken,stats_latch_any_read,tb_fcj_stats,tests/cases/stats_latch_any_read.patch,^FAIL.*high word)
	@echo "unit-selftest: both benches refused their broken RTL, as they must"

# Lane bench from a random start: the resets run, built as the sign-off builds the bench, with
# every flop and undriven variable random at power-up (make lane-random-start)
LANE_DIR = build/lane_random
LANE_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
LANE_TB = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
LANE_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
LANE_RTL ?= $(UNIT_RTL)
LANE_JOBS ?= 4
LANE_SEEDS ?= 1 2 3
LANE_RUN ?= +test=resets +seed=53
LANE_SECONDS ?= 120

.PHONY: lane-random-start

# A run passes as at sign-off: exit 0, BENCH PASS as its last line, and no failure, error or
# assertion on the way. The seeds run side by side.
lane-random-start:
	@mkdir -p $(LANE_DIR) && rm -f $(LANE_DIR)/*.log $(LANE_DIR)/*.code
	@verilator --binary --timing --timescale 1ns/1ps -j $(LANE_JOBS) -Wno-fatal --x-initial unique --x-assign unique \
	  --top-module $(LANE_TOP) --Mdir $(LANE_DIR)/obj -o $(LANE_TOP) \
	  $(LANE_RTL) $(UNIT_MODELS) $(LANE_TB) > $(LANE_DIR)/build.log 2>&1 || \
	  { tail -20 $(LANE_DIR)/build.log; echo "lane-random-start: build failed" >&2; exit 1; }
	@for seed in $(LANE_SEEDS); do \
	  ( timeout $(LANE_SECONDS) $(LANE_DIR)/obj/$(LANE_TOP) +verilator+seed+$$seed +verilator+rand+reset+2 \
	      $(LANE_RUN) +period_ns=$(LANE_PERIOD) > $(LANE_DIR)/seed_$$seed.log 2>&1; echo $$? > $(LANE_DIR)/seed_$$seed.code ) & \
	done; \
	wait; \
	failed=0; \
	for seed in $(LANE_SEEDS); do \
	  log=$(LANE_DIR)/seed_$$seed.log; code=$$(cat $(LANE_DIR)/seed_$$seed.code); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    verdict=pass; \
	  else \
	    verdict="FAIL (exit $$code): $$(grep -m1 -E 'FAIL |%Error|Assertion failed|watchdog' $$log | cut -c1-160)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  printf 'lane-random-start: seed %s %s\n' $$seed "$$verdict"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "lane-random-start: $$failed of $(words $(LANE_SEEDS)) seeds failed, logs in $(LANE_DIR)" >&2; exit 1; fi; \
	echo "lane-random-start: $(LANE_RUN) passed from a random start at seeds $(LANE_SEEDS)"
