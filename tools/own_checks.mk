# Own sign-off checks: scan shift, four-state reset and SLVT share (poppy, laypnr)

PYTHON ?= python3
LAYPNR ?= laypnr
MEMORY_DIR ?= $(BUILD)/memory
LAYOUT_DIR ?= $(BUILD)/layout
NETLIST ?= $(BUILD)/synth/spc.v
OWN_DIR ?= $(BUILD)/own_checks
OWN_THREADS ?= 4

# Inputs of the checks; point the layouts at the routed database and DEF once there is one
SCAN_LAYOUT ?= $(LAYOUT_DIR)/7_place.odb
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.csv
VT_LAYOUT ?= $(LAYOUT_DIR)/7_place.def
LAYOUT_STEP ?= layout-place
X_NETLIST ?= $(NETLIST)
X_CHAINS ?=

# Simulator command; the scripts fill in the file list, top module and work folder
OWN_SIMULATOR = poppy sim -f {files} --top {top} --timescale 1ns/1ps -nospecify --threads $(OWN_THREADS) \
	--cache {work}/cache

# Write the layout's netlist, then shift through every chain
define scan_check
mkdir -p $(OWN_DIR)/scan && rm -f $(OWN_DIR)/scan/layout.v && \
printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(SCAN_LAYOUT)) $(abspath $(OWN_DIR)/scan/layout.v) \
	> $(OWN_DIR)/scan/write_netlist.tcl && \
echo "check-scan: netlist of $(SCAN_LAYOUT) in $(OWN_DIR)/scan/layout.v" && \
{ $(LAYPNR) -threads $(OWN_THREADS) -exit $(OWN_DIR)/scan/write_netlist.tcl > $(OWN_DIR)/scan/write_netlist.log 2>&1 \
	&& test -s $(OWN_DIR)/scan/layout.v \
	|| { tail -20 $(OWN_DIR)/scan/write_netlist.log; echo "FAIL  scan shift: no netlist from $(SCAN_LAYOUT)"; false; }; } && \
$(PYTHON) scripts/scan_shift.py --netlist $(OWN_DIR)/scan/layout.v --chains $(SCAN_CHAINS) \
	--macro-models $(MEMORY_DIR)/macro_model.list --harness tests/scan_shift_tb.sv --work $(OWN_DIR)/scan/run \
	--simulator '$(OWN_SIMULATOR)'
endef

# Reset the netlist from an unknown state
define x_check
$(PYTHON) scripts/four_state.py --netlist $(X_NETLIST) $(if $(X_CHAINS),--chains $(X_CHAINS)) \
	--macro-models $(MEMORY_DIR)/macro_model.list --harness tests/four_state_tb.sv --work $(OWN_DIR)/four_state \
	--simulator '$(OWN_SIMULATOR)'
endef

# Count the SLVT share of the layout's standard cells
define vt_check
$(PYTHON) scripts/vt_share.py $(VT_LAYOUT)
endef

.PHONY: own-checks check-scan check-x check-x-rtl check-vt

check-scan: $(LAYOUT_STEP) memory
	@$(scan_check)

check-x: $(NETLIST) memory
	@$(x_check)

# The reset check on the RTL, for when no netlist can run
check-x-rtl: memory
	$(PYTHON) scripts/four_state.py --rtl design.json --macro-models $(MEMORY_DIR)/macro_model.list \
		--harness tests/four_state_tb.sv --work $(OWN_DIR)/four_state_rtl --simulator '$(OWN_SIMULATOR)'

check-vt: $(LAYOUT_STEP)
	@$(vt_check)

# Every own check, each run even when another fails
own-checks: $(LAYOUT_STEP) $(NETLIST) memory
	@status=0; \
	{ $(scan_check); } || status=1; \
	{ $(x_check); } || status=1; \
	{ $(vt_check); } || status=1; \
	if [ $$status -eq 0 ]; then echo "own-checks: PASS"; else echo "own-checks: FAIL"; fi; \
	exit $$status
