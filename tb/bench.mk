# Testbench runs on the RTL

BENCH_DIR ?= $(BUILD)/tb/rtl
ACTIVITY_DIR ?= $(BUILD)/tb/activity
BENCH_RUNS := sustained virus retry hazard backpressure wrap ring reset
BENCH_SEEDS := 1 2 3
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MODEL_FILES := rtl/models/fakeram_256x128.v rtl/models/fakeregfile_128x64.v

# Probes bound inside the design, kept out of the sign-off bench
ACTIVITY_FILES := tb/rrt_activity.sv

.PHONY: bench bench-build bench-activity bench-activity-build

bench-build: $(BENCH_DIR)/Vestoril_rrt_tb

bench-activity-build: $(ACTIVITY_DIR)/Vestoril_rrt_tb

$(BENCH_DIR)/Vestoril_rrt_tb: $(RTL_FILES) $(TB_FILES) $(MODEL_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 2 -Wno-fatal --top-module estoril_rrt_tb -Mdir $(BENCH_DIR) \
	  $(TB_FILES) $(RTL_FILES) $(MODEL_FILES)

$(ACTIVITY_DIR)/Vestoril_rrt_tb: $(RTL_FILES) $(TB_FILES) $(ACTIVITY_FILES) $(MODEL_FILES)
	mkdir -p $(ACTIVITY_DIR)
	verilator --binary --timing -j 2 -Wno-fatal --top-module estoril_rrt_tb -Mdir $(ACTIVITY_DIR) \
	  $(TB_FILES) $(ACTIVITY_FILES) $(RTL_FILES) $(MODEL_FILES)

# Run every test and stop at the first that does not end in BENCH PASS
# $(1) is the build directory, $(2) plusargs added to every run
define run_bench
	@for test in $(BENCH_RUNS); do \
	  echo "bench: +test=$$test$(if $(2), $(2))"; \
	  $(1)/Vestoril_rrt_tb +test=$$test $(2) +period_ns=1.111 > $(1)/$$test.log 2>&1; \
	  grep -qx "BENCH PASS" $(1)/$$test.log && ! grep -q "BENCH FAIL" $(1)/$$test.log || { tail -n 20 $(1)/$$test.log; exit 1; }; \
	  grep "^FIGURE" $(1)/$$test.log || true; \
	done
	@for seed in $(BENCH_SEEDS); do \
	  echo "bench: +test=random +seed=$$seed$(if $(2), $(2))"; \
	  $(1)/Vestoril_rrt_tb +test=random +seed=$$seed $(2) +period_ns=1.111 > $(1)/random_$$seed.log 2>&1; \
	  grep -qx "BENCH PASS" $(1)/random_$$seed.log && ! grep -q "BENCH FAIL" $(1)/random_$$seed.log || { tail -n 20 $(1)/random_$$seed.log; exit 1; }; \
	done
	@echo "bench: every run passed"
endef

bench: bench-build
	$(call run_bench,$(BENCH_DIR),)

# Lane RAM accesses and the ring node's held access fields, on the RTL only
bench-activity: bench-activity-build
	$(call run_bench,$(ACTIVITY_DIR),+activity)
	@grep -h "lane RAMs\|ring hold" $(ACTIVITY_DIR)/*.log
