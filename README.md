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
The top's come from eco-3, the timing ECO on the route-8 database
(runs/alkes_mms/rebuild.rst): `signoff run signoff/alkes_mms.toml
-D top_stage=eco3 --record` and the project's own checks, run on the flow of
commit c1b86db (its database was built as ECO_VARIANT=eco3; the flow's default
variant is eco). Checks marked eco-2 ran on the run before it. runs/runs.csv
lists every run. The figures were written in the commit that this README was
last changed in (see `git log README.md`).

The design is not signed off. The slice gives SIGNOFF PASS. The top is routed
to GDS with no router violation and gives SIGNOFF OPEN: 23 checks pass, and
slack, clocks, electrical and IR miss, and DRC and LVS each miss one item
that stands as a `tool:` row, all listed in signoff/pending. 
| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained ingress rate, 8 streams | at least 31.0 bytes per cycle | 32.00 | bench `+test=workload` |
| Slice cells (synthesis) | about 22,000 (limit 44,000) | 22,767 | signoff size |
| Top's own cells (synthesis) | about 15,000 (limit 30,000) | 24,836 | synthesis statistics |
| Setup at SS, slice, routed | WNS 0 | +12.7 ps | signoff slack |
| Hold at FF, slice, routed | WNS 0 | +4.0 ps | signoff slack |
| Setup and hold, shift and capture, slice | WNS 0 | met at SS and FF | signoff slack |
| Setup at SS, top, routed | WNS 0 | -67.6 ps, 39 endpoints (open) | signoff slack |
| Hold at FF, top, routed | WNS 0 | -13.1 ps in func, shift and capture (open) | signoff slack |
| Spine overflow at global route | 0 | 0 (grt-11) | runs/alkes_mms/rebuild.rst |
| Detailed-route violations, top | 0 | 0 | signoff routing |
| Insertion, slice clock pin | at most 350 ps | 247.6 ps at SS, 165.7 ps at FF | make clock-report |
| Skew within a slice | at most 80 ps | 58 ps at SS, 42 ps at FF | make clock-report |
| Insertion from `clk`, skew across the block | 595 ps, 100 ps | 600.4 ps and 123.7 ps at SS, skew 110.7 ps at FF (open; route-7 met both) | make clock-report |
| Slew, capacitance | Liberty's limits | met in the slice; 29 pins over the slew limit at the top, capacitance met (open) | signoff electrical |
| Static IR per rail, slice, functional | 0.3% at peak | 0.262% (1.84 mV) | signoff ir |
| Static IR per rail, slice, shift | 0.3% | 0.068% | make shift-ir-slice |
| Static IR per rail, top, functional | 2.1% at peak | VDD 1.76%, VSS 2.33% (open) | signoff ir |
| Static IR per rail, top, shift | 2.1% | VDD 0.73%, VSS 0.96% at 237 mW (eco-2) | make shift-ir-top |
| SLVT share | at most 35% of cells | 7.4% in the block (eco-2) | make slvt-share |
| Slice utilization | 54% planned | 51.8% | make partition-shape |
| Lookup latency | within 8 cycles of issue | 8 cycles, asserted in every bench run | rtl/alkes_lookup.sv |
| Mutants caught | 85% of 30, 70% of 20 in control | top 90% and 90%, slice 93% and 85% | signoff mutants |
| Coverage, lines and branches | 90% each | top 98.95% and 98.68% | signoff coverage |
| Scan chains | at most 800 flops | slice 8 of at most 519, top 9 of at most 796 | runs/*/scan_chains.txt |
| Scan shift simulation | every chain | slice 8 of 8, block 73 of 73 (eco-3) | make scan-shift |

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

The top is routed to GDS on the routed slice's views, and its timing ECO
(eco-3) is routed again to GDS with no router violation. Its chain
definitions, shift simulation (73 chains), gate simulation, equivalence, RTL
comparison, mutants, coverage, power, grid, routing, placement, constraint
checks, SLVT share, partition shape and the global route of the spine (no
overflow since the fences are released before legalization) pass. Open, and
listed in signoff/pending with their figures:

* Timing: setup -67.6 ps at SS (39 endpoints) and hold -13.1 ps at FF in
  every mode. Before rerouting, the ECO's timer read setup +11.8 ps and hold
  +15.0 ps, so the misses come from routing the repaired netlist. eco-2 read
  -246.5 ps, since its slew repair had used 67 delay cells as repeaters of
  long wires; the ECO now bars them outside hold repair.
* Clock slew: 129.4 ps at TT on 11 register clock pins (50 before the ECO
  split 12 leaf nets).
* Slew: 29 pins at SS, worst a hold buffer at 428 ps.
* IR: VSS 2.33% at the slices' centres, where the nearest M7 VSS strap stands
  0.93 um from the node that the analysis loads; VDD 1.76%. M9 is built of
  2 um straps, the kit's width limit (route-8's 12 um straps broke it).
* Block clock: insertion 600.4 ps and skew 123.7 ps at SS (route-7: 589.4 and
  97.8 ps), from the top's own registers.
* DRC marks 14,693 M4.W.3 faults on the lone M4 pads of the slice's SRAM
  supply vias, and LVS 3,464 n-wells without a tap, all at one x inside
  `u_slice_6`. Both stand as `tool:` rows. In the first, the top's run does not
  take the empty SRAM cells as their LEF pins, as the slice's run does. In the
  second, that slice's wells, taps and M1 in the top's GDS equal those of the
  other slices. The project's own checks stand in: `make sram-pads` finds every
  M4 pad over the SRAMs on a supply pin of its own net, and `make well-taps`
  finds a tap in every n-well of the top's GDS.
* Flat timing of both levels (`make flat-timing`, eco-3) agrees with
  sign-off: setup -67.6 ps at SS, hold -13.1 ps at FF, and -10.9 ps in shift
  at FF.

The ECO stage (`make top-eco`, flow/alkes_mms/eco.tcl and eco_reroute.tcl)
rebuilds the power grid above M7, splits slow clock leaf nets, repairs slew,
then setup and hold in capture, shift and func on sign-off's parasitics, and
routes the top again from its global route. `make signoff` runs it on
sign-off's extraction of the routed top. `make signoff` has not yet been run
end to end from a clean checkout. `make handoff` has run end to end once, on a
copy of route-7's database (HANDOFF_TOP_RESULTS pointed at it).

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
`make top-eco` repairs the routed top's timing on the parasitics of sign-off's
extraction (ECO_SPEF_DIR, by default build/signoff/alkes_mms/parasitics) and
routes it again. The own checks, the hand-off and the sign-off configurations
read the ECO's database; `TOP_STAGE=base` (make) and `-D top_stage=base`
(signoff) read the routed top before it.

