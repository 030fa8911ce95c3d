# Mutant proofs: a mutated copy of the RTL against the RTL (gatesyn, eqcheck; yosys and sby for the miters)

MUTANT_DIR ?= $(BUILD)/mutants
MUTANT_CASES ?= tests/cases/mutants
MUTANT_THREADS ?= 2
MUTANT_NAMES := $(basename $(notdir $(wildcard $(MUTANT_CASES)/*.patch)))
MUTANT_OUTCOMES ?= $(MUTANT_CASES)/outcomes.csv

# Controls of the proof: a mutant that the testbench catches, and a rewrite that keeps the logic
MUTANT_CONTROL ?= 3_seed0
MUTANT_EQUAL ?= equal_rewrite

.PHONY: mutant-proofs mutant-control $(addprefix mutant-proof-,$(MUTANT_NAMES))

# Copy the RTL, apply the patch, synthesize the copy and prove it equal to the unmutated RTL.
# Only exit 0 of the equivalence checker is a proof; a difference, no answer or a refused job fails the target.
# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with its inputs in in/.
$(addprefix mutant-proof-,$(MUTANT_NAMES)): mutant-proof-%: $(MUTANT_CASES)/%.patch $(MEMORY_DIR)/setup.json
	@test -n "$(RTL_FILES)" || { echo "mutant $*: design.json names no RTL file"; exit 1; }
	@work=$(abspath $(MUTANT_DIR))/$* && rm -rf $$work && mkdir -p $$work/frozen/rtl $$work/mutated/rtl $$work/run/in && \
	cp $(RTL_FILES) $$work/frozen/rtl/ && cp $(RTL_FILES) $$work/mutated/rtl/ && \
	echo "mutant $*: applying $<" && \
	patch -p1 --forward --no-backup-if-mismatch -d $$work/mutated < $< > $$work/patch.log 2>&1 \
		|| { cat $$work/patch.log; echo "mutant $*: UNDECIDED, the patch does not apply"; exit 1; } && \
	! diff -rq $$work/frozen/rtl $$work/mutated/rtl > /dev/null \
		|| { echo "mutant $*: UNDECIDED, the patch changed nothing"; exit 1; } && \
	printf "$$work/mutated/rtl/%s\n" $(notdir $(RTL_FILES)) > $$work/mutated.f && \
	echo "mutant $*: synthesizing the mutated copy, log in $$work/synth.log" && \
	{ gatesyn tools/synth.tcl top=spc files=$$work/mutated.f sdc=sdc/spc_func.sdc memory=$(MEMORY_DIR) \
		out=$$work/synth threads=$(MUTANT_THREADS) > $$work/synth.log 2>&1 \
		|| { tail -20 $$work/synth.log; echo "mutant $*: UNDECIDED, synthesis failed"; exit 1; }; } && \
	echo "mutant $*: writing the reference of the unmutated RTL" && \
	{ gatesyn ref --top spc $$(sed 's/^/--lib /' $$work/synth/libraries.list) --remove-port scan_out \
		--findings $$work/run/in/ref.findings -o $$work/run/in/ref.v $$work/frozen/rtl/*.sv > $$work/ref.log 2>&1 \
		|| { tail -20 $$work/ref.log; echo "mutant $*: UNDECIDED, no reference"; exit 1; }; } && \
	cp -r $$work/synth/stages $$work/run/in/stages && \
	$(PYTHON) tools/eqcheck/prepare.py --netlist $$work/synth/spc.v --reference $$work/run/in \
		--libraries $$work/synth/libraries.list --template tools/eqcheck/mutant.yaml --job $$work/run/job.yaml \
		|| { echo "mutant $*: UNDECIDED, the job was not set up"; exit 1; }; \
	echo "mutant $*: proving the mutated netlist equal to the RTL in $$work/run"; \
	cd $$work/run && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -E "Verdict" $$work/run/eqcheck.out | tail -1; \
	case $$status in \
		0) echo "mutant $*: PROVED EQUAL" ;; \
		1) echo "mutant $*: NOT EQUAL (eqcheck exit 1)" ;; \
		*) echo "mutant $*: UNDECIDED (eqcheck exit $$status)" ;; \
	esac; \
	echo $$status > $$work/run/exit_status; \
	test $$status -eq 0

# Every mutant but the controls, against the outcome that the verification guide lists for it
# A mutant that the testbench catches must not prove equal. A survivor listed as undecided is reported as such
# while its proof ends with a difference or no answer, and a proof of it fails the target until the list is
# brought up to date. A patch outside NUMBER_seedSEED, or without a row, fails at once.
MUTANT_JOBS ?= 1
MUTANT_PROVED = $(shell awk -F, 'NR > 1 && $$3 != "control" && $$4 != "miter" { print $$1 }' $(MUTANT_OUTCOMES))
MITER_PROVED = $(shell awk -F, 'NR > 1 && $$4 == "miter" { print $$1 }' $(MUTANT_OUTCOMES))

mutant-proofs:
	@status=0; \
	for name in $(MUTANT_NAMES); do \
		grep -q "^$$name," $(MUTANT_OUTCOMES) || { echo "mutant-proofs: FAIL $$name has no row in $(MUTANT_OUTCOMES)"; status=1; }; \
	done; \
	for name in $(MUTANT_PROVED); do \
		echo $$name | grep -Eq '^[0-9]+_seed[0-9]+$$' || { echo "mutant-proofs: FAIL $$name is not named NUMBER_seedSEED"; status=1; }; \
		[ -f $(MUTANT_CASES)/$$name.patch ] || { echo "mutant-proofs: FAIL the list names $$name, which has no patch"; status=1; }; \
		rm -f $(abspath $(MUTANT_DIR))/$$name/run/exit_status; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	$(MAKE) --no-print-directory -k -j $(MUTANT_JOBS) $(addprefix mutant-proof-,$(MUTANT_PROVED)); \
	caught=0; undecided=""; \
	for name in $(MUTANT_PROVED); do \
		outcome=$$(awk -F, -v name=$$name '$$1 == name { print $$3 }' $(MUTANT_OUTCOMES)); \
		result=$$(cat $(abspath $(MUTANT_DIR))/$$name/run/exit_status 2>/dev/null || echo none); \
		case $$outcome:$$result in \
			caught:1) echo "mutant-proofs: $$name caught by the testbench, and the proof finds a difference"; \
				caught=$$((caught + 1)) ;; \
			caught:2) echo "mutant-proofs: $$name caught by the testbench, and the proof gives no answer"; \
				caught=$$((caught + 1)) ;; \
			undecided:1|undecided:2) echo "mutant-proofs: $$name UNDECIDED, no proof (eqcheck exit $$result)"; \
				undecided="$$undecided $$name" ;; \
			*:0) echo "mutant-proofs: FAIL $$name proved equal, but the list has it $$outcome"; status=1 ;; \
			*) echo "mutant-proofs: FAIL $$name ($$outcome) gave no answer of the checker (status $$result)"; status=1 ;; \
		esac; \
	done; \
	echo "mutant-proofs: $$caught caught mutants not proved equal; undecided:$${undecided:- none}"; \
	$(MAKE) --no-print-directory mutant-miters || status=1; \
	exit $$status

# The proof must pass on the rewrite, and end not equal or undecided on the caught mutant.
# A refused job or a failed set-up is no answer of the checker, so it fails the control.
mutant-control:
	@$(MAKE) --no-print-directory mutant-proof-$(MUTANT_EQUAL); \
	$(MAKE) --no-print-directory mutant-proof-$(MUTANT_CONTROL); \
	equal=$$(cat $(abspath $(MUTANT_DIR))/$(MUTANT_EQUAL)/run/exit_status 2>/dev/null || echo none); \
	control=$$(cat $(abspath $(MUTANT_DIR))/$(MUTANT_CONTROL)/run/exit_status 2>/dev/null || echo none); \
	echo "mutant-control: $(MUTANT_EQUAL) ended with eqcheck exit $$equal, $(MUTANT_CONTROL) with exit $$control"; \
	if [ "$$equal" = 0 ] && { [ "$$control" = 1 ] || [ "$$control" = 2 ]; }; then echo "mutant-control: PASS"; \
	else echo "mutant-control: FAIL"; exit 1; fi

# Miter proofs with the open formal tools, for the mutants that the list gives to them
# Both copies of the RTL are flattened to the scope that tests/cases/mutants/miter/proofs.json names for each, with
# scan_en held at 0 and an initial reset sequence, and PDR and k-induction run side by side with a time limit.
# The script exits 0 on a proof, 1 on a counterexample and 2 on no answer or a failed set-up.
MITER_DIR ?= $(BUILD)/mutant_miter
MITER_CONFIG ?= $(MUTANT_CASES)/miter/proofs.json
MITER_CONTROL ?= 3_seed0
MITER_NAMES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(MITER_CONFIG)"))["mutants"]))')

.PHONY: mutant-miters mutant-miter-control $(addprefix mutant-miter-,$(MITER_NAMES))

$(addprefix mutant-miter-,$(MITER_NAMES)): mutant-miter-%: $(MUTANT_CASES)/%.patch $(MITER_CONFIG)
	@mkdir -p $(MITER_DIR)
	@$(PYTHON) scripts/mutant_miter.py $* --config $(MITER_CONFIG) --patches $(MUTANT_CASES) --out $(MITER_DIR) \
		> $(MITER_DIR)/$*.log 2>&1; status=$$?; \
	cat $(MITER_DIR)/$*.log; \
	echo $$status > $(MITER_DIR)/$*.exit_status; \
	exit $$status

# The miter must find the control's difference; a proof or no answer fails the method
mutant-miter-control:
	@rm -f $(MITER_DIR)/$(MITER_CONTROL).exit_status; \
	$(MAKE) --no-print-directory mutant-miter-$(MITER_CONTROL); \
	result=$$(cat $(MITER_DIR)/$(MITER_CONTROL).exit_status 2>/dev/null || echo none); \
	if [ "$$result" = 1 ]; then \
		echo "mutant-miter-control: PASS, $(MITER_CONTROL) not equal as expected"; \
	else \
		echo "mutant-miter-control: FAIL, $(MITER_CONTROL) ended with exit $$result, not with a counterexample"; exit 1; \
	fi

# Each miter mutant against its row: equal must prove (exit 0), differs must give a counterexample (exit 1), and
# undecided is reported as such while the proof gives no answer (exit 2). Any other ending fails the target.
mutant-miters: mutant-miter-control
	@status=0; \
	for name in $(MITER_PROVED); do \
		echo " $(MITER_NAMES) " | grep -q " $$name " || { echo "mutant-miters: FAIL $$name has no scope in $(MITER_CONFIG)"; status=1; continue; }; \
		rm -f $(MITER_DIR)/$$name.exit_status; \
		$(MAKE) --no-print-directory mutant-miter-$$name > /dev/null 2>&1; \
		outcome=$$(awk -F, -v name=$$name '$$1 == name { print $$3 }' $(MUTANT_OUTCOMES)); \
		listed=$$(awk -F, -v name=$$name '$$1 == name { print $$5 }' $(MUTANT_OUTCOMES)); \
		result=$$(cat $(MITER_DIR)/$$name.exit_status 2>/dev/null || echo none); \
		line=$$(grep -E "^mutant $$name: (PROVED|NOT EQUAL|UNDECIDED)|^mutant-miter: UNDECIDED" $(MITER_DIR)/$$name.log | tail -1); \
		case $$outcome:$$result in \
			equal:0|differs:1|undecided:2) echo "mutant-miters: $$name $$outcome as listed ($$listed)"; \
				echo "    $$line" ;; \
			*) echo "mutant-miters: FAIL $$name is listed $$outcome, but the miter ended with exit $$result"; \
				echo "    $$line"; status=1 ;; \
		esac; \
	done; \
	exit $$status
