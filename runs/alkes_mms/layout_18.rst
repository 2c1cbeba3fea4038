The top laid out again with a mended clock tree (layout 18)
===========================================================

Layout 17 left the top's clock outside the block's limits: eco-17 read
714.8 ps of insertion and 148.1 ps of skew at SS (limits 595 ps and 100 ps),
one clock gating check from ``out_ready`` missed setup by 25.9 ps, and 18
register clock pins read over 60 ps of clock slew at TT. Layout 18 changes
only the top's clock tree step and the timing ECO's clock balancing; the RTL,
the constraints, the slice (route-7 after its ECO, signed off) and the slice
views are those of layout 17. The top was built again from its synthesis by
``SIGNOFF_FROM=top make signoff`` at commit bd369b9 (12 threads), into a top
build folder whose results had been moved away; synthesis, floorplan and
placement repeated layout 17's byte for byte (3_place.odb of both has the same
SHA-1). The runs are numbered 18 (cts-18, route-18, eco-18).

Cause of cts-17's late branches
-------------------------------

Traced on cts-17's database (OpenROAD, 4_cts.odb, placement parasitics):

- The tree builder's clock net repair had put repeaters (``wire*``) on four
  leaf nets that reached a distant register. The tree step's leaf placement
  (flow/alkes_mms/clock_leaves.tcl, ``place_clock_leaves``) treated each such
  repeater as a leaf buffer and brought it to its registers, which stretched
  the leaf net that fed it: ``clknet_leaf_42_core_clk_regs`` ran 204 um to
  ``wire25864``, whose branch stood at 648.5 ps before balancing (91 ps after
  the window), and ``clknet_4_13__leaf_u_decision.held_clk`` ran 175 um to
  ``wire25874`` (619.6 ps, nothing above it that the balancing could take out).
  The second is the leaf on which eco-17's 18 slow clock pins hung. A leaf net
  that feeds a repeater is no leaf for the split of spread leaves either, so
  neither was split.
- The ungated registers sat at the window's early end. Most of the top's
  registers hang below clock gates, whose branches end late in the window, so
  the mean arrival from which the port budgets count lies near its end. On
  cts-18t1 (below), with the repeaters taken out and the window of 80 ps, the
  egress queue's registers, which take ``out_ready``, were clocked about
  130 ps before that mean (425.7 ps against 558.8 ps, derated, at SS).

The tree step now takes out each clock net repeater that drives registers
alone and hangs its registers on the net that fed it, ahead of the leaf
placement, rehang and split (``dissolve_leaf_repeaters``), and the balancing
window after the tree and after the global route is 40 ps wide
(``CTS_BALANCE_SKEW``). Tried on layout 17's placement (runs.csv):

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Balancing buffers
     - Sinks at SS after balancing
     - Setup after the tree's repair
   * - cts-17
     - 80 ps
     - 1,245
     - 459.7 to 601.2 ps
     - -0.8 ps
   * - cts-18t1 (repeaters taken out)
     - 80 ps
     - 11
     - 456.2 to 539.7 ps
     - -23.6 ps at ``u_egress_queue.count[2]``
   * - cts-18t3
     - 60 ps
     - 94
     - 456.2 to 539.7 ps
     - -5.5 ps
   * - cts-18t2
     - 40 ps
     - 323
     - 456.2 to 539.7 ps
     - 0.0 ps

The earliest sink is the same in each, and the balancing delays a slice only
with its whole column: read from the logs, the slices' pins stood at 307.2 to
309.3 ps, so their registers, 149.0 to 230.4 ps below the pin in the view,
span the window by themselves, and the block's spread after the tree cannot
be narrower than theirs.
The tree's repeaters taken out were ``wire25864``, ``wire25865``,
``wire25873`` and ``wire25874`` (17 registers). With them gone, the widest
register leaf net after the tree spans 169.5 um (a leaf of the held clock
with a dummy load of the tree builder 115 um from its registers), against
222.6 um on cts-17; at SS on the placement's estimate no register clock pin
reads over 50 ps of clock slew (worst 49.4 ps).

cts-18 and route-18
-------------------

- cts-18 repeated cts-18t2 to the database's checksum: 4 repeaters taken out,
  21 leaf copies, 323 balancing buffers, sinks 456.2 to 539.7 ps, setup 0.0 ps
  and hold +15.0 ps after the tree's repair.
