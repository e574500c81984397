# Timing ECO on the routed database

# Repair what the routed, extracted database still misses
# The flow repairs hold and setup on estimated parasitics up to global route.
# Detailed routing then moves slack by up to 15 ps, and the first routed
# passes missed hold by 3 to 13 ps at FF and setup by 15 ps at SS on a few
# endpoints. This stage reads the routed and filled database of the base
# variant, extracts it, and repairs slew, hold and setup at both corners with
# the extracted parasitics. Only new and resized cells move. The detailed
# router of this release does not route a few nets into a routed database (it
# assigned tracks to every net again and met the old wires as obstacles), so
# when the ECO changes any cell, every signal wire is removed and the router
# runs again on the updated global routes. A database that misses nothing is
# written unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_routed.odb 5_9_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Bar the flow's excluded cells, but keep the kit's delay cells for hold
# The stage loads the database without the flow's dont-use list, so the ECOs
# of the fourth pass used HB4xp67 for 1,038 hold buffers (routed with no
# marker) and left an HB1xp67 on a 121 um wire (0.413 ns of slew at SS).
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# Extracted parasitics at both corners, written by eco_extract.tcl
read_spef -corner slow $::env(RESULTS_DIR)/5_9_routed.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_9_routed.spef

source $::env(FLOW_SCRIPTS)/timing_summary.tcl
set ::summary [tree_summary "routed, before the ECO"]
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_9_eco_hold_before.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_9_eco_setup_before.rpt

# Misses at either corner, one corner at a time (corner_timing.tcl)
# With both corners in this session some input-port hold misses show that
# neither corner shows alone, so the decision rests on the one-corner runs.
proc eco_misses { } {
  set misses 0
  foreach corner {slow fast} {
    set file $::env(RESULTS_DIR)/5_9_corner_$corner.txt
    if { ![file exists $file] } {
      error "no one-corner timing in $file"
    }
    set line [string trim [read [set handle [open $file]]]]
    close $handle
    if { ![regexp {^(\S+) setup (-?[0-9.]+) hold (-?[0-9.]+)$} $line -> name setup hold] || $name ne $corner } {
      error "unreadable one-corner timing '$line' in $file"
    }
    lappend ::summary "one corner, $corner: setup WNS $setup ps, hold WNS $hold ps"
    if { $setup < 0 || $hold < 0 } {
      incr misses
    }
  }
  return $misses
}
# Clock pins over the typical slew bound, listed by eco_clock_slew.tcl
set clock_file $::env(RESULTS_DIR)/5_9_clock_pins.txt
if { ![file exists $clock_file] } {
  error "no clock slew list in $clock_file"
}
set clock_loads [dict create]
set handle [open $clock_file]
foreach line [split [string trim [read $handle]] \n] {
  if { [llength $line] == 3 } {
    dict lappend clock_loads [lindex $line 0] [lrange $line 1 2]
  } elseif { [string trim $line] ne "" } {
    error "unreadable line '$line' in $clock_file"
  }
}
close $handle

# Give each listed net's far pins a buffer of their own
proc buffer_clock_loads { clock_loads } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set count 0
  dict for {net_name pins} $clock_loads {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      error "clock net $net_name not found"
    }
    set iterms {}
    set x 0
    set y 0
    foreach pin $pins {
      lassign $pin inst_name pin_name
      set inst [$block findInst $inst_name]
      set iterm [expr { $inst == "NULL" ? "NULL" : [$inst findITerm $pin_name] }]
      if { $iterm == "NULL" || [$iterm getNet] != $net } {
        error "clock pin $inst_name/$pin_name is not on $net_name"
      }
      set box [[$iterm getInst] getBBox]
      incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      lappend iterms $iterm
    }
    set x [expr { $x / [llength $iterms] }]
    set y [expr { $y / [llength $iterms] }]

    # Place the buffer halfway from the driver, so both wires are half as long
    # A buffer at the pins alone would leave a single far pin's wire as it was.
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        set box [[$driver getInst] getBBox]
        set x [expr { ($x + ([$box xMin] + [$box xMax]) / 2) / 2 }]
        set y [expr { ($y + ([$box yMin] + [$box yMax]) / 2) / 2 }]
        break
      }
    }
    set name clock_slew_buffer_$count
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    incr count
  }
  return $count
}

set routed_again 0
if { [eco_misses] == 0 && [dict size $clock_loads] == 0 } {
  lappend ::summary "ECO: nothing missed at either corner alone and no clock pin over the typical bound, the database is kept as routed"
} else {
  # Repair with the fillers out of the rows
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  set clock_buffers [buffer_clock_loads $clock_loads]
  lappend ::summary "ECO: $clock_buffers clock buffers for [llength [concat {*}[dict values $clock_loads]]] clock pins over the typical slew bound"
  puts [lindex $::summary end]
  # Slew is repaired with a margin, since the full reroute below moves it:
  # on release-6 a 104-pin net (driver wire14860, a BUFx8) ended at 322 ps at
  # SS and 341 ps at FF against the kit's 320 ps after the reroute.
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations 400 -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_iterations 400 -verbose

  # Repair the slew and load that hold buffers and resizing left
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

  # Legalize the new and resized cells around the others
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] } {
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
      }
    } else {
      incr changed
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
  set removed 0
  dict for {name master} $before {
    if { [$block findInst $name] == "NULL" } {
      incr removed
    }
  }

  # Route every signal net again on the updated global routes
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  lappend ::summary "ECO: $changed new or resized cells, $removed removed; every signal net routed again"
  puts [lindex $::summary end]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_9_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
  if { ![design_is_routed] } {
    error "the ECO left unrouted nets"
  }
  set routed_again 1
}

# Fill and connect the supplies again
if { $routed_again } {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# Write the database before extraction
# Extraction drops the router's patches (minimum-area and corner fills): the
# first ECO database, written after it, had 15,596 minimum-area markers on M2
# in sign-off's routing check and two shapes missing from the GDS.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Timing after the ECO, on a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_9_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_9_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_9_eco.spef
set ::summary [concat $::summary [tree_summary "routed, after the ECO"]]
set out [open $::env(REPORTS_DIR)/5_9_eco_timing.rpt w]
puts $out [join $::summary \n]
close $out
puts [join $::summary \n]
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_9_eco_hold_after.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_9_eco_setup_after.rpt
