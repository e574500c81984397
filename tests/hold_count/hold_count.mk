# Hold buffers by class in the final netlist

.PHONY: hold-count hold-count-test

# Release 1.3's target: at most 1,500 hold buffers (release-7: 6,290)
HOLD_BUFFER_MAX ?= 1500
HOLD_COUNT_NETLIST ?= $(FINAL_DIR)/6_final.v

hold-count:
	python3 scripts/count_hold_buffers.py $(HOLD_COUNT_NETLIST) --max $(HOLD_BUFFER_MAX)

# The count on a written netlist with known classes, then on a netlist cut
# short and one with a pin list that it cannot read, both of which must fail
hold-count-test:
	python3 scripts/count_hold_buffers.py tests/cases/hold_count_good.v \
	  --expect pt_in=2,header=1,stage2to3=1,scan_si=1,other=1
	@for case in truncated unparsed; do \
	  if python3 scripts/count_hold_buffers.py tests/cases/hold_count_$$case.v; then \
	    echo "hold-count-test: the count read hold_count_$$case.v, which it must refuse"; exit 1; \
	  fi; \
	done; echo "hold-count-test: both bad netlists refused, as they must be"
	@if python3 scripts/count_hold_buffers.py tests/cases/hold_count_good.v --max 5; then \
	  echo "hold-count-test: six hold buffers passed a limit of five"; exit 1; \
	fi; echo "hold-count-test: six hold buffers failed a limit of five, as they must"
