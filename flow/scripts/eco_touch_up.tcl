# Touch-up repair on the rerouted ECO database

# Repair what the ECO's own reroute took back, and route only those nets
# The ECO routes every signal net again. On release-3 that moved hold by up to
# 8.3 ps and setup by up to 7.0 ps and left hold and setup a few ps short, and
# on release-1 a longer new route took one net's slew to 0.371 ns at SS. This
# stage reads the extraction of the rerouted database (equal to sign-off's on
# release-3), repairs slew, hold and setup with small margins, and removes the
# wires of the nets at each new or resized cell only. A database that misses
# nothing is written unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# Read the extraction of the rerouted database at both corners
read_spef -corner slow $::env(RESULTS_DIR)/5_9_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_9_eco.spef
source $::env(FLOW_SCRIPTS)/timing_summary.tcl
set ::summary [tree_summary "rerouted, before the touch-up"]
puts [join $::summary \n]

# Repair with the fillers out of the rows
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -hold -hold_margin $::env(ECO_TOUCH_HOLD_MARGIN) -max_iterations 200 -verbose
repair_timing -setup -setup_margin $::env(ECO_TOUCH_SETUP_MARGIN) -max_iterations 200 -verbose

# Legalize the new and resized cells around the others
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
set removed 0
dict for {name master} $before {
  if { [$block findInst $name] == "NULL" } {
    incr removed
  }
}
if { [llength $changed] == 0 && $removed == 0 } {
  lappend ::summary "touch-up: no cell changed, the database is kept as routed"
  puts [lindex $::summary end]
  set out [open $::env(REPORTS_DIR)/5_9_eco_touch.rpt w]
  puts $out [join $::summary \n]
  close $out
  exit
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
set violations [check_placement -verbose]
if { $violations != 0 && $violations != "" } {
  error "check_placement found $violations violations after the touch-up"
}

# Route the nets at the changed cells again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getName] in $nets } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets [$net getName]
  }
}
global_route -end_incremental
lappend ::summary "touch-up: [llength $changed] new or resized cells, $removed removed, [llength $nets] nets routed again ([join [lmap inst $changed {$inst getName}] {, }])"
puts [lindex $::summary end]
detailed_route -output_drc $::env(REPORTS_DIR)/5_9_touch_drc.rpt -output_maze $::env(RESULTS_DIR)/touch_maze.log -verbose 1
if { ![design_is_routed] } {
  error "the touch-up left unrouted nets"
}

# Fill, connect the supplies and write the database before any extraction
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Timing after the touch-up, on a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_9_touch.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_9_touch.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_9_touch.spef
set ::summary [concat $::summary [tree_summary "routed, after the touch-up"]]
set out [open $::env(REPORTS_DIR)/5_9_eco_touch.rpt w]
puts $out [join $::summary \n]
close $out
puts [join $::summary \n]
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_9_touch_hold_after.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_9_touch_setup_after.rpt
