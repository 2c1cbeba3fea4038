# Dedup window ECO on release 1.1's top (eco-15), written by make eco-dedup
include = ["signoff/alkes_mms.limits.toml", "flow/alkes_mms/bumps.toml"]
name = "alkes_mms-dedup"
design = "eco/dedup_window/design.json"
patience = 4

# The four scan clocks come from one tester clock, 2.5 ns apart.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/eco/dedup_window/synth/results/asap7/alkes_mms/base/1_2_yosys.v"
odb = "build/eco/dedup_window/results/6_final.odb"
gds = "build/eco/dedup_window/results/6_final.gds"

# The ECO keeps eco-15's ports, pins, outline and clock tree, and every cell of eco-15
# where it stands, but for the patch's dead cells and the new flops on the tree.
[frozen]
start = "build/eco/dedup_window/start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_apb.dedup_window*", "u_decision.held_window*",
  "_16746_", "_19471_", "_19473_", "_19475_", "_19476_", "_19477_", "_19479_", "_19481_",
  "_19482_", "_19483_", "_19484_", "_19485_", "_19486_", "_19487_", "_19488_", "_19489_",
  "_19490_", "_19491_", "_19492_", "_19493_", "_19494_", "_19495_", "_19496_", "_19497_",
  "_19498_", "_19499_", "_19501_", "_19502_", "_19503_", "_19504_", "_19505_", "_19506_",
  "_19507_", "_19508_", "_19509_", "_19510_", "_19511_", "_19512_", "_19513_", "_19514_",
  "_19515_", "_19516_", "_19517_", "_19518_", "_19519_", "_19520_", "_19521_", "_19522_",
  "_19523_", "_19524_", "_19525_", "_19526_", "_19527_", "_19528_", "_19529_", "_19530_",
  "_19531_", "_19532_", "_19533_", "_19534_", "_19535_", "_19536_", "_19537_", "_19538_",
  "_19539_", "_19540_", "_19541_", "_19542_", "_19543_", "_19544_", "_19545_", "_26419_",
  "_26420_", "_26421_", "_26422_", "_26423_", "_26424_", "_26425_", "_26426_", "_26427_",
  "_26428_", "_26429_", "_26430_", "_26431_", "_26432_", "_26433_", "_26434_", "_26437_",
  "_26438_", "_26439_", "_26440_", "_26441_", "_26442_", "_26443_", "_26444_", "_26445_",
  "_26446_", "_26447_", "_26448_", "_26449_", "_26450_", "_26451_", "_26452_", "_26453_",
  "_26454_", "_26455_", "_26456_", "_26457_", "_26458_", "_26459_", "_26460_", "_26461_",
  "_26462_", "_26463_", "_26466_", "_26467_", "_26468_", "_26469_", "_26470_", "_26471_",
  "_26472_", "_26473_", "_26474_", "_26475_", "_26476_", "_26477_", "_26478_", "_26479_",
  "_26480_", "_26481_", "_26482_", "_26483_", "_26484_", "_26485_", "_26486_", "_26487_",
  "_26488_", "_26489_", "_26490_", "_26491_", "_26492_", "_26493_", "_26494_", "_26495_",
  "_26498_", "_26499_", "_26500_", "_26501_", "_26502_", "_26503_", "_26504_", "_26505_",
  "_26506_", "_26507_", "_26508_", "_26509_", "_26510_", "_26511_", "_26512_", "_26513_",
  "_26514_", "_26515_", "_26516_", "_26517_", "_26518_", "_26519_", "_26520_", "_26521_",
  "_26522_", "_26523_", "_26524_", "_26525_", "_26526_", "_26527_", "_26528_", "_26529_",
  "_26530_", "_26532_", "_26533_", "_26534_", "_26535_", "_26536_", "_26537_", "_26538_",
  "_26539_", "_26540_", "_26541_", "_26542_", "_26543_", "_26544_", "_26545_", "_26546_",
  "_26547_", "_26548_", "_26549_", "_26550_", "_26551_", "_26552_", "_26553_", "_26554_",
  "_26555_", "_26556_", "_26557_", "_26558_", "_26559_", "_26560_", "_26561_", "_26562_",
  "_26563_", "_26564_", "_26565_", "_26566_", "_26567_", "_26568_", "_26569_", "_26570_",
  "_26571_", "_26572_", "_26573_", "_26574_", "_26575_", "_26576_", "_26577_", "_26578_",
  "_26579_", "_26580_", "_26581_", "_26582_", "_26583_", "_26584_", "_26585_", "_26586_",
  "_26587_", "_26588_", "_26589_", "_26590_", "_26591_", "_26592_", "_26593_", "_26594_",
  "_26595_", "_26596_", "_26597_", "_26598_", "_26599_", "_26600_", "_26749_", "_29172_",
  "_29173_", "_29174_", "_29175_", "_29176_", "_29177_", "_29178_", "_29179_", "_29342_",
  "_29803_", "hold25627", "hold25628", "hold25632", "hold25633", "hold25634", "hold25635", "hold25639",
  "hold25640", "hold25646", "hold25647", "hold25648", "hold25649", "hold26127", "hold26139", "hold26711",
  "hold27317", "hold27805", "load_slew30638", "place17274", "place17297", "place17298", "place17299", "place17300",
  "place17301", "place17302", "place17332", "place17333", "place17334", "place17335", "place17336", "place17337",
  "place17338", "place17339", "place17340", "place17341", "place17342", "place17343", "place17344", "place17345",
  "place17346", "place17347", "place17348", "place17349", "place17427", "place17428", "place17429", "place17430",
  "place17431", "place17432", "place17433", "place17434", "place17435", "place17436", "place17437", "place17438",
  "place17439", "place17440", "place17441", "place17442", "place17443", "place17444", "place17445", "place17446",
  "place17447", "place17448", "place17449", "place17450", "place17451", "place17452", "place17453", "place17473",
  "place17474", "place17475", "place17476", "place22213", "place22214", "place22215", "place24142", "place24322",
  "place24346", "wire30631", "wire30632", "wire30633", "wire30634", "wire30635", "wire30636", "wire30637",
  "wire30777",
]
reason = "The 48 new flops (u_apb.dedup_window and u_decision.held_window) are the DEDUP_WINDOW register and its copy held with each lookup; as new sinks they hang on leaf buffers of the core tree and of the decision unit's held gate. Every other name is one of the 345 cells of eco-15 that drive nothing live once the changed registers take their new cones (make eco-patch lists them as dead), removed with their nets."

# patch size: 650 gates and 48 flops added, 345 dead cells removed, 403 nets of eco-15
# whose pins change and 698 new nets
[[goal]]
figure = "cells_added"
max = 698

[[goal]]
figure = "cells_removed"
max = 345

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the patch's 1,101 nets and at most 98 clock leaf, scan-enable and chain nets
[[goal]]
figure = "nets_rerouted"
max = 1199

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
lef = "build/eco/dedup_window/start/slice_views/alkes_slice.lef"
gds = "build/eco/dedup_window/start/alkes_slice.gds"
lib = { slow = "build/eco/dedup_window/start/slice_views/alkes_slice_slow.lib", fast = "build/eco/dedup_window/start/slice_views/alkes_slice_fast.lib", typical = "build/eco/dedup_window/start/slice_views/alkes_slice_typical.lib" }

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

# the resets in capture, where they still enter their synchronizers as data
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["capture"]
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
