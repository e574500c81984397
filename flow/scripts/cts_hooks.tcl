# After the clock tree

source $::env(FLOW_SCRIPTS)/macro_clock.tcl
source $::env(FLOW_SCRIPTS)/column_clock.tcl
detailed_placement

# Bring the late clock gates forward
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS)/gate_balance.tcl
balance_gates clk_core
detailed_placement

# Drive the root net with the strongest clock buffer
# Its branches reach both core edges and the macro split, and a BUFx8 left
# 64 to 71 ps of slew at their inputs.
set root [[ord::get_db_block] findInst clkbuf_0_clk_core]
$root swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# Repeat the long tree wires
source $::env(FLOW_SCRIPTS)/clock_repeaters.tcl
repeat_clock_nets 60 BUFx12_ASAP7_75t_L
split_register_leaves 40 20 BUFx8_ASAP7_75t_L
size_clock_drivers 50
tune_columns
global_connect

# Read the constraints again with the tree built
# Port budgets then count from the mean register arrival at each corner.
set ::clock_tree_built 1
source $::env(ESTORIL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
source $::env(FLOW_SCRIPTS)/scan_ports.tcl
detailed_placement
global_connect
estimate_parasitics -placement
report_columns

# Collect the macro data inputs, for the hold buffer count
set macro_iterms {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL"
         && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] } {
      lappend macro_iterms $iterm
    }
  }
}

source $::env(FLOW_SCRIPTS)/timing_summary.tcl

set summary [tree_summary "tree, before repair"]
report_checks -path_delay min -corner fast -to $::macro_inputs -group_path_count 10 -format end \
  > $::env(REPORTS_DIR)/4_macro_hold_before.rpt

# Save the tree before repair, for study
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc

# Repair setup and hold at both corners
# Setup is repaired to 20 ps here and at global route, because detailed
# routing took 24 ps from the slow corner's setup slack on the last clean
# run (+0.5 ps at global route, -24.1 ps routed).
set ::env(SETUP_SLACK_MARGIN) 20
# Hold repair may use the kit's hold buffers HB2xp67 to HB4xp67, as the
# timing ECO does. In the LVT Liberty at FF (10 ps input slew, 1.44 fF), an
# HB4xp67 gives 35 to 40 ps where a BUFx2 gives about 12, with 1.4 times the
# area and a quarter of the leakage of one BUFx2, so it stands for three of
# them (Estoril-RRT specification, Clock tree). HB1xp67 is no slower than a
# BUFx2 and stays barred with the other xp cells; its drive left 0.413 ns of
# slew on a 121 um wire in an earlier ECO.
unset_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set buffers_before [llength [[ord::get_db_block] getInsts]]
repair_timing_helper
detailed_placement
# Mirroring waits for the global route stage (grt_setup.tcl): in this session
# it is not repeatable. Two runs from one placed database mirrored 12,768 and
# 12,769 cells (five hold buffers flipped differently), while a fresh session
# on the written database gave one result at 1 and at 8 threads.
set violations [check_placement -verbose]
if { $violations != 0 && $violations != "" } {
  error "check_placement found $violations violations after the tree"
}
global_connect
estimate_parasitics -placement

# Count the hold buffers in front of the macro inputs
# Walk back from each macro input through the buffers that hold repair added.
set hold_buffers [dict create]
foreach iterm $macro_iterms {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match "hold*" [$driver getName]] } {
      break
    }
    dict set hold_buffers [$driver getName] 1
    set net [[$driver findITerm A] getNet]
  }
}

set summary [concat $summary [tree_summary "tree, after repair"]]
lappend summary "cells added by repair: [expr { [llength [[ord::get_db_block] getInsts]] - $buffers_before }],\
 hold buffers in front of macro inputs: [dict size $hold_buffers]"
set out [open $::env(REPORTS_DIR)/4_cts_timing.rpt w]
puts $out [join $summary \n]
close $out
puts "CTS: [lindex $summary end]"
report_checks -path_delay min -corner fast -to $::macro_inputs -group_path_count 10 -format end \
  > $::env(REPORTS_DIR)/4_macro_hold_after.rpt
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/4_cts_setup_path.rpt
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/4_cts_hold_path.rpt
