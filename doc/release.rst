Alkes-MMS releases
==================

Release 1.1
-----------

Release 1.1 is commit 083438c: the Alkes-MMS match-mode selector of commit
6c18eb4, with the databases that ``make signoff`` built and judged at that
commit (the slice, and the top's route-14 with its timing ECO eco-15). The commits after
6c18eb4 change no RTL, bench, constraint, flow step or sign-off
configuration: they bring records, documents and report excerpts in line
with that run, make ``make signoff`` wait for the slice's sign-off report
before the top's sign-off (runs/alkes_mms/rebuild.rst, "The top's power
without the slice's sign-off report"), print the own checks' paths from the
project's root, and add the drc coverage count. ``make signoff`` at any of
these commits rebuilds the same databases. rtl/ and tb/ are locked as
released (``signoff lock``), so a later functional change comes as an ECO on
these databases.

Release 1.1 supersedes release 1.0. The slice is signed off. The top is
routed to GDS with setup and hold met in every mode and every own check
passing, and is open on the two ``tool:`` rows below, so the top is not
signed off by the sign-off command's own terms.

Contents
~~~~~~~~

The contents are those of release 1.0 (below). ``make signoff`` writes the
hand-off under build/handoff from eco-15 and its slice, and ``make
handoff-check`` passed at both levels on those databases, in that run and
again for this release.

Sign-off state
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - ``signoff run``
     - ``signoff run --release``
   * - ``alkes_slice``
     - the slice of make signoff at 6c18eb4 (route-6's flow)
     - SIGNOFF PASS, 27 checks (setup +12.7 ps at SS, hold +4.0 ps at FF)
     - SIGNOFF PASS, 28 checks (the record check
       besides), not applicable: frozen, antenna, rebuilt, levels, goals,
       faults
   * - ``alkes_mms``
     - eco-15, the timing ECO of make signoff at 6c18eb4 on route-14
     - SIGNOFF OPEN: 27 checks pass; drc and lvs are open on their
       ``tool:`` rows alone (M4.W.3, 14,211 markers; wells, 3,464)
     - SIGNOFF FAIL: 28 checks pass; drc fails on
       ``rule/M4.W.3`` (14,211 markers) and lvs on ``wells`` (3,464), the
       two ``tool:`` rows below, and on nothing else

The ``signoff run`` column is make signoff at 6c18eb4 (runs/alkes_mms/rebuild.rst,
"make signoff at 6c18eb4"). The ``signoff run --release`` column comes from
runs of signoff 1.6d on the same databases, with the configuration of commit
f6eab5a, which differs from 6c18eb4's only in records: the slice's on 3
threads (25 minutes) and the top's on 6 threads (64 minutes). ``--release``
lets nothing stay open, so the top's two ``tool:`` rows fail it. In the top's
run every other item of drc (GDS wires and cells, the deck) and of lvs (GDS
wires and cells, devices, ports, shorts, opens) passed, and so did record,
levels and goals, with the same figures as make signoff at 6c18eb4: setup
+13.5 ps at SS, hold +7.5 ps at FF, 575.05 mW, IR 1.79% and 1.85%.

Open items
~~~~~~~~~~

These are the rows of signoff/pending at this release, in full.

.. list-table::
   :header-rows: 1

   * - Row
     - Reason and figure
   * - ``alkes_mms:lvs:wells``
     - tool: 3,464 n-wells reported without a tap, all at one x inside
       u_slice_6 (x = 676.269 um on eco-2, eco-3, eco-5, eco-8, eco-9, eco-11,
       eco-13 and eco-15, the last four with signoff 1.6d), whose n-well,
       active, nselect and M1 shapes in the top's GDS equal those of slices 0,
       2 and 4 (XOR empty on route-7), and whose slice GDS passes its own lvs.
       make well-taps stands in: every n-well of eco-15's GDS reaches a tap
       (runs/alkes_mms/well_taps.txt)
   * - ``alkes_mms:drc:rule/M4.W.3``
     - tool: the top's drc reads the slice's GDS, whose SRAM cells are empty,
       and fills such cells with their LEF pins only for macros placed at its
       own level; with lef and lib on the four SRAM [[macro]] entries it still
       gave 15,077 markers (route-5), 14,771 on eco-8, 14,849 on eco-9, 14,211
       on eco-11, eco-13 and eco-15 (signoff 1.6d), all at lone M4 pads of the
       SRAM supply vias, whose rails only the LEF holds. The slice's own drc
       fills them and passes. make sram-pads stands in: each of the 62,528 M4
       shapes over the 64 SRAMs lies on one supply pin of its own net in the
       SRAM's LEF (runs/alkes_mms/sram_pads.txt, eco-15)

DRC coverage
~~~~~~~~~~~~

Sign-off's drc runs the deck on a sample of 10 um windows of each die: a
fifth of the slice's 247 and 512 of the top's 2,560 in each run. To see more
of each layout, sign-off's drc was run with four further seeds at each level
on the release's databases (``make drc-seeds``), each into its own folder,
and ``make drc-coverage`` counted the tiles that the five draws checked
together (runs/alkes_slice/drc_coverage.txt,
runs/alkes_mms/drc_coverage.txt).

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Tiles checked together
     - Judged markers in each draw
   * - ``alkes_slice``
     - sign-off's own and seeds 2 to 5, 50 windows each
     - 112 of 247 (45.3%)
     - none
   * - ``alkes_mms``
     - sign-off's own and seeds 2 to 5, 512 windows each
     - 1,342 of 2,560 (52.4%)
     - M4.W.3 only: 14,211, 14,646, 12,572, 13,071 and 14,963

The draws overlap, so about half of each die has been through the deck, and
the rest has not. Every judged marker of the top is of the M4.W.3 class of
its ``tool:`` row; no other class came up in any draw at either level. The
markers that stock blocks have too (17 rules at the top, 13 at the slice) are
counted in the coverage records and not judged. The layout is DRC clean only
in this sense: on about half of its area, apart from the ``tool:`` row.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM views are typical only. Every timing, power and IR figure that
  rests on them is an estimate, and the SRAMs are derated by 10%.
- ``HASH_LANES`` = 4 is the only value built and tested.
- Margins left on eco-15 (make signoff at 6c18eb4): block insertion 583.9 ps
  against the limit of 595 ps and skew 88.7 ps against 100 ps at SS, both
  over the plan's 550 ps and 80 ps; setup +13.5 ps at SS; hold +7.5 ps at FF
  in sign-off and +4.0 ps in flat timing, which reads the slices' own wires
  and cells in place of their timing views.
- The timing ECO is large for a closing step: it added 897 cells (36 clock
  balancing buffers among them), routed every signal net of the top again
  from its global route, and swapped 24 cells to SLVT after routing. Its
  figures hold for this database only; a change to the routed top needs the
  ECO run again.
- The layout holds no spare cells, so a later change cannot be made in
  metal alone: it is an all-layer ECO.
- The lookup's column answer registers are not fenced beside the merge
  (*Alkes-MMS design review*, R24): on eco-15 95 of the 96 ``column_rank``
  registers stand within 30 um of ``result_age``, and setup holds, but
  nothing in the flow keeps them there.

Release 1.0
-----------

Superseded by release 1.1. The text below is as it was written for release
1.0.

Release 1.0 is the Alkes-MMS match-mode selector as ``make signoff`` built and
judged it at commit 2aa2462: the RTL and testbench of both levels, the
constraints of every mode, the make-driven flow from synthesis to GDS with its
timing ECO, the sign-off configurations, the project's own checks, and the
hand-off views that ``make handoff`` writes from the databases that sign-off
judged. The slice is signed off. The top is routed to GDS and is not signed
off, with the open items below.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - specification, plan, review table, integration notes
     - doc/interface.rst, doc/plan.rst, doc/design_review.rst, doc/integration.rst
   * - RTL and testbench
     - rtl/, tb/, model/, tests/cases/
   * - constraints, one file per level for func, shift and capture
     - constraints/
   * - flow, timing ECO, scan and own checks
     - flow/, scripts/, Makefile
   * - sign-off configurations and locked limits
     - signoff/
   * - run table and run records
     - runs/
   * - hand-off views, built and not committed
     - build/handoff after ``make handoff``, listed in its MANIFEST

For the slice and for the top the hand-off holds GDS, a LEF abstract, Liberty
at SS, FF and TT, the gate netlist, SPEF at each corner, the SDC of each mode,
the chain definitions and both IR reports. MANIFEST lists each file with the
database and stage that it came from and its checksum, and ``make
handoff-check`` holds the views to those databases. In the make signoff run
at 2aa2462 the hand-off was written from eco-8 and its slice, and the check
passed at both levels.

Sign-off state
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - ``signoff run``
     - ``signoff run --release``
   * - ``alkes_slice``
     - the slice of the make signoff run (route-6's flow)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS
   * - ``alkes_mms``
     - eco-8, the timing ECO on route-10
     - SIGNOFF FAIL, 24 checks pass; open slack, clocks, drc and lvs; failed electrical on its stale pending row alone, now removed
     - started on eco-8 at 14:38 and not finished at 15:25, when its mutants and drc were still running: slack, clocks, lvs and electrical (its stale pending row) failed, and 21 checks had passed

The slice's runs read commit 06f520e's configuration, the top's 2aa2462's.
The project's own checks on the final databases: scan shift simulation through
all 8 and 73 chains, four-state reset, shift IR at both levels (0.07% and
0.77%), SLVT share (7.5%), partition shape, well taps, SRAM pads and the clock
report (583.2 ps and 98.6 ps at SS, 408.3 ps and 78.1 ps at FF) pass. Flat
timing misses setup at SS by 26.0 ps, as sign-off does.

Open items
~~~~~~~~~~

These are the rows of signoff/pending at this release.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and cause
   * - top setup (``alkes_mms:slack``)
     - -26.0 ps at SS in func on 11 endpoints, column bank 0's
       ``answer_rank`` to the lookup unit's ``result_age``. The lookup
       merge's cycle carries both the spine hop from the far column bank and
       the four-way compare. Hold is met in every mode.
   * - top clock slew (``alkes_mms:clocks``)
     - 72.8 ps at TT on 11 register clock pins (limit 60 ps), worst at column
       bank 3's ``dist_valid[1]``.
   * - top DRC (``alkes_mms:drc:rule/M4.W.3``, a fault of the command)
     - 14,771 markers at the lone M4 pads of the slices' SRAM supply vias,
       whose rails only the SRAM's LEF holds; the top's drc does not fill the
       slice's empty SRAM cells with their LEF pins. ``make sram-pads``
       stands in and passes.
   * - top LVS wells (``alkes_mms:lvs:wells``, a fault of the command)
     - 3,464 n-wells reported without a tap, all at x = 676.269 um inside
       ``u_slice_6``, whose wells equal those of the other slices.
       ``make well-taps`` stands in and finds a tap in every one of the
       8,553 n-wells.
   * - flat timing (``flat_timing``)
     - setup -26.0 ps at SS, the path that sign-off reads.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM views are typical only. Every timing, power and IR figure that
  rests on them is an estimate, and the SRAMs are derated by 10%.
- ``HASH_LANES`` = 4 is the only value built and tested.
- The block clock meets its limits with 1.4 ps of skew to spare at SS
  (98.6 ps against 100 ps), and misses the plan's 550 ps and 80 ps there.
- The lookup keeps the pipeline of its plan. Rebalancing it inside its 8
  cycles, so that no cycle carries both the spine hop and the compare, is the
  change that the setup miss points to, and has not been made.
