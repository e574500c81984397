# Estoril-RRT flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_MK := $(lastword $(MAKEFILE_LIST))
FLOW_ROOT := $(abspath $(dir $(FLOW_MK))/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow$(if $(SLOTS),_s$(SLOTS))
FLOW_CORES ?= 8
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/estoril_rrt/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/estoril_rrt/base
ECO_RESULTS = $(FLOW_WORK)/results/asap7/estoril_rrt/eco
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/estoril_rrt/eco
# The ECO's own reroute took 8.3 ps of hold and 7.0 ps of setup from what its
# repair left on release-3. Margins of 15 and 12 ps did not help: the hold
# repair still stopped at +4.2 ps, with 3,255 buffers instead of 1,085, and
# the incremental global route after it had not ended in 50 minutes.
ECO_HOLD_MARGIN ?= 8
ECO_SETUP_MARGIN ?= 5
ECO_CLOCK_SLEW_PS ?= 58
# Slew and load margin of the ECO's repair, in percent of the limit
ECO_SLEW_MARGIN ?= 10
# The touch-up brings every endpoint to these margins, setup at SS and hold
# at FF, so that sign-off's slack stays at least at release-7's (+6.0 and
# +4.7 ps), with about 1 ps for the difference between the flow's extraction
# and sign-off's
ECO_TOUCH_HOLD_MARGIN ?= 6
ECO_TOUCH_SETUP_MARGIN ?= 7
# Port register skew is trimmed to sign-off's bound less this margin, for the
# difference between the flow's extraction and sign-off's
ECO_PORT_SKEW_MARGIN_PS ?= 5
FLOW_OPENROAD = openroad -exit -no_init -threads $(FLOW_CORES)
FIT_WIDTH ?= 200

# DONT_USE_CELLS goes on the command line because the platform overwrites it.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(if $(SLOTS),SLOTS=$(SLOTS)) $(if $(DESIGN_JSON),DESIGN_JSON=$(DESIGN_JSON))

.PHONY: synth floorplan place cts route gds eco flow-ci flow-global-place floorplan-fit-test \
  check-targets check-targets-fail-test vt-mix flow-fault-test

# Stages
synth:
	$(ORFS) synth
	@grep -E "cells$$|Chip area" $(FLOW_REPORTS)/synth_stat.txt

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	@cat $(FLOW_REPORTS)/3_placed_timing.rpt

cts: place
	$(ORFS) cts
	@cat $(FLOW_REPORTS)/4_cts_timing.rpt

route: cts
	$(ORFS) grt
	@cat $(FLOW_REPORTS)/5_grt_timing.rpt
	$(ORFS) route

gds: route
	$(ORFS) finish
	@cat $(FLOW_REPORTS)/6_routed_timing.rpt

# Timing ECO on the routed database, then the final report and GDS of the ECO
# The ECO variant starts from copies of the base variant's routed database and
# constraints, and its 6_final.odb and 6_final.gds are the block's results.
eco: gds
	$(MAKE) -f $(FLOW_MK) $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc \
  $(FLOW_ROOT)/flow/scripts/eco_timing.tcl $(FLOW_ROOT)/flow/scripts/eco_extract.tcl \
  $(FLOW_ROOT)/flow/scripts/eco_clock_slew.tcl $(FLOW_ROOT)/flow/scripts/corner_timing.tcl \
  $(FLOW_ROOT)/flow/scripts/timing_summary.tcl $(FLOW_MK)
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(FLOW_WORK)/logs/asap7/estoril_rrt/eco $(FLOW_WORK)/objects/asap7/estoril_rrt/eco
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/5_9_routed.odb
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_9_routed.sdc
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_9_extract run
	for corner in slow fast; do \
	  CORNER_NAME=$$corner TIMING_ODB=$(ECO_RESULTS)/5_9_routed.odb TIMING_SDC=$(ECO_RESULTS)/5_9_routed.sdc \
	    TIMING_SPEF=$(ECO_RESULTS)/5_9_routed.spef TIMING_OUT=$(ECO_RESULTS)/5_9_corner_$$corner.txt \
	    $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/corner_timing.tcl RUN_LOG_NAME_STEM=5_9_corner_$$corner run \
	    || exit 1; \
	done
	$(ORFS) FLOW_VARIANT=eco ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_clock_slew.tcl \
	  RUN_LOG_NAME_STEM=5_9_clock run
	@test -f $(ECO_RESULTS)/5_9_clock_pins.txt || { echo "eco: no clock slew list written"; exit 1; }
	$(ORFS) FLOW_VARIANT=eco ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=5_9_eco run
	@test -f $@ || { echo "eco: no $@ written"; exit 1; }

# Touch up hold and setup by threshold swaps, with no cell moved or wire changed
# The touch-up, the final report and the GDS read the RVT cells as well.
$(ECO_RESULTS)/5_9_touch.done: $(ECO_RESULTS)/6_1_fill.odb $(FLOW_ROOT)/flow/scripts/eco_touch_up.tcl \
  $(FLOW_ROOT)/flow/scripts/port_skew.tcl
	$(ORFS) FLOW_VARIANT=eco ESTORIL_EXTRA_VT=RVT ECO_TOUCH_HOLD_MARGIN=$(ECO_TOUCH_HOLD_MARGIN) \
	  ECO_TOUCH_SETUP_MARGIN=$(ECO_TOUCH_SETUP_MARGIN) ECO_PORT_SKEW_MARGIN_PS=$(ECO_PORT_SKEW_MARGIN_PS) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_touch_up.tcl RUN_LOG_NAME_STEM=5_9_touch run
	@test -f $(ECO_REPORTS)/5_9_eco_touch.rpt || { echo "eco: no touch-up report written"; exit 1; }
	touch $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_9_touch.done
	$(ORFS) FLOW_VARIANT=eco ESTORIL_EXTRA_VT=RVT do-6_final.sdc do-6_report do-gds
	@cat $(ECO_REPORTS)/5_9_eco_timing.rpt $(ECO_REPORTS)/5_9_eco_touch.rpt $(ECO_REPORTS)/6_routed_timing.rpt

flow-global-place: floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Checks on the placed design
check-targets:
	TARGET_STAGE=floorplan TARGET_ODB=$(FLOW_RESULTS)/2_floorplan.odb TARGET_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	  $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/check_targets.tcl
	TARGET_STAGE=placed TARGET_LEGAL=$(if $(PLACED_ODB),0,1) TARGET_ODB=$(or $(PLACED_ODB),$(FLOW_RESULTS)/3_place.odb) \
	  TARGET_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	  $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/check_targets.tcl

vt-mix:
	VT_ODB=$(or $(PLACED_ODB),$(FLOW_RESULTS)/3_place.odb) $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/flow_vt_mix.tcl

# The target check must refuse a placed database with known faults.
check-targets-fail-test:
	MUTATION_IN=$(or $(PLACED_ODB),$(FLOW_RESULTS)/3_place.odb) MUTATION_OUT=$(FLOW_RESULTS)/faulty.odb \
	  $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/scripts/targets_mutation.tcl
	@if TARGET_STAGE=placed TARGET_LEGAL=1 TARGET_ODB=$(FLOW_RESULTS)/faulty.odb TARGET_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	  $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/check_targets.tcl > $(FLOW_REPORTS)/targets_faulty.log 2>&1; then \
	  echo "TARGET CHECK TEST FAIL: the faulty database passed"; exit 1; fi
	@grep "^FAIL" $(FLOW_REPORTS)/targets_faulty.log
	@echo "TARGET CHECK TEST PASS: the faulty database was refused"

# The band must fit the derived outline and must be refused on a narrower one.
FIT_ENV = FIT_ODB=$(FLOW_RESULTS)/1_synth.odb FLOW_SCRIPTS=$(FLOW_ROOT)/flow/scripts PLACE_SITE=asap7sc7p5t \
  TARGET_UTILIZATION=52 TARGET_ASPECT=1.5 MAX_ASPECT=1.6

floorplan-fit-test:
	$(FIT_ENV) $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/scripts/fit_test.tcl
	@if $(FIT_ENV) OUTLINE_WIDTH=$(FIT_WIDTH) \
	  $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/scripts/fit_test.tcl > $(FLOW_REPORTS)/fit_narrow.log 2>&1; then \
	  echo "FIT TEST FAIL: a core $(FIT_WIDTH) um wide was accepted"; exit 1; fi
	@grep "does not fit" $(FLOW_REPORTS)/fit_narrow.log
	@echo "FIT TEST PASS: a core $(FIT_WIDTH) um wide was refused"

# Each planted fault must stop the flow's own checks.
FAULT_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_*.lib*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

FAULT_RUN = FAULT_LIBS="$(FAULT_LIBS)" FAULT_DIR=$(FLOW_REPORTS) ESTORIL_SDC=$(FLOW_ROOT)/constraints/flow.sdc \
  FLOW_SCRIPTS=$(FLOW_ROOT)/flow/scripts ASYNC_INPUTS="rst_core_n rst_ring_n" REPORTS_DIR=$(FLOW_REPORTS) \
  $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/scripts/fault_test.tcl

flow-fault-test:
	@FAULT=none FAULT_ODB=$(FLOW_RESULTS)/3_place.odb $(FAULT_RUN) > $(FLOW_REPORTS)/fault_none.log 2>&1
	@echo "clean database passes every check"
	@for fault in sdc endpoint macro supply; do \
	  odb=$(FLOW_RESULTS)/$$( [ $$fault = macro ] && echo 2_1_floorplan || echo 3_place).odb; \
	  if FAULT=$$fault FAULT_ODB=$$odb $(FAULT_RUN) > $(FLOW_REPORTS)/fault_$$fault.log 2>&1; then \
	    echo "FAULT TEST FAIL: $$fault was not caught"; exit 1; fi; \
	  echo "caught $$fault: $$(grep -m1 '^Error' $(FLOW_REPORTS)/fault_$$fault.log)"; \
	done
	@echo "FAULT TEST PASS"

# CI runs the flow through global placement and holds it to the targets.
flow-ci: floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) -f $(FLOW_MK) check-targets PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) -f $(FLOW_MK) floorplan-fit-test
