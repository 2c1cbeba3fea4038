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

The routed top (eco-6, `make top-picture-final`): the eight slices in two
rows, the spine between them with its cells (dark) and signal wires (grey on
M2 to M4, green above), the clock muxes and trunk repeaters (red), and the M9
straps of VDD (red) and VSS (blue) through the bump columns.

## Targets and results

`make signoff` has run end to end once, from a clean checkout of commit
317ae17 into an empty build folder, in 3 h 23 min (runs/alkes_mms/rebuild.rst,
"make signoff from a clean checkout"). It built the slice (route-6 again,
router counts pass for pass the same), the top (route-9) and the top's timing
ECO (eco-5), and ran `signoff` at both levels, both shift IR configurations,
the project's own checks and `make handoff`. The slice gave SIGNOFF PASS. The
top gave SIGNOFF FAIL: eco-5's ECO settings (50 and 30 ps margins and the
first clock balancing) put in 4,006 hold buffers and split a clock leaf net,
whose wires its timing could not see, and eco-5 routed to -1.96 ns of setup.

The flow's ECO settings then went back to eco-3's (commit a716443), and that
ECO on route-9 (eco-6, built as ECO_VARIANT=eco6 on the route-9 database of
the make signoff run) was judged by `signoff run signoff/alkes_mms.toml
-D top_stage=eco6 --only slack,clocks,electrical,ir,routing` and by `make
clock-report` and `make flat-timing` with TOP_STAGE=eco6. The top's figures
below are eco-6's where the source names it, eco-5's from the make signoff
run otherwise. The slice's come from the make signoff run. runs/runs.csv
lists every run; runs/signoff.csv still holds eco-3's recorded figures. The
figures were written in the commit that this README was last changed in (see
`git log README.md`).

