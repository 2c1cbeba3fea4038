include = "signoff/alkes_slice.limits.toml"
name = "alkes_slice-shift"
design = "designs/alkes_slice_shift.json"

[files]
synth = "build/flow/alkes_slice/results/asap7/alkes_slice/base/1_2_yosys.v"
odb = "build/flow/alkes_slice/results/asap7/alkes_slice/base/6_final.odb"
gds = "build/flow/alkes_slice/results/asap7/alkes_slice/base/6_final.gds"

# shift power, measured once every chain holds random data
[power]
mode = "shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/alkes_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alkes_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/alkes_slice.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# port budgets between the levels: every slice port is registered on both
# sides, and the spine wire takes 70% of the period outside the slice
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_SL"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
