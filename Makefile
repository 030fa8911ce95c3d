# Shader program cache build

BUILD ?= build
PYTHON ?= python3
export BUILD

# Core clock periods in ps of synthesis and of the layout
# One netlist and one layout ship every grade, so both are built for the fastest, the 1.1 GHz grade; an empty
# layout period gives the 900 MHz part's 1111. Each sign-off configuration and the hand-off constraints take their
# own grade's period. The square derivative lays out the same netlist at 1111.
SYNTH_PERIOD_PS ?= 909
LAYOUT_PERIOD_PS ?= 909

# Outline that the floorplan and intake checks hold the layout and its abstract to
OUTLINE_ASPECT ?= 1.5
OUTLINE_DIE ?= 238.572 159.030
OUTLINE_TARGET = --aspect $(OUTLINE_ASPECT) --die $(OUTLINE_DIE)

.PHONY: all ci lint sim model synth place signoff signoff-early clean help eco-sources

all: place

# Simulator, synthesis and layout tool rules
-include tools/sim.mk
-include tools/synth.mk
-include tools/pnr.mk
-include tools/own_checks.mk
-include tools/handoff.mk
-include tools/mutants.mk
-include tools/trial.mk
-include tools/eco.mk
-include tools/power.mk
-include tools/cases.mk

# Protocol models, run outside CI
model:
	$(MAKE) -C protocol BUILD=$(abspath $(BUILD))/protocol all

help:
	@echo "make ci        what CI runs: sign-off on RTL and bench, flow to global placement, equivalence, early sign-off, floorplan check"
	@echo "make sim       every testbench run"
	@echo "make synth     synthesis into $(BUILD)/synth"
	@echo "make place     floorplan, power grid, scan and global placement"
	@echo "make model     protocol models"
	@echo "make signoff   full rebuild to GDS and the complete sign-off run"
	@echo "make trial-top the project's trial top level of two instances on the hand-off views (TRIAL_VIEWS)"
	@echo "make stray-beat-base   the testbench on the 1.2 RTL, where every stray-beat case must fail"
	@echo "make stray-beat-wrong  the testbench on a wrong change, where stray-beat cases 5 to 7 must fail"
	@echo "make eco       a metal-only change: eco/rtl.patch synthesized, and the ECO stage on the routed database"
	@echo "               into $(BUILD)/eco/layout"

clean:
	rm -rf $(BUILD)/*

# Continuous integration
ci:
	$(PYTHON) scripts/run_checks.py --build $(BUILD)

# Constraint and supply faults of the flow through placement
LAYOUT_DIR ?= $(BUILD)/layout
PLACE_STAGES = 1_floorplan 2_pins 3_scan_swap 4_pdn 5_place_initial 5_spares 6_scan_stitch 7_place

check-flow: place
	$(PYTHON) scripts/check_flow_logs.py --logs $(addprefix $(LAYOUT_DIR)/,$(addsuffix .log,$(PLACE_STAGES))) \
		--constraints $(LAYOUT_DIR)/7_place_constraints.rpt

# Constraints and taps of the placed design, before routing
signoff-early: place
	signoff run signoff/spc.toml --early $(LAYOUT_DIR)/7_place.def --out $(BUILD)/signoff/early -j 4

# Floorplan check on the placed layout, which must pass, and on each spare-pool case made from it, which must fail
# with every line of its expect.txt
SPARE_CASE_DIR ?= $(BUILD)/tests/spares
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS_FILES) $(OUTLINE_TARGET) \
	--lefs $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef $$(cat $(MEMORY_DIR)/macro_lef.list) \
	--floorplan $(LAYOUT_DIR)/2_floorplan.def --pin-order $(LAYOUT_DIR)/pin_order.csv

.PHONY: test-check-floorplan

test-check-floorplan: layout-place
	@status=0; \
	output=$$($(FLOORPLAN_CHECK) --placed $(LAYOUT_DIR)/7_place.def --scan-chains $(LAYOUT_DIR)/scan_chains.csv 2>&1); \
	if [ $$? -eq 0 ]; then \
		echo "  pass  placed layout: $$(printf '%s\n' "$$output" | grep -F 'register within')"; \
	else \
		echo "  FAIL  placed layout"; printf '%s\n' "$$output" | grep -E '^FAIL|^check:'; status=1; \
	fi; \
	for edit in tests/cases/spares/*/edit.json; do \
		case=$$(dirname $$edit); \
		name=$$(basename $$case); \
		$(PYTHON) tests/cases/spares/make_case.py $$case --placed $(LAYOUT_DIR)/7_place.def \
			--scan-chains $(LAYOUT_DIR)/scan_chains.csv --lefs $$(cat $(MEMORY_DIR)/macro_lef.list) \
			--out $(SPARE_CASE_DIR)/$$name || { echo "  FAIL  $$name (no case layout)"; status=1; continue; }; \
		output=$$($(FLOORPLAN_CHECK) --placed $(SPARE_CASE_DIR)/$$name/7_place.def \
			--scan-chains $(SPARE_CASE_DIR)/$$name/scan_chains.csv 2>&1); \
		code=$$?; \
		missing=; \
		while IFS= read -r line; do \
			printf '%s\n' "$$output" | grep -qF -- "$$line" || missing="$$line"; \
		done < $$case/expect.txt; \
		if [ $$code -eq 1 ] && [ -s $$case/expect.txt ] && [ -z "$$missing" ]; then \
			echo "  pass  $$name"; printf '%s\n' "$$output" | grep '^FAIL' | sed 's/^/        /'; \
		else \
			echo "  FAIL  $$name (exit $$code$${missing:+, no line with: $$missing})"; \
			printf '%s\n' "$$output" | grep -E '^FAIL|^check:'; status=1; \
		fi; \
	done; \
	exit $$status

