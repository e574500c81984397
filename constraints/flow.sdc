# Estoril-RRT functional constraints, test pins free

# Clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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
set_load 2.0 [get_ports {s_req_tready s_rsp_tready}]
set_load 4.0 [get_ports {m_dsc_tdata* m_dsc_tvalid m_rpl_tdata* m_rpl_tvalid}]
set_load 8.0 [get_ports pt_out*]
set_load 4.0 [get_ports {ring_out_data* ring_out_valid}]
set_load 4.0 [get_ports scan_out*]

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]
set core_period 1111
set ring_period 5000

# Request and response headers, north
set header_in [get_ports {s_req_tdata* s_req_tvalid s_rsp_tdata* s_rsp_tvalid}]
set header_ready [get_ports {s_req_tready s_rsp_tready}]
set_input_delay {*}$core -max 450 $header_in
set_input_delay {*}$core -min 0 $header_in
set_output_delay {*}$core -max 450 $header_ready
set_output_delay {*}$core -min 0 $header_ready

# Descriptors and replays, south
set stream_out [get_ports {m_dsc_tdata* m_dsc_tvalid m_rpl_tdata* m_rpl_tvalid}]
set stream_ready [get_ports {m_dsc_tready m_rpl_tready}]
set_output_delay {*}$core -max 500 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_input_delay {*}$core -max 500 $stream_ready
set_input_delay {*}$core -min 0 $stream_ready

# Pass-through bus, west to east
set_input_delay {*}$core -max 600 [get_ports pt_in*]
set_input_delay {*}$core -min 0 [get_ports pt_in*]
set_output_delay {*}$core -max 600 [get_ports pt_out*]
set_output_delay {*}$core -min 0 [get_ports pt_out*]

# Register ring
set ring_in [get_ports {ring_in_data* ring_in_valid}]
set ring_out [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$ring -max 2500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan ports, 40% of their domain's period
# Chains 0 to 14 are in the core domain and chain 15 in the ring domain.
set core_scan_in [get_ports {scan_en scan_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# Resets
# Both resets assert asynchronously and are released through their own
# synchronizer. They take no input delay, and their paths into registers
# keep only the one-period bound and no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}] -to [all_registers]

# Reset gating of the handshake outputs
# rst_core_n forces s_req_tready, s_rsp_tready, m_dsc_tvalid and m_rpl_tvalid
# low through an AND gate, without a clock edge. That path is bounded by one
# core period, as the resets' paths into registers are, so that the outputs
# fall no later than the registers behind them take the reset. The bound
# counts from the reset pin and leaves the period less the output budget
# inside the block (661 ps north, 611 ps south).
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n] \
  -to [get_ports {s_req_tready s_rsp_tready m_dsc_tvalid m_rpl_tvalid}]
# rst_ring_n forces ring_out_valid low the same way, and that path is left
# unbounded here. Its output budget alone is 2.5 ns, more than the one core
# period that a set_max_delay may give, and the asynchronous resets take no
# input delay. The implementation constraints bound it by one ring period.

# Clock crossing
# The ring node's request and acknowledge pass two-flop synchronizers and its
# data is held stable meanwhile, so paths between the clocks are bounded by one
# core period, clock latency aside, and have no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
