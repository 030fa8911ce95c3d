# Layout stages (laypnr, with openroad for the picture)

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MEMORY_DIR ?= $(BUILD)/memory
NETLIST ?= $(BUILD)/synth/spc.v
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_SDC ?= sdc/spc_func.sdc
PNR_THREADS ?= 4
LAYPNR ?= laypnr
OPENROAD ?= openroad

STAMP = $(PYTHON) scripts/stamp.py
FLOW_SETTINGS ?=
SETTINGS_FILES = flow/settings.tcl $(FLOW_SETTINGS)
FLOW_COMMON = flow/load.tcl $(SETTINGS_FILES) $(MEMORY_DIR)/macro_lef.list $(MEMORY_DIR)/macro_lib_slow.list
LAYOUT_SDC_FILES = $(LAYOUT_SDC) $(filter-out $(LAYOUT_SDC),$(wildcard sdc/spc_common.sdc)) /opt/signoff/sdc.tcl

# Every stage reads the platform, the memory lists and its predecessor's database. The core period of the layout
# is named in the command, so that a stage is redone when it changes. A derivative adds its own settings file, and
# the checksum that its floorplan holds the netlist to.
PNR_ENV = env NUM_CORES=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(if $(FLOW_SETTINGS),FLOW_SETTINGS=$(FLOW_SETTINGS)) $(if $(NETLIST_MD5),NETLIST_MD5=$(NETLIST_MD5)) \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	ADDITIONAL_LEFS="$$(cat $(MEMORY_DIR)/macro_lef.list)" ADDITIONAL_LIBS="$$(cat $(MEMORY_DIR)/macro_lib_slow.list)" \
	NETLIST=$(NETLIST) SDC_FILE=$(LAYOUT_SDC) RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(LAYOUT_DIR) CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS)

# stage NAME, inputs, outputs, more environment
define pnr_stage
	@mkdir -p $(LAYOUT_DIR)
	@$(STAMP) --stamp $(LAYOUT_DIR)/$(1).stamp --log $(LAYOUT_DIR)/$(1).log \
		--inputs flow/$(2).tcl $(FLOW_COMMON) $(3) --outputs $(addprefix $(LAYOUT_DIR)/,$(4)) -- \
		$(PNR_ENV) $(5) $(LAYPNR) -exit flow/$(2).tcl
endef

.PHONY: layout-floorplan layout-pins layout-scan-swap layout-pdn layout-place-initial layout-spares layout-scan-stitch \
	layout-place layout-groute layout-image place groute check-floorplan

layout-floorplan: memory $(NETLIST)
	$(call pnr_stage,1_floorplan,floorplan,$(NETLIST),1_floorplan.odb)

layout-pins: layout-floorplan
	$(call pnr_stage,2_pins,pins,$(LAYOUT_DIR)/1_floorplan.odb,2_pins.odb 2_floorplan.def pin_order.csv)

layout-scan-swap: layout-pins
	$(call pnr_stage,3_scan_swap,scan_swap,$(LAYOUT_DIR)/2_pins.odb,3_scan_swap.odb)

layout-pdn: layout-scan-swap
	$(call pnr_stage,4_pdn,pdn,$(LAYOUT_DIR)/3_scan_swap.odb,4_pdn.odb)

layout-place-initial: layout-pdn
	$(call pnr_stage,5_place_initial,place_initial,$(LAYOUT_DIR)/4_pdn.odb,5_place_initial.odb)

layout-spares: layout-place-initial
	$(call pnr_stage,5_spares,spares,$(LAYOUT_DIR)/5_place_initial.odb,5_spares.odb spares.csv)

layout-scan-stitch: layout-spares
	$(call pnr_stage,6_scan_stitch,scan_stitch,$(LAYOUT_DIR)/5_spares.odb,6_scan_stitch.odb scan_chains.csv)

layout-place: layout-scan-stitch
	$(call pnr_stage,7_place,place,$(LAYOUT_DIR)/6_scan_stitch.odb $(LAYOUT_SDC_FILES),7_place.odb 7_place.def 7_place.v 7_place_timing.rpt)

layout-groute: layout-place
	$(call pnr_stage,8_groute,groute,$(LAYOUT_DIR)/7_place.odb $(LAYOUT_SDC_FILES),8_groute.odb 8_groute_overflow.rpt 8_groute_timing.rpt)

