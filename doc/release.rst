Alkes-MMS release 1.0
=====================

Release 1.0 is the Alkes-MMS match-mode selector as ``make signoff`` built and
judged it at commit 2aa2462: the RTL and testbench of both levels, the
constraints of every mode, the make-driven flow from synthesis to GDS with its
timing ECO, the sign-off configurations, the project's own checks, and the
hand-off views that ``make handoff`` writes from the databases that sign-off
judged. The slice is signed off. The top is routed to GDS and is not signed
off, with the open items below.

Contents
--------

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
--------------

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
----------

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
-----------------

- The SRAM views are typical only. Every timing, power and IR figure that
  rests on them is an estimate, and the SRAMs are derated by 10%.
- ``HASH_LANES`` = 4 is the only value built and tested.
- The block clock meets its limits with 1.4 ps of skew to spare at SS
  (98.6 ps against 100 ps), and misses the plan's 550 ps and 80 ps there.
- The lookup keeps the pipeline of its plan. Rebalancing it inside its 8
  cycles, so that no cycle carries both the spine hop and the compare, is the
  change that the setup miss points to, and has not been made.
