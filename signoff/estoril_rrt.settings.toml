# Estoril-RRT sign-off settings
# Every configuration of the block includes this file and adds only its workload.
include = ["signoff/estoril_rrt.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/estoril_rrt/base/1_2_yosys.v"
# The final database and GDS are those of the timing ECO on the routed database.
odb = "build/flow/results/asap7/estoril_rrt/eco/6_final.odb"
gds = "build/flow/results/asap7/estoril_rrt/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
# The Liberty views are run-time copies of the kit's, made by make without
# their internal and leakage power: the specification gives each memory a
# fixed power instead, which [power] macro_mw adds to every instance.
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "build/macros/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/macros/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis, and scan_out is tied low in the RTL"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset ports, asserted asynchronously and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_req", "u_regs.access_ack"]
reason = "four-phase register access handshake between the ring and core domains"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_write", "u_ring_node.access_write_data", "u_regs.access_read_data"]
reason = "address, direction and data are held stable while the request or acknowledge that qualifies them is high"

# Reserved bits
[[allow]]
what = "constant_output"
names = ["m_dsc_tdata[92]", "m_dsc_tdata[93]", "m_dsc_tdata[94]", "m_dsc_tdata[95]", "m_dsc_tdata[96]", "m_dsc_tdata[97]", "m_dsc_tdata[98]", "m_dsc_tdata[99]", "m_dsc_tdata[100]", "m_dsc_tdata[101]", "m_dsc_tdata[102]", "m_dsc_tdata[103]", "m_dsc_tdata[104]", "m_dsc_tdata[105]", "m_dsc_tdata[106]", "m_dsc_tdata[107]", "m_dsc_tdata[108]", "m_dsc_tdata[109]", "m_dsc_tdata[110]", "m_dsc_tdata[111]", "m_dsc_tdata[112]", "m_dsc_tdata[113]", "m_dsc_tdata[114]", "m_dsc_tdata[115]", "m_dsc_tdata[116]", "m_dsc_tdata[117]", "m_dsc_tdata[118]", "m_dsc_tdata[119]", "m_dsc_tdata[120]", "m_dsc_tdata[121]", "m_dsc_tdata[122]", "m_dsc_tdata[123]", "m_dsc_tdata[124]", "m_dsc_tdata[125]", "m_dsc_tdata[126]", "m_dsc_tdata[127]", "m_rpl_tdata[111]", "m_rpl_tdata[112]", "m_rpl_tdata[113]", "m_rpl_tdata[114]", "m_rpl_tdata[115]", "m_rpl_tdata[116]", "m_rpl_tdata[117]", "m_rpl_tdata[118]", "m_rpl_tdata[119]", "m_rpl_tdata[120]", "m_rpl_tdata[121]", "m_rpl_tdata[122]", "m_rpl_tdata[123]", "m_rpl_tdata[124]", "m_rpl_tdata[125]", "m_rpl_tdata[126]", "m_rpl_tdata[127]"]
reason = "reserved bits of the descriptor and verdict formats, driven 0 as the interface states"

[[allow]]
what = "unread_input"
names = ["s_req_tdata[113]", "s_req_tdata[114]", "s_req_tdata[115]", "s_req_tdata[116]", "s_req_tdata[117]", "s_req_tdata[118]", "s_req_tdata[119]", "s_req_tdata[120]", "s_req_tdata[121]", "s_req_tdata[122]", "s_req_tdata[123]", "s_req_tdata[124]", "s_req_tdata[125]", "s_req_tdata[126]", "s_req_tdata[127]", "s_rsp_tdata[104]", "s_rsp_tdata[105]", "s_rsp_tdata[106]", "s_rsp_tdata[107]", "s_rsp_tdata[108]", "s_rsp_tdata[109]", "s_rsp_tdata[110]", "s_rsp_tdata[111]", "s_rsp_tdata[112]", "s_rsp_tdata[113]", "s_rsp_tdata[114]", "s_rsp_tdata[115]", "s_rsp_tdata[116]", "s_rsp_tdata[117]", "s_rsp_tdata[118]", "s_rsp_tdata[119]", "s_rsp_tdata[120]", "s_rsp_tdata[121]", "s_rsp_tdata[122]", "s_rsp_tdata[123]", "s_rsp_tdata[124]", "s_rsp_tdata[125]", "s_rsp_tdata[126]", "s_rsp_tdata[127]"]
reason = "reserved bits of the request and response headers, ignored as the interface states"
