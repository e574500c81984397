# Slew repair on the rerouted ECO database

# Repair the slew that the new routes brought
# The ECO repairs slew before it routes every signal net again, so a net
# whose new route is longer is not seen: on release-1 the 111 loads of one
# net reached 0.371 ns at SS (limit 0.32 ns). This stage repairs slew and load
# on the extraction of the rerouted database, removes the wires of the nets
# at each new or resized cell and routes them again. The router still works
# over the whole block (29 minutes for one net on release-1). A database that
# misses nothing is written unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# Read the extraction of the rerouted database at both corners
read_spef -corner slow $::env(RESULTS_DIR)/5_9_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_9_eco.spef

# Repair with the fillers out of the rows
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0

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
set summary "ECO slew: [llength $changed] new or resized cells"
if { [llength $changed] == 0 } {
  puts "$summary, the database is kept as routed"
  set out [open $::env(REPORTS_DIR)/5_9_eco_slew.rpt w]
  puts $out "$summary, the database is kept as routed"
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
  error "check_placement found $violations violations after the slew repair"
}

# Route the nets at the changed cells again
set nets 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_9_slew_drc.rpt -output_maze $::env(RESULTS_DIR)/slew_maze.log -verbose 1
if { ![design_is_routed] } {
  error "the slew repair left unrouted nets"
}
append summary " ([join [lmap inst $changed {$inst getName}] {, }]), $nets routed nets removed and routed again"
puts $summary
set out [open $::env(REPORTS_DIR)/5_9_eco_slew.rpt w]
puts $out $summary
close $out

# Fill, connect the supplies and write the database before any extraction
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
