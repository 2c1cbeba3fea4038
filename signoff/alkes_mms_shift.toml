# the same bump feed points as the functional configuration
include = ["signoff/alkes_mms.limits.toml", "flow/alkes_mms/bumps.toml"]
name = "alkes_mms-shift"
design = "designs/alkes_mms_shift.json"
patience = 4

# The timing ECO's database, as in the functional configuration
[vars]
top_stage = "eco"

[files]
synth = "build/flow/alkes_mms/results/asap7/alkes_mms/base/1_2_yosys.v"
odb = "build/flow/alkes_mms/results/asap7/alkes_mms/$top_stage/6_final.odb"
gds = "build/flow/alkes_mms/results/asap7/alkes_mms/$top_stage/6_final.gds"

# shift power, measured once every chain holds random data
[power]
mode = "shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"

# Give each slice copy its power from the slice's own shift run (make shift-ir-slice, 28.96 mW on route-6),
# since a hardened block otherwise counts with its functional run. That figure keeps the
# 22.5 mW that the slice's limits give its SRAMs, which draw far less in shift with their chip
# enables held off.
[power.macro_mw]
alkes_slice = 28.96

[[mode]]
name = "func"
sdc = ["constraints/alkes_mms.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alkes_mms.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/alkes_mms.sdc"]

[[macro]]
name = "alkes_slice"
lef = "build/flow/alkes_mms/slice_views/alkes_slice.lef"
gds = "build/flow/alkes_slice/results/asap7/alkes_slice/base/6_final.gds"
lib = { slow = "build/flow/alkes_mms/slice_views/alkes_slice_slow.lib", fast = "build/flow/alkes_mms/slice_views/alkes_slice_fast.lib", typical = "build/flow/alkes_mms/slice_views/alkes_slice_typical.lib" }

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
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# the core and APB resets enter their own synchronizers as data
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"
