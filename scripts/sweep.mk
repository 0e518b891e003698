# Bench sweep: every test of the bench list over many random streams, outside CI and sign-off
#   make bench-sweep [SWEEP_SEEDS=50] [SWEEP_JOBS=8] [SWEEP=build/sweep]

SWEEP ?= build/sweep
SWEEP_SEEDS ?= 50
SWEEP_JOBS ?= 8
SWEEP_TIMEOUT ?= 300
SWEEP_JSON ?= design.json

sweep_json = $(shell python3 -c 'import json; d = json.load(open("$(SWEEP_JSON)")); $(1)')
SWEEP_RTL := $(call sweep_json,print(" ".join(d["files"])))
SWEEP_TB := $(call sweep_json,print(" ".join(d["bench"]["files"])))
SWEEP_TOP := $(call sweep_json,print(d["bench"]["top"]))
SWEEP_PERIOD := $(call sweep_json,print(d["clocks"][0]["period_ns"]))
# Each test once, whatever seed its entries name
SWEEP_TESTS := $(call sweep_json,print(" ".join(sorted({a[6:] for p in d["bench"]["plusargs"] for a in p.split() if a.startswith("+test=")}))))
SWEEP_MODELS = tb/models/fakeram7_256x34.sv tb/models/icg_asap7.sv

SWEEP_BENCH = $(SWEEP)/obj/$(SWEEP_TOP)
SWEEP_RUNS = $(foreach test,$(SWEEP_TESTS),$(foreach seed,$(shell seq 1 $(SWEEP_SEEDS)),$(SWEEP)/runs/$(test).$(seed).result))

.PHONY: bench-sweep sweep-runs

# The same build and run options as the sign-off's bench, with the stream chosen by +seed
$(SWEEP_BENCH): $(SWEEP_RTL) $(SWEEP_TB) $(SWEEP_MODELS) $(SWEEP_JSON)
	@mkdir -p $(SWEEP)
	verilator --binary --timing -j $(SWEEP_JOBS) -Wno-fatal --x-initial unique --x-assign unique \
	  --top-module $(SWEEP_TOP) --Mdir $(SWEEP)/obj -o $(SWEEP_TOP) \
	  $(SWEEP_RTL) $(SWEEP_MODELS) $(SWEEP_TB) > $(SWEEP)/build.log 2>&1 || { tail -20 $(SWEEP)/build.log; exit 1; }

# A run passes as in sign-off: exit 0, BENCH PASS last, and no failure, error or assertion on the way
$(SWEEP)/runs/%.result:
	@mkdir -p $(@D)
	@test=$(basename $*); seed=$(patsubst .%,%,$(suffix $*)); log=$(@:.result=.log); \
	start=$$(date +%s.%N); \
	timeout $(SWEEP_TIMEOUT) $(SWEEP_BENCH) +verilator+seed+1 +verilator+rand+reset+1 \
	  +test=$$test +seed=$$seed +period_ns=$(SWEEP_PERIOD) > $$log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	  verdict=PASS; \
	else \
	  verdict="FAIL exit $$status: $$(grep -m1 -E 'FAIL |%Error|Assertion failed' $$log | cut -c1-200)"; \
	fi; \
	printf '%-12s %4s %6.2f s  %s\n' $$test $$seed $$seconds "$$verdict" > $@

sweep-runs: $(SWEEP_RUNS)

bench-sweep:
	@rm -rf $(SWEEP)/runs
	@$(MAKE) --no-print-directory $(SWEEP_BENCH)
	@$(MAKE) --no-print-directory -k -j $(SWEEP_JOBS) sweep-runs
	@cat $(SWEEP)/runs/*.result | sort -k1,1 -k2,2n > $(SWEEP)/results.txt
	@runs=$$(wc -l < $(SWEEP)/results.txt); failed=$$(grep -c ' FAIL ' $(SWEEP)/results.txt); \
	{ echo "bench sweep at $$(git rev-parse --short HEAD): $(words $(SWEEP_TESTS)) tests, seeds 1 to $(SWEEP_SEEDS)"; \
	  awk '{n[$$1]++; if ($$5 == "FAIL") f[$$1]++; t[$$1] += $$3} \
	       END {for (k in n) printf "%-12s %4d runs %4d failed %8.1f s\n", k, n[k], f[k], t[k]}' $(SWEEP)/results.txt | sort; \
	  grep ' FAIL ' $(SWEEP)/results.txt; \
	  echo "$$runs runs, $$((runs - failed)) passed, $$failed failed"; } > $(SWEEP)/summary.txt; \
	cat $(SWEEP)/summary.txt; \
	test $$runs -eq $$(( $(words $(SWEEP_TESTS)) * $(SWEEP_SEEDS) )) && test $$failed -eq 0
