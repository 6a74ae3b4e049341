include = "signoff/bzd_lane.limits.toml"
design = "$a1/designs/bzd_lane.json"

# the patched sources and the revision's databases, beside each other in the copy that eco/eco.mk makes
[vars]
a1 = "build/a1"

[files]
synth = "$a1/bzd_lane/1_2_yosys.v"
odb = "$a1/bzd_lane/6_final.odb"
gds = "$a1/bzd_lane/6_final.gds"

# metal-only: the A0 layout keeps every cell, pin and clock branch, and its wires on M1; V1 and above may change
[frozen]
start = "build/bzd_lane/results/asap7/bzd_lane/base/6_final.odb"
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

# lane port budgets, from the one-cycle paths between lane flops and top flops
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in shift, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["$a1/constraints/bzd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$a1/constraints/bzd_lane_shift.sdc"]

# the kit's views, with the project's models, which write only the addressed word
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
reason = "the scan chains are stitched after global placement, so the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset arrives retimed and synchronous from the top and its clock gates take scan_en, so test mode has no use inside the lane; the port keeps the partition's test interface whole"
