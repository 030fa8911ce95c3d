# Hand-off intake, pin table and clock entry (laypnr)

PYTHON ?= python3
LAYPNR ?= laypnr
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MEMORY_DIR ?= $(BUILD)/memory
LAYOUT_DIR ?= $(BUILD)/layout
HANDOFF_DIR ?= $(BUILD)/handoff
INTAKE_DIR ?= $(BUILD)/intake
INTAKE_THREADS ?= 2

# Steps that build the views and the final layout; empty them to check what a folder holds now
HANDOFF_STEP ?= handoff
FINAL_STEP ?= layout-eco

INTAKE_CHECK = $(PYTHON) scripts/check_handoff.py --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --outline $(OUTLINE_DIE) \
	--reader '$(LAYPNR) -threads $(INTAKE_THREADS) -exit {script}'

.PHONY: check-handoff test-check-handoff clock-entry pin-table

# Read the views as the top level does and hold them to the netlist, the pin plan and the outline
check-handoff: $(HANDOFF_STEP)
	$(INTAKE_CHECK) $(HANDOFF_DIR) --work $(INTAKE_DIR)/views

# The intake check on its own cases: the good views pass, and each edited copy fails with the message it expects
test-check-handoff: $(HANDOFF_STEP)
	@status=0; \
	for case in tests/cases/handoff/*/; do \
		name=$$(basename $$case); \
		$(PYTHON) tests/cases/handoff/make_case.py $$case --views $(HANDOFF_DIR) --out $(INTAKE_DIR)/cases/$$name/views \
			|| { echo "  FAIL  $$name (no case views)"; status=1; continue; }; \
		output=$$($(INTAKE_CHECK) $(INTAKE_DIR)/cases/$$name/views --work $(INTAKE_DIR)/cases/$$name 2>&1); \
		code=$$?; \
		want=1; [ $$name = good ] && want=0; \
		if [ $$code -eq $$want ] && printf '%s\n' "$$output" | grep -qF "$$(cat $$case/expect.txt)"; then \
			echo "  pass  $$name: $$(printf '%s\n' "$$output" | grep -F "$$(cat $$case/expect.txt)" | head -1)"; \
		else \
			echo "  FAIL  $$name (exit $$code)"; printf '%s\n' "$$output" | tail -5; status=1; \
		fi; \
	done; \
	exit $$status

# Clock entry, insertion and skew of the final layout at each corner
CLOCK_ENTRY_DIR = $(INTAKE_DIR)/clock

# The arrivals are read on the hand-off extraction, which follows the kit's rules.
clock-entry: $(if $(FINAL_STEP),layout-extract) memory
	@mkdir -p $(CLOCK_ENTRY_DIR)
	@status=0; \
	for corner in ss tt ff; do \
		echo "clock entry: $$corner, log in $(CLOCK_ENTRY_DIR)/$$corner.log"; \
		env NUM_CORES=$(INTAKE_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner RESULTS_DIR=$(LAYOUT_DIR) \
			MACRO_LIBS="$$(cat $(MEMORY_DIR)/macro_lib_typical.list)" SDC_FILE=sdc/spc_func.sdc \
			ENTRY_FILE=$(CLOCK_ENTRY_DIR)/$${corner}_entry.csv SINKS_FILE=$(CLOCK_ENTRY_DIR)/$${corner}_sinks.csv \
			REGISTERS_FILE=$(CLOCK_ENTRY_DIR)/$${corner}_registers.csv \
			$(LAYPNR) -threads $(INTAKE_THREADS) -exit flow/clock_entry.tcl > $(CLOCK_ENTRY_DIR)/$$corner.log 2>&1 \
			|| { tail -5 $(CLOCK_ENTRY_DIR)/$$corner.log; echo "clock entry: FAIL $$corner did not run"; status=1; continue; }; \
		grep '^clock trunk:' $(CLOCK_ENTRY_DIR)/$$corner.log | head -2; \
		$(PYTHON) scripts/clock_report.py $(CLOCK_ENTRY_DIR)/$${corner}_sinks.csv $(CLOCK_ENTRY_DIR)/$${corner}_registers.csv \
			$(CLOCK_LIMITS) --summary $(CLOCK_ENTRY_DIR)/$${corner}_summary.txt || status=1; \
	done; \
	exit $$status

# Pin table of the final layout, committed under doc/
PIN_TABLE ?= doc/pins.rst
PIN_TABLE_TITLE ?= Shader program cache: pin table
PIN_TABLE_TARGET ?= pin-table

pin-table: $(FINAL_STEP)
	$(PYTHON) scripts/pin_table.py $(LAYOUT_DIR)/spc.def --out $(PIN_TABLE) --title "$(PIN_TABLE_TITLE)" \
		--target $(PIN_TABLE_TARGET)
