# Release 1.2.1 testbench runs (Poppy, Verilator)

ECO_DIR ?= $(BUILD)/eco
ECO_SIM_DIR ?= $(ECO_DIR)/sim
ECO_SIM = $(MAKE) -k --no-print-directory sim sim-verilator SIM_DESIGN=$(ECO_SIM_DIR)/$(1).json SIM_DIR=$(ECO_SIM_DIR)/$(1)
ECO_CASES = $(PYTHON) scripts/eco_cases.py --logs $(ECO_SIM_DIR)/$(1)/poppy $(ECO_SIM_DIR)/$(1)/verilator

.PHONY: eco-bench eco-bench-base eco-bench-wrong

# Design description of a bench run: the RTL given, the patched bench, and plusargs added to every run
# Runs that are expected to fail take a high error limit, so that Verilator goes on after the first $error, as
# Poppy does, and reaches every case.
ECO_BENCH_DESIGN = $(PYTHON) -c 'import json, sys; d = json.load(open("designs/spc_eco.json")); \
	d["files"] = [sys.argv[1]]; \
	d["bench"]["files"] = [name.replace("build/eco/", sys.argv[2] + "/") for name in d["bench"]["files"]]; \
	d["model"] = d["model"].replace("build/eco/", sys.argv[2] + "/"); \
	d["bench"]["plusargs"] = [" ".join([run] + sys.argv[4:]) for run in d["bench"]["plusargs"]]; \
	json.dump(d, open(sys.argv[3], "w"), indent=2)'
ECO_ERROR_LIMIT = +verilator+error+limit+100

$(ECO_SIM_DIR)/eco.json: designs/spc_eco.json $(ECO_DIR)/rtl.stamp $(ECO_DIR)/tb.stamp
	@mkdir -p $(@D)
	$(ECO_BENCH_DESIGN) "$(ECO_DIR)/rtl/*.sv" $(ECO_DIR) $@

$(ECO_SIM_DIR)/base.json: designs/spc_eco.json $(ECO_DIR)/tb.stamp
	@mkdir -p $(@D)
	$(ECO_BENCH_DESIGN) "rtl/*.sv" $(ECO_DIR) $@ $(ECO_ERROR_LIMIT)

$(ECO_SIM_DIR)/wrong.json: designs/spc_eco.json $(ECO_DIR)/wrong/rtl.stamp $(ECO_DIR)/tb.stamp
	@mkdir -p $(@D)
	$(ECO_BENCH_DESIGN) "$(ECO_DIR)/wrong/rtl/*.sv" $(ECO_DIR) $@ $(ECO_ERROR_LIMIT)