The design is not signed off. The slice gives SIGNOFF PASS. The top is routed
to GDS; on eco-6 the IR drop and the router are clean, and slack, clocks and
electrical miss; DRC and LVS each miss one item that stands as a `tool:` row,
all listed in signoff/pending.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained ingress rate, 8 streams | at least 31.0 bytes per cycle | 32.00 | bench `+test=workload` |
| Slice cells (synthesis) | about 22,000 (limit 44,000) | 22,767 | signoff size |
| Top's own cells (synthesis) | about 15,000 (limit 30,000) | 24,836 | synthesis statistics |
| Setup at SS, slice, routed | WNS 0 | +12.7 ps | signoff slack |
| Hold at FF, slice, routed | WNS 0 | +4.0 ps | signoff slack |
| Setup and hold, shift and capture, slice | WNS 0 | met at SS and FF | signoff slack |
| Setup at SS, top, routed | WNS 0 | -121.7 ps, 51 endpoints (eco-6; open) | signoff slack |
| Hold at FF, top, routed | WNS 0 | -30.7 ps in func, shift and capture; -21.8 ps at SS in shift and capture (eco-6; open) | signoff slack |
| Spine overflow at global route | 0 | 0 (grt-12) | runs/alkes_mms/rebuild.rst |
| Detailed-route violations, top | 0 | 0 (eco-6; eco-5 left 1) | signoff routing |
| Insertion, slice clock pin | at most 350 ps | 247.6 ps at SS, 165.7 ps at FF | make clock-report |
| Skew within a slice | at most 80 ps | 58 ps at SS, 42 ps at FF | make clock-report |
| Insertion from `clk`, skew across the block | 595 ps, 100 ps | 621.6 ps and 130.1 ps at SS, skew 104.7 ps at FF (eco-6; open) | make clock-report |
| Slew, capacitance | Liberty's limits | met in the slice; at the top 9 pins over the slew limit at SS (worst 532 ps), capacitance met (eco-6; open) | signoff electrical |
| Static IR per rail, slice, functional | 0.3% at peak | 0.262% (1.84 mV) | signoff ir |
| Static IR per rail, slice, shift | 0.3% | 0.068% | make shift-ir-slice |
| Static IR per rail, top, functional | 2.1% at peak | VDD 1.79%, VSS 1.85% at 576 mW (eco-5) | signoff ir |
| Static IR per rail, top, shift | 2.1% | VDD 0.74%, VSS 0.77% at 238 mW (eco-5) | make shift-ir-top |
| SLVT share | at most 35% of cells | 7.6% in the block (eco-5) | make slvt-share |
| Slice utilization | 54% planned | 51.8% | make partition-shape |
| Lookup latency | within 8 cycles of issue | 8 cycles, asserted in every bench run | rtl/alkes_lookup.sv |
| Mutants caught | 85% of 30, 70% of 20 in control | top 90% and 90%, slice 93% and 85% | signoff mutants |
| Coverage, lines and branches | 90% each | top 98.95% and 98.68% | signoff coverage |
| Scan chains | at most 800 flops | slice 8 of at most 519, top 9 of at most 796 | runs/*/scan_chains.txt |
| Scan shift simulation | every chain | slice 8 of 8, block 73 of 73 (eco-5) | make scan-shift |

## RTL freeze

The RTL of both levels was frozen at commit c5b317e. One change came after
it, with its reason from a report: `alkes_column_bank` is kept as a module of
its own through synthesis (commit 7ace388), because flat synthesis had merged
the four banks' equal registers into one bank's copies. It changes no
function. A later change to rtl/ needs a reason from a report, a review or a
failing test, given in its commit.

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan with its derived sizes
(doc/plan.rst), the review table (doc/design_review.rst), the reference model,
the RTL of both levels, the self-checking bench with its twelve runs, mutants
and coverage (both in CI), the four-state reset simulation, constraints for
func, shift and capture at both levels, and the slice. The slice is built
from a clean checkout by `make slice-eco` to GDS, and passes every check of
`signoff run signoff/alkes_slice.toml`: function, gate simulation, equivalence,
crossings, timing in all three modes at SS and FF, slew, clocks, power, IR,
DRC and LVS (LVS by a metal trace, since the kit has no LVS deck). Its chain
definitions, shift simulation, shift IR, SLVT share, clock figures, flat
timing and shape checks are run by the project's own scripts.

The top is routed to GDS on the routed slice's views, and `make signoff`
builds it from a clean checkout (route-9 and eco-5, commit 317ae17). On the
make signoff run its chain definitions, shift simulation (73 chains), gate
simulation, equivalence, RTL comparison, mutants, coverage, power, grid,
placement, constraint checks, shift IR, SLVT share, partition shape, well
taps, SRAM pads and the global route of the spine (no overflow) pass, and the
IR drop (VDD 1.79%, VSS 1.85%) is met since each M7 pair is centred on the
slices' centre lines. Open, and listed in signoff/pending with their figures
(eco-6, the flow's present ECO settings on route-9):

* Timing: setup -121.7 ps at SS (51 endpoints, column bank 0's
  `answer_rank` to the lookup unit's `result_age`), hold -30.7 ps at FF
  (column bank 3's scan inputs) and -21.8 ps at SS in shift and capture
  (`scan_in[4]` into slice 0). Route-9 read -106.7 ps and -83.0 ps before the
  ECO. The ECO's timer reads each net that it makes without a wire, since it
  times on sign-off's parasitics (eco-5 shows the worst of it), and the repair
  on the global route's estimate that would mend this stopped with RSZ-0074.
* Clock slew: 131.5 ps at TT on 8 register clock pins, at the decision unit's
  word registers below a leaf net that the ECO split; and `clk`'s port skew
  54.4 ps at SS on 3 of 604 port registers (limit 50 ps).
* Slew: 9 pins at SS, worst 532 ps; capacitance met.
* Block clock (`make clock-report`): insertion 621.6 ps and skew 130.1 ps at
  SS, skew 104.7 ps at FF. On route-9 the tree builder put two delay buffers
  (49 ps) on the trunk above every column. The ECO's clock balancing
  (flow/alkes_mms/clock_balance.tcl, ECO_CLOCK_BALANCE = 1) brought route-9's
  sinks from 508.9-632.9 ps to 494.8-586.9 ps in its own timing, but has not
  been routed in its present form, and is off.
* DRC marks 14,451 M4.W.3 faults (eco-5) on the lone M4 pads of the slice's
  SRAM supply vias, and LVS 3,464 n-wells without a tap, all at one x inside
  `u_slice_6`. Both stand as `tool:` rows. In the first, the top's run does not
  take the empty SRAM cells as their LEF pins, as the slice's run does. In the
  second, that slice's wells, taps and M1 in the top's GDS equal those of the
  other slices. The project's own checks stand in: `make sram-pads` finds every
  M4 pad over the SRAMs on a supply pin of its own net, and `make well-taps`
  finds a tap in every n-well of the top's GDS (both on eco-5).
* Flat timing of both levels (`make flat-timing`, eco-6) agrees with
  sign-off on setup (-121.7 ps) and on hold at FF (-30.7 ps). In shift at SS
  its worst hold is -34.8 ps at the `apb_prdata` outputs, where sign-off
  reads +112.0 ps of output hold: the two disagree there by 147 ps, and the
  cause has not been found.

The ECO stage (`make top-eco`, flow/alkes_mms/eco.tcl and eco_reroute.tcl)
rebuilds the power grid above M7, splits slow clock leaf nets, repairs slew
with the test pins free, then setup and hold in capture, shift and func on
sign-off's parasitics, and routes the top again from its global route. Its
switches (flow/eco.mk) stand at eco-3's settings; the clock balancing, finer
leaf splits (ECO_CLOCK_SPLIT_SPAN) and the repair on the global route's
estimate (ECO_GR_REPAIR) are built but off. `make signoff` runs the ECO on
sign-off's extraction of the routed top, and records both levels' sign-off
figures (`--record`) since commit 5555d85. `make handoff` wrote every view of
both levels in the make signoff run.

`HASH_LANES` = 4 is the only value built and tested. The SRAM views are
typical only, so every figure that rests on them is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `alkes_gear_pkg.sv` is generated by model/gen_gear.py |
| models/ | simulation models of the four SRAM macros |
| tb/ | the top-level bench |
| model/ | the reference model and the case generator |
| tests/cases/ | generated bench cases and the floorplan check's bad inputs |
| constraints/ | SDC of each level, one file for the three modes |
| flow/ | the make-driven Tcl flow of each level, scan, checks |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, plan, review table, integration notes |
| runs/ | run table (runs.csv), run records, pictures and report excerpts |

## Building and testing

The project needs the installed tools `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

The test command, which CI runs through `.ci/run`:

    make check

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the slice flow through placement, early sign-off of both levels'
constraints, the floorplan and scan target check with its self-test, the scan
shift self-test, and the four-state reset simulation with its self-test. It
takes about 12 minutes on 6 threads.

`make signoff` rebuilds both levels to GDS from a clean checkout, runs
`signoff` in full at both levels, the shift IR configurations and the
project's own checks, and writes the hand-off views (`make handoff`: GDS, LEF,
Liberty for each corner, netlist, SPEF and the SDC of each mode, under
build/handoff). It took 3 h 23 min on this machine and runs outside CI; its
steps' logs and results are in build/signoff_all.

Other targets: `make bench`, `make slice-place`, `make slice-eco`, `make chains`,
`make top-picture-final` (the routed top's picture, TOP_STAGE's database),
`make scan-shift LEVEL=alkes_slice`, `make shift-ir-slice`, `make own-checks`,
`make top-views`, `make top-grt`, `make cases` (regenerates tests/cases),
`make gear`, `make well-taps`, `make sram-pads` (each with a `-selftest`).
`make top-eco` repairs the routed top's timing on the parasitics of sign-off's
extraction (ECO_SPEF_DIR, by default build/signoff/alkes_mms/parasitics) and
routes it again. The own checks, the hand-off and the sign-off configurations
read the ECO's database; `TOP_STAGE=base` (make) and `-D top_stage=base`
(signoff) read the routed top before it.

