# Stray-beat strength tests (Poppy, Verilator)
# The testbench runs on copies of the RTL with a patch of tests/cases/stray_beat applied: the 1.2 RTL, where every
# stray-beat case must fail, and a wrong change that takes a slot's busy state for its burst, where cases 5 to 7
# must. Runs that are expected to fail take a high error limit, so that Verilator goes on after the first $error,
# as Poppy does, and reaches every case.
STRAY_DIR ?= $(BUILD)/stray_beat
STRAY_PATCH_OPTIONS = -p1 --forward --no-backup-if-mismatch --reject-file=-
STRAY_ERROR_LIMIT = +verilator+error+limit+100
STRAY_SIM = $(MAKE) -k --no-print-directory sim sim-verilator SIM_DESIGN=$(STRAY_DIR)/$(1)/design.json \
	SIM_DIR=$(STRAY_DIR)/$(1)/sim
STRAY_CASES = $(PYTHON) scripts/stray_beat_cases.py --logs $(STRAY_DIR)/$(1)/sim/poppy $(STRAY_DIR)/$(1)/sim/verilator

.PHONY: stray-beat-base stray-beat-wrong

.PRECIOUS: $(STRAY_DIR)/%/rtl.stamp $(STRAY_DIR)/%/design.json

$(STRAY_DIR)/%/rtl.stamp: tests/cases/stray_beat/%.patch $(wildcard rtl/*.sv)
	rm -rf $(STRAY_DIR)/$*/rtl && mkdir -p $(STRAY_DIR)/$*/rtl
	cp rtl/*.sv $(STRAY_DIR)/$*/rtl/
	patch $(STRAY_PATCH_OPTIONS) -d $(STRAY_DIR)/$* < $<
	touch $@

# Design description of a strength run: the patched copy of the RTL and the error limit on every run
$(STRAY_DIR)/%/design.json: design.json $(STRAY_DIR)/%/rtl.stamp
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); d["files"] = [sys.argv[1]]; \
		d["bench"]["plusargs"] = [run + " $(STRAY_ERROR_LIMIT)" for run in d["bench"]["plusargs"]]; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' "$(STRAY_DIR)/$*/rtl/*.sv" $@

stray-beat-base: $(STRAY_DIR)/release_1_2/design.json
	rm -rf $(STRAY_DIR)/release_1_2/sim/poppy/*.log $(STRAY_DIR)/release_1_2/sim/verilator/*.log
	-$(call STRAY_SIM,release_1_2)
	$(call STRAY_CASES,release_1_2) --fail 1 2 3 4 5 6 7

stray-beat-wrong: $(STRAY_DIR)/busy_burst/design.json
	rm -rf $(STRAY_DIR)/busy_burst/sim/poppy/*.log $(STRAY_DIR)/busy_burst/sim/verilator/*.log
	-$(call STRAY_SIM,busy_burst)
	$(call STRAY_CASES,busy_burst) --fail 5 6 7

# Metal-only ECO stage (gatesyn, laypnr)
# A metal change comes as a patch of the RTL in eco/rtl.patch, which make eco-sources applies to a copy. The patched
# RTL is synthesized with the script and settings of make synth, for sign-off's equiv. The ECO stage edits the
# routed database in $(LAYOUT_DIR) and writes its own into $(ECO_LAYOUT_DIR). Release 1.2.1 made its change this
# way on the 1.2 base, and flow/metal_eco.tcl still holds that change's gates; the next change replaces them.
ECO_SYNTH_DIR ?= $(ECO_DIR)/synth
ECO_LAYOUT_DIR ?= $(ECO_DIR)/layout

.PHONY: eco eco-synth eco-layout eco-gds

# The patched files are listed when the recipe runs, since make eco-sources may have just made them. The target
# depends on eco-sources, not on its stamp, because ECO_DIR is set in the Makefile after this file is read.
eco-synth: eco-sources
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

# Hand-off views and own checks of a metal-only ECO (laypnr, poppy)
# The ECO's views are written by the hand-off targets from the ECO's layout folder into a folder of their own. The
# pins are frozen, so the ECO's pin order is the base layout's.
ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff
ECO_HANDOFF = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	HANDOFF_LAYOUT_STEP= VIEWS_STEP= HANDOFF_STEP=

.PHONY: eco-handoff eco-handoff-views eco-check-handoff eco-own-checks eco-trial-top

eco-handoff: eco-gds
	cp $(LAYOUT_DIR)/pin_order.csv $(ECO_LAYOUT_DIR)/pin_order.csv
	$(ECO_HANDOFF) handoff

# The views that an ECO release commits, in handoff/eco with the faster grades' constraints in handoff/eco/1g and
# handoff/eco/1g1
eco-handoff-views: eco-handoff
	$(ECO_HANDOFF) handoff-views HANDOFF_COMMIT_DIR=handoff/eco

# The intake check and the timing models of the ECO's views
eco-check-handoff: eco-handoff
	$(ECO_HANDOFF) -k check-handoff check-handoff-models INTAKE_DIR=$(ECO_DIR)/intake HANDOFF_CHECK_DIR=$(ECO_DIR)/handoff_timing

# Scan shift through every chain of the ECO's layout, whose chains are the base layout's, reset of the patched netlist
# from an unknown state, and the SLVT share of the ECO's layout
eco-own-checks: eco-layout
	$(MAKE) --no-print-directory own-checks SCAN_LAYOUT=$(ECO_LAYOUT_DIR)/spc.odb SCAN_CHAINS=$(LAYOUT_DIR)/9_scan_chains.csv \
		VT_LAYOUT=$(ECO_LAYOUT_DIR)/spc.def LAYOUT_STEP= NETLIST=$(ECO_SYNTH_DIR)/spc.v OWN_DIR=$(ECO_DIR)/own_checks

# Trial top level on the ECO's views of every grade
# The faster grades ship the same abstract and timing models, so each of them gets a folder with those views and its
# own constraints. Every trial runs when one fails, and the target fails at the end.
ECO_TRIAL_GRADES = $(foreach grade,$(SPEED_GRADES),$(firstword $(subst :, ,$(grade))))

eco-trial-top: eco-handoff
	for grade in $(ECO_TRIAL_GRADES); do \
		views=$(ECO_DIR)/trial_$$grade/views; \
		rm -rf $$views && mkdir -p $$views && \
		cp $(ECO_HANDOFF_DIR)/spc.lef $(ECO_HANDOFF_DIR)/spc_*.lib $(ECO_HANDOFF_DIR)/pin_order.csv \
			$(ECO_HANDOFF_DIR)/$$grade/*.sdc $$views/ || exit 1; \
	done
	@status=0; \
	echo "eco-trial-top: 900 MHz views in $(ECO_HANDOFF_DIR), trial in $(ECO_DIR)/trial"; \
	$(MAKE) --no-print-directory trial-top TRIAL_VIEWS=$(ECO_HANDOFF_DIR) TRIAL_VIEWS_STEP= TRIAL_DIR=$(ECO_DIR)/trial \
		|| status=1; \
	for grade in $(ECO_TRIAL_GRADES); do \
		echo "eco-trial-top: $$grade views in $(ECO_DIR)/trial_$$grade/views, trial in $(ECO_DIR)/trial_$$grade"; \
		$(MAKE) --no-print-directory trial-top TRIAL_VIEWS=$(ECO_DIR)/trial_$$grade/views TRIAL_VIEWS_STEP= \
			TRIAL_DIR=$(ECO_DIR)/trial_$$grade || status=1; \
	done; \
	[ $$status -eq 0 ] || echo "eco-trial-top: FAIL at least one grade's trial failed"; \
	exit $$status
