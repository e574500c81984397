# Hand-off views of the final database

set view $::env(HANDOFF_VIEW)
set odb_file $::env(HANDOFF_ODB)

# Abstract and netlist
if { $view eq "abstract" } {
  read_db $odb_file
  puts "handoff: read [llength [[ord::get_db_block] getInsts]] instances from $odb_file"

  # Occupy every layer the block uses, so that integration routes around it
  # and not through gaps between its own wires.
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "handoff: wrote $::env(HANDOFF_LEF)"

  # Leave out fill, tap and decap cells, which have no signal pins
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          set signal 1
          break
        }
      }
      if { !$signal } {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
  puts "handoff: wrote $::env(HANDOFF_NETLIST) without power pins, [llength $physical_only] physical-only masters left out"
  exit
}

if { $view ne "model" } {
  error "handoff: unknown view $view"
}

# Read this corner's libraries alone
# With several corners in one session the fast model took the slow
# clock-to-output, so each corner has a session of its own.
set corner $::env(HANDOFF_CORNER)
set corner_libs [dict create \
  slow $::env(SLOW_LIB_FILES) \
  fast $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
if { ![dict exists $corner_libs $corner] } {
  error "handoff: unknown corner $corner"
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
puts "handoff: $corner corner, [llength [dict get $corner_libs $corner]] libraries"

# Read the layout and its parasitics
read_db $odb_file
read_spef $::env(HANDOFF_SPEF)
puts "handoff: parasitics from $::env(HANDOFF_SPEF)"

# Read the functional constraints with the tree built
# The copy has no set_driving_cell, because the model would otherwise add the
# clock port's driver (about 25 ps) to every arc.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts [format "handoff: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the timing model
write_timing_model -library_name estoril_rrt_$corner -cell_name estoril_rrt $::env(HANDOFF_LIB)
puts "handoff: wrote $::env(HANDOFF_LIB)"
