# Estoril-RRT implementation constraints

source [file join [file dirname [info script]] flow.sdc]

# Reset removal
# The shift mode times both resets as ports with no input delay, and the second
# routed pass missed removal there by 25 ps at the reset synchronizers. The
# flow therefore drops the functional hold exception on the resets (an
# OpenSTA command) and sees the same bound, which it repairs with hold
# buffers. The functional sign-off mode keeps no hold check on the resets.
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_ring_n}] -to [all_registers]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$ring -min 0 [get_ports rst_ring_n]
# Reset bounds
# A port with only a minimum input delay starts no maximum path in OpenSTA, so
# each reset takes a maximum of 0 as well, which keeps the one-period bounds of
# the functional constraints in the flow's view. The gating of ring_out_valid,
# which those leave unbounded, is then timed on clk_ring: one ring period less
# its 2.5 ns output budget.
set_input_delay {*}$core -max 0 [get_ports rst_core_n]
set_input_delay {*}$ring -max 0 [get_ports rst_ring_n]

# Scan enable
# The flow leaves scan_en free so that shift paths get hold repair. It only
# switches while both clocks run at the 10 ns shift period, and the signoff
# modes hold it constant, so its setup is bounded by the shift period here.
# Its hold check stays.
set_max_delay 10000 -from [get_ports scan_en]