# Patched testbench on the patched RTL: every run passes and every stray-beat case ran and passed
eco-bench: $(ECO_SIM_DIR)/eco.json
	rm -rf $(ECO_SIM_DIR)/eco/poppy/*.log $(ECO_SIM_DIR)/eco/verilator/*.log
	$(call ECO_SIM,eco)
	$(call ECO_CASES,eco) --pass 1 2 3 4 5 6 7

# Patched testbench on the 1.2 RTL: runs fail, and the target fails unless every new case does
eco-bench-base: $(ECO_SIM_DIR)/base.json
	rm -rf $(ECO_SIM_DIR)/base/poppy/*.log $(ECO_SIM_DIR)/base/verilator/*.log
	-$(call ECO_SIM,base)
	$(call ECO_CASES,base) --fail 1 2 3 4 5 6 7

# Patched testbench on the wrong patch, which takes a slot's busy state for its burst: cases 5 to 7 must fail
eco-bench-wrong: $(ECO_SIM_DIR)/wrong.json
	rm -rf $(ECO_SIM_DIR)/wrong/poppy/*.log $(ECO_SIM_DIR)/wrong/verilator/*.log
	-$(call ECO_SIM,wrong)
	$(call ECO_CASES,wrong) --fail 5 6 7

# Release 1.2.1 synthesis and metal-only ECO stage (gatesyn, laypnr)
# The patched RTL is synthesized with the script and settings of make synth, for sign-off's equiv. The ECO stage
# edits the routed 1.2 database in $(LAYOUT_DIR) and writes its own into $(ECO_LAYOUT_DIR).
ECO_SYNTH_DIR ?= $(ECO_DIR)/synth
ECO_LAYOUT_DIR ?= $(ECO_DIR)/layout

.PHONY: eco eco-synth eco-layout eco-gds

# The patched files are listed when the recipe runs, since make eco-sources may have just made them
eco-synth: $(ECO_DIR)/rtl.stamp
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$$(echo $(ECO_DIR)/rtl/*.sv)"

eco-layout: layout-gds eco-synth
	@mkdir -p $(ECO_LAYOUT_DIR)
	@$(STAMP) --stamp $(ECO_LAYOUT_DIR)/metal_eco.stamp --log $(ECO_LAYOUT_DIR)/metal_eco.log \
		--inputs flow/metal_eco.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/spc.odb $(LAYOUT_SDC_FILES) $(MEMORY_DIR)/macro_lib_fast.list \
		--outputs $(addprefix $(ECO_LAYOUT_DIR)/,spc.odb spc.def spc.v metal_eco.rpt) -- \
		$(PNR_ENV) $(PNR_CORNERS) ECO_START=$(LAYOUT_DIR)/spc.odb RESULTS_DIR=$(ECO_LAYOUT_DIR) REPORTS_DIR=$(ECO_LAYOUT_DIR) \
		$(LAYPNR) -exit flow/metal_eco.tcl
	@cat $(ECO_LAYOUT_DIR)/metal_eco.rpt

eco-gds: eco-layout
	@$(STAMP) --stamp $(ECO_LAYOUT_DIR)/eco_gds.stamp --log $(ECO_LAYOUT_DIR)/eco_gds.log \
		--inputs scripts/merge_gds.py $(ECO_LAYOUT_DIR)/spc.def $(MEMORY_DIR)/macro_lef.list --outputs $(ECO_LAYOUT_DIR)/spc.gds -- \
		$(PYTHON) scripts/merge_gds.py --def $(ECO_LAYOUT_DIR)/spc.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $$(cat $(MEMORY_DIR)/macro_lef.list) \
		--gds $(CELL_GDS) --black-box 'fakeram.*' --out $(ECO_LAYOUT_DIR)/spc.gds

eco: eco-sources eco-gds

# Release 1.2.1 hand-off views and own checks (laypnr, poppy)
# The ECO's views are written by the hand-off targets of release 1.2 from the ECO's layout folder into a folder of
# their own. The pins are frozen, so the ECO's pin order is the rebuilt 1.2 layout's.
ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff
ECO_HANDOFF = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	HANDOFF_LAYOUT_STEP= VIEWS_STEP= HANDOFF_STEP=
ECO_TRIAL_1G_VIEWS = $(ECO_DIR)/trial_1g/views

.PHONY: eco-handoff eco-handoff-views eco-check-handoff eco-own-checks eco-trial-top

eco-handoff: eco-gds
	cp $(LAYOUT_DIR)/pin_order.csv $(ECO_LAYOUT_DIR)/pin_order.csv
	$(ECO_HANDOFF) handoff

# The views that release 1.2.1 commits, in handoff/eco and handoff/eco/1g
eco-handoff-views: eco-handoff
	$(ECO_HANDOFF) handoff-views HANDOFF_COMMIT_DIR=handoff/eco

# The intake check and the timing models of the ECO's views
eco-check-handoff: eco-handoff
	$(ECO_HANDOFF) -k check-handoff check-handoff-models INTAKE_DIR=$(ECO_DIR)/intake HANDOFF_CHECK_DIR=$(ECO_DIR)/handoff_timing

# Scan shift through every chain of the ECO's layout, whose chains are those of 1.2, reset of the patched netlist
# from an unknown state, and the SLVT share of the ECO's layout
eco-own-checks: eco-layout
	$(MAKE) --no-print-directory own-checks SCAN_LAYOUT=$(ECO_LAYOUT_DIR)/spc.odb SCAN_CHAINS=$(LAYOUT_DIR)/9_scan_chains.csv \
		VT_LAYOUT=$(ECO_LAYOUT_DIR)/spc.def LAYOUT_STEP= NETLIST=$(ECO_SYNTH_DIR)/spc.v OWN_DIR=$(ECO_DIR)/own_checks

# Trial top level on the ECO's views of both grades; the 1.0 GHz grade's views differ only in the constraints
eco-trial-top: eco-handoff
	rm -rf $(ECO_TRIAL_1G_VIEWS) && mkdir -p $(ECO_TRIAL_1G_VIEWS)
	cp $(ECO_HANDOFF_DIR)/spc.lef $(ECO_HANDOFF_DIR)/spc_*.lib $(ECO_HANDOFF_DIR)/pin_order.csv $(ECO_HANDOFF_DIR)/1g/*.sdc \
		$(ECO_TRIAL_1G_VIEWS)/
	status=0; \
	$(MAKE) --no-print-directory trial-top TRIAL_VIEWS=$(ECO_HANDOFF_DIR) TRIAL_VIEWS_STEP= TRIAL_DIR=$(ECO_DIR)/trial \
		|| status=1; \
	$(MAKE) --no-print-directory trial-top TRIAL_VIEWS=$(ECO_TRIAL_1G_VIEWS) TRIAL_VIEWS_STEP= \
		TRIAL_DIR=$(ECO_DIR)/trial_1g || status=1; \
	exit $$status
