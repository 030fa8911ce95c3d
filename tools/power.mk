# Clock-gating mutants (Verilator)
# Each patch of tests/cases/gating_mutants gates registers wrongly, on a copy of the RTL. The testbench must fail
# on every one, so a mutant passes this target only when at least one of its runs fails.
GATING_DIR ?= $(BUILD)/gating_mutants
GATING_MUTANTS = $(basename $(notdir $(wildcard tests/cases/gating_mutants/*.patch)))

.PHONY: gating-mutants

.PRECIOUS: $(GATING_DIR)/%/rtl.stamp $(GATING_DIR)/%/design.json

$(GATING_DIR)/%/rtl.stamp: tests/cases/gating_mutants/%.patch $(wildcard rtl/*.sv)
	rm -rf $(GATING_DIR)/$*/rtl && mkdir -p $(GATING_DIR)/$*/rtl
	cp rtl/*.sv $(GATING_DIR)/$*/rtl/
	patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(GATING_DIR)/$* < $<
	touch $@

$(GATING_DIR)/%/design.json: design.json $(GATING_DIR)/%/rtl.stamp
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); d["files"] = [sys.argv[1]]; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' "$(GATING_DIR)/$*/rtl/*.sv" $@

gating-mutants: $(foreach mutant,$(GATING_MUTANTS),$(GATING_DIR)/$(mutant)/design.json)
	@test -n "$(GATING_MUTANTS)" || { echo "gating mutants: none in tests/cases/gating_mutants"; exit 1; }
	@status=0; \
	for mutant in $(GATING_MUTANTS); do \
		echo "gating mutant $$mutant"; \
		rm -f $(GATING_DIR)/$$mutant/sim/verilator/*.log; \
		if $(MAKE) -k --no-print-directory sim-verilator SIM_DESIGN=$(GATING_DIR)/$$mutant/design.json \
			SIM_DIR=$(GATING_DIR)/$$mutant/sim > $(GATING_DIR)/$$mutant/sim.log 2>&1; then \
			echo "  FAIL  $$mutant survived: every run passed"; status=1; \
		elif ! ls $(GATING_DIR)/$$mutant/sim/verilator/*.log > /dev/null 2>&1; then \
			echo "  FAIL  $$mutant: the testbench did not run (see $(GATING_DIR)/$$mutant/sim.log)"; status=1; \
		else \
			echo "  pass  $$mutant killed by: $$(grep -l 'BENCH FAIL' $(GATING_DIR)/$$mutant/sim/verilator/*.log | xargs -n1 basename | sed 's/\.log$$//' | tr '\n' ' ')"; \
			grep -h -m 1 'BENCH FAIL' $(GATING_DIR)/$$mutant/sim/verilator/*.log | head -3 | sed 's/^/        /'; \
		fi; \
	done; \
	exit $$status
