# Timing of a routed database at one corner

# Judge one corner alone, as sign-off does
# With both corners in one session the flow read hold misses on input ports
# whose delay refers to a register's clock pin, which neither corner shows
# alone. This session reads only the named corner's cell views, so that the
# ECO stage repairs only what a one-corner analysis misses.
# Inputs: CORNER_NAME (slow or fast), TIMING_ODB, TIMING_SDC, TIMING_SPEF, TIMING_OUT.
set corner $::env(CORNER_NAME)
if { $corner eq "slow" } {
  set libs $::env(SLOW_LIB_FILES)
} elseif { $corner eq "fast" } {
  set libs $::env(FAST_LIB_FILES)
} else {
  error "corner_timing: unknown corner $corner"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set out [open $::env(TIMING_OUT) w]
puts $out [format "%s setup %.1f hold %.1f" $corner $setup $hold]
close $out
puts [format "Corner timing: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -format end
