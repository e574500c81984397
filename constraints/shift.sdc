# Estoril-RRT scan shift mode

# Clocks
# Both clock ports carry the 100 MHz shift clock.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test pins
# Shift mode holds scan shift on and the resets bypassing their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The RAM and register file models have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets, 40% of the shift period from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]
set budget [expr {0.4 * 10000}]

# Core domain ports
set core_in [get_ports {s_req_tdata* s_req_tvalid s_rsp_tdata* s_rsp_tvalid m_dsc_tready m_rpl_tready pt_in* scan_en scan_mode}]
set core_out [get_ports {s_req_tready s_rsp_tready m_dsc_tdata* m_dsc_tvalid m_rpl_tdata* m_rpl_tvalid pt_out*}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $budget $core_out
set_output_delay {*}$core -min 0 $core_out

# Ring domain ports
set ring_in [get_ports {ring_in_data* ring_in_valid scan_in[15]}]
set ring_out [get_ports {ring_out_data* ring_out_valid scan_out[15]}]
set_input_delay {*}$ring -max $budget $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max $budget $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Resets
# The tester holds both resets steady while the chains shift, and with
# scan_mode set they bypass their synchronizers, so they are timed as port
# paths against the shift budget like every other input, hold included.
set_input_delay {*}$core -max $budget [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$ring -max $budget [get_ports rst_ring_n]
set_input_delay {*}$ring -min 0 [get_ports rst_ring_n]

# Clock crossing
# The ring node's handshake crossing is designed as asynchronous in every mode,
# so it keeps the functional bound and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