# The layout tool draws no picture, so openroad draws the placed DEF
layout-image: layout-place
	@$(STAMP) --stamp $(LAYOUT_DIR)/layout_image.stamp --log $(LAYOUT_DIR)/layout_image.log \
		--inputs flow/image.tcl $(SETTINGS_FILES) $(MEMORY_DIR)/macro_lef.list $(LAYOUT_DIR)/7_place.def \
		--outputs $(LAYOUT_DIR)/layout.png -- \
		$(PNR_ENV) IMAGE_DEF=$(LAYOUT_DIR)/7_place.def IMAGE_FILE=$(LAYOUT_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit flow/image.tcl

place: layout-place

groute: layout-groute layout-image

# Floorplan and scan targets on the floorplan and the placed design
check-floorplan: layout-place
	$(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS_FILES) $(OUTLINE_TARGET) --lefs $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef \
		$$(cat $(MEMORY_DIR)/macro_lef.list) --floorplan $(LAYOUT_DIR)/2_floorplan.def --placed $(LAYOUT_DIR)/7_place.def \
		--pin-order $(LAYOUT_DIR)/pin_order.csv --scan-chains $(LAYOUT_DIR)/scan_chains.csv

# Scan targets on the final layout, with the chains that the clock tree stage stitched again
check-floorplan-final: layout-eco
	$(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS_FILES) $(OUTLINE_TARGET) --lefs $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef \
		$$(cat $(MEMORY_DIR)/macro_lef.list) --floorplan $(LAYOUT_DIR)/2_floorplan.def --placed $(LAYOUT_DIR)/7_place.def \
		--pin-order $(LAYOUT_DIR)/pin_order.csv --scan-chains $(LAYOUT_DIR)/9_scan_chains.csv --scan-layout $(LAYOUT_DIR)/spc.def

# Pictures of the final layout: the cells under the M9 straps, and the congested gcells of global routing
layout-image-final: layout-eco
	@$(STAMP) --stamp $(LAYOUT_DIR)/final_image.stamp --log $(LAYOUT_DIR)/final_image.log \
		--inputs flow/image.tcl $(SETTINGS_FILES) $(MEMORY_DIR)/macro_lef.list $(LAYOUT_DIR)/spc.def \
		--outputs $(LAYOUT_DIR)/final.png -- \
		$(PNR_ENV) IMAGE_DEF=$(LAYOUT_DIR)/spc.def IMAGE_FILE=$(LAYOUT_DIR)/final.png IMAGE_VIEW=straps \
		IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/image.tcl
	$(PYTHON) scripts/congestion_map.py --def $(LAYOUT_DIR)/spc.def $$(sed 's/^/--lef /' $(MEMORY_DIR)/macro_lef.list) \
		--before $(LAYOUT_DIR)/11_congestion.rpt --after $(LAYOUT_DIR)/11_congestion_repaired.rpt \
		-o $(LAYOUT_DIR)/congestion.png

# Stages from the clock tree on
# Repairs after the tree load the slow and the fast corner, with the macros' typical views in both.
PNR_CORNERS = CORNERS="slow fast" ADDITIONAL_LIBS_FAST="$$(cat $(MEMORY_DIR)/macro_lib_fast.list)"
CORE_CLOCK_LIMITS = --clock clk:13:350:80
CLOCK_LIMITS = $(CORE_CLOCK_LIMITS) --clock ring_clk:0:350:80

.PHONY: layout-cts layout-repair layout-groute-repair layout-route layout-finish layout-eco layout-gds layout-views \
	check-clock check-clock-final hold-classes clock-split check-floorplan-final layout-image-final test-clock-report cts route gds views handoff signoff

layout-cts: layout-place
	$(call pnr_stage,9_cts,cts,$(LAYOUT_DIR)/7_place.odb $(LAYOUT_SDC_FILES) flow/clock_report.tcl flow/report_timing.tcl flow/scan_order.tcl,9_cts.odb 9_clock_sinks.csv 9_clock_registers.csv 9_scan_chains.csv)

# Hold paths under the repair's margin at the fast corner, sorted by cause, in both modes, on the built tree
HOLD_CLASS_DB ?= $(LAYOUT_DIR)/9_cts.odb
HOLD_CLASS_TAG ?= 9_cts

hold-classes: layout-cts
	@for mode in func shift; do \
		$(STAMP) --stamp $(LAYOUT_DIR)/hold_classes_$(HOLD_CLASS_TAG)_$$mode.stamp \
			--log $(LAYOUT_DIR)/hold_classes_$(HOLD_CLASS_TAG)_$$mode.log \
			--inputs flow/hold_classes.tcl $(FLOW_COMMON) $(HOLD_CLASS_DB) sdc/spc_$$mode.sdc $(LAYOUT_SDC_FILES) \
			$(MEMORY_DIR)/macro_lib_fast.list --outputs $(LAYOUT_DIR)/hold_classes_$(HOLD_CLASS_TAG)_$$mode.rpt -- \
			$(PNR_ENV) CORNERS=fast ADDITIONAL_LIBS_FAST="$$(cat $(MEMORY_DIR)/macro_lib_fast.list)" \
			SDC_FILE=sdc/spc_$$mode.sdc HOLD_DB=$(HOLD_CLASS_DB) \
			HOLD_REPORT=$(LAYOUT_DIR)/hold_classes_$(HOLD_CLASS_TAG)_$$mode.rpt $(LAYPNR) -exit flow/hold_classes.tcl \
			|| exit 1; \
		cat $(LAYOUT_DIR)/hold_classes_$(HOLD_CLASS_TAG)_$$mode.rpt; \
	done

# Setup paths under CLASS_LIMIT ps at the slow corner, sorted by class, on the layout that the build folder holds
# With CLASS_SPEF empty and CLASS_TREE_BUILT=0, a placed database is timed on the placement estimate.
CLASS_DB ?= $(LAYOUT_DIR)/spc.odb
CLASS_SPEF ?= $(LAYOUT_DIR)/spc_max.spef
CLASS_TREE_BUILT ?= 1
CLASS_LIMIT ?= 0
CLASS_TAG ?= final

.PHONY: setup-classes

setup-classes:
	$(call pnr_stage,setup_classes_$(CLASS_TAG),setup_classes,$(CLASS_DB) $(CLASS_SPEF) $(LAYOUT_SDC_FILES),setup_classes_$(CLASS_TAG).rpt,CLASS_DB=$(CLASS_DB) CLASS_SPEF=$(CLASS_SPEF) CLASS_TREE_BUILT=$(CLASS_TREE_BUILT) CLASS_LIMIT=$(CLASS_LIMIT) CLASS_REPORT=$(LAYOUT_DIR)/setup_classes_$(CLASS_TAG).rpt)
	@cat $(LAYOUT_DIR)/setup_classes_$(CLASS_TAG).rpt

# Each port class's window at the extracted layout: the least delay that hold needs at FF, and the most that setup
# allows at SS, with the hold cells on each port's path
WINDOW_DB ?= $(LAYOUT_DIR)/spc.odb
WINDOW_SPEF ?= $(LAYOUT_DIR)/spc_max.spef
WINDOW_PERIOD_PS ?= $(LAYOUT_PERIOD_PS)
WINDOW_TAG ?= final

.PHONY: port-windows

port-windows:
	$(call pnr_stage,port_windows_$(WINDOW_TAG),port_windows,$(WINDOW_DB) $(WINDOW_SPEF) $(LAYOUT_SDC_FILES) $(MEMORY_DIR)/macro_lib_fast.list,port_windows_$(WINDOW_TAG).rpt,$(PNR_CORNERS) CLK_PERIOD_PS=$(WINDOW_PERIOD_PS) WINDOW_DB=$(WINDOW_DB) WINDOW_SPEF=$(WINDOW_SPEF) WINDOW_REPORT=$(LAYOUT_DIR)/port_windows_$(WINDOW_TAG).rpt)
	@cat $(LAYOUT_DIR)/port_windows_$(WINDOW_TAG).rpt

# Clock insertion and skew at the slow corner, on the tree's estimate and on the extracted layout
check-clock: layout-cts
	$(PYTHON) scripts/clock_report.py $(LAYOUT_DIR)/9_clock_sinks.csv $(LAYOUT_DIR)/9_clock_registers.csv $(CLOCK_LIMITS) \
		--summary $(LAYOUT_DIR)/9_clock_summary.txt

cts: layout-cts check-clock

# The clock check on its own cases: the good one passes, and each other one fails with the message it expects
test-clock-report:
	@status=0; \
	for case in tests/cases/clock_report/*/; do \
		name=$$(basename $$case); \
		output=$$($(PYTHON) scripts/clock_report.py $$case/sinks.csv $$case/registers.csv $(CORE_CLOCK_LIMITS) 2>&1); \
		code=$$?; \
		want=1; [ $$name = good ] && want=0; \
		if [ $$code -eq $$want ] && printf '%s\n' "$$output" | grep -qF "$$(cat $$case/expect.txt)"; then \
			echo "  pass  $$name"; \
		else \
			echo "  FAIL  $$name (exit $$code)"; printf '%s\n' "$$output" | tail -3; status=1; \
		fi; \
	done; \
	exit $$status

layout-repair: layout-cts
	$(call pnr_stage,10_repair,repair_tree,$(LAYOUT_DIR)/9_cts.odb $(LAYOUT_SDC_FILES) flow/report_timing.tcl $(MEMORY_DIR)/macro_lib_fast.list,10_repair.odb 10_repair_timing.rpt,$(PNR_CORNERS))

layout-groute-repair: layout-repair
	$(call pnr_stage,11_groute,repair_groute,$(LAYOUT_DIR)/10_repair.odb $(LAYOUT_SDC_FILES) flow/report_timing.tcl $(MEMORY_DIR)/macro_lib_fast.list,11_groute.odb 11_groute_timing.rpt,$(PNR_CORNERS))

layout-route: layout-groute-repair
	$(call pnr_stage,12_route,route,$(LAYOUT_DIR)/11_groute.odb $(LAYOUT_SDC_FILES),12_route.odb 12_route_drc.rpt)

layout-finish: layout-route
	$(call pnr_stage,13_finish,finish,$(LAYOUT_DIR)/12_route.odb $(LAYOUT_SDC_FILES) flow/report_timing.tcl flow/clock_report.tcl $(MEMORY_DIR)/macro_lib_fast.list,13_finish.odb 13_finish.def 13_finish.v 13_finish.spef 13_clock_sinks.csv 13_clock_registers.csv,$(PNR_CORNERS))

check-clock-final: layout-finish
	$(PYTHON) scripts/clock_report.py $(LAYOUT_DIR)/13_clock_sinks.csv $(LAYOUT_DIR)/13_clock_registers.csv $(CLOCK_LIMITS) \
		--summary $(LAYOUT_DIR)/13_clock_summary.txt

# Clock budget split of the final layout: trunk, tree below it and margin, at the slow and the fast corner
# The split reads the hand-off extraction, which follows the kit's rules, not the layout tool's estimate.
clock-split: layout-extract
	$(call pnr_stage,15_clock_split_slow,clock_split,$(LAYOUT_DIR)/spc.odb $(LAYOUT_DIR)/spc.spef $(LAYOUT_SDC_FILES) flow/clock_report.tcl,15_clock_sinks_slow.csv 15_clock_registers_slow.csv 15_clock_trunk_slow.csv,CORNERS=slow SPEF_FILE=$(LAYOUT_DIR)/spc.spef)
	$(call pnr_stage,15_clock_split_fast,clock_split,$(LAYOUT_DIR)/spc.odb $(LAYOUT_DIR)/spc.spef $(LAYOUT_SDC_FILES) flow/clock_report.tcl $(MEMORY_DIR)/macro_lib_fast.list,15_clock_sinks_fast.csv 15_clock_registers_fast.csv 15_clock_trunk_fast.csv,CORNERS=fast ADDITIONAL_LIBS_FAST="$$(cat $(MEMORY_DIR)/macro_lib_fast.list)" SPEF_FILE=$(LAYOUT_DIR)/spc.spef)
	@for corner in slow fast; do \
		echo "clock split at the $$corner corner"; \
		$(PYTHON) scripts/clock_report.py $(LAYOUT_DIR)/15_clock_sinks_$$corner.csv $(LAYOUT_DIR)/15_clock_registers_$$corner.csv \
			$(CLOCK_LIMITS) --trunk $(LAYOUT_DIR)/15_clock_trunk_$$corner.csv --summary $(LAYOUT_DIR)/15_clock_summary_$$corner.txt \
			|| exit 1; \
	done

# Timing and slew ECO on the routed layout, on its own extraction with the kit's rules

layout-eco: layout-finish
	$(call pnr_stage,14_eco,eco,$(LAYOUT_DIR)/13_finish.odb $(LAYOUT_SDC_FILES) flow/report_timing.tcl $(MEMORY_DIR)/macro_lib_fast.list,spc.odb spc.def spc.v spc_max.spef spc_min.spef,$(PNR_CORNERS))

# GDS of the final layout: the cells' own layouts under their instances, the SRAMs as black boxes
CELL_LEFS = $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef))
CELL_GDS = $(sort $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds))

layout-gds: layout-eco
	@$(STAMP) --stamp $(LAYOUT_DIR)/15_gds.stamp --log $(LAYOUT_DIR)/15_gds.log \
		--inputs scripts/merge_gds.py $(LAYOUT_DIR)/spc.def $(MEMORY_DIR)/macro_lef.list --outputs $(LAYOUT_DIR)/spc.gds -- \
		$(PYTHON) scripts/merge_gds.py --def $(LAYOUT_DIR)/spc.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $$(cat $(MEMORY_DIR)/macro_lef.list) \
		--gds $(CELL_GDS) --black-box 'fakeram.*' --out $(LAYOUT_DIR)/spc.gds

# Views for the top level, each corner in a session of its own
# The first session measures the clock arrival that the port budgets count from, the constraint writer turns it
# into plain hand-off constraints, and the second session writes the corner's timing model from them. openroad
# measures the arrival, because the layout tool's timer picks other registers nearest the mean than sign-off's.
# The constraints take the grade's period from CLK_PERIOD_PS, which is empty for the 900 MHz part.
HANDOFF_SDC_HELPER = /opt/signoff/sdc.tcl
HANDOFF_MODES = func shift
VIEW_TAG = $(patsubst slow,ss,$(patsubst typical,tt,$(patsubst fast,ff,$(1))))
VIEW_NAME = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
VIEW_ENV = VIEW_CORNER=$(1) VIEW_MACRO_LIBS="$$(cat $(MEMORY_DIR)/macro_lib_$(1).list)"
VIEW_INPUTS = flow/handoff_load.tcl $(MEMORY_DIR)/macro_lib_$(1).list $(LAYOUT_DIR)/spc.odb $(LAYOUT_DIR)/spc.spef

# corner
define view_corner
	@$(STAMP) --stamp $(LAYOUT_DIR)/16_arrival_$(call VIEW_TAG,$(1)).stamp --log $(LAYOUT_DIR)/16_arrival_$(call VIEW_TAG,$(1)).log \
		--inputs flow/arrival.tcl $(FLOW_COMMON) flow/handoff_load.tcl $(MEMORY_DIR)/macro_lib_$(1).list $(LAYOUT_DIR)/spc.v \
		$(LAYOUT_DIR)/spc.spef $(LAYOUT_SDC_FILES) \
		--outputs $(LAYOUT_DIR)/arrival_$(call VIEW_TAG,$(1)).tcl $(LAYOUT_DIR)/ports.tsv -- \
		$(PNR_ENV) $(call VIEW_ENV,$(1)) $(OPENROAD) -exit flow/arrival.tcl
	$(foreach mode,$(HANDOFF_MODES),@$(STAMP) --stamp $(LAYOUT_DIR)/16_sdc_$(mode)_$(call VIEW_TAG,$(1)).stamp \
		--inputs scripts/handoff_sdc.tcl sdc/spc_$(mode).sdc sdc/spc_common.sdc $(LAYOUT_DIR)/arrival_$(call VIEW_TAG,$(1)).tcl \
		$(LAYOUT_DIR)/ports.tsv --outputs $(LAYOUT_DIR)/spc_$(mode)_$(call VIEW_TAG,$(1)).sdc -- \
		env CLK_PERIOD_PS=$(CLK_PERIOD_PS) tclsh scripts/handoff_sdc.tcl --sdc sdc/spc_$(mode).sdc --ports $(LAYOUT_DIR)/ports.tsv \
		--arrival $(LAYOUT_DIR)/arrival_$(call VIEW_TAG,$(1)).tcl --corner $(call VIEW_NAME,$(1)) \
		--helper $(HANDOFF_SDC_HELPER) --out $(LAYOUT_DIR)/spc_$(mode)_$(call VIEW_TAG,$(1)).sdc
	)
	$(call pnr_stage,16_views_$(call VIEW_TAG,$(1)),views,$(call VIEW_INPUTS,$(1)) $(LAYOUT_DIR)/spc_func_$(call VIEW_TAG,$(1)).sdc $(if $(filter slow,$(1)),scripts/abstract_lef.py $(LAYOUT_DIR)/spc.def),spc_$(call VIEW_TAG,$(1)).lib $(if $(filter slow,$(1)),spc.lef),VIEW=model PYTHON=$(PYTHON) $(call VIEW_ENV,$(1)))
endef

# Empty VIEWS_STEP to write the views from the layout that the build folder holds now
VIEWS_STEP ?= layout-eco

# Hand-off parasitics, extracted again from the final DEF with the kit's rules by openroad
# The layout tool's own extraction gives each net a star without coupling capacitance, on which the clock arrives
# 22 to 25 ps earlier than on the kit's rules. The kit has one rule set, so this one file serves SS, TT and FF.
.PHONY: layout-extract

layout-extract: $(VIEWS_STEP)
	@$(STAMP) --stamp $(LAYOUT_DIR)/16_extract.stamp --log $(LAYOUT_DIR)/16_extract.log \
		--inputs flow/extract.tcl $(SETTINGS_FILES) $(MEMORY_DIR)/macro_lef.list $(LAYOUT_DIR)/spc.def \
		$(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules --outputs $(LAYOUT_DIR)/spc.spef -- \
		$(PNR_ENV) EXTRACT_DEF=$(LAYOUT_DIR)/spc.def EXTRACT_SPEF=$(LAYOUT_DIR)/spc.spef $(OPENROAD) -exit flow/extract.tcl

layout-views: layout-extract
	$(call view_corner,slow)
	$(call view_corner,typical)
	$(call view_corner,fast)

HANDOFF_SDC_FILES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss tt ff,spc_$(mode)_$(corner).sdc))
HANDOFF_FILES = spc.gds spc.lef spc_ss.lib spc_tt.lib spc_ff.lib spc.v spc.spef $(HANDOFF_SDC_FILES) pin_order.csv

# Remove the two SPEF files that earlier builds handed off under the slow and fast corners' names
# The 1.0 GHz and 1.1 GHz grades ship the same layout, so their hand-off differs only in the constraints, which
# the writer makes from the same arrivals at each grade's period into handoff/1g and handoff/1g1.
SPEED_GRADES = 1g:1000 1g1:909

# The views go to HANDOFF_DIR; the metal-only ECO's views take the ECO's layout folder and a folder of their own,
# with HANDOFF_LAYOUT_STEP and VIEWS_STEP empty, since its own targets build that layout.
HANDOFF_LAYOUT_STEP ?= layout-gds

handoff: $(HANDOFF_LAYOUT_STEP) layout-views
	rm -f $(HANDOFF_DIR)/spc_max.spef $(HANDOFF_DIR)/spc_min.spef
	$(PYTHON) scripts/handoff_copy.py $(addprefix $(LAYOUT_DIR)/,$(HANDOFF_FILES)) --out $(HANDOFF_DIR)
	@for grade in $(SPEED_GRADES); do \
		name=$${grade%%:*}; \
		period=$${grade##*:}; \
		mkdir -p $(HANDOFF_DIR)/$$name; \
		for corner in ss tt ff; do \
			for mode in $(HANDOFF_MODES); do \
				env CLK_PERIOD_PS=$$period tclsh scripts/handoff_sdc.tcl --sdc sdc/spc_$$mode.sdc \
					--ports $(LAYOUT_DIR)/ports.tsv --arrival $(LAYOUT_DIR)/arrival_$$corner.tcl \
					--corner $$(echo $$corner | tr a-z A-Z) --helper $(HANDOFF_SDC_HELPER) \
					--out $(HANDOFF_DIR)/$$name/spc_$${mode}_$$corner.sdc || exit 1; \
			done; \
		done; \
	done
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)$(if $(SPEED_GRADES),; the faster grades' constraints in $(addprefix $(HANDOFF_DIR)/,$(foreach grade,$(SPEED_GRADES),$(firstword $(subst :, ,$(grade))))))"

# The views that a release commits, which the sign-off command holds to the build
COMMITTED_VIEWS = spc.lef spc_ss.lib spc_tt.lib spc_ff.lib $(HANDOFF_SDC_FILES) pin_order.csv

.PHONY: handoff-views

HANDOFF_STEP ?= handoff
HANDOFF_COMMIT_DIR ?= handoff

handoff-views: $(HANDOFF_STEP)
	cp $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS)) $(HANDOFF_COMMIT_DIR)/
	@for grade in $(SPEED_GRADES); do \
		name=$${grade%%:*}; \
		mkdir -p $(HANDOFF_COMMIT_DIR)/$$name; \
		for file in $(HANDOFF_SDC_FILES); do cp $(HANDOFF_DIR)/$$name/$$file $(HANDOFF_COMMIT_DIR)/$$name/ || exit 1; done; \
	done
	@echo "handoff-views: $(words $(COMMITTED_VIEWS)) views and the faster grades' constraints copied into $(HANDOFF_COMMIT_DIR)/"

# Hand-off constraints, read back in openroad's timer, and timing models, read back in the layout tool's
# The constraints are read with the hand-off netlist and SPEF at every corner and must give the port slacks of the
# sign-off run in SIGNOFF_TIMING_DIR, at most HANDOFF_TOLERANCE ps better, for rounding, and at most the early to
# late spread of the register nearest the mean arrival worse, as the check measures it at each corner.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_timing
HANDOFF_THREADS ?= 2
HANDOFF_TOLERANCE ?= 1
SIGNOFF_TIMING_DIR ?= $(BUILD)/signoff/spc
HANDOFF_TIMER = $(LAYPNR) -threads $(HANDOFF_THREADS) -exit {script}
HANDOFF_SDC_TIMER = $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit {script}
HANDOFF_TIMING = env NUM_CORES=$(HANDOFF_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef ADDITIONAL_LEFS="$$(cat $(MEMORY_DIR)/macro_lef.list)" \
	$(PYTHON) scripts/check_handoff_timing.py

.PHONY: check-handoff-sdc check-handoff-models test-handoff-timing

HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)

check-handoff-sdc: $(HANDOFF_STEP)
	$(HANDOFF_TIMING) sdc --sdc $(addprefix $(HANDOFF_SDC_DIR)/,$(HANDOFF_SDC_FILES)) --handoff $(HANDOFF_DIR) \
		--memory $(MEMORY_DIR) --signoff $(SIGNOFF_TIMING_DIR) --tolerance $(HANDOFF_TOLERANCE) \
		--helper $(HANDOFF_SDC_HELPER) --timer '$(HANDOFF_SDC_TIMER)' --work $(HANDOFF_CHECK_DIR)/sdc

# Each model in a top of one instance, under its own corner's functional constraints
check-handoff-models: $(HANDOFF_STEP)
	@status=0; \
	for corner in ss tt ff; do \
		upper=$$(echo $$corner | tr a-z A-Z); \
		role=$$(case $$corner in ss) echo slow;; tt) echo typical;; ff) echo fast;; esac); \
		$(HANDOFF_TIMING) model --model $(HANDOFF_DIR)/spc_$$corner.lib --sdc $(HANDOFF_DIR)/spc_func_$$corner.sdc \
			--libs $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$${upper}_nldm_2*.lib* $$(cat $(MEMORY_DIR)/macro_lib_$$role.list) \
			--timer '$(HANDOFF_TIMER)' --work $(HANDOFF_CHECK_DIR)/models || status=1; \
	done; \
	exit $$status

# Both checks on their own cases: each bad case fails with the message it expects, and a good case passes
test-handoff-timing:
	@status=0; \
	for case in tests/cases/handoff_sdc/*/ tests/cases/handoff_models/*/; do \
		case=$${case%/}; \
		name=$$(basename $$(dirname $$case))/$$(basename $$case); \
		if [ -f $$case/spc_ss.lib ]; then \
			output=$$($(HANDOFF_TIMING) model --model $$case/spc_ss.lib --sdc $$case/spc_func_ss.sdc \
				--timer '$(HANDOFF_TIMER)' --work $(HANDOFF_CHECK_DIR)/cases/$$name 2>&1); \
		else \
			signoff=; [ -d $$case/signoff ] && signoff="--signoff $$case/signoff --helper $(HANDOFF_SDC_HELPER)"; \
			output=$$($(HANDOFF_TIMING) sdc --sdc $$case/spc_func_ss.sdc --handoff $(HANDOFF_DIR) --memory $(MEMORY_DIR) \
				$$signoff --timer '$(HANDOFF_SDC_TIMER)' --work $(HANDOFF_CHECK_DIR)/cases/$$name 2>&1); \
		fi; \
		code=$$?; \
		want=1; [ $$(basename $$case) = good ] && want=0; \
		if [ $$code -eq $$want ] && printf '%s\n' "$$output" | grep -qF "$$(cat $$case/expect.txt)"; then \
			echo "  pass  $$name: $$(printf '%s\n' "$$output" | grep -F "$$(cat $$case/expect.txt)" | head -1)"; \
		else \
			echo "  FAIL  $$name (exit $$code)"; printf '%s\n' "$$output" | tail -5; status=1; \
		fi; \
	done; \
	exit $$status

route: layout-route
gds: layout-gds
views: layout-views

# Full rebuild to GDS and hand-off, the project's own checks, then the complete sign-off run of every configuration
# The configurations run SIGNOFF_PARALLEL at a time, each on SIGNOFF_JOBS cores, with its output in
# build/signoff/NAME.log. Four side by side at three cores each peaked beyond the machine's 47 GB: the kernel stopped
# one run with a python3 process of 8 GB. Two at a time at seven cores each keep 15 cores busy and about half that
# memory. The three grades sign off the layout in $(LAYOUT_DIR). A metal-only ECO's configurations (spc_eco,
# spc_1g_eco) sign off the ECO's layout, when an ECO release names them.
SIGNOFF_CONFIGS ?= spc spc_1g spc_1g1 spc_sq

# The collision cases run on the RTL and the routed netlist at each grade's period
CASE_GRADE_PERIODS = 1.111 1.0 0.909
SIGNOFF_PARALLEL ?= 2
SIGNOFF_JOBS ?= 7
SIGNOFF_ARGS ?=
SIGNOFF_BASE_STEPS = handoff check-handoff check-handoff-models check-floorplan check-floorplan-final check-clock \
	check-clock-final clock-split hold-classes layout-image-final
SIGNOFF_BASE = $(filter spc spc_1g spc_1g1,$(SIGNOFF_CONFIGS))
SIGNOFF_SQ = $(filter spc_sq,$(SIGNOFF_CONFIGS))
SIGNOFF_ECO = $(filter spc_eco spc_1g_eco,$(SIGNOFF_CONFIGS))

# Read-back of each configuration's hand-off constraints against the port slacks of its own sign-off run
READBACK_spc = HANDOFF_DIR=$(BUILD)/handoff HANDOFF_SDC_DIR=$(BUILD)/handoff HANDOFF_CHECK_DIR=$(BUILD)/handoff_timing
READBACK_spc_1g = HANDOFF_DIR=$(BUILD)/handoff HANDOFF_SDC_DIR=$(BUILD)/handoff/1g \
	HANDOFF_CHECK_DIR=$(BUILD)/handoff_timing_1g
READBACK_spc_1g1 = HANDOFF_DIR=$(BUILD)/handoff HANDOFF_SDC_DIR=$(BUILD)/handoff/1g1 \
	HANDOFF_CHECK_DIR=$(BUILD)/handoff_timing_1g1
READBACK_spc_sq = HANDOFF_DIR=$(SQ_DIR)/handoff HANDOFF_SDC_DIR=$(SQ_DIR)/handoff HANDOFF_CHECK_DIR=$(SQ_DIR)/handoff_timing
READBACK_spc_eco = HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_SDC_DIR=$(ECO_HANDOFF_DIR) \
	HANDOFF_CHECK_DIR=$(ECO_DIR)/handoff_timing
READBACK_spc_1g_eco = HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_SDC_DIR=$(ECO_HANDOFF_DIR)/1g \
	HANDOFF_CHECK_DIR=$(ECO_DIR)/handoff_timing_1g

.PHONY: signoff-1g signoff-1g1 signoff-sq

# The own checks and the sign-off runs all go ahead when one of them fails, and the target fails at the end.
signoff: $(if $(SIGNOFF_BASE),$(SIGNOFF_BASE_STEPS)) $(if $(SIGNOFF_SQ),sq-signoff-steps) $(if $(SIGNOFF_ECO),eco-handoff)
	@status=0; \
	if [ -n "$(SIGNOFF_BASE)" ]; then \
		$(MAKE) --no-print-directory check-product || status=1; \
		$(MAKE) --no-print-directory own-checks SCAN_LAYOUT=$(LAYOUT_DIR)/spc.odb SCAN_CHAINS=$(LAYOUT_DIR)/9_scan_chains.csv \
			VT_LAYOUT=$(LAYOUT_DIR)/spc.def LAYOUT_STEP=layout-eco || status=1; \
		$(MAKE) --no-print-directory -k stray-beat-base stray-beat-wrong gating-mutants upload-cases-mutant || status=1; \
		for period in $(CASE_GRADE_PERIODS); do \
			$(MAKE) --no-print-directory upload-cases upload-cases-netlist CASE_PERIOD_NS=$$period \
				CASE_DIR=$(BUILD)/cases/$$period || status=1; \
		done; \
		$(MAKE) --no-print-directory check-footprint FOOTPRINT_VIEWS=$(BUILD)/handoff || status=1; \
	fi; \
	if [ -n "$(SIGNOFF_SQ)" ]; then \
		$(MAKE) --no-print-directory sq-own-checks SCAN_LAYOUT=$(SQ_DIR)/layout/spc.odb \
			SCAN_CHAINS=$(SQ_DIR)/layout/9_scan_chains.csv VT_LAYOUT=$(SQ_DIR)/layout/spc.def LAYOUT_STEP=layout-eco \
			X_NETLIST=$(SQ_DIR)/layout/spc.v X_CHAINS=$(SQ_DIR)/layout/9_scan_chains.csv || status=1; \
		$(MAKE) --no-print-directory sq-upload-cases-netlist CASE_PERIOD_NS=1.111 CASE_DIR=$(SQ_DIR)/cases || status=1; \
		$(MAKE) --no-print-directory check-footprint FOOTPRINT_REFERENCE=$(SQ_FOOTPRINT_REFERENCE) \
			FOOTPRINT_VIEWS=$(SQ_DIR)/handoff || status=1; \
		$(MAKE) --no-print-directory test-check-outline || status=1; \
	fi; \
	if [ -n "$(SIGNOFF_ECO)" ]; then \
		$(MAKE) --no-print-directory -k eco-own-checks eco-check-handoff || status=1; \
	fi; \
	mkdir -p $(BUILD)/signoff; \
	running=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		rm -f $(BUILD)/signoff/$$config.exit; \
		echo "signoff: $$config started, output in $(BUILD)/signoff/$$config.log"; \
		{ signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff/$$config.log 2>&1; \
			echo $$? > $(BUILD)/signoff/$$config.exit; } & \
		running=$$((running + 1)); \
		if [ $$running -ge $(SIGNOFF_PARALLEL) ]; then wait; running=0; fi; \
	done; \
	wait; \
	for config in $(SIGNOFF_CONFIGS); do \
		[ -s $(BUILD)/signoff/$$config.exit ] || echo "no exit status" > $(BUILD)/signoff/$$config.exit; \
		echo "signoff: $$config ended with exit $$(cat $(BUILD)/signoff/$$config.exit)"; \
		grep -E '^(FAIL|ERROR) ' $(BUILD)/signoff/$$config.log; \
		tail -1 $(BUILD)/signoff/$$config.log; \
		[ "$$(cat $(BUILD)/signoff/$$config.exit)" = 0 ] || status=1; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
		rm -f $(BUILD)/signoff/$$config.readback.exit $(BUILD)/signoff/$$config.readback.log; \
		case $$config in \
			spc) readback="$(READBACK_spc)";; spc_1g) readback="$(READBACK_spc_1g)";; \
			spc_1g1) readback="$(READBACK_spc_1g1)";; spc_sq) readback="$(READBACK_spc_sq)";; \
			spc_eco) readback="$(READBACK_spc_eco)";; spc_1g_eco) readback="$(READBACK_spc_1g_eco)";; \
			*) echo "signoff: FAIL no read-back is defined for $$config"; status=1; continue;; \
		esac; \
		echo "signoff: read-back of the hand-off constraints of $$config, output in $(BUILD)/signoff/$$config.readback.log"; \
		{ $(MAKE) --no-print-directory check-handoff-sdc HANDOFF_STEP= $$readback \
			SIGNOFF_TIMING_DIR=$(BUILD)/signoff/$$config > $(BUILD)/signoff/$$config.readback.log 2>&1; \
			echo $$? > $(BUILD)/signoff/$$config.readback.exit; } & \
	done; \
	wait; \
	for config in $(SIGNOFF_CONFIGS); do \
		[ -f $(BUILD)/signoff/$$config.readback.log ] || continue; \
		[ -s $(BUILD)/signoff/$$config.readback.exit ] || echo "no exit status" > $(BUILD)/signoff/$$config.readback.exit; \
		echo "signoff: read-back of $$config ended with exit $$(cat $(BUILD)/signoff/$$config.readback.exit)"; \
		grep -E '^(FAIL|pass  hand-off|handoff timing: [0-9]+ worst)' $(BUILD)/signoff/$$config.readback.log; \
		[ "$$(cat $(BUILD)/signoff/$$config.readback.exit)" = 0 ] || status=1; \
	done; \
	if [ -n "$(SIGNOFF_BASE)" ]; then \
		$(MAKE) --no-print-directory power-split POWER_SPLIT_CONFIGS="$(SIGNOFF_BASE)" || status=1; \
	fi; \
	if [ -n "$(SIGNOFF_SQ)" ]; then \
		$(MAKE) --no-print-directory sq-power-split POWER_SPLIT_CONFIGS=spc_sq || status=1; \
	fi; \
	exit $$status

# One grade alone
signoff-1g:
	@$(MAKE) --no-print-directory signoff SIGNOFF_CONFIGS=spc_1g

signoff-1g1:
	@$(MAKE) --no-print-directory signoff SIGNOFF_CONFIGS=spc_1g1

# The square derivative alone
signoff-sq:
	@$(MAKE) --no-print-directory signoff SIGNOFF_CONFIGS=spc_sq
