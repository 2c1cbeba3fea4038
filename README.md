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

The picture shows the routed slice (route-6): the eight SRAMs on the west,
north and east edges, the logic in the centre and the ports along the south
edge.

![Routed top](runs/alkes_mms/final.png)

The routed top (eco-16 of the present sources, `make top-picture-final`): the eight slices in two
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
* The constraints time `scan_en` in a fourth mode, switch, at both levels,
  and `make scan-enable` reports its arrival in each scan column
  (*Alkes-MMS integration notes*, Scan).

The slice's RTL is unchanged, and its layout is rebuilt from its unchanged
flow. The top was laid out again from the patched sources (layout 16,
runs/alkes_mms/layout_16.rst). The all-layer ECO that first carried the dedup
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
runs/signoff.csv holds the figures that sign-off recorded. Layout 16, of the
present sources, follows the table.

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

### Layout 16, the present sources

The top was laid out again from the patched sources, on 12 threads from an
empty build folder (runs/alkes_mms/layout_16.rst): 25,330 cells of its own at
synthesis, the tree cts-16c, route-16 with no overflow and no router
violation, and the timing ECO eco-16 (1,691 cells added, no router violation,
57 cells swapped to SLVT), built from the sources and flow of commit a5d9df7
(the constraints' switch mode, added at 02cc55b, changes no flow step) and
judged with the configuration of commit a1d6f5e. The slice was rebuilt from its unchanged flow and
repeats route-6's figures; its sign-off with the switch mode fails only on its
scan_en port, which has no input buffer (SIGNOFF FAIL, 26 checks pass; the row
now stands in signoff/pending).

eco-16 has been judged by sign-off with drc, lvs, bench, coverage and mutants
left out (`signoff run signoff/alkes_mms.toml --only ...`, which gives SIGNOFF
PARTIAL and is no verdict), and by a separate run of lock, design, bench,
mutants and coverage on the same sources (coverage 100% of lines and branches,
mutants 93.3% and 100% in control, as in release 1.1):

| Figure | eco-16 | Source |
|---|---|---|
| Setup at SS, func | +7.7 ps (shift and capture +1,142 ps) | signoff slack |
| Hold, every mode | met, +0.9 ps at FF in shift, capture and switch, +11.3 ps in func | signoff slack |
| Static IR per rail, functional | 1.85% at 576.3 mW (limit 2.1%) | signoff ir |
| Routing, antennas, equivalence, gate-level simulation, structure, power grid | pass | signoff |
| Levels | fails, since the slice's report says FAIL (its scan_en port) | signoff levels |
| Setup in the switch mode | -2.736 ns at SS, -1.150 ns at FF (scan_en's tree) | signoff slack |
| Equivalence, gate-level simulation, structure, power grid, corners | pass | signoff |
| Crossings | fails: u_ingress.serial_wdata_q loads held APB data without the write's qualifier | signoff crossings |
| Slew | 1 pin 0.1 ps over 320 ps at SS | signoff electrical |
| Clock slew at TT | 40 of 7,069 clock pins over 60 ps, worst 116.0 ps | signoff clocks |
| Switch-mode budgets | scan_en's window counted from the ideal edge, not the mean | signoff sdc |
| Flat timing, both netlists | func, shift and capture met at SS and FF (setup +6.3 ps, hold +0.9 ps); switch setup -2,941 ps at SS | make flat-timing (runs/alkes_mms/flat_timing_eco16.txt) |
| Insertion from `clk`, skew across the block | 579.4 ps and 90.7 ps at SS, 424.6 ps and 94.1 ps at FF (limits 595 ps, 100 ps); slices 253.1 to 254.6 ps at SS | make clock-report (runs/alkes_mms/clock_report_eco16.txt) |
| scan_en in the switch mode, by column | column 0 misses setup by 2,941 ps at SS (tree up to 4.76 ns); columns 1 to 3 meet | make scan-enable (runs/alkes_mms/scan_enable.txt) |
| Scan chains, shift simulation | top chains at most 786 flops; 73 of 73 chains shifted | make chains, make scan-shift |

Each failure stands in signoff/pending with its cause. drc, lvs, shift IR and the hand-off had not been run on
eco-16, or had not finished, when these figures were written, so eco-16 is
neither signed off nor handed off.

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
serial rule, and its advance one cycle after the port from the tree's timing
report (cts-16a and cts-16b, runs/alkes_mms/layout_16.rst).

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan with its derived sizes
(doc/plan.rst), the review table (doc/design_review.rst), the reference model,
the RTL of both levels with the patches in eco/, the self-checking bench with
its twelve runs (the serial and window cases among them), mutants and coverage
(all in CI), the four-state reset simulation, and constraints for func, shift,
capture and switch at both levels. Release 1.1 stands as doc/release.rst
gives it: the slice signed off, and the top (eco-15) open on its two `tool:`
rows alone, with every own check passing.

Open (signoff/pending holds each with its figure):

* Layout 16 of the present sources is not signed off. Its top (eco-16) meets
  setup and hold in func, shift and capture, and fails the switch mode's
  setup, its crossings, one slew pin and the clock slew at TT (above). Its
  drc, lvs, flat timing, clock report, IR checks and hand-off have not been
  judged yet, and no hand-off exists from it.
* `scan_en`'s tree is a chain of slew repair buffers at both levels, because
  both flows held or cut the pin, so the switch mode's window is missed at the
  top by 2.7 ns at SS, and the slice's scan_en port has no input buffer. A
  buffered tree comes with the next layout of each level.
* The serial write data register of the mend loads without the write's
  qualifier (crossings); the RTL change that mends it needs the top's next
  layout.
* DRC marks M4.W.3 faults on the lone M4 pads of the slice's SRAM supply vias,
  and LVS 3,464 n-wells without a tap, all at one x inside `u_slice_6`. Both
  stand as `tool:` rows, unchanged with signoff 1.6d on eco-15 (14,211 and
  3,464). In the first, the top's run does not take the empty SRAM cells as
  their LEF pins, as the slice's run does. In the second, that slice's wells,
  taps and M1 in the top's GDS equal those of the other slices. The project's
  own checks stand in: `make sram-pads` finds every M4 pad over the SRAMs on a
  supply pin of its own net, and `make well-taps` finds a tap in every n-well of
  the top's GDS (both on eco-15).
* The ECO still routes every signal net again from its global route
  (`ECO_FULL_ROUTE`).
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
are in build/signoff_all. It has not yet run end to end on the present sources:
layout 16 was built and judged by its steps run one by one
(runs/alkes_mms/layout_16.rst). `make signoff SIGNOFF_FROM=top` starts at the top's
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
it balances the clock's early sinks, repairs slew, hold and setup, routes every
signal net again, and then `make top-eco-post` swaps cells on paths that miss
setup on the routed wires to SLVT (flow/eco.mk gives the settings and their
reasons). The own checks, the hand-off and the sign-off configurations
read the ECO's database; `TOP_STAGE=base` (make) and `-D top_stage=base`
(signoff) read the routed top before it.

