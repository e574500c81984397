# Estoril-RRT: limits from the specification
kind = "block"
kit = "asap7"

# Planned size about 48,000 cells, corrected to 27,000 at SLOTS = 10 after
# the first synthesis; this is a ceiling of twice that.
cells = 54000

[limits]
# 3% per rail at 1.25 times the virus power. Static drop is linear in the
# load current, so the same limit is 3% / 1.25 = 2.4% at the virus power.
ir_drop_pct = 2.4

[timing]
# Crossings and asynchronous inputs are bounded by one core period.
max_delay_ns = 1.111

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# North header ports: the proxy's pipeline abuts.
[[timing.port]]
name = "s_req_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "s_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# South ports to the data mover.
[[timing.port]]
name = "m_dsc_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "m_rpl_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Pass-through: the packet buffer's neighbours are far.
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

# Register ring, on the ring clock.
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Scan shift at 100 MHz: every port against the shift clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Scan ports stay static in functional mode, but where the SDC times them,
# they hold to this.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Clock and reset ports: drivers only. Resets are asynchronous.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The RAM models carry no power: 2.0 mW per 256x128 at one access per cycle,
# and 1.0 mW per 128x64 access, with a read and a write possible each cycle.
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

[[goal]]
figure = "bench_header_rate_mps"
min = 900.0

[[goal]]
figure = "bench_match_latency_cycles"
max = 7

# Outline at RTL freeze: die 262.98 x 166.05 um, from 52% starting
# utilization at an aspect ratio within 1.6:1.
[[goal]]
figure = "die_area_um2"
max = 43668
