# Before global route

# Repair only setup at global route
# With the global-route parasitics the flow's hold repair read -16.2 ps on
# pt_in[222] to pass-through stage 1, which the same parasitics give as
# +151.9 ps at FF and +317.6 ps at SS in a session of one corner, and +105 ps
# in one of both corners on placement parasitics. It could not mend that
# endpoint and was still adding buffers after 1,680 iterations, the last
# thousand without lowering the total negative slack; -max_iterations did not
# stop it. Hold is therefore repaired after the tree (on placement
# parasitics) and by the ECO stage on the extracted routed database, whose
# repair converged in one pass on the second pass's database.

# Mirror cells for wire length, moved here from the tree stage
# In the tree stage's session, after the multi-threaded repair, the result
# changed from run to run; in a fresh session on the loaded database it did
# not (cts_hooks.tcl).
optimize_mirroring
set violations [check_placement -verbose]
if { $violations != 0 && $violations != "" } {
  error "check_placement found $violations violations after mirroring"
}

# Keep the setup margin of the tree stage
set ::env(SETUP_SLACK_MARGIN) 20

if { [info commands repair_timing_helper_both] eq "" } {
  rename repair_timing_helper repair_timing_helper_both
  proc repair_timing_helper { args } {
    repair_timing_helper_both -setup {*}$args
  }
}
