include = ["signoff/bzd_top.limits.toml", "signoff/bzd_top_bumps.toml"]
design = "$a1/designs/bzd_top.json"

# the patched sources and the revision's databases, beside each other in the copy that eco/eco.mk makes, with the
# lane's A1 views beside its database
[vars]
a1 = "build/a1"

[files]
synth = "$a1/bzd_top/1_2_yosys.v"
odb = "$a1/bzd_top/6_final.odb"
gds = "$a1/bzd_top/6_final.gds"

# metal-only: the A0 layout keeps every cell, pin and clock branch, and its wires on M1; V1 and above may change
[frozen]
start = "build/bzd_top/results/asap7/bzd_top/base/6_final.odb"
keep = ["ports", "pins", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1"]
reason = "revision A1 is made on the A0 masks below V1, with the spare cells of A0 wired in for both changes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the lane pin stat_[3] is live in A1, so these constraints hold no constant on it
[[mode]]
name = "func"
sdc = ["$a1/constraints/bzd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$a1/constraints/bzd_top_shift.sdc"]

# the A1 lane, hardened once for every lane position, with its views written one corner to a session
[[macro]]
name = "bzd_lane"
lef = "$a1/bzd_lane/bzd_lane.lef"
gds = "$a1/bzd_lane/6_final.gds"

[macro.lib]
slow = "$a1/bzd_lane/bzd_lane_slow.lib"
typical = "$a1/bzd_lane/bzd_lane_typical.lib"
fast = "$a1/bzd_lane/bzd_lane_fast.lib"

# the lane's memories, with the project's models, which write only the addressed word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# the kit's model of the register file has other ports than its LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL joins the lane chains through lockup latches, and the top's own flops are stitched after global placement"

[[allow]]
what = "latch"
names = ["g_lane_scan[*].g_row_next.u_lockup.q*", "g_row_end[*].u_lockup.q*", "u_register_lockup.q*"]
reason = "the scan lockup latches where a chain passes to another branch of the clock tree: between lanes, from the last lane to the top's own flops, and from the register-domain flops to the core part of chain 15"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request$*", "u_bridge.acknowledge$*"]
reason = "the four-phase request and acknowledge, each through two flops of bzd_sync2 and held until the other side answers"

# each reset seen in the other domain
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "csr_rst_n"]
to = ["u_bridge.u_core_alive.stage1$*", "u_bridge.u_csr_alive.stage1$*"]
modes = ["func"]
reason = "each reset port enters the other domain through two flops that assert and release on the receiving clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "csr_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through bzd_reset_sync in its own domain"

# held request fields, named after the core-side outputs that they drive, and read data
[[crossing]]
scheme = "qualified"
from = ["u_bridge.access_write$*", "u_bridge.access_index*", "u_bridge.access_wdata*"]
reason = "held without reset from before the request rises until its acknowledge, and used in the core only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_value*"]
reason = "loaded with the access and sampled on csr_clk only after the synchronized acknowledge has risen"


[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the registers are word-aligned, so the byte offset selects nothing, and CTRL, the only writable register, has two bits"

# chain 15's hand-over
[[crossing]]
scheme = "other"
from = ["u_register_lockup.q*"]
to = ["g_lane[*].u_lane.scan_in"]
reason = "the lockup latch hands chain 15 from the register domain to the first lane chain, which the lane reads only while scan_en shifts and the tester drives both clocks"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[21]", "m_axis_tuser[22]", "m_axis_tuser[23]"]
reason = "tuser[23:21] are reserved and 0 on every beat in A1 too, as the interface specification states, so synthesis drives them from ties"
