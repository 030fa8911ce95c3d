# Memory set-up, synthesis and equivalence rules (gatesyn, eqcheck)

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
SYNTH_THREADS ?= 4
SYNTH_VT ?= LVT RVT
SYNTH_PARAMETERS ?=
MEMORY_DIR ?= $(BUILD)/memory
SYNTH_DIR ?= $(BUILD)/synth
NETLIST ?= $(SYNTH_DIR)/spc.v
WINDOW_SIZES ?= 8 16 32

RTL_FILES := $(shell $(PYTHON) -c 'import glob, json; print(" ".join(name for pattern in json.load(open("design.json"))["files"] for name in sorted(glob.glob(pattern))))' 2>/dev/null)

.PHONY: memory synth synth-counts test-withdrawn equivalence equivalence-placed

# Memory set-up without the withdrawn shape
memory: $(MEMORY_DIR)/setup.json

$(MEMORY_DIR)/setup.json: scripts/memory_setup.py $(wildcard tb/models/*.sv)
	$(PYTHON) scripts/memory_setup.py --out $(MEMORY_DIR)

# Synthesis of the functional mode
synth: $(SYNTH_DIR)/spc.v

# Copy the RTL first, so that synthesis and the equivalence reference read the same text while it is edited
$(SYNTH_DIR)/rtl.f: design.json $(RTL_FILES)
	@test -n "$(RTL_FILES)" || { echo "synth: design.json names no RTL file"; exit 1; }
	rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	printf '$(SYNTH_DIR)/rtl/%s\n' $(notdir $(RTL_FILES)) > $@

# Keep the core period of the last synthesis, rewritten only when it changes, so that synthesis follows it
$(SYNTH_DIR)/clk_period.txt: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo "$(SYNTH_PERIOD_PS)" | cmp -s - $@ || echo "$(SYNTH_PERIOD_PS)" > $@

FORCE:

$(SYNTH_DIR)/spc.v: tools/synth.tcl $(wildcard sdc/*.sdc) $(SYNTH_DIR)/rtl.f $(MEMORY_DIR)/setup.json $(SYNTH_DIR)/clk_period.txt
	@echo "synth: gatesyn into $(SYNTH_DIR), log in $(SYNTH_DIR)/synth.log"
	env CLK_PERIOD_PS=$(SYNTH_PERIOD_PS) gatesyn tools/synth.tcl top=spc files=$(SYNTH_DIR)/rtl.f sdc=sdc/spc_func.sdc \
		memory=$(MEMORY_DIR) out=$(SYNTH_DIR) "vt=$(SYNTH_VT)" "parameters=$(SYNTH_PARAMETERS)" threads=$(SYNTH_THREADS) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042|PROOF-001" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/vt_share.txt

# Cell counts over the upload window's legal range
synth-counts:
	@for size in $(WINDOW_SIZES); do \
		$(MAKE) --no-print-directory synth SYNTH_DIR=$(BUILD)/synth_window_$$size SYNTH_PARAMETERS=UPLOAD_WINDOW_ENTRIES=$$size || exit 1; \
	done
	@echo "UPLOAD_WINDOW_ENTRIES standard_cells SLVT ideal_worst_slack_ps layout_estimate"
	@for size in $(WINDOW_SIZES); do \
		echo "$$size $$(awk '/^standard_cells/ {c=$$2} /^SLVT/ {s=$$3} /^worst_slack_ps/ {w=$$2} END {print c, s, w}' $(BUILD)/synth_window_$$size/vt_share.txt)" \
			"$$(sed -n 's/.*FLOW-040.*the clock of \([0-9]* ps\) is \(.*\), by an estimate.*/\1 \2/p' $(BUILD)/synth_window_$$size/synth.log)"; \
	done

# A build on the withdrawn shape must fail at link
test-withdrawn: $(MEMORY_DIR)/setup.json
	$(PYTHON) tools/test_withdrawn.py --memory $(MEMORY_DIR) --out $(BUILD)/test_withdrawn --threads $(SYNTH_THREADS)

# Netlist against the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build folder with
# its inputs in in/. Layout repair may take any threshold flavour, so the job reads all three.
EQCHECK_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*))) \
	$(shell cat $(MEMORY_DIR)/macro_lib_slow.list)

equivalence: $(SYNTH_DIR)/spc.v
	@test -f "$(NETLIST)" || { echo "eqcheck: no netlist $(NETLIST)"; exit 1; }
	mkdir -p $(BUILD)/eqcheck
	run=$$(realpath $(BUILD)/eqcheck) && rm -rf $$run/in $$run/report.json $$run/eqcheck.log && mkdir -p $$run/in && \
	printf '%s\n' $(EQCHECK_LIBS) > $$run/libraries.list && \
	gatesyn ref --top spc $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
		--remove-port scan_out --findings $$run/in/ref.findings -o $$run/in/ref.v $$(cat $(SYNTH_DIR)/rtl.f) > $$run/ref.log 2>&1 && \
	cp -r $(SYNTH_DIR)/stages $$run/in/stages && \
	$(PYTHON) tools/eqcheck/prepare.py --netlist $(NETLIST) --reference $$run/in --libraries $$run/libraries.list \
		--template tools/eqcheck/spc.yaml --job $$run/job.yaml && \
	echo "eqcheck: $(NETLIST) against the RTL in $$run" && \
	cd $$run && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -E "Verdict|DIFFERENT|not equivalent" $$run/eqcheck.out | tail -5; \
	echo "eqcheck: exit $$status"; test $$status -eq 0

# Placed, scan-stitched netlist against the RTL
equivalence-placed: layout-place
	$(MAKE) --no-print-directory equivalence NETLIST=$(LAYOUT_DIR)/7_place.v
