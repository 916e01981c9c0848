# ECO 1 X CHECK
# The patched four-state testbench also watches the lookup index pins and the SRAM enables of
# every bank. It runs on the copy of the sources that eco1-sources makes.
ECO1_SRC ?= build/eco1/src
ECO1_XCHECK_TB = $(ECO1_SRC)/tests/xcheck/xcheck_tb.sv

.PHONY: eco1-xcheck eco1-xcheck-test

# A copy without the watch patch would pass on the control outputs alone, so it is refused.
eco1-xcheck: eco1-sources
	@grep -q "SRAM enables" $(ECO1_XCHECK_TB) || \
		{ echo "eco1-xcheck: $(ECO1_XCHECK_TB) does not watch the bank pins"; exit 1; }
	@failed=0; \
	XCHECK_TB=$(ECO1_XCHECK_TB) scripts/xcheck.sh $(XCHECK)/eco1_rtl $(ECO1_SRC)/rtl || failed=$$((failed + 1)); \
	XCHECK_TB=$(ECO1_XCHECK_TB) scripts/xcheck.sh $(XCHECK)/eco1_rtl_idle_x $(ECO1_SRC)/rtl +idle_data_x || \
		failed=$$((failed + 1)); \
	echo "xcheck runs: $$((2 - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# On rtl/ with idle data X the patched testbench must fail, with the lookup index pins and a
# macro enable among the failures.
eco1-xcheck-test: eco1-sources
	@mkdir -p $(XCHECK)
	@failed=0; \
	if XCHECK_TB=$(ECO1_XCHECK_TB) scripts/xcheck.sh $(XCHECK)/eco1_released_idle_x rtl +idle_data_x \
		> $(XCHECK)/eco1_released_idle_x.txt; then \
		echo "FAIL released RTL: no X seen on the bank pins with idle data X"; failed=1; \
	elif grep -q "^FAIL u_bank[0-3].lookup_index:" $(XCHECK)/eco1_released_idle_x.txt && \
		grep -qE "^FAIL u_bank[0-3] SRAM enables: .* on .*\.(ce_in|we_in)," $(XCHECK)/eco1_released_idle_x.txt; then \
		grep "^FAIL" $(XCHECK)/eco1_released_idle_x.txt | sed "s/^FAIL/released RTL, X on/"; \
	else \
		echo "FAIL released RTL: the lookup index pins or the macro enables are not among the failures"; failed=1; \
	fi; \
	echo "eco1-xcheck-test: $$((1 - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
