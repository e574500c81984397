# Timing ECO on the routed database

# Repair what the routed, extracted database still misses
# The flow repairs hold and setup on estimated parasitics up to global route.
# Detailed routing then moves slack by up to 15 ps, and the first routed
# passes missed hold by 3 to 13 ps at FF and setup by 15 ps at SS on a few
# endpoints. This stage reads the routed and filled database of the base
# variant, extracts it, and repairs slew, hold and setup at both corners with
# the extracted parasitics. Only new, resized or moved cells move, and only
# their nets are routed again; every other wire stays as it was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_routed.odb 5_9_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_9_routed.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_9_routed.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_9_routed.spef

source $::env(FLOW_SCRIPTS)/timing_summary.tcl
set summary [tree_summary "routed, before the ECO"]
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_9_eco_hold_before.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_9_eco_setup_before.rpt

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with the fillers out of the rows
remove_fillers
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -verbose

# Legalize the new and resized cells around the routed ones
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
set violations [check_placement -verbose]
if { $violations != 0 && $violations != "" } {
  error "check_placement found $violations violations after the ECO"
}

# Route again every net that meets a new, resized or moved cell
set nets [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] } {
      continue
    }
    if { $master eq [[$inst getMaster] getName] } {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
set removed 0
dict for {name old} $before {
  if { [$block findInst $name] == "NULL" } {
    incr removed
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lappend summary "ECO: [llength $changed] new or resized cells, $moved moved, $removed removed, [dict size $nets] nets routed again"
puts "ECO: [lindex $summary end]"

if { [dict size $nets] > 0 } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_9_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
if { ![design_is_routed] } {
  error "the ECO left unrouted nets"
}

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Timing after the ECO, on a fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_9_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_9_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_9_eco.spef
set summary [concat $summary [tree_summary "routed, after the ECO"]]
set out [open $::env(REPORTS_DIR)/5_9_eco_timing.rpt w]
puts $out [join $summary \n]
close $out
puts [join $summary \n]
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_9_eco_hold_after.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_9_eco_setup_after.rpt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
