# Upload collision cases (Poppy)
# The cases in tb/cases stand beside the locked testbench. They run on the RTL and on a netlist at CASE_PERIOD_NS,
# the 1.1 GHz grade's period unless given, and the fetch case must also fail on the mutant of tests/cases/match_flops.

PYTHON ?= python3
MEMORY_DIR ?= $(BUILD)/memory
LAYOUT_DIR ?= $(BUILD)/layout
CASE_DIR ?= $(BUILD)/cases
CASE_THREADS ?= 4
CASE_PERIOD_NS ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/spc_1g1.json"))["clocks"][0]["period_ns"])')
CASE_TOPS = spc_upload_handle_tb spc_upload_fetch_tb
CASE_BENCH = tb/cases/spc_case_bench.sv
CASE_MODELS = $(sort $(wildcard tb/models/*.sv))

# The netlist is read as it lies. make signoff builds the layout first, and CASE_LAYOUT_STEP can name the stage
# that writes it.
CASE_NETLIST ?= $(LAYOUT_DIR)/spc.v
CASE_LAYOUT_STEP ?=

# Run each case top on a list of sources: $(1) run folder, $(2) file holding the sources, $(3) simulator options.
# A run passes as the testbench's do, with exit 0, no BENCH FAIL and BENCH PASS last.
define case_runs
status=0; \
for name in $(CASE_TOPS); do \
	log=$(1)/$$name.log; \
	{ cat $(2); echo $(CASE_BENCH); echo tb/cases/$$name.sv; } > $(1)/$$name.f; \
	echo "poppy: $$name at $(CASE_PERIOD_NS) ns, log $$log"; \
	start=$$(date +%s.%N); \
	poppy sim -f $(1)/$$name.f --timescale $(SIM_TIMESCALE) --top $$name --threads $(CASE_THREADS) $(3) \
		--cache $(1)/cache +period_ns=$(CASE_PERIOD_NS) > $$log 2>&1; \
	code=$$?; \
	seconds=$$(printf "%.2f" $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	$(SIM_VERDICT); \
	grep -E '^upload and ' $$log | sed 's/^/        /'; \
done; \
exit $$status
endef

.PHONY: upload-cases upload-cases-netlist upload-cases-mutant

# Both cases on the RTL
upload-cases:
	@test -n "$(CASE_PERIOD_NS)" || { echo "upload-cases: no clock period"; exit 1; }
	@mkdir -p $(CASE_DIR)/rtl
	@printf '%s\n' rtl/*.sv $(CASE_MODELS) > $(CASE_DIR)/rtl/sources.f
	@$(call case_runs,$(CASE_DIR)/rtl,$(CASE_DIR)/rtl/sources.f,)

# Both cases on the netlist, with the kit's cell models and the macro models of the memory set-up, without cell
# delays
upload-cases-netlist: $(CASE_LAYOUT_STEP)
	@test -n "$(CASE_PERIOD_NS)" || { echo "upload-cases-netlist: no clock period"; exit 1; }
	@test -s $(CASE_NETLIST) || { echo "upload-cases-netlist: FAIL no netlist $(CASE_NETLIST)"; exit 1; }
	@mkdir -p $(CASE_DIR)/netlist
	@$(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); import gate_models as models; \
		files = models.write_models(models.netlist_cells(sys.argv[1]), sys.argv[2], models.read_list(sys.argv[3])); \
		open(sys.argv[4], "w").write("\n".join(files + [sys.argv[1]]) + "\n")' \
		$(abspath $(CASE_NETLIST)) $(CASE_DIR)/netlist/models $(MEMORY_DIR)/macro_model.list \
		$(CASE_DIR)/netlist/sources.f
	@echo "upload-cases-netlist: $(CASE_NETLIST)"
	@$(call case_runs,$(CASE_DIR)/netlist,$(CASE_DIR)/netlist/sources.f,-nospecify)

# The fetch case on a copy of the RTL with the match taken from the old contents, where it must fail on its own
# checks. A run that fails without a BENCH FAIL line (a compile error, say) did not judge the mutant.
CASE_MUTANT_DIR ?= $(CASE_DIR)/match_flops
CASE_MUTANT_PATCH = tests/cases/match_flops/old_contents.patch

$(CASE_MUTANT_DIR)/rtl.stamp: $(CASE_MUTANT_PATCH) $(wildcard rtl/*.sv)
	rm -rf $(CASE_MUTANT_DIR)/rtl && mkdir -p $(CASE_MUTANT_DIR)/rtl
	cp rtl/*.sv $(CASE_MUTANT_DIR)/rtl/
	patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(CASE_MUTANT_DIR) < $(CASE_MUTANT_PATCH)
	touch $@

upload-cases-mutant: $(CASE_MUTANT_DIR)/rtl.stamp
	@printf '%s\n' $(CASE_MUTANT_DIR)/rtl/*.sv $(CASE_MODELS) > $(CASE_MUTANT_DIR)/sources.f
	@rm -f $(CASE_MUTANT_DIR)/*.log
	@$(MAKE) --no-print-directory upload-cases-mutant-run CASE_TOPS=spc_upload_fetch_tb > $(CASE_MUTANT_DIR)/run.log 2>&1 \
		|| true
	@log=$(CASE_MUTANT_DIR)/spc_upload_fetch_tb.log; \
	if grep -q '^BENCH PASS' $$log 2> /dev/null; then \
		echo "  FAIL  old_contents survived: the fetch case passed (see $$log)"; exit 1; \
	elif ! grep -q '^BENCH FAIL in cycle' $$log 2> /dev/null; then \
		echo "  FAIL  old_contents: the fetch case ran to no verdict (see $(CASE_MUTANT_DIR)/run.log)"; \
		grep -m 3 -i 'error' $$log 2> /dev/null | sed 's/^/        /'; exit 1; \
	else \
		echo "  pass  old_contents killed by spc_upload_fetch_tb: $$(grep -m 1 '^BENCH FAIL: ' $$log | sed 's/^BENCH FAIL: //')"; \
		grep -m 3 '^BENCH FAIL in cycle' $$log | sed 's/^/        /'; \
	fi

.PHONY: upload-cases-mutant-run

upload-cases-mutant-run:
	@$(call case_runs,$(CASE_MUTANT_DIR),$(CASE_MUTANT_DIR)/sources.f,)
