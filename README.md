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

## Targets and results

The slice's figures come from `signoff run signoff/alkes_slice.toml` on the
route-6 database, recorded in runs/signoff.csv and runs/alkes_slice/route_2.rst.
The top's come from the route-7 database (runs/alkes_mms/rebuild.rst), before
its timing ECO: `signoff run signoff/alkes_mms.toml --record`, trial IR runs
and the project's own checks. runs/runs.csv lists every run. The figures were
made on the commit that this README was last changed in (see
`git log README.md`), with the flow of commit 7c22d4d.

The design is not signed off. The slice gives SIGNOFF PASS. The top is routed
to GDS with no router violation, and its recorded run gives SIGNOFF FAIL only
because four pending rows (grid, routing, gatesim, constrained) no longer had
a miss to hold. Those rows are removed. Slack, clocks, electrical and IR miss,
and DRC and LVS each miss one item that stands as a `tool:` row, all listed in
signoff/pending.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained ingress rate, 8 streams | at least 31.0 bytes per cycle | 32.00 | bench `+test=workload` |
| Slice cells (synthesis) | about 22,000 (limit 44,000) | 22,767 | signoff size |
| Top's own cells (synthesis) | about 15,000 (limit 30,000) | 24,836 | synthesis statistics |
| Setup at SS, slice, routed | WNS 0 | +12.7 ps | signoff slack |
| Hold at FF, slice, routed | WNS 0 | +4.0 ps | signoff slack |
| Setup and hold, shift and capture, slice | WNS 0 | met at SS and FF | signoff slack |
| Setup at SS, top, routed | WNS 0 | -90.7 ps, 135 endpoints (open) | signoff slack |
| Hold at FF, top, routed | WNS 0 | -58.0 ps in func, shift and capture (open) | signoff slack |
| Spine overflow at global route | 0 | 211 tracks at column bank 2's west edge (open) | runs/alkes_mms/rebuild.rst |
| Detailed-route violations, top | 0 | 0 | signoff routing |
| Insertion, slice clock pin | at most 350 ps | 247 ps at SS, 165 ps at FF | make clock-report |
| Skew within a slice | at most 80 ps | 58 ps at SS, 42 ps at FF | make clock-report |
| Insertion from `clk`, skew across the block | 595 ps, 100 ps | 589.4 ps and 97.8 ps at SS, 424.3 ps and 89.7 ps at FF | make clock-report |
| Slew, capacitance | Liberty's limits | met in the slice; 26 pins over at the top (open) | signoff electrical |
| Static IR per rail, slice, functional | 0.3% at peak | 0.262% (1.84 mV) | signoff ir |
| Static IR per rail, slice, shift | 0.3% | 0.068% | make shift-ir-slice |
| Static IR per rail, top, functional | 2.1% at peak | 4.9% on route-7's grid, 3.3% in a trial with the wider M8 and M9 that the grid script now builds (open) | signoff ir, runs/alkes_mms/rebuild.rst |
| Static IR per rail, top, shift | 2.1% | 2.08% on VDD at 237 mW on route-5 (open) | make shift-ir-top |
| SLVT share | at most 35% of cells | 7.6% in the slice, 7.0% in the top, 7.5% in the block (route-5) | make slvt-share |
| Slice utilization | 54% planned | 51.8% | make partition-shape |
| Lookup latency | within 8 cycles of issue | 8 cycles, asserted in every bench run | rtl/alkes_lookup.sv |
| Mutants caught | 85% of 30, 70% of 20 in control | top 90% and 90%, slice 93% and 85% | signoff mutants |
| Coverage, lines and branches | 90% each | top 98.95% and 98.68% | signoff coverage |
| Scan chains | at most 800 flops | slice 8 of at most 519, top 9 of at most 796 | runs/*/scan_chains.txt |
| Scan shift simulation | every chain | slice 8 of 8, block 73 of 73 (route-7) | make scan-shift |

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

The top is routed to GDS (route-7) on the routed slice's views. Its chain
definitions, shift simulation (73 chains), gate simulation, equivalence, RTL
comparison, mutants, coverage, power, grid, routing, constraint checks and the
block's clock insertion and skew pass. Open, and listed in signoff/pending
with their figures:

* Timing: setup -90.7 ps at SS and hold -58.0 ps at FF in every mode. The tree
  step now repairs hold in shift and capture as well as func. The ECO stage
  that should repair the rest does not yet give a usable database (see below).
* Clock slew: 151.6 ps at TT on column bank 3's registers, whose leaf net
  spans 165 um of the spine.
* Slew: 26 pins at column bank 2's `beat_data_out` registers, and one chain
  output (`scan_out[65]`) without a buffer.
* IR: 4.9% on each rail at 576 mW, twice the power that the grid was sized
  for. M9 straps of 12 um and M8 pairs every 6.25 um bring it to 3.3% (trial
  run), and M7 pairs every 5.4 um as well to 2.5%. The grid script now builds
  the first change, which route-7 was not built with. The M7 change is not
  made yet, since on a routed top it moves M6 strap ends.
* DRC marks 14,597 M4.W.3 faults on the lone M4 pads of the slice's SRAM
  supply vias, and LVS 3,464 n-wells without a tap, all at one x inside
  `u_slice_6`. Both stand as `tool:` rows. In the first, the top's run does not
  take the empty SRAM cells as their LEF pins, as the slice's run does. In the
  second, that slice's wells, taps and M1 in the top's GDS equal those of the
  other slices. The project's own checks stand in: `make sram-pads` finds every
  M4 pad over the SRAMs on a supply pin of its own net, and `make well-taps`
  finds a tap in every n-well of the top's GDS.
* Flat timing of both levels (`make flat-timing`, route-7) agrees with
  sign-off: setup -90.7 ps at SS, hold -58.0 ps at FF, and -54.3 ps in shift
  at FF from slice 0 into column bank 0.

The ECO stage (`make top-eco`, flow/alkes_mms/eco.tcl) rebuilds the power
grid, repairs slew, then setup and hold in capture, shift and func on
sign-off's parasitics, and reroutes. On route-7 its timer read every mode
clean before rerouting (setup +10.1 ps, hold +15.0 ps). Its detailed route
then stalled at 384 violations at column bank 2's west edge, where global
route had left its overflow and most of the new buffers went, and its own
extraction read -3,039 ps of setup there. It was not signed off, and route-7
stays the signed-off database (runs/alkes_mms/rebuild.rst, eco-1). Room at
that edge is the next step.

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
build/handoff). It takes hours and runs outside CI.

Other targets: `make bench`, `make slice-place`, `make slice-eco`, `make chains`,
`make scan-shift LEVEL=alkes_slice`, `make shift-ir-slice`, `make own-checks`,
`make top-views`, `make top-grt`, `make cases` (regenerates tests/cases),
`make gear`, `make well-taps`, `make sram-pads` (each with a `-selftest`).
`make top-eco` rebuilds the routed top's power grid, repairs its timing in
every mode on the parasitics of the last `signoff run signoff/alkes_mms.toml`
(build/signoff/alkes_mms/parasitics) and reroutes it. The sign-off configuration reads the routed top, and the ECO's
database with `-D top_stage=eco`.