- route-18: no overflow; the balancing on the global route's wires added 458
  buffers and ended at 485.3 to 575.9 ps (slices' pins 336.3 to 341.1 ps); setup
  -77.8 ps and hold -77.0 ps at the global route (route-17: -107.0 and
  -36.7 ps). The detailed router ended at 0 violations.
- Sign-off's extraction of route-18 (``signoff run --only parasitics``): func
  setup -55.5 ps at SS (44 endpoints), hold -57.0 ps at FF (279 endpoints).

The ECO's balancing on route-18
-------------------------------

The first run of the ECO on route-18 (the window ending at the latest sink,
as on eco-17) read the sinks at 462.9 to 629.8 ps at SS and added 270
buffers, which would have left the block's insertion at about 630 ps; it was
stopped in its detailed route. Traced on route-18 with sign-off's extraction,
the latest sinks were:

- leaves of the ungated registers that the balancing after the tree and
  after the global route had delayed by two to four buffers each, and whose
  trunk the detailed router laid partly on M2 to M4
  (``clknet_0_core_clk_regs``: 53 ps of wire at SS, on a net of 286 um);
- leaves of the decision unit's held clock, with two or three such buffers;
- the lookup unit's request branch (about 596 ps), with no delay buffer above
  it: its gate takes its clock through five buffers and about 330 um of wire
  from a core root 50 um away.

The ECO's balancing now ends its window at 587 ps (the limit less 8 ps for
the ECO's own routing, less its guard of 8 ps: 579 ps), may take out its own
earlier buffers (``clock_balance_*``) as well as the tree builder's, and moves a
late branch's clock gate above the buffer that drives it where no delay
buffer is left (flow/alkes_mms/clock_balance.tcl, flow/eco.mk).

The ECO in two rounds (eco-18r1, eco-18)
----------------------------------------

- eco-18r1, ``make top-eco`` on route-18 with sign-off's extraction of it
  (the sources of commit 68ab2c4): 32 delay buffers taken out, the request
  gate moved above ``wire25871`` (20.1 ps), 3 buffers added; sinks 480.7 to
  577.2 ps at SS (skew 96.4 ps), slices' pins 331.7 to 343.6 ps. 1,096 cells
  added, every signal net routed again, 0 router violations. Routed, func
  setup read -28.0 ps at SS; the post-route pass swapped 83 cells to SLVT and
  ended at +7.6 ps. Hold read -19.4 ps at FF on 13 scan inputs of
  ``u_lookup.u_desc_queue_6.open_part_0`` in func, capture and switch, the same
  on sign-off's extraction: their chain comes from ``u_desc_queue_0``'s gated
  branch, and the capturing branch passes a clock stage (``max_length25872``
  behind ``delaybuf_21_clk``) that read 70 ps at FF once routed, where the
  repair had counted on its estimate. Sign-off's clocks check on eco-18r1
  (``--only parasitics,clocks``) passed every item, TT clock slew included.
- eco-18, the second round (``make top-eco`` on eco-18r1 with sign-off's
  extraction of it, as ``make signoff`` now runs it, commit e718fbe): the
  balancing read 472.9 to 582.2 ps and added 28 buffers, took out 1 (485.2 to
  576.4 ps, skew 91.2 ps; slices' pins 336.2 to 346.0 ps); repair added 246
  cells; every signal net routed again, 0 router violations. Routed, on the
  ECO's extraction: func setup +11.6 ps at SS and hold +8.7 ps at FF, capture
  hold +8.7 ps, shift hold +14.8 ps; the post-route pass had nothing under its
  margin.

Sign-off of eco-18
------------------

The steps of ``make signoff`` after the ECO ran by hand on eco-18 in the
order and with the arguments of scripts/signoff.sh, on the slice's sign-off
report of layout 17, once the two pending rows that eco-18 mends (clock slew
at TT and func setup at SS) had been removed; sign-off's clocks check on
eco-18r1 had already passed every item.

- ``signoff run signoff/alkes_mms.toml -j 8 --record``: SIGNOFF OPEN, 27
  checks pass; drc (M4.W.3, 13,734 markers on 512 of the die's 2,560 windows)
  and lvs (3,472 n-wells) are open on their ``tool:`` rows, tried again with
  signoff 1.6d. Setup +11.6 ps at SS in func, hold +8.7 ps at FF in every
  mode, switch setup +599.7 ps at SS; clock slew at TT at most 58.4 ps; IR
  1.79% (VDD) and 1.85% (VSS) at 576.5 mW; 25,250 cells of the top's own at
  synthesis; coverage 100% and 100%, mutants 93.3% and 100% in control.
- ``make flat-timing``: every mode met at SS and FF; func setup +11.6 ps at
  SS, hold +1.0 ps at FF on the slice's SRAM write data pin of layout 17,
  switch setup +573.7 ps (runs/alkes_mms/flat_timing_eco18.txt).
- ``make clock-report``: the block's insertion 578.4 ps and skew 80.6 ps at
  SS, 408.1 ps and 68.0 ps at FF (limits 595 ps and 100 ps); the latest sink
  is ``u_decision.held_slice[7]`` (runs/alkes_mms/clock_report_eco18.txt).
- ``make scan-enable``: every column met at SS and FF; column 0 at most
  1,074.1 ps from the pin at SS (setup +538.6 ps), column 3 hold +455.4 ps at
  FF (runs/alkes_mms/scan_enable.txt).
- ``make shift-ir-top``: at most 0.77% at 237.6 mW. ``make slvt-share``: 9.0%
  of the top's cells, 7.9% of the block's. ``make partition-shape``, ``make
  well-taps``, ``make sram-pads``, ``make fourstate``: pass. ``make chains``
  and ``make scan-shift`` at both levels: top chains at most 786 flops, 73 of
  73 chains shifted, the slice's 8 of 8.
- ``make handoff``: the hand-off views of both levels, from route-7 and
  eco-18, under build/handoff (348 s); ``make handoff-check`` passes at both
  levels.
