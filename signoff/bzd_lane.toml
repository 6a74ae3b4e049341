include = "signoff/bzd_lane.limits.toml"
design = "designs/bzd_lane.json"

[files]
synth = "build/bzd_lane/results/asap7/bzd_lane/base/1_2_yosys.v"
odb = "build/bzd_lane/results/asap7/bzd_lane/base/6_final.odb"
gds = "build/bzd_lane/results/asap7/bzd_lane/base/6_final.gds"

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
sdc = ["constraints/bzd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bzd_lane_shift.sdc"]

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
what = "constant_output"
names = ["stat_[3]"]
reason = "reserved status bit, tied low until the metal-only revision drives it from spare cells"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset arrives retimed and synchronous from the top and its clock gates take scan_en, so test mode has no use inside the lane; the port keeps the partition's test interface whole"
