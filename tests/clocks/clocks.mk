# Clock tree check

.PHONY: check-clocks check-clocks-fail check-clocks-gates-fail

CLOCKS_ODB ?= $(FLOW_RESULTS_DIR)/4_cts.odb
CLOCKS_ARGS ?=

# Slew, latency, skew and macro lead in both modes at every corner
check-clocks:
	bash scripts/check_clocks.sh --odb $(CLOCKS_ODB) --out $(BUILD)/clocks $(CLOCKS_ARGS)

# The same run with a 5 ps slew limit, which every tree breaks
check-clocks-fail:
	@if bash scripts/check_clocks.sh --odb $(CLOCKS_ODB) --out $(BUILD)/clocks/tight --slew-limit 5 $(CLOCKS_ARGS); then \
	  echo "check-clocks-fail: the check passed a 5 ps slew limit"; exit 1; \
	else \
	  grep -q "pins over 5.0 ps of slew at typical" $(BUILD)/clocks/tight/summary.txt \
	    || { echo "check-clocks-fail: the check failed, but not on the slew limit"; exit 1; }; \
	  echo "check-clocks-fail: the check rejected a 5 ps slew limit, as it must"; \
	fi

# The shift mode run with scan_en held at 1 for the clock figures: OpenSTA then
# passes no edge through the clock gates, and the check must fail on the
# registers that no clock reaches rather than judge the rest alone
check-clocks-gates-fail:
	@if bash scripts/check_clocks.sh --odb $(CLOCKS_ODB) --out $(BUILD)/clocks/held --mode shift --hold-scan-en $(CLOCKS_ARGS); then \
	  echo "check-clocks-gates-fail: the check passed with the clock gates' registers unclocked"; exit 1; \
	else \
	  grep -q "register clock pins are reached by no propagated clock in shift mode" $(BUILD)/clocks/held/summary.txt \
	    || { echo "check-clocks-gates-fail: the check failed, but not on the unclocked registers"; exit 1; }; \
	  echo "check-clocks-gates-fail: the check rejected the unclocked registers, as it must"; \
	fi
