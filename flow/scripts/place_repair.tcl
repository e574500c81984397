# Setup repair before legalization

# Delay cells as the input buffers of pt_in, s_req_tdata and s_rsp_tdata
# Off in the release flow: trials to global route only (runs/clock_plan.rst,
# tree-K and tree-L). ESTORIL_PORT_DELAY_CELLS = 1 turns it on.
if { [info exists ::env(ESTORIL_PORT_DELAY_CELLS)] && $::env(ESTORIL_PORT_DELAY_CELLS) } {
  source $::env(FLOW_SCRIPTS)/port_delay.tcl
  port_delay_cells {^(pt_in|s_req_tdata|s_rsp_tdata)\[} HB4xp67_ASAP7_75t_L
}

# Repair setup on the placed netlist
# The stock place stage repairs only slew and load, and the placed timing
# must already be near closure.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
estimate_parasitics -placement
report_worst_slack -max -digits 1
