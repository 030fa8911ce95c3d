# Simulation rules (Poppy, Verilator)

PYTHON ?= python3
BUILD ?= build
SIM_DESIGN ?= design.json
SIM_DIR ?= $(BUILD)/sim
SIM_THREADS ?= 4
SIM_TIMESCALE ?= 1ns/1ps

# Sources, bench top, runs and clock period, all from the design description
SIM_RTL := $(shell $(PYTHON) -c 'import glob, json; print(" ".join(name for pattern in json.load(open("$(SIM_DESIGN)"))["files"] for name in sorted(glob.glob(pattern))))')
SIM_BENCH := $(shell $(PYTHON) -c 'import glob, json; print(" ".join(name for pattern in json.load(open("$(SIM_DESIGN)"))["bench"]["files"] for name in sorted(glob.glob(pattern))))')
SIM_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["bench"]["top"])')
SIM_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["clocks"][0]["period_ns"])')
SIM_RUNS = $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))'

# A run passes when it exits cleanly, prints no BENCH FAIL and its last own line is BENCH PASS
SIM_VERDICT = if [ $$code -eq 0 ] && ! grep -q "BENCH FAIL" $$log && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "  pass  $$name  $$seconds s"; \
	else \
	  echo "  FAIL  $$name  (exit $$code, see $$log)"; \
	  grep -m 3 "BENCH FAIL" $$log; \
	  status=1; \
	fi

.PHONY: sim sim-verilator lint-tb

$(SIM_DIR)/files.f: $(SIM_DESIGN) $(SIM_BENCH) $(SIM_RTL)
	@mkdir -p $(@D)
	@test -n "$(SIM_RTL)" || { echo "sim: $(SIM_DESIGN) names no RTL file"; exit 1; }
	@test -n "$(SIM_BENCH)" || { echo "sim: $(SIM_DESIGN) names no bench file"; exit 1; }
	printf '%s\n' $(SIM_BENCH) $(SIM_RTL) > $@

# Every run under Poppy, four-state
sim: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/poppy
	@status=0; \
	$(SIM_RUNS) > $(SIM_DIR)/runs.txt; \
	while read -r run; do \
	  name=$$(echo $$run | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_DIR)/poppy/$$name.log; \
	  echo "poppy: $$run"; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_DIR)/files.f --timescale $(SIM_TIMESCALE) --top $(SIM_TOP) --threads $(SIM_THREADS) \
	    --cache $(SIM_DIR)/poppy/cache $$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(printf "%.2f" $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  $(SIM_VERDICT); \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status

# Every run in Verilator, built once as the sign-off bench check builds it
$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_DIR)/files.f
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale $(SIM_TIMESCALE) --top-module $(SIM_TOP) \
	  -Mdir $(@D) -j $(SIM_THREADS) -o $(SIM_TOP) -f $(SIM_DIR)/files.f > $(SIM_DIR)/verilator_build.log 2>&1 \
	  || { grep -E "%Error|error:" $(SIM_DIR)/verilator_build.log | head -20; exit 1; }

sim-verilator: $(SIM_DIR)/verilator/$(SIM_TOP)
	@status=0; \
	$(SIM_RUNS) > $(SIM_DIR)/runs.txt; \
	while read -r run; do \
	  name=$$(echo $$run | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_DIR)/verilator/$$name.log; \
	  echo "verilator: $$run"; \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/verilator/$(SIM_TOP) $$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(printf "%.2f" $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  $(SIM_VERDICT); \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status

# Lint of the bench in both simulators; warnings in the RTL and the macro models are left to their own checks
lint-tb: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)
	printf '`verilator_config\nlint_off -file "rtl/*"\nlint_off -file "tb/models/*"\n' > $(SIM_DIR)/lint_tb.vlt
	verilator --lint-only --timing -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-ZERODLY -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  --timescale $(SIM_TIMESCALE) --top-module $(SIM_TOP) $(SIM_DIR)/lint_tb.vlt -f $(SIM_DIR)/files.f
	poppy sim --lint-only -f $(SIM_DIR)/files.f --timescale $(SIM_TIMESCALE) --top $(SIM_TOP)