# Sources of a metal-only change
# The change's patch in eco/ is applied to a copy, so that rtl/ stays as the base layers were built.
ECO_DIR ?= $(BUILD)/eco
ECO_PATCH_OPTIONS = -p1 --forward --no-backup-if-mismatch --reject-file=-

eco-sources: $(ECO_DIR)/rtl.stamp

$(ECO_DIR)/rtl.stamp: eco/rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(ECO_DIR)/rtl && mkdir -p $(ECO_DIR)/rtl
	cp rtl/*.sv $(ECO_DIR)/rtl/
	patch $(ECO_PATCH_OPTIONS) -d $(ECO_DIR) < eco/rtl.patch
	touch $@

eco/rtl.patch:
	@echo "make: a metal-only change needs its RTL patch in eco/rtl.patch"; exit 1

# Footprint of the hand-off abstract and pin order against release 1.2.1, whose floorplan the top level keeps
FOOTPRINT_REFERENCE = tests/cases/footprint/release_1_2_1
FOOTPRINT_VIEWS ?= handoff
FOOTPRINT_CHECK = $(PYTHON) scripts/check_footprint.py --reference $(FOOTPRINT_REFERENCE)/spc.lef \
	--reference-pin-order $(FOOTPRINT_REFERENCE)/pin_order.csv

.PHONY: check-footprint test-check-footprint

check-footprint:
	$(FOOTPRINT_CHECK) --abstract $(FOOTPRINT_VIEWS)/spc.lef --pin-order $(FOOTPRINT_VIEWS)/pin_order.csv

# The check on an abstract with hdl_valid moved up by one pin pitch, where it must fail on that pin
test-check-footprint:
	@mkdir -p $(BUILD)/tests/footprint
	$(PYTHON) tests/cases/footprint/move_pin.py $(FOOTPRINT_VIEWS)/spc.lef hdl_valid 1.296 $(BUILD)/tests/footprint/spc.lef
	@output=$$($(FOOTPRINT_CHECK) --abstract $(BUILD)/tests/footprint/spc.lef --pin-order $(FOOTPRINT_VIEWS)/pin_order.csv); \
	code=$$?; \
	printf '%s\n' "$$output" | grep FAIL; \
	if [ $$code -eq 1 ] && printf '%s\n' "$$output" | grep -q "FAIL  .*signal pins in place; hdl_valid at M4 0 5.088"; then \
		echo "  pass  moved pin: the check fails on hdl_valid"; \
	else \
		echo "  FAIL  moved pin: exit $$code, no failing line for hdl_valid"; exit 1; \
	fi

# Power split of each grade's sign-off run, with the duty of each SRAM enable and flop group
POWER_SPLIT = $(PYTHON) scripts/power_split.py
POWER_SPLIT_CONFIGS ?= spc spc_1g spc_1g1

.PHONY: power-split test-power-split

power-split:
	@status=0; \
	for config in $(POWER_SPLIT_CONFIGS); do \
		$(POWER_SPLIT) $(BUILD)/signoff/$$config --def $(LAYOUT_DIR)/spc.def | tee $(BUILD)/signoff/$$config.power_split.txt \
			|| status=1; \
	done; \
	exit $$status

# The split on a run whose instance report has lost a column, where it must fail on that column
test-power-split:
	@output=$$($(POWER_SPLIT) tests/cases/power_split/missing_column); \
	code=$$?; \
	printf '%s\n' "$$output"; \
	if [ $$code -eq 1 ] && printf '%s\n' "$$output" | grep -q "FAIL .*has no column leakage_w"; then \
		echo "  pass  missing column: the split fails on leakage_w"; \
	else \
		echo "  FAIL  missing column: exit $$code, no failing line for leakage_w"; exit 1; \
	fi

# Product layout against the release whose layout it keeps
# The GDS carries the date of its writing, so the final DEF stands for the layout.
PRODUCT_CHECKSUMS = tests/cases/product/release_1_4.md5

.PHONY: check-product signoff-sq sq-signoff-steps

check-product:
	cd $(BUILD) && md5sum -c $(abspath $(PRODUCT_CHECKSUMS))

# Square derivative
# The derivative lays out the product's netlist again, held to its checksum, in a square outline at 1.111 ns, with
# its own settings, build folder and views. make sq-TARGET runs any layout, view or check target on it.
SQ_DIR = $(BUILD)/sq
SQ_NETLIST_MD5 = $(shell awk '$$2 == "synth/spc.v" { print $$1 }' $(PRODUCT_CHECKSUMS))
SQ_VARIABLES = LAYOUT_DIR=$(SQ_DIR)/layout LAYOUT_PERIOD_PS=1111 FLOW_SETTINGS=flow/settings_sq.tcl \
	NETLIST_MD5=$(SQ_NETLIST_MD5) OUTLINE_ASPECT=1 OUTLINE_DIE="193.860 193.860" SPEED_GRADES= \
	HANDOFF_DIR=$(SQ_DIR)/handoff HANDOFF_CHECK_DIR=$(SQ_DIR)/handoff_timing INTAKE_DIR=$(SQ_DIR)/intake \
	OWN_DIR=$(SQ_DIR)/own_checks SPARE_CASE_DIR=$(SQ_DIR)/tests/spares TRIAL_DIR=$(SQ_DIR)/trial \
	SIGNOFF_TIMING_DIR=$(BUILD)/signoff/spc_sq

sq-%:
	@$(MAKE) --no-print-directory $(SQ_VARIABLES) $*

# The floorplan check on the derivative built one row short, where it must fail on the die's height
OUTLINE_CASE_DIR = $(SQ_DIR)/tests/one_row_short

.PHONY: test-check-outline

test-check-outline:
	@mkdir -p $(SQ_DIR)/tests
	@$(MAKE) --no-print-directory $(SQ_VARIABLES) LAYOUT_DIR=$(OUTLINE_CASE_DIR) \
		FLOW_SETTINGS=tests/cases/outline/one_row_short.tcl layout-place > $(SQ_DIR)/tests/one_row_short.log 2>&1 \
		|| { tail -20 $(SQ_DIR)/tests/one_row_short.log; echo "  FAIL  one row short: no layout"; exit 1; }
	@output=$$($(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl flow/settings_sq.tcl tests/cases/outline/one_row_short.tcl \
		--aspect 1 --die 193.860 193.860 --lefs $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef \
		$$(cat $(MEMORY_DIR)/macro_lef.list) --floorplan $(OUTLINE_CASE_DIR)/2_floorplan.def \
		--placed $(OUTLINE_CASE_DIR)/7_place.def --pin-order $(OUTLINE_CASE_DIR)/pin_order.csv \
		--scan-chains $(OUTLINE_CASE_DIR)/scan_chains.csv 2>&1); \
	code=$$?; \
	printf '%s\n' "$$output" | grep '^FAIL'; \
	if [ $$code -eq 1 ] && printf '%s\n' "$$output" | grep -q "FAIL  outline (floorplan): die 193.860 x 193.590 um (target 193.860 x 193.860 um)"; then \
		echo "  pass  one row short: the check fails on the die's height"; \
	else \
		echo "  FAIL  one row short: exit $$code, no failing line for the die's height"; exit 1; \
	fi

# Own checks of the derivative ahead of its sign-off run, and its views' footprint, the baseline of its later releases
SQ_SIGNOFF_STEPS = handoff check-handoff check-handoff-models check-floorplan check-floorplan-final check-clock \
	check-clock-final clock-split hold-classes layout-image-final
SQ_FOOTPRINT_REFERENCE = tests/cases/footprint/spc_sq_1_5

sq-signoff-steps:
	@$(MAKE) --no-print-directory $(SQ_VARIABLES) $(SQ_SIGNOFF_STEPS)

# The derivative's pin table, beside the product's
sq-pin-table-doc:
	@$(MAKE) --no-print-directory $(SQ_VARIABLES) pin-table FINAL_STEP= PIN_TABLE=doc/pins_sq.rst \
		PIN_TABLE_TITLE="Shader program cache, square derivative: pin table" PIN_TABLE_TARGET=sq-pin-table-doc
