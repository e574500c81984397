# Before global route

# Repair hold with a wider margin than after the tree
# Hold lost up to 15 ps from global route to the extracted routed database.
# A margin of 20 ps would buffer almost every shift step.
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)

# Bound the timing repair at global route
# With both corners in one session the flow read -16.2 ps of hold from
# pt_in[222] to pass-through stage 1, while one corner at a time, on the same
# global-route parasitics, read +151.9 ps at FF and +317.6 ps at SS. Such a miss
# cannot be mended, and the repair was still at it after 1,600 iterations, so
# it stops after 800. Hold is judged again one corner at a time after routing.
if { [info commands repair_timing_helper_unbounded] eq "" } {
  rename repair_timing_helper repair_timing_helper_unbounded
  proc repair_timing_helper { args } {
    repair_timing_helper_unbounded {*}$args -max_iterations 800
  }
}
