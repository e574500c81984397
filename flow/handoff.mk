# Hand-off views for chip integration

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/estoril_rrt_$(corner).lib)
HANDOFF_SDCS := $(addprefix $(HANDOFF_DIR)/sdc/,func.sdc shift.sdc flow.sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/estoril_rrt.gds $(HANDOFF_DIR)/estoril_rrt.lef $(HANDOFF_DIR)/estoril_rrt.v \
  $(HANDOFF_DIR)/estoril_rrt.spef $(HANDOFF_LIBS) $(HANDOFF_SDCS)
HANDOFF_DROP_PIN ?= clk_ring

# Sessions run through ORFS for the platform's library lists, two threads each
HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(abspath $(HANDOFF_DIR))/orfs \
  FLOW_VARIANT=handoff NUM_CORES=2 RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/handoff_views.tcl

.PHONY: handoff handoff-check handoff-check-fail

# One OpenROAD session at a time, to stay within two threads
.NOTPARALLEL: handoff

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# Copy the layout, parasitics and delivered constraints
$(HANDOFF_DIR)/estoril_rrt.gds: $(FINAL_DIR)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/estoril_rrt.spef: $(FINAL_DIR)/6_final.spef
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	cp $< $@

# Write the abstract and the netlist
$(HANDOFF_DIR)/estoril_rrt.lef $(HANDOFF_DIR)/estoril_rrt.v &: $(FINAL_ODB) flow/scripts/handoff_views.tcl
	mkdir -p $(dir $@)
	rm -f $(HANDOFF_DIR)/estoril_rrt.lef $(HANDOFF_DIR)/estoril_rrt.v
	HANDOFF_VIEW=abstract HANDOFF_ODB=$(abspath $(FINAL_ODB)) \
	  HANDOFF_LEF=$(abspath $(HANDOFF_DIR))/estoril_rrt.lef HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR))/estoril_rrt.v \
	  $(HANDOFF_ORFS) RUN_LOG_NAME_STEM=abstract run \
	  || { rm -f $(HANDOFF_DIR)/estoril_rrt.lef $(HANDOFF_DIR)/estoril_rrt.v; exit 1; }

# Copy the functional constraints without drivers for the timing models
$(HANDOFF_DIR)/model_sdc/func.sdc: constraints/func.sdc constraints/flow.sdc
	mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' constraints/flow.sdc > $(dir $@)flow.sdc
	sed '/^[[:space:]]*set_driving_cell/d' constraints/func.sdc > $@
	@! grep -n set_driving_cell $(dir $@)*.sdc || { echo "handoff: a driving cell is left in the model constraints"; rm -f $@; exit 1; }

# Write one timing model per corner, each in a session of its own
$(HANDOFF_DIR)/estoril_rrt_%.lib: $(FINAL_ODB) $(FINAL_DIR)/6_final.spef $(HANDOFF_DIR)/model_sdc/func.sdc \
  flow/scripts/handoff_views.tcl
	rm -f $@
	HANDOFF_VIEW=model HANDOFF_CORNER=$* HANDOFF_ODB=$(abspath $(FINAL_ODB)) \
	  HANDOFF_SPEF=$(abspath $(FINAL_DIR))/6_final.spef HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/model_sdc/func.sdc \
	  HANDOFF_LIB=$(abspath $@) $(HANDOFF_ORFS) RUN_LOG_NAME_STEM=model_$* run \
	  || { rm -f $@; exit 1; }

# Check the views as they are, without building them
handoff-check:
	python3 tests/handoff/check_views.py --dir $(HANDOFF_DIR)

# The same check with one pin taken out of the abstract must fail on that pin
handoff-check-fail:
	mkdir -p $(HANDOFF_DIR)/fail
	@test -s $(HANDOFF_DIR)/estoril_rrt.lef || { echo "handoff-check-fail: no abstract to alter"; exit 1; }
	awk -v pin=$(HANDOFF_DROP_PIN) '$$1 == "PIN" && $$2 == pin { skip = 1 } !skip { print } skip && $$1 == "END" && $$2 == pin { skip = 0 }' \
	  $(HANDOFF_DIR)/estoril_rrt.lef > $(HANDOFF_DIR)/fail/estoril_rrt.lef
	@if python3 tests/handoff/check_views.py --dir $(HANDOFF_DIR) --lef $(HANDOFF_DIR)/fail/estoril_rrt.lef \
	  > $(HANDOFF_DIR)/fail/check.log 2>&1; then \
	  cat $(HANDOFF_DIR)/fail/check.log; echo "handoff-check-fail: the check passed an abstract without $(HANDOFF_DROP_PIN)"; exit 1; \
	fi
	@cat $(HANDOFF_DIR)/fail/check.log
	@grep -q "^handoff-check: FAIL .*netlist port.* not in the abstract: $(HANDOFF_DROP_PIN)$$" $(HANDOFF_DIR)/fail/check.log \
	  || { echo "handoff-check-fail: the check failed, but not on the missing pin"; exit 1; }
	@echo "handoff-check-fail: the abstract without $(HANDOFF_DROP_PIN) was refused, as it must be"
