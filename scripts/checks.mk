# OWN CHECKS
# The checks read the databases as they stand and never rebuild a flow stage, so no target here
# depends on one. Sub-makes read this file alone for the same reason.
CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
export FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BANK ?= build/cgn_bank
TOP ?= build/cgn_top
CHECKS := build/checks
CHECKS_PYTHON := openroad -python -exit -threads 2
CHECKS_OPENROAD := openroad -exit -no_init -threads 2

# The newest database of each level: routed once it exists, placed until then.
CHECK_BANK_DB ?= $(firstword $(wildcard $(BANK)/6_final.odb) $(BANK)/3_place.odb)
CHECK_TOP_DB ?= $(firstword $(wildcard $(TOP)/6_final.odb) $(TOP)/3_place.odb)

# Flat timing reads each level's netlist and parasitics as sign-off exports them.
FLAT_BANK_NETLIST ?= build/signoff/cgn_bank/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/cgn_top/layout/final.v
FLAT_BANK_SPEF ?= build/signoff/cgn_bank/parasitics/{code}.spef
FLAT_TOP_SPEF ?= build/signoff/cgn_top/parasitics/{code}.spef
FLAT_TOP_BUDGETS ?= build/signoff/cgn_top/timing/{mode}/{code}/effective.sdc
FLAT_FINAL := --bank-netlist $(FLAT_BANK_NETLIST) --top-netlist $(FLAT_TOP_NETLIST) \
	--bank-spef '$(FLAT_BANK_SPEF)' --top-spef '$(FLAT_TOP_SPEF)' --top-budgets '$(FLAT_TOP_BUDGETS)' \
	--work $(CHECKS)/flat
FLAT_SDC_WITHOUT_REFERENCE := constraints/cgn_bank_func.sdc
FLAT_SMOKE := --smoke --bank-netlist $(CHECKS)/smoke/cgn_bank.v --top-netlist $(CHECKS)/smoke/cgn_top.v \
	--work $(CHECKS)/flat

IR_BANK_DB ?= $(BANK)/6_final.odb
IR_TOP_DB ?= $(TOP)/6_final.odb

OWN_CHECKS := flat-timing clock-report vt-mix utilisation ir-drop

.PHONY: own-checks own-checks-test $(OWN_CHECKS) smoke-netlists flat-timing-smoke clock-report-smoke \
	ir-drop-smoke
flat-timing:
	python3 scripts/flat.py timing $(FLAT_FINAL)

clock-report:
	python3 scripts/flat.py clock $(FLAT_FINAL)

vt-mix:
	$(CHECKS_PYTHON) scripts/vt_mix.py $(CHECK_BANK_DB) $(CHECK_TOP_DB) | grep -E "^(PASS|FAIL)"

utilisation:
	$(CHECKS_PYTHON) scripts/utilisation.py $(CHECK_BANK_DB) | grep -E "^(PASS|FAIL|cgn_bank)"

ir-drop:
	python3 scripts/ir_drop.py --bank-db $(IR_BANK_DB) --top-db $(IR_TOP_DB) --work $(CHECKS)/ir

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SMOKE RUNS
# The placed databases exercise the scripts before routing. Their figures are no result.
smoke-netlists:
	@mkdir -p $(CHECKS)/smoke
	@for level in cgn_bank cgn_top; do \
		INPUT_DB=build/$$level/3_place.odb OUTPUT=$(CHECKS)/smoke/$$level.v \
			$(CHECKS_OPENROAD) scripts/write_netlist.tcl > $(CHECKS)/smoke/$$level.log 2>&1 || \
			{ echo "no netlist from build/$$level/3_place.odb, see $(CHECKS)/smoke/$$level.log"; exit 1; }; \
	done

flat-timing-smoke: smoke-netlists
	python3 scripts/flat.py timing $(FLAT_SMOKE)

clock-report-smoke: smoke-netlists
	python3 scripts/flat.py clock $(FLAT_SMOKE)

ir-drop-smoke:
	python3 scripts/ir_drop.py --smoke --bank-db $(BANK)/3_place.odb --top-db $(TOP)/3_place.odb \
		--work $(CHECKS)/ir

# FAILING INPUTS
# Each check must fail on a bad input, with the line that names the fault. The placed netlists
# have no clock tree, which the clock report must reject at its own limits.
own-checks-test: smoke-netlists
	@mkdir -p $(CHECKS)/test
	@passed=0; failed=0; \
	expect() { \
		name=$$1; pattern=$$2; shift 2; \
		if "$$@" > $(CHECKS)/test/$$name.log 2>&1; then \
			echo "FAIL $$name: the check passed a bad input"; failed=$$((failed + 1)); \
		elif line=$$(grep -m1 -E "$$pattern" $(CHECKS)/test/$$name.log); then \
			echo "PASS $$name: $$line"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$name: it failed, but without a line matching '$$pattern'"; failed=$$((failed + 1)); \
		fi; \
	}; \
	expect vt-mix-limit "^FAIL vt-mix cgn_bank" \
		$(CHECKS_PYTHON) scripts/vt_mix.py --max-slvt-pct 1 $(BANK)/3_place.odb; \
	expect utilisation-limit "^FAIL utilisation" \
		$(CHECKS_PYTHON) scripts/utilisation.py --target-pct 80 $(BANK)/3_place.odb; \
	expect flat-timing-limit "^FAIL setup func slow" \
		python3 scripts/flat.py timing $(FLAT_SMOKE) --min-slack-ps 500; \
	expect flat-timing-no-spef "no SPEF for cgn_bank" \
		python3 scripts/flat.py timing $(FLAT_SMOKE:--smoke=) --bank-spef $(CHECKS)/test/none.spef \
		--top-spef $(CHECKS)/test/none.spef; \
	expect flat-timing-no-budgets "no port budgets of the top" \
		python3 scripts/flat.py timing $(FLAT_FINAL) --top-budgets $(CHECKS)/test/none.sdc; \
	expect flat-timing-wrong-budgets "^FAIL budgets func slow: no reference register for clk" \
		python3 scripts/flat.py timing $(FLAT_FINAL) --top-budgets '$(FLAT_SDC_WITHOUT_REFERENCE)'; \
	expect flat-timing-wrong-spef "^FAIL parasitics" \
		python3 scripts/flat.py timing $(FLAT_FINAL) --top-spef '$(FLAT_BANK_SPEF)'; \
	expect clock-report-no-tree "^FAIL clk insertion" \
		python3 scripts/flat.py clock $(FLAT_SMOKE); \
	expect ir-drop-limit "^FAIL ir-drop cgn_top VDD" \
		python3 scripts/ir_drop.py --smoke --bank-db $(BANK)/3_place.odb --top-db $(TOP)/3_place.odb \
		--bank-share-pct 0.1 --top-share-pct 0.1 --work $(CHECKS)/test/ir; \
	expect ir-drop-no-database "no routed database" \
		python3 scripts/ir_drop.py --bank-db $(CHECKS)/test/none.odb --top-db $(CHECKS)/test/none.odb; \
	echo "own-checks-test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
