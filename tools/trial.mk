# Trial top level on the hand-off views (laypnr, with openroad for the picture)

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_STEP ?= handoff
LAYPNR ?= laypnr
OPENROAD ?= openroad
TRIAL_THREADS ?= 2

# The views to try, and the step that builds them when they are this build's own
TRIAL_VIEWS ?= $(HANDOFF_DIR)
TRIAL_VIEWS_STEP ?= $(if $(filter $(abspath $(HANDOFF_DIR)),$(abspath $(TRIAL_VIEWS))),$(HANDOFF_STEP))
TRIAL_DIR ?= $(BUILD)/trial
TRIAL_TOP_DIR = $(TRIAL_DIR)/top
TRIAL_VIEW_FILES = $(addprefix $(TRIAL_VIEWS)/,spc.lef spc_ss.lib spc_ff.lib spc_func_ss.sdc spc_func_ff.sdc)
TRIAL_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

STAMP = $(PYTHON) scripts/stamp.py
TRIAL_COMMON = trial/load.tcl trial/settings.tcl $(TRIAL_VIEW_FILES) $(TRIAL_TOP_DIR)/spc_trial_top.v \
	$(TRIAL_TOP_DIR)/spc_trial_top_ss.sdc
TRIAL_ENV = env NUM_CORES=$(TRIAL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TRIAL_VIEWS=$(abspath $(TRIAL_VIEWS)) \
	TRIAL_TOP=$(abspath $(TRIAL_TOP_DIR)) TRIAL_RESULTS=$(abspath $(TRIAL_DIR))

# stage NAME, script, inputs, outputs, more environment
define trial_stage
	@mkdir -p $(TRIAL_DIR)
	@$(STAMP) --stamp $(TRIAL_DIR)/$(1).stamp --log $(TRIAL_DIR)/$(1).log \
		--inputs trial/$(2).tcl $(TRIAL_COMMON) $(3) --outputs $(addprefix $(TRIAL_DIR)/,$(4)) -- \
		$(TRIAL_ENV) $(5) $(LAYPNR) -threads $(TRIAL_THREADS) -exit trial/$(2).tcl
endef

.PHONY: trial-top trial-top-netlist trial-top-layout trial-top-timing trial-top-image test-trial-top

# Netlist, pin list and constraints of the top from the views
trial-top-netlist: $(TRIAL_VIEWS_STEP)
	$(PYTHON) scripts/trial_top.py --views $(TRIAL_VIEWS) --out $(TRIAL_TOP_DIR)

trial-top-layout: trial-top-netlist
	$(call trial_stage,1_floorplan,floorplan,,1_floorplan.odb)
	$(call trial_stage,2_grid,grid,$(TRIAL_DIR)/1_floorplan.odb,2_grid.odb 2_grid_status.txt)
	$(call trial_stage,3_place,place,$(TRIAL_DIR)/2_grid.odb,3_place.odb)
	$(call trial_stage,4_clock,clock,$(TRIAL_DIR)/3_place.odb,4_clock.odb)
	$(call trial_stage,5_route,route,$(TRIAL_DIR)/4_clock.odb,5_route.odb 5_route.def 5_route.spef \
		5_route_status.txt 5_route_drc.rpt)
	@grep -h '^trial ' $(TRIAL_DIR)/[1-5]_*.log

# Each corner in a session of its own, because a second corner's model would take the first one's delays
trial-top-timing: trial-top-layout
	$(call trial_stage,6_timing_ss,timing,$(TRIAL_DIR)/5_route.odb $(TRIAL_DIR)/5_route.spef \
		$(TRIAL_TOP_DIR)/pins.csv,timing_ss.csv timing_ss.rpt clock_ss.csv,CORNER=ss)
	$(call trial_stage,6_timing_ff,timing,$(TRIAL_DIR)/5_route.odb $(TRIAL_DIR)/5_route.spef \
		$(TRIAL_TOP_DIR)/pins.csv $(TRIAL_TOP_DIR)/spc_trial_top_ff.sdc,timing_ff.csv timing_ff.rpt clock_ff.csv,CORNER=ff)

# Pins reached, router violations, supply pins joined and slack by port group; fails on any finding
trial-top: trial-top-timing
	$(PYTHON) scripts/check_trial_top.py --views $(TRIAL_VIEWS) --tech-lef $(TRIAL_TECH_LEF) --top $(TRIAL_TOP_DIR) \
		--results $(TRIAL_DIR) --summary $(TRIAL_DIR)/summary.csv

# Picture of the routed top
trial-top-image: trial-top-layout
	@$(STAMP) --stamp $(TRIAL_DIR)/image.stamp --log $(TRIAL_DIR)/image.log \
		--inputs trial/image.tcl trial/settings.tcl $(TRIAL_VIEWS)/spc.lef $(TRIAL_DIR)/5_route.def \
		--outputs $(TRIAL_DIR)/trial_top.png -- \
		env PLATFORM_DIR=$(PLATFORM_DIR) TRIAL_VIEWS=$(abspath $(TRIAL_VIEWS)) IMAGE_DEF=$(TRIAL_DIR)/5_route.def \
		IMAGE_FILE=$(TRIAL_DIR)/trial_top.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit trial/image.tcl

# The trial on its own cases: each edited copy of the views must fail with the message it expects
test-trial-top: $(TRIAL_VIEWS_STEP)
	@status=0; \
	for case in tests/cases/trial_top/*/; do \
		name=$$(basename $$case); \
		$(PYTHON) tests/cases/handoff/make_case.py $$case --views $(TRIAL_VIEWS) --out $(TRIAL_DIR)/cases/$$name/views \
			|| { echo "  FAIL  $$name (no case views)"; status=1; continue; }; \
		echo "  running the trial on case $$name, log in $(TRIAL_DIR)/cases/$$name/trial.log"; \
		$(MAKE) --no-print-directory trial-top TRIAL_VIEWS=$(TRIAL_DIR)/cases/$$name/views TRIAL_VIEWS_STEP= \
			TRIAL_DIR=$(TRIAL_DIR)/cases/$$name > $(TRIAL_DIR)/cases/$$name/trial.log 2>&1; \
		code=$$?; \
		if [ $$code -ne 0 ] && grep -qF "$$(cat $$case/expect.txt)" $(TRIAL_DIR)/cases/$$name/trial.log; then \
			echo "  pass  $$name: $$(grep -F "$$(cat $$case/expect.txt)" $(TRIAL_DIR)/cases/$$name/trial.log | head -1)"; \
		else \
			echo "  FAIL  $$name (exit $$code)"; tail -5 $(TRIAL_DIR)/cases/$$name/trial.log; status=1; \
		fi; \
	done; \
	exit $$status
