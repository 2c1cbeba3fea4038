# Alkes-MMS

Alkes-MMS is the match-mode selector of a backup compression engine. For every
16 KiB block of up to eight interleaved streams it decides whether the encoder
should use local LZ matches, long-range references or a reference to an
earlier identical block, and emits that as one 64-bit decision. Eight
identical match slices (`alkes_slice`, each with eight SRAM macros) analyse
eight blocks side by side under a shared top (`alkes_mms`). The block is built
in ASAP7 at 1.0 GHz and takes a 256-bit AXI4-Stream ingress at 32 bytes per
cycle.

![Routed slice](runs/alkes_slice/final.png)

The picture shows the routed slice of release 1.1 (route-6), whose floorplan
the present slice (route-7) keeps: the eight SRAMs on the west, north and east
edges, the logic in the centre and the ports along the south edge.

![Routed top](runs/alkes_mms/final.png)

The routed top (eco-18 of the present sources, `make top-picture-final`): the eight slices in two
rows, the spine between them with its cells (dark) and signal wires (grey on
M2 to M4, green above), the clock muxes and trunk repeaters (red), and the M9
straps of VDD (red) and VSS (blue) through the bump columns.

## Release

The latest release is 1.1 (doc/release.rst): the design and databases that
`make signoff` built and judged at commit 6c18eb4, with the records and documents
brought in line with that run at commit 083438c, which is the release. It
supersedes release 1.0 (eco-8, commit 2aa2462), whose top missed setup.
`signoff run --release` on release 1.1's databases gives SIGNOFF PASS for the
slice, and SIGNOFF FAIL for the top on its two `tool:` rows alone (drc M4.W.3
and lvs wells, below), with 28 checks passing (runs/*/signoff_release.txt).
rtl/ and tb/ are locked as released (`signoff lock`). The design built here is
release 1.1 with the changes below, which are not released.

## Changes after release 1.1

rtl/ and tb/ stay as release 1.1 froze them. The design is that RTL and bench
with the patches in eco/ applied, which `make design-src` does in a copy under
build/src, and every flow, bench and check reads that copy:

* eco/dedup_window adds `DEDUP_WINDOW` (0x038), which limits the age of a
  dedup reference to the depth of the encoder's block store (*Alkes-MMS
  interface*, Fingerprint lookup), with its bench cases (`+test=window`).
* eco/serial_counter mends the ingress unit's serial counter to the rule of
  *Alkes-MMS interface*, Registers. A serial write in the cycle in which a
  block took its serial lost that block's advance (also across the carry into
  bit 32), and a block whose first beat waited in the ingress buffer took a
  serial written after that beat was accepted. The counter now advances when
  the port accepts a first beat, and the serial travels with the beat. The
  bench's `+test=serial` runs both cases and fails on the sources without the
  mend.
* The constraints time `scan_en` in a fourth mode, switch, at both levels:
  it changes 7.5 to 8.0 ns after `scan_clk0`'s mean arrival, within 0.5 ns
  after `scan_clk3`'s edge, and every column takes it in the same tester
  cycle. Both flows build its buffer tree by location after placement
  (flow/scan/enable_tree.tcl), and `make scan-enable` reports its arrival in
  each scan column (*Alkes-MMS integration notes*, Scan).

The slice's RTL is unchanged. The slice was laid out again as layout 17
(runs/alkes_mms/layout_17.rst) for its `scan_en` tree and port buffer, and
the top as layout 18 (runs/alkes_mms/layout_18.rst) for the tree, the serial
counter mend and its write data register, with a clock tree step and an ECO
clock balancing that keep the block's clock inside its limits. Layout 16
(runs/alkes_mms/layout_16.rst) was the first top of the patched sources. The all-layer ECO that first carried the dedup
window on release 1.1's database (`make eco-src`, `eco-synth`, `eco-patch`,
`eco-dedup` and signoff/alkes_mms_dedup.toml) is no longer part of the build
or of CI. It stays in the tree as it ran at commit 957bdb4, on the databases
that `make signoff` builds at commit 083438c, and its routing of the changed
nets never came to zero violations. `make signoff` at commit 083438c
rebuilds release 1.1.

## Targets and results

The table gives release 1.1. Its figures come from `make signoff` at commit 6c18eb4
(runs/alkes_mms/rebuild.rst, "make signoff at 6c18eb4"), which started from a
clean checkout of that commit into an empty build folder and ran to the
hand-off without the checkout moving. Its top is route-14 (the same route as
route-13) and its ECO eco-15. The commits up to 083438c change only
documents, records and pending rows. runs/runs.csv lists every run, and
runs/signoff.csv holds the figures that sign-off last recorded, those of
layout 18, which follows the table.

The slice gives SIGNOFF PASS. The top gives SIGNOFF OPEN: 27 checks pass, and
drc and lvs are open on their two `tool:` rows alone, so the top is not signed
off by the sign-off command's own terms (only SIGNOFF PASS is). Every own check
passes on the final databases: flat timing in every mode at SS and FF, the
clock report (block 583.9 ps and 88.7 ps of skew at SS, 417.8 ps and 86.1 ps
at FF), the scan shift simulation through all 73 chains, four-state, IR in
func and shift at both levels, the SLVT share, the partition shape, well taps
and SRAM pads. The ECO balances the routed top's clock by delaying its early
sinks only, lets its router run up to 30 passes (10 were needed), and mends
the last setup misses on the routed wires by Vt swaps. DRC and LVS each keep one item
that stands as a `tool:` row, with the project's own check standing in.
signoff/pending lists them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained ingress rate, 8 streams | at least 31.0 bytes per cycle | 32.00 | bench `+test=workload` |
| Slice cells (synthesis) | about 22,000 (limit 44,000) | 22,767 | signoff size |
| Top's own cells (synthesis) | about 15,000 (limit 30,000) | 24,456 | signoff size |
| Die area | at most 251,000 um2 | 250,876 um2 (793.71 x 316.08 um) | signoff goals |
| Setup at SS, slice, routed | WNS 0 | +12.7 ps | signoff slack |
| Hold at FF, slice, routed | WNS 0 | +4.0 ps | signoff slack |
| Setup and hold, shift and capture, slice | WNS 0 | met at SS, TT and FF | signoff slack |
| Setup at SS, top, routed | WNS 0 | +13.5 ps, every mode met (flat timing +13.5 ps) | signoff slack, make flat-timing |
| Hold, top, every mode | WNS 0 | met in every mode: +7.5 ps at FF in sign-off, +4.0 ps in flat timing | signoff slack, make flat-timing |
| Global-route overflow, top | 0 | 0 (route-14) | global route log |
| Detailed-route violations, top | 0 | 0 (eco-15; route-14 before the ECO had 1) | signoff routing |
| Insertion, slice clock pin | at most 350 ps | 252.7 to 255.8 ps at SS, 168.6 to 171.1 ps at FF (the slice pin's driver counted) | make clock-report |
| Skew within a slice | at most 80 ps | 57.9 ps at SS, 42.3 ps at FF | make clock-report |
| Insertion from `clk`, skew across the block | 595 ps, 100 ps | 583.9 ps and 88.7 ps at SS, 417.8 ps and 86.1 ps at FF | make clock-report |
| Clock slew at TT | at most 60 ps | met at both levels | signoff clocks |
| Port skew at port registers | at most 50 ps | met at both levels | signoff clocks |
| Slew, capacitance | Liberty's limits | met at both levels; no slice input pin over the views' 80 ps | signoff electrical |
| Static IR per rail, slice, functional | 0.3% at peak | 0.262% (1.84 mV) | signoff ir |
| Static IR per rail, slice, shift | 0.3% | 0.068% at 29 mW | make shift-ir-slice |
| Static IR per rail, top, functional | 2.1% at peak | VDD 1.79%, VSS 1.85% at 575 mW | signoff ir |
| Static IR per rail, top, shift | 2.1% | VDD 0.74%, VSS 0.77% at 237 mW | make shift-ir-top |
| SLVT share | at most 35% of cells | 7.5% in the block | make slvt-share |
| Slice utilization | 54% planned | 51.8% | make partition-shape |
| Lookup latency | within 8 cycles of issue | 8 cycles, asserted in every bench run | rtl/alkes_lookup.sv |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93% and 100%, slice 93% and 90% | signoff mutants |
| Coverage, lines and branches | 90% each | top 100% and 100%, slice 100% and 100% | signoff coverage |
| Scan chains | at most 800 flops | slice 8 of at most 519, top 9 of at most 756 | runs/*/scan_chains.txt |
| Scan shift simulation | every chain | slice 8 of 8, block 73 of 73 | make scan-shift |
| Four-state reset simulation | no control output unknown | pass | make fourstate |

### Layout 18, the present sources

The slice is layout 17's route-7 after its ECO (runs/alkes_mms/layout_17.rst),
signed off, with its timing views unchanged. The top was built again from its
synthesis by `SIGNOFF_FROM=top make signoff` at commit bd369b9 on 12 threads
(runs/alkes_mms/layout_18.rst): the tree step takes out the clock net repair's
repeaters that drive registers alone and balances into 40 ps (cts-18), and
the route is route-18. Its timing ECO was then run in two rounds, as `make
signoff` at commit e718fbe runs it: the first with the ECO's new clock
balancing (window ending at 587 ps, its own earlier buffers removable, a late
branch's clock gate moved above its driver), the second on sign-off's
extraction of the first, which left 13 scan inputs short of hold; 0 router
violations after each. The steps of `make signoff` after the ECO (sign-off,
own checks, chains, hand-off) ran on the second round, eco-18.

The slice gives SIGNOFF PASS (27 checks, layout 17's run). The top gives
SIGNOFF OPEN: 27 checks pass, and drc and lvs are open on their two `tool:`
rows alone, as on release 1.1, so the top is not signed off by the sign-off
command's own terms (only SIGNOFF PASS is). That verdict comes from the
step signoff_top (`signoff run signoff/alkes_mms.toml -j 8 --record`) on
eco-18. Figures of eco-18:

| Figure | eco-18 | Source |
|---|---|---|
| Slice: setup at SS, hold at FF | +10.4 ps, +1.0 ps (SIGNOFF PASS, route-7) | signoff slack |
| Slice: switch mode, `scan_en` from its pin | 102.5 to 381.2 ps; setup +753.0 ps at SS, hold +130.7 ps at FF (route-7) | make scan-enable FLAT_LEVEL=slice (runs/alkes_slice/scan_enable.txt) |
| Setup at SS, func | +11.6 ps (flat timing +11.6 ps) | signoff slack, make flat-timing (runs/alkes_mms/flat_timing_eco18.txt) |
| Setup and hold in shift, capture and switch | met; switch setup +573.7 ps at SS in flat timing | signoff slack, make flat-timing |
| Hold, every mode | met: +8.7 ps at FF in sign-off, +1.0 ps in flat timing (the slice's SRAM pin) | signoff slack, make flat-timing |
| `scan_en` by column | met in every column: column 0 at most 1,074.1 ps from the pin at SS (setup +538.6 ps), column 3 hold +455.4 ps at FF | make scan-enable (runs/alkes_mms/scan_enable.txt) |
| Insertion from `clk`, skew across the block | 578.4 ps and 80.6 ps at SS, 408.1 ps and 68.0 ps at FF (limits 595 ps, 100 ps); slices 255.6 to 256.2 ps at SS | make clock-report (runs/alkes_mms/clock_report_eco18.txt) |
| Clock slew at TT, port skew | met (worst register clock pin 58.4 ps at TT, limit 60 ps) | signoff clocks |
| Crossings, slew, capacitance, switch-mode budgets | pass | signoff crossings, electrical, sdc |
| Static IR per rail, functional | VDD 1.79%, VSS 1.85% at 576.5 mW (limit 2.1%) | signoff ir |
| Static IR per rail, shift | top at most 0.77% at 237.6 mW; slice 0.068% at 29.0 mW | make shift-ir-top, make shift-ir-slice |
| Bench, coverage, mutants, equivalence, gate-level simulation | pass: coverage 100% of lines and branches, mutants 93.3% (28 of 30) and 100% in control (the two known equivalent survivors) | signoff |
| DRC, LVS | open on their `tool:` rows alone: M4.W.3 (13,734 markers) and wells (3,472); make sram-pads and make well-taps pass | signoff drc, lvs |
| SLVT share, partition shape, well taps, SRAM pads, four-state | pass: SLVT 9.0% of the top's cells, 7.9% of the block's | make slvt-share, partition-shape, well-taps, sram-pads, fourstate |
| Scan chains, shift simulation | top chains at most 786 flops; 73 of 73 chains shifted | make chains, make scan-shift |

Against eco-17, eco-18 mends every miss that layout 17 left: func setup
(-25.9 ps to +11.6 ps), the block's insertion (714.8 ps to 578.4 ps at SS) and
skew (148.1 ps to 80.6 ps at SS, 117.9 ps to 68.0 ps at FF), and the clock
slew at TT (85.8 ps to 58.4 ps). The causes and the runs are in
runs/alkes_mms/layout_18.rst. `make signoff`'s steps then wrote the hand-off
views of both levels from route-7 (after its ECO) and eco-18 under
build/handoff, and `make handoff-check` holds them to those databases. The
top's hand-off carries the two `tool:` rows as open items, as release 1.1's
does.

## RTL freeze

The RTL of both levels was frozen at commit c5b317e. One change came after
it, with its reason from a report: `alkes_column_bank` is kept as a module of
its own through synthesis (commit 7ace388), because flat synthesis had merged
the four banks' equal registers into one bank's copies. It changes no
function. A second change (commit b8d75fc) takes its reason from the routed
top's timing report: eco-8 missed setup by 26.0 ps on the lookup merge, whose
cycle carried both the spine hop from the far column bank and the four-way
compare. The lookup broadcast now reaches the slices without the column banks'
register, and the freed cycle registers the column answers in the lookup unit
ahead of the merge, so the result still comes 8 cycles after issue
(doc/plan.rst, Fingerprint lookup latency; review rows R22 to R27 in
doc/design_review.rst). rtl/ has been locked since release 1.1, and later
changes come as patches in eco/, each with its reason in its commit: the serial
counter mend (eco/serial_counter) from failing cases against the interface's
serial rule, its advance one cycle after the port from the tree's timing
report (cts-16a and cts-16b, runs/alkes_mms/layout_16.rst), and its write
data register loaded only with the write strobes from sign-off's crossings
check on eco-16.

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan with its derived sizes
(doc/plan.rst), the review table (doc/design_review.rst), the reference model,
the RTL of both levels with the patches in eco/, the self-checking bench with
its twelve runs (the serial and window cases among them), mutants and coverage
(all in CI), the four-state reset simulation, and constraints for func, shift,
capture and switch at both levels, with `scan_en`'s window met at both
levels. Layout 18 of the present sources: the slice (route-7) signed off, and
the top (eco-18) meeting every timing, clock, IR and electrical limit of the
requirements, with every own check passing, open on its two `tool:` rows
alone. Release 1.1 stands as doc/release.rst gives it: the slice signed off,
and the top (eco-15) open on the same two `tool:` rows, with every own check
passing.

Open (signoff/pending holds each with its figure):

* The top of layout 18 is not signed off by the sign-off command's own terms
  (only SIGNOFF PASS is): drc and lvs stay open on the two `tool:` rows below.
* DRC marks M4.W.3 faults on the lone M4 pads of the slice's SRAM supply vias,
  and LVS n-wells without a tap, all at one x inside `u_slice_6`. Both stand
  as `tool:` rows, tried again with signoff 1.6d on eco-18 with the same
  causes (13,734 and 3,472; 13,981 and 3,472 on eco-17; 14,211 and 3,464 on
  eco-15). In the first, the top's run does not take the empty SRAM cells as
  their LEF pins, as the slice's run does. In the second, that slice's wells, taps and M1 in the top's GDS equal
  those of the other slices. The project's own checks stand in: `make
  sram-pads` finds every M4 pad over the SRAMs on a supply pin of its own net,
  and `make well-taps` finds a tap in every n-well of the top's GDS (both on
  eco-18).
* The ECO still routes every signal net again from its global route
  (`ECO_FULL_ROUTE`), and `make signoff` runs it twice.
* The tree builder's clock tree of the clock gates is left as built: the
  lookup unit's request gate takes its clock through five buffers and about
  330 um of wire from a core root 50 um away, which the ECO's balancing
  shortens by one repeater. Clock slew at TT is met with 1.6 ps to spare
  (58.4 ps against 60 ps).
* Sign-off's drc checks a sample of 10 um windows of each die. Its own draw
  and four more seeds on the release's databases checked 112 of the slice's
  247 tiles (45.3%) and 1,342 of the top's 2,560 (52.4%), with no judged
  marker but the top's M4.W.3 (`make drc-seeds`, `make drc-coverage`,
  runs/*/drc_coverage.txt). The rest of each die has not been through the
  deck.

`HASH_LANES` = 4 is the only value built and tested. The SRAM views are
typical only, so every figure that rests on them is an estimate.
doc/release.rst describes release 1.1 with its open items and known
limitations, and release 1.0, which it supersedes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `alkes_gear_pkg.sv` is generated by model/gen_gear.py |
| models/ | simulation models of the four SRAM macros |
| tb/ | the top-level bench |
| model/ | the reference model and the case generator |
| tests/cases/ | generated bench cases and the floorplan check's bad inputs |
| constraints/ | SDC of each level, one file for the four modes (func, shift, capture and switch) |
| flow/ | the make-driven Tcl flow of each level, scan, checks |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, plan, review table, integration notes |
| runs/ | run table (runs.csv), run records, pictures and report excerpts |
| eco/ | patches of a change made as an ECO on a released database, applied by make to a copy |

## Building and testing

The project needs the installed tools `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

The test command, which CI runs through `.ci/run`:

    make check

It patches the design's sources (`make design-src`), then runs `signoff run
--only lock,design,bench,mutants,coverage` at both levels, the slice flow through placement, early sign-off of both levels'
constraints, the floorplan and scan target check with its self-test, the scan
shift self-test, and the four-state reset simulation with its self-test. It
takes about 12 minutes on 6 threads.

`make signoff` rebuilds both levels to GDS from a clean checkout, runs
`signoff` in full at both levels, the shift IR configurations and the
project's own checks, and then writes the hand-off views (`make handoff`, under
build/handoff): for each level GDS, a LEF abstract, Liberty at SS, FF and TT,
the gate netlist, SPEF at each corner, the SDC of each mode, the chain
definitions and both IR reports, with a MANIFEST of each file's database, stage
and checksum, held to its database by `make handoff-check`. It took 2 h 50 min
at a302bf1, 3 h 17 min at b1f48d0 and 3 h 13 min at 6c18eb4 on this machine,
and runs outside CI; its steps' logs and results
are in build/signoff_all. On the present sources the slice was built by it at
c34e00f (layout 17, runs/alkes_mms/layout_17.rst, with the slice's hold step
and sign-off run again by hand during the top's ECO), and the top by
`SIGNOFF_FROM=top make signoff` at bd369b9 (layout 18,
runs/alkes_mms/layout_18.rst) up to its ECO. That run was stopped in the
ECO, whose balancing then changed (68ab2c4) and which now runs in two rounds
(e718fbe); both rounds and every later step of scripts/signoff.sh were then
run by hand, in its order and with its arguments, on the same build. `make signoff SIGNOFF_FROM=top` starts at the top's
build, on the slice already in the build folder, and stops at once if the
slice's sign-off report (build/signoff/alkes_slice/report.json) is missing:
the top's sign-off counts each slice copy with the power of that report, and
without it counts the slices at their Liberty power alone (16.9 mW for the
block instead of 575 mW) and judges IR at that load. Run
`signoff run signoff/alkes_slice.toml` before the top's by hand for the same
reason.

Other targets: `make bench`, `make slice-place`, `make slice-eco`, `make chains`,
`make top-picture-final` (the routed top's picture, TOP_STAGE's database),
`make scan-shift LEVEL=alkes_slice`, `make shift-ir-slice`, `make own-checks`,
`make scan-enable` (the arrival of `scan_en` in each column, with `FLAT_LEVEL`),
`make top-views`, `make top-grt`, `make cases` (regenerates tests/cases),
`make gear`, `make well-taps`, `make sram-pads` (each with a `-selftest`),
`make drc-seeds` and `make drc-coverage` (with `LEVEL`, sign-off's drc with further
seeds and the tiles that the draws checked).
`make top-eco` repairs the routed top's timing on the parasitics of sign-off's
extraction (ECO_SPEF_DIR, by default build/signoff/alkes_mms/parasitics):
it balances the clock into a window that ends at 587 ps at SS, repairs slew,
hold and setup, routes every signal net again, and then `make top-eco-post`
swaps cells on paths that miss setup on the routed wires to SLVT (flow/eco.mk
gives the settings and their reasons). `make signoff` runs it twice, the
second time on sign-off's extraction of the first round's routed top
(ECO_INPUT_DB). The own checks, the hand-off and the sign-off configurations
read the ECO's database; `TOP_STAGE=base` (make) and `-D top_stage=base`
(signoff) read the routed top before it.

