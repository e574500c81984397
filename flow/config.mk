# Estoril-RRT flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_SCRIPTS = $(FLOW_DIR)/scripts
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = estoril_rrt
export DESIGN_NICKNAME = estoril_rrt

# Design sources
# The file list follows design.json, so the flow never keeps its own copy.
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
DESIGN_ROOT := $(abspath $(dir $(DESIGN_JSON)))
export VERILOG_FILES = $(addprefix $(DESIGN_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
ifneq ($(SLOTS),)
export VERILOG_TOP_PARAMS = SLOTS $(SLOTS)
endif

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT and SLVT serves repair.
# The ECO's touch-up, final report, GDS and hand-off views add RVT
# (ESTORIL_EXTRA_VT), since the touch-up slows short paths with it.
export ASAP7_USE_VT = LVT SLVT $(ESTORIL_EXTRA_VT)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export ESTORIL_SDC = $(PROJECT_DIR)/constraints/implementation.sdc
export ASYNC_INPUTS = rst_core_n rst_ring_n

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# -noabc leaves out the generic ABC pass inside Yosys's synth script; the
# flow's own ABC pass maps the cells either way. On release-7's RTL the two
# gave 26,578 cells and 20,884 um2 (with the flag) against 26,465 cells and
# 20,894 um2 (without), and setup at the floorplan of +267.0 against +266.5
# ps at SS. The flag is kept, since the flow's placement and its repeat runs
# were measured with it.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_clock_gates.tcl
export CLOCK_GATE_MAP = $(FLOW_DIR)/scripts/clock_gate_map.v

# Floorplan
export TARGET_UTILIZATION = 52
export TARGET_ASPECT = 1.5
export MAX_ASPECT = 1.6
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_hooks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pdn_hooks.tcl
export BUMP_PITCH = 50
export BUMP_PAD = 20

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/pass_through.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
export SCAN_CHAINS = 16
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/placed_checks.tcl
export SETUP_SLACK_MARGIN = 0
# Hold is repaired after the tree to the ECO's margin of 8 ps: release-7
# repaired to 5 ps here, and its ECO then added 1,137 hold buffers (HB4xp67)
# to endpoints that routing had left between 5 and 8 ps. From release-7's
# placement the tree stage added 1,177, 1,327 and 1,558 cells at margins of
# 5, 8 and 10 ps, so a margin above the ECO's buys buffers that no later
# stage asks for.
export HOLD_SLACK_MARGIN = 8
export TNS_END_PERCENT = 100

# Clock tree
# Timing is repaired in POST_CTS_TCL, after the constraints are read again
# with the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_hooks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_BUF_DISTANCE = 40

# Cluster the clock gates within 50 um, as the tree builder does the registers
# Its default for them (groups of four up to 168 um across) gave gate inputs
# 123 ps of slew at typical. CTS_ARGS replaces the flags built from the
# settings above, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list {$(CTS_BUF_LIST)} -macro_clustering_max_diameter 50
export MACRO_CLOCK_TAP = clknet_0_clk_core

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_hooks.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/drt_setup.tcl
export GRT_SETUP_FLOOR = -100

# Repair slew and load with margin
# Routed nets came out up to 30% over their global-route estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_hooks.tcl

# Stage inputs that ORFS does not track
# ORFS redoes a stage when an input it knows is newer than its result. These
# add the hook scripts, so that editing one redoes its stage and those after.
ESTORIL_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
$(ESTORIL_RESULTS)/1_2_yosys.v: $(FLOW_DIR)/scripts/synth_clock_gates.tcl $(FLOW_DIR)/scripts/clock_gate_map.v
$(ESTORIL_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/scripts/outline.tcl $(FLOW_DIR)/scripts/band.tcl \
  $(FLOW_DIR)/scripts/floorplan_hooks.tcl $(FLOW_DIR)/scripts/scan_swap.tcl \
  $(FLOW_DIR)/scripts/check_timing_setup.tcl $(SDC_FILE)
$(ESTORIL_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_DIR)/scripts/band.tcl $(FLOW_DIR)/scripts/macros.tcl
$(ESTORIL_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/scripts/pdn_hooks.tcl $(FLOW_DIR)/scripts/check_grid.tcl
$(ESTORIL_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/scripts/pass_through.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl
$(ESTORIL_RESULTS)/3_4_place_resized.odb: $(FLOW_DIR)/scripts/place_repair.tcl $(FLOW_DIR)/scripts/port_delay.tcl
$(ESTORIL_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/scripts/cts_setup.tcl $(FLOW_DIR)/scripts/cts_hooks.tcl \
  $(FLOW_DIR)/scripts/macro_clock.tcl $(FLOW_DIR)/scripts/column_clock.tcl $(FLOW_DIR)/scripts/gate_balance.tcl \
  $(FLOW_DIR)/scripts/clock_repeaters.tcl \
  $(FLOW_DIR)/scripts/scan_reorder.tcl $(FLOW_DIR)/scripts/scan_ports.tcl \
  $(FLOW_DIR)/scripts/timing_summary.tcl \
  $(ESTORIL_SDC)
$(ESTORIL_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/scripts/grt_setup.tcl $(FLOW_DIR)/scripts/grt_hooks.tcl $(FLOW_DIR)/scripts/timing_summary.tcl
$(ESTORIL_RESULTS)/5_2_route.odb: $(FLOW_DIR)/scripts/drt_setup.tcl
$(ESTORIL_RESULTS)/3_5_place_dp.odb: $(FLOW_DIR)/scripts/placed_checks.tcl \
  $(FLOW_DIR)/scripts/check_grid.tcl $(FLOW_DIR)/scripts/check_timing_setup.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)/6_report.log: \
  $(FLOW_DIR)/scripts/final_setup.tcl $(FLOW_DIR)/scripts/final_hooks.tcl $(FLOW_DIR)/scripts/timing_summary.tcl
