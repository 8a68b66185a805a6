# ============================================================================
# Makefile
# Negative case of the four-state check
# ============================================================================

root := $(abspath $(CURDIR)/../../..)

# fe_link_up loses its driver in the copy, so the check must fail
check:
	@if XCHECK_UNDRIVEN=fe_link_up XCHECK_OUT=$(root)/build/bench/xcheck_undriven \
	    $(root)/tests/xcheck/run.sh > /dev/null 2>&1; then \
	  echo "FAIL: four-state check passed with fe_link_up undriven"; \
	  exit 1; \
	fi
	@echo "PASS: four-state check failed with fe_link_up undriven"

.PHONY: check
