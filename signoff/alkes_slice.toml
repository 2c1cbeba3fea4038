include = "signoff/alkes_slice.limits.toml"
design = "designs/alkes_slice.json"

[files]
synth = "build/flow/alkes_slice/results/asap7/alkes_slice/base/1_2_yosys.v"
odb = "build/flow/alkes_slice/results/asap7/alkes_slice/base/6_final.odb"
gds = "build/flow/alkes_slice/results/asap7/alkes_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alkes_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alkes_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/alkes_slice.sdc"]

[[mode]]
name = "switch"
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

# The top changes scan_en in a window 7.5 to 8.0 ns after column 0's clock edge. It
# reaches the slice at least 100 ps after its mean clock arrival and leaves it 15% of
# the period.
[[timing.port]]
name = ["scan_en"]
modes = ["switch"]
input_ns = [0.1, 8.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["switch"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the column's test clock while scan_en switches, as in shift and capture
[[timing.clock]]
name = ["clk"]
modes = ["switch"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Equivalent mutants
# The mutant check has no key for a single mutant, so these stay in its notes
# as survivors. None can make a run fail, for the reasons given.
#
# u_summary.u_summary_gate clocked by the inverted clock (alkes_clock_gate.sv):
# the summary registers then load on the falling edge inside the cycle in
# which res_valid is 1 instead of on the next rising edge. No register changes
# between those edges, so they load the same values half a cycle early. The
# top reads them only while sum_valid is 1, and sum_valid is never 1 in a
# cycle with res_valid at 1: last_allowed lets a block's last group pass only
# when the summary before it has left or can leave at once, so that summary
# leaves at least 6 cycles before this block's result (a block is at least 8
# groups).
#
# u_analysis.grp_ready taken as 1 in the condition of u_control.ready_q
# (alkes_slice_control.sv): the bank sweep and the table clearing start from
# the same registered reset and last 256 cycles each, so grp_ready rises in
# the cycle in which sweep_valid falls, and ready_q rises one cycle later
# either way. ready_q is only set until the next reset, so the falls of
# grp_ready at tag wraps never reach it.
#
# u_analysis.input_tag reset to 4 instead of 0 (alkes_analysis.sv): the tables
# are then cleared after the slice's blocks 4,091, 8,187 and so on (counted
# from 0 at the reset) instead of 4,095, 8,191. The entries carry table_tag,
# which still starts at 0, and one clearing still falls between any two blocks
# 4,096 apart, which are the only ones with equal tags, so no earlier entry is
# ever a candidate and no count changes. Only the pauses move, each 4 blocks
# earlier, and Alkes-MMS interface, section Ingress flow control, gives the
# pause as once in every 4,096 blocks.
#
# u_analysis.u_sampler.read_valid reset to 1 instead of 0 (alkes_sampler.sv):
# after the reset one valid pulse passes entry_valid, offset_valid and
# gain_valid with every take flag at 0, so no table access, run or gain
# changes. Where the unreset gain_last is then 1, out_done hands on a cover of
# 0, which the first block's own out_done replaces before that block's last
# verify output, and that block's first group restarts out_cover. The first
# block reaches the sampler at the earliest 256 cycles after the reset.
