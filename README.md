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

The routed top (eco-13, `make top-picture-final`): the eight slices in two
rows, the spine between them with its cells (dark) and signal wires (grey on
M2 to M4, green above), the clock muxes and trunk repeaters (red), and the M9
straps of VDD (red) and VSS (blue) through the bump columns.

## Targets and results

The figures come from `make signoff` at commit b1f48d0
(runs/alkes_mms/rebuild.rst, "make signoff at b1f48d0"), which started from a
clean checkout of that commit into an empty build folder and ran to the
hand-off without the checkout moving. Its top is route-13 and its ECO eco-13.
Later commits change only documents, records and pending rows. runs/runs.csv
lists every run, and runs/signoff.csv holds the figures that sign-off recorded.

The design is not signed off. The slice gives SIGNOFF PASS. The top gives
SIGNOFF FAIL with 25 checks passing and four failing: slack, routing, lvs and
drc. It misses setup at SS by 3.9 ps on one endpoint, through a hold buffer
that the ECO put on a register's output; its router left 21 violations, 20 of
them at the `in_tdata` pins on the west edge (drc finds 2 M4 bends at one of
them) and one a short of `net24652` to VDD, which lvs also finds; and the clock
report reads 109.3 ps of block skew at SS against 100 ps. Hold is met in
every mode, and slew, capacitance, clock slew and port skew are met on every
pin: the tree now moves registers that lay far from their leaf buffer, and
the ECO repairs slew with a margin for its second route. Besides those
misses, DRC and LVS each keep one item that stands as a `tool:` row.
signoff/pending lists what still misses.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained ingress rate, 8 streams | at least 31.0 bytes per cycle | 32.00 | bench `+test=workload` |
| Slice cells (synthesis) | about 22,000 (limit 44,000) | 22,767 | signoff size |
| Top's own cells (synthesis) | about 15,000 (limit 30,000) | 24,456 | signoff size |
| Die area | at most 251,000 um2 | 250,876 um2 (793.71 x 316.08 um) | signoff goals |
| Setup at SS, slice, routed | WNS 0 | +12.7 ps | signoff slack |
| Hold at FF, slice, routed | WNS 0 | +4.0 ps | signoff slack |
| Setup and hold, shift and capture, slice | WNS 0 | met at SS, TT and FF | signoff slack |
| Setup at SS, top, routed | WNS 0 | -3.9 ps on 1 endpoint (open; 3 endpoints in flat timing) | signoff slack, make flat-timing |
| Hold, top, every mode | WNS 0 | met in every mode: +6.0 ps at FF in sign-off, +4.0 ps in flat timing | signoff slack, make flat-timing |
| Global-route overflow, top | 0 | 0 (route-13) | global route log |
| Detailed-route violations, top | 0 | 21 (open): 20 at `in_tdata` pins, 1 short to VDD; route-13 before the ECO had 1 | signoff routing |
| Insertion, slice clock pin | at most 350 ps | 254.9 to 258.1 ps at SS, 169.5 to 171.8 ps at FF (the slice pin's driver counted) | make clock-report |
| Skew within a slice | at most 80 ps | 57.9 ps at SS, 42.3 ps at FF | make clock-report |
| Insertion from `clk`, skew across the block | 595 ps, 100 ps | 591.9 ps and 109.3 ps at SS (skew open), 419.8 ps and 95.3 ps at FF | make clock-report |
| Clock slew at TT | at most 60 ps | met at both levels | signoff clocks |
| Port skew at port registers | at most 50 ps | met at both levels | signoff clocks |
| Slew, capacitance | Liberty's limits | met at both levels; no slice input pin over the views' 80 ps | signoff electrical |
| Static IR per rail, slice, functional | 0.3% at peak | 0.262% (1.84 mV) | signoff ir |
| Static IR per rail, slice, shift | 0.3% | 0.068% at 29 mW | make shift-ir-slice |
| Static IR per rail, top, functional | 2.1% at peak | VDD 1.79%, VSS 1.85% at 575 mW | signoff ir |
| Static IR per rail, top, shift | 2.1% | VDD 0.74%, VSS 0.77% at 237 mW | make shift-ir-top |
| SLVT share | at most 35% of cells | 7.6% in the block | make slvt-share |
| Slice utilization | 54% planned | 51.8% | make partition-shape |
| Lookup latency | within 8 cycles of issue | 8 cycles, asserted in every bench run | rtl/alkes_lookup.sv |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93% and 100%, slice 93% and 90% | signoff mutants |
| Coverage, lines and branches | 90% each | top 100% and 100%, slice 100% and 100% | signoff coverage |
| Scan chains | at most 800 flops | slice 8 of at most 519, top 9 of at most 756 | runs/*/scan_chains.txt |
| Scan shift simulation | every chain | slice 8 of 8, block 73 of 73 | make scan-shift |
| Four-state reset simulation | no control output unknown | pass | make fourstate |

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
doc/design_review.rst). A later change to rtl/ needs a reason from a report, a
review or a failing test, given in its commit.

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan with its derived sizes
(doc/plan.rst), the review table (doc/design_review.rst), the reference model,
the RTL of both levels, the self-checking bench with its twelve runs, mutants
and coverage (all in CI), the four-state reset simulation, constraints for
func, shift and capture at both levels, and the slice, which passes every check
of `signoff run signoff/alkes_slice.toml`. At the top (eco-13), hold in every
mode, slew and capacitance on every pin, clock slew at TT and the port skew of
every clock, the block's insertion at SS and FF and its skew at FF, IR in func
and shift, equivalence, crossings, gate-level simulation, the chains and the
shift simulation through all 73, the SLVT share, the partition shape, well
taps and SRAM pads pass.

Open (signoff/pending holds each with its figure):

* Setup at SS: -3.9 ps on one endpoint of eco-13, `u_lookup.take_slice[0]` to
  `u_lookup.request_key[1]`, through `hold31085`, an HB4xp67 that the ECO's
  hold repair put on the register's output (144.5 ps). eco-12a and eco-12c met
  setup on route-12 with the same ECO.
* Routing: 21 router violations on eco-13, the same after every net was routed
  again from the guides. Twenty lie at `in_tdata` pins on the west edge (M4;
  drc finds 2 M4 bends on `in_tdata[42]`), where route-13 already had one and
  590 cells stand within 4 um of the edge over 35 um of height; one is
  `net24652` shorted to VDD on M3 at x = 121.4 um, which lvs also reports. eco-12c on route-12 routed without a marker. The
  cause on route-13 was not traced.
* Block skew at SS: 109.3 ps (limit 100 ps), from column bank 1's credit
  registers (482.6 ps) to the decision unit's held registers (591.9 ps); the
  insertion, 591.9 ps, is within 595 ps, and FF is met (95.3 ps). Balanced on
  the global route's estimate the block reads 76 to 92 ps of nominal skew
  (runs/alkes_mms/clock_closure.rst, grt-12 and grt-13); the routed wires move
  the west units earlier and the held registers later by about 20 ps. Tried:
  balancing at the tree, again on the global route, in the ECO (eco-11b), a
  narrower window on the global route (grt-13a) and moving the held gate's
  clock input up the tree (grt-13e). The held registers' gate takes its clock
  through four levels of the clock gates' tree and a max-length repeater, and
  the slices' own spread fills most of the window.
* DRC marks M4.W.3 faults on the lone M4 pads of the slice's SRAM supply vias,
  and LVS 3,464 n-wells without a tap, all at one x inside `u_slice_6`. Both
  stand as `tool:` rows, unchanged with signoff 1.6d on eco-13 (14,211 and
  3,464, as on eco-11). In the first, the top's run does not take the empty
  SRAM cells as their LEF pins, as the slice's run does. In the second, that slice's wells, taps and M1 in the top's
  GDS equal those of the other slices. The project's own checks stand in:
  `make sram-pads` finds every M4 pad over the SRAMs on a supply pin of its own
  net, and `make well-taps` finds a tap in every n-well of the top's GDS (both
  on eco-13).
* The hand-off that `make signoff` writes under build/handoff comes from
  eco-13 (`make handoff-check` PASS on both levels), a top that is not signed
  off. doc/integration.rst gives eco-13's clock and IR figures.

`HASH_LANES` = 4 is the only value built and tested. The SRAM views are
typical only, so every figure that rests on them is an estimate. Release 1.0 (eco-8)
and its open items are described in doc/release.rst.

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
project's own checks, and then writes the hand-off views (`make handoff`, under
build/handoff): for each level GDS, a LEF abstract, Liberty at SS, FF and TT,
the gate netlist, SPEF at each corner, the SDC of each mode, the chain
definitions and both IR reports, with a MANIFEST of each file's database, stage
and checksum, held to its database by `make handoff-check`. It took 2 h 50 min
at a302bf1 and 3 h 17 min at b1f48d0 on this machine, and runs outside CI; its steps' logs and results
are in build/signoff_all. `make signoff SIGNOFF_FROM=top` starts at the top's
build, on the slice already in the build folder.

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

