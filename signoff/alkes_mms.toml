# the bumps' feed points come from flow/alkes_mms/bumps.py (make top-bumps)
include = ["signoff/alkes_mms.limits.toml", "flow/alkes_mms/bumps.toml"]
design = "design.json"
patience = 4

# The four scan clocks come from one tester clock, 2.5 ns apart.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

# The timing ECO's database (make top-eco) on the routed top. The routed top before
# its ECO (make top-final) is read with -D top_stage=base.
[vars]
top_stage = "eco"

[files]
synth = "build/flow/alkes_mms/results/asap7/alkes_mms/base/1_2_yosys.v"
odb = "build/flow/alkes_mms/results/asap7/alkes_mms/$top_stage/6_final.odb"
gds = "build/flow/alkes_mms/results/asap7/alkes_mms/$top_stage/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alkes_mms.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alkes_mms.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/alkes_mms.sdc"]

[[mode]]
name = "switch"
sdc = ["constraints/alkes_mms.sdc"]

# the test clocks while scan_en switches, as in shift and capture
[[timing.clock]]
name = ["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]
modes = ["switch"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan_en changes from 7.5 to 8.0 ns after scan_clk0's mean arrival at the registers,
# within 0.5 ns after scan_clk3's edge, and every other port is timed as in shift and
# capture.
[[timing.port]]
name = ["scan_en"]
modes = ["switch"]
input_ns = [7.5, 8.0]

[[timing.port]]
name = ["apb_*", "scan_*", "in_*", "out_*"]
modes = ["switch"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a top chain passes from the APB root to the core root, clocked by the APB root and open while it is low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are word-aligned, so the byte address bits are not decoded, and the block grants every protection type alike"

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

# the resets in capture and switch, where they still enter their synchronizers as data
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["capture", "switch"]
reason = "asynchronous reset pins, each synchronized by two flops, clocked by scan_clk0 in test"

# chain inputs in func
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in func, so no flop takes its scan input and the chain inputs are never captured"

# APB request and acknowledge toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "request and acknowledge toggles of the APB handshake, each through a two-flop synchronizer of the receiving clock"

# APB access held while the request toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_address", "u_apb.hold_write", "u_apb.serial_wdata", "u_apb.hold_strobe"]
reason = "captured before the request toggle rises and held until the acknowledge returns, so the core reads them only once the synchronized request is up"

# core response held while the acknowledge toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_apb.response_error", "u_apb.response_data"]
reason = "written before the acknowledge toggle changes and held until the next request, so the APB side loads them only once the synchronized acknowledge is up"

# Equivalent mutants
# The mutant check has no key for a single mutant, so these two stay in its
# notes as survivors. Neither can make a run fail, for the reasons given.
#
# u_slice_7.u_fingerprint.request_key_q[21] inverted (alkes_fingerprint.sv):
# the bank stores the key from this register, and every later lookup compares
# the stored key with the key from the same register, so the bit is inverted
# on both sides of each compare and no hit changes. The bank index (bits 7:0)
# is not involved, and the clearing sweep writes a valid bit of 0 whatever the
# key.
#
# u_slice_4.u_analysis.drain_count loaded with 1 instead of 0 at a tag wrap
# (alkes_analysis.sv): the wrapping block's last table access is made on the
# sixth clock edge after its last group is taken, and with the drain one cycle
# shorter the first clearing write comes on the twelfth edge at the earliest,
# so the same entries are cleared and no count changes. The pause after the wrap is one
# cycle shorter, within the "about 270 cycles" of Alkes-MMS interface,
# section Ingress flow control.
