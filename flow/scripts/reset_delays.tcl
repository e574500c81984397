# Reset gating delays of the final database

# Read this corner's libraries alone
set corner $::env(RESET_CORNER)
set corner_libs [dict create \
  slow $::env(SLOW_LIB_FILES) \
  fast $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
if { ![dict exists $corner_libs $corner] } {
  error "reset-delays: unknown corner $corner"
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

# Read the layout, its parasitics and the functional constraints
read_db $::env(RESET_ODB)
read_spef $::env(RESET_SPEF)
set ::clock_tree_built 1
source $::env(RESET_SDC)
set_propagated_clock [all_clocks]

# Time the assertion from each reset pin to each output that it forces low
# The paths are found unconstrained too, since the functional constraints leave
# ring_out_valid unbounded.
set gated {
  rst_core_n {s_req_tready s_rsp_tready m_dsc_tvalid m_rpl_tvalid}
  rst_ring_n {ring_out_valid}
}
set report [open $::env(RESET_REPORT) w]
foreach {reset outputs} $gated {
  foreach output $outputs {
    set delays {}
    foreach side {min max} {
      set ends [find_timing_paths -fall_from [get_ports $reset] -to [get_ports $output] \
        -path_delay $side -unconstrained -group_path_count 1]
      if { [llength $ends] != 1 } {
        close $report
        file delete $::env(RESET_REPORT)
        error "reset-delays: $corner $side: [llength $ends] paths from $reset to $output"
      }
      lappend delays [format %.1f [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]]
    }
    set line [format "%-8s %-11s %-15s min %6s ps  max %6s ps" $corner $reset $output {*}$delays]
    puts $report $line
    puts "reset-delays: $line"
  }
}
close $report
