# Hand-off views for chip integration

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/estoril_rrt_$(corner).lib)
HANDOFF_SDCS := $(addprefix $(HANDOFF_DIR)/sdc/,func.sdc shift.sdc flow.sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/estoril_rrt.gds $(HANDOFF_DIR)/estoril_rrt.lef $(HANDOFF_DIR)/estoril_rrt.v \
  $(HANDOFF_DIR)/estoril_rrt.spef $(HANDOFF_LIBS) $(HANDOFF_SDCS)
HANDOFF_DROP_PIN ?= clk_ring
HANDOFF_SWAP_PINS ?= pt_out[7] pt_out[520]
PASS_THROUGH_DOC := doc/pass_through.rst

# Sessions run through ORFS for the platform's library lists, two threads each
HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(abspath $(HANDOFF_DIR))/orfs \
  FLOW_VARIANT=handoff ESTORIL_EXTRA_VT=RVT NUM_CORES=2 RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/handoff_views.tcl

.PHONY: handoff handoff-check handoff-check-fail handoff-check-swap pass-through-doc reset-delays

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
	python3 tests/handoff/check_views.py --dir $(HANDOFF_DIR) --doc $(PASS_THROUGH_DOC) --odb $(FINAL_ODB)

# Write the pass-through pin table from the final database
pass-through-doc:
	openroad -python -no_init -threads 1 -exit scripts/pass_through_pins.py --odb $(FINAL_ODB) --write $(PASS_THROUGH_DOC)

# The same check with one pin taken out of the abstract must fail on that pin
handoff-check-fail:
	mkdir -p $(HANDOFF_DIR)/fail
	@test -s $(HANDOFF_DIR)/estoril_rrt.lef || { echo "handoff-check-fail: no abstract to alter"; exit 1; }
	awk -v pin=$(HANDOFF_DROP_PIN) '$$1 == "PIN" && $$2 == pin { skip = 1 } !skip { print } skip && $$1 == "END" && $$2 == pin { skip = 0 }' \
	  $(HANDOFF_DIR)/estoril_rrt.lef > $(HANDOFF_DIR)/fail/estoril_rrt.lef
	@if python3 tests/handoff/check_views.py --dir $(HANDOFF_DIR) --lef $(HANDOFF_DIR)/fail/estoril_rrt.lef --doc $(PASS_THROUGH_DOC) \
	  > $(HANDOFF_DIR)/fail/check.log 2>&1; then \
	  cat $(HANDOFF_DIR)/fail/check.log; echo "handoff-check-fail: the check passed an abstract without $(HANDOFF_DROP_PIN)"; exit 1; \
	fi
	@cat $(HANDOFF_DIR)/fail/check.log
	@grep -q "^handoff-check: FAIL .*netlist port.* not in the abstract: $(HANDOFF_DROP_PIN)$$" $(HANDOFF_DIR)/fail/check.log \
	  || { echo "handoff-check-fail: the check failed, but not on the missing pin"; exit 1; }
	@echo "handoff-check-fail: the abstract without $(HANDOFF_DROP_PIN) was refused, as it must be"

# Two pt_out pins swapped must fail on both, in the abstract against the table
# and in the table against the database
HANDOFF_SWAP_ARGS = $(foreach pin,$(HANDOFF_SWAP_PINS),'$(pin)')
HANDOFF_SWAP_NAMED = $(foreach pin,$(HANDOFF_SWAP_PINS),| grep -F -- ' $(pin)')
handoff-check-swap:
	mkdir -p $(HANDOFF_DIR)/swap
	@test -s $(HANDOFF_DIR)/estoril_rrt.lef || { echo "handoff-check-swap: no abstract to alter"; exit 1; }
	python3 tests/handoff/swap_pins.py lef $(HANDOFF_DIR)/estoril_rrt.lef $(HANDOFF_DIR)/swap/estoril_rrt.lef $(HANDOFF_SWAP_ARGS)
	python3 tests/handoff/swap_pins.py doc $(PASS_THROUGH_DOC) $(HANDOFF_DIR)/swap/pass_through.rst $(HANDOFF_SWAP_ARGS)
	@status=0; \
	for source in abstract database; do \
	  if [ $$source = abstract ]; then \
	    options="--lef $(HANDOFF_DIR)/swap/estoril_rrt.lef --doc $(PASS_THROUGH_DOC)"; \
	    case="the abstract with $(HANDOFF_SWAP_PINS) swapped"; \
	  else \
	    options="--doc $(HANDOFF_DIR)/swap/pass_through.rst --odb $(FINAL_ODB)"; \
	    case="the database against a table with $(HANDOFF_SWAP_PINS) swapped"; \
	  fi; \
	  log=$(HANDOFF_DIR)/swap/check_$$source.log; \
	  echo "handoff-check-swap: checking $$case"; \
	  python3 tests/handoff/check_views.py --dir $(HANDOFF_DIR) $$options > $$log 2>&1; result=$$?; \
	  cat $$log; \
	  if [ $$result -eq 0 ]; then \
	    echo "handoff-check-swap: the check passed $$case"; status=1; \
	  elif ! grep -F "FAIL 2 pass-through pin(s) of the $$source differ from the document:" $$log \
	    $(HANDOFF_SWAP_NAMED) | grep -q .; then \
	    echo "handoff-check-swap: the check of $$case failed, but not on the two pins"; status=1; \
	  else \
	    echo "handoff-check-swap: the check refused $$case, as it must"; \
	  fi; \
	done; exit $$status

# Delay from each reset pin to the outputs that it forces low, per corner
RESET_DELAYS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/reset_delays/$(corner).txt)
reset-delays: $(RESET_DELAYS)
	@cat $(RESET_DELAYS)

$(HANDOFF_DIR)/reset_delays/%.txt: $(FINAL_ODB) $(FINAL_DIR)/6_final.spef constraints/func.sdc constraints/flow.sdc \
  flow/scripts/reset_delays.tcl
	mkdir -p $(dir $@)
	RESET_CORNER=$* RESET_ODB=$(abspath $(FINAL_ODB)) RESET_SPEF=$(abspath $(FINAL_DIR))/6_final.spef \
	  RESET_SDC=$(abspath constraints/func.sdc) RESET_REPORT=$(abspath $@) \
	  $(HANDOFF_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/reset_delays.tcl RUN_LOG_NAME_STEM=reset_delays_$* run \
	  || { rm -f $@; exit 1; }
