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
The top's come from the runs named in runs/alkes_mms/clock_route.rst.
runs/runs.csv lists every run. The figures were made on the commit that this
README was last changed in (see `git log README.md`).

The design is not signed off. The slice gives SIGNOFF PASS. The top
has been placed, clock-tree built and globally routed, but not detailed-routed.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained ingress rate, 8 streams | at least 31.0 bytes per cycle | 32.00 | bench `+test=workload` |
| Slice cells (synthesis) | about 22,000 (limit 44,000) | 22,767 | signoff size |
| Top's own cells (synthesis) | about 15,000 (limit 30,000) | 21,906 | runs/sizing.rst |
| Setup at SS, slice, routed | WNS 0 | +12.7 ps | signoff slack |
| Hold at FF, slice, routed | WNS 0 | +4.0 ps | signoff slack |
| Setup and hold, shift and capture, slice | WNS 0 | met at SS and FF | signoff slack |
| Setup at SS, top | WNS 0 | -255.9 ps at global route, no repair after routing (open) | runs/alkes_mms/clock_route.rst |
| Spine overflow at global route | 0 | 85 (open) | runs/alkes_mms/clock_route.rst |
| Insertion, slice clock pin | at most 350 ps | 233 ps at SS, 151 ps at FF | make clock-report |
| Skew within a slice | at most 80 ps | 58 ps at SS, 42 ps at FF | make clock-report |
| Insertion from `clk`, skew across the block | 595 ps, 100 ps | 729 ps and 198 ps at SS (open) | runs/alkes_mms/clock_route.rst |
| Slew, capacitance | Liberty's limits | met in the slice | signoff electrical |
| Static IR per rail, slice, functional | 0.3% at peak | 0.262% (1.84 mV) | signoff ir |
| Static IR per rail, slice, shift | 0.3% | SHIFT_0.262% (1.84 mV) | make shift-ir-slice |
| Static IR per rail, top | 2.1% at peak | not run | |
| SLVT share | at most 35% of cells | 7.6% in the slice | make slvt-share |
| Slice utilization | 54% planned | 51.8% | make partition-shape |
| Lookup latency | within 8 cycles of issue | 8 cycles, asserted in every bench run | rtl/alkes_lookup.sv |
| Mutants caught | 85% of 30, 70% of 20 in control | top 90% and 90%, slice 93% and 85% | signoff mutants |
| Coverage, lines and branches | 90% each | top 98.95% and 98.68% | signoff coverage |
| Scan chains | at most 800 flops | slice 8 chains of at most 519 flops | runs/alkes_slice/scan_chains.txt |
| Scan shift simulation, slice | every chain | 8 of 8 chains pass | make scan-shift |

## RTL freeze

The RTL of both levels is frozen as of commit c5b317e. A later change to rtl/
needs a reason from a report, a review or a failing test, given in its commit.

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

Open, and listed in signoff/pending:

* The top has no detailed-routed database. Global route leaves 85 overflows
  around the ingress fence, and detailed routing stopped at 12,031 violations
  after its first pass. No `signoff` check after synthesis has run on the top.
* The top's clock tree misses its limits (729 ps of insertion and 198 ps of
  skew at SS), because the column banks' registers span the spine and are
  clocked from the centre root.
* The top was laid out with eight chains of 851 flops. The scan ports have
  since widened to nine top chains (73 bits), which the top must be rebuilt
  with. The top's shift simulation, flat timing of the whole block, the top's
  IR in both modes and the hand-off views of the top wait for that database.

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
`make gear`.
