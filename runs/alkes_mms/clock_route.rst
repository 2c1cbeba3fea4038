Top through scan, clock tree and routing
========================================

The top was taken from synthesis to a routed database on the slice views that
``make top-views`` wrote from the slice flow's ``4_cts.odb`` (estimated
parasitics). The views from the routed slice (``6_final.odb`` with its SPEF)
were written afterwards and give 10 to 14 ps less insertion inside the slice
(145 to 223 ps at SS against 154 to 237). Every figure below comes from the
runs named in its table, on 6 threads, and rests on the typical-only SRAM
views inside the slices, so it is an estimate.

Scan
----

Every one of the top's 6,808 flops became an SDFH after the floorplan
(``flow/scan/scan_swap.tcl``, unchanged), and ``flow/alkes_mms/scan_stitch.tcl``
stitched them by location after global placement::

    scan stitch: 6808 flops in 8 chains of up to 851
    [WARNING FLW-0924] scan stitch: 6808 flops need chains of 851, over the 800 limit
    scan stitch: chain 67 holds 851 flops, 85 units on the APB root, 1 lockup latches, ...

The chains are cut from the flops sorted along the spine, and each runs out
from the south-centre pins and back. A chain that holds flops of the APB root
shifts them first and then passes a DLLx1 lockup latch, clocked by the APB
root, to the core root's flops. In the run above that was chain 67 alone; in
the database of record the APB flops fell into chains 67 and 68, which hold
``scan_lockup_67`` and ``scan_lockup_68``. The two stages of every
``alkes_sync2`` are stitched as one unit, so that a first stage drives only its
own second stage and never ends a chain.

The synthesized top holds 6,808 flops, against the plan's estimate of 5,000
and its threshold of 6,400, so eight chains cannot stay within 800 flops. The
chains are 851 flops long. Keeping the limit takes a ninth chain and a
scan port pair more, which changes the interface. The repository has since
taken that change (``scan_in[72:0]``, nine top chains).

Ingress placement
-----------------

The worst setup path of the earlier runs went from ``in_tid`` on the west edge
to ``u_ingress.head_tid_onehot`` near the die centre. A fence (an exclusive
region) at the west end of the spine now holds the logic between the ``in_*``
pins and their first registers, found by tracing from the pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Fence contents
     - WNS / TNS at SS (ps)
     - Worst path
   * - grt-5 (earlier)
     - none
     - -38.5 / -372.7
     - ``in_tid`` to ``head_tid_onehot``
   * - grt-6
     - 813 cells, the ``in_*`` cone and ``in_tready``
     - -95.0 / -867.4
     - ``head_tid_onehot`` to the beat decision and back to ``in_tready``
   * - cts-1
     - 1,093 cells, with every ingress and distributor register
     - +0.3 after repair, propagated clocks
     - none failing

grt-6 is a global route with ideal clocks (``make top-grt``), cts-1 the
repaired database after the clock tree with placement parasitics. In grt-6
the input path was fixed, but the loop from the head register through the
stream table and the distributor's beat decision back to ``in_tready`` crossed
the spine twice (three repeaters of about 90 ps each way). The fence therefore
takes the whole loop: every ``u_ingress`` and ``u_distributor`` register
except the serial counter and the descriptor registers, which talk to the APB
and lookup units at the centre. The fence is sized for half of its rows (17
um wide). No RTL was changed.

The detailed placement optimizer (``improve_placement``) ignores regions and
moved 21 fenced cells out of the fence, after which ``check_placement`` failed
(DPL-0008, DPL-0033). The flow sets ``ENABLE_DPO = 0``.

Clock tree
----------

``make top-clock-report`` measures, one corner per session, the clock arrival
from the ``clk`` pin at every top register and at each slice clock pin, and
adds the slice's own insertion from its timing view. Skew is given two ways:
the latest late arrival less the earliest early one, and the spread of the
nominal arrivals with the 5% derates taken off.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
     - Nominal skew SS / FF (ps)
   * - cts-1
     - stock tree builder from the ``clk`` pin, latency balancing on
     - 783.8 / 507.5
     - 190.5 / 130.6
     - 110.0 / 79.8
   * - cts-t1
     - scripted H trunk, core mux fed back from the west node, trees only
       below the trunk (``-clk_nets``)
     - 904.2 / 608.9
     - 446.2 / 310.6
     - 366.3 / 257.7
   * - cts-t2
     - scripted H trunk, core mux at the junction, stock tree builder below
     - 728.6 / 464.2
     - 198.3 / 138.3
     - 122.5 / 92.8

The limits are 595 ps and 100 ps at every corner. None of the trees meets
them at SS. In cts-1 the tree builder's own trunk brings the core mux input
to 223 ps and its output to 285 ps at SS, and the register tree below it adds
about 300 ps more, because the top's own registers span the whole 790 um
spine: each column bank sits at its column centre. The latency balancing then
delays the slices to the latest top register (104 delay buffers).

The scripted trunk (``clock_trunk.tcl`` through ``cts_pre.tcl``) is an H: it
rises from the ``clk`` pin to the spine and splits at a node between columns 0
and 1 and one between columns 2 and 3, so that every column mux sees 448 um
of trunk. It brings the slice clock pins to 313 to 347 ps at SS, against about
460 ps in cts-1. With ``-clk_nets`` (cts-t1) the gated branches are not
balanced, and the top's registers spread over 350 ps. With the stock builder
below the trunk (cts-t2) the balancing works again, and insertion falls by
55 ps, but the deepest top register still arrives at 729 ps at SS. The
remaining 134 ps is the register tree across the spine. Closing it needs the
column banks' registers clocked from the trunk's nodes near them rather than
from the core root at the centre, or the core root's own tree built as an H
with the column trunk, which was not tried.

Routing
-------

The first route (route-1, on cts-1) did not converge in global routing.
After 30 iterations the router took the non-default rule off some clock nets
and started again, three times, and it was stopped. Its congestion lay at the
spine centre (x = 350 to 450 um), horizontal, where the tree builder puts its
delay buffers beside the root muxes::

    violation type: Horizontal congestion
        srcs: net:clknet_0_u_decision.held_clk
        comment: capacity:16 usage:200 overflow:184

With the clock held to M5 to M7, M6 is its only horizontal layer, and the
tree's double-spacing rule doubles every clock wire. ``route_pre.tcl`` takes
the rule off every clock net before global routing (route-2, on cts-t2). The
router then ended with 643 overflows, 583 of them on M6, most of them at the
west edge around the ingress fence. ``route_pre.tcl`` then also lets the
clock use M4 (the floorplan stores the clock's layers, so the flow variable
alone does not reach the router), and route-3 ended with 85::

    route-2  Total          8778344       1371515           15.62%            14 /  4 / 643
    route-3  Total          8778344       1372124           15.63%            14 /  4 / 85

The stock global route step stops in its incremental reroute after power
recovery, which does not take ``-allow_congestion`` from
``GLOBAL_ROUTE_ARGS`` (GRT-0116), and an earlier try with repair after the
route had not left that reroute after 7 minutes. ``global_route.tcl`` routes
once with the congestion allowed, writes the guides, and leaves the overflow
to the detailed router. Repair after global routing is skipped.

That leaves timing far from closed. On global-route parasitics route-3 has a
worst setup slack of -255.9 ps (TNS -3,474 ps) and a worst hold slack of
-86.6 ps, against +0.4 and +15.0 ps on placement parasitics after the tree::

    worst slack max -255.94
    worst slack min -86.59

The setup paths are long wires in the lookup unit with the small buffers that
repair chose on estimated wires (``u_lookup.take_slice[7]`` to
``request_key[42]``, 1,107 ps of data path). The hold miss is a capture
register whose leaf clock buffer drives a long wire (149 ps at FF), late
against a launch from the ingress fence. Both need repair on global-route
parasitics, which the congestion left to the detailed router did not allow in
the time available.

The detailed router's first pass over route-3 ended with 12,031 violations::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 12031 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 20% with 13750 violations.

The second pass ran at a quarter of the first one's speed and would not have
ended in the time available, so it was stopped. A second detailed route with
``DETAILED_ROUTE_END_ITERATION=1`` repeated the first pass (12,031
violations, 18,194 after its clean-up) and then went on into the second pass
all the same, so it gave no database in time either, and it was stopped. With
no time left for another pass, the global-routed
database was taken through fill, the final report and the GDS merge with
``SKIP_DETAILED_ROUTE=1`` (final-1), to exercise the merge with the slice's
GDS. final-1 has no signal wires and is no routed top. Its merge read the
slice's ``6_final.gds`` and left the four fakeram cells empty, as
``GDS_ALLOW_EMPTY`` allows.

Open and not run
----------------

- The routed top was synthesized from the RTL with eight top chains
  (``scan_in[71:0]``). The nine-chain interface came into the repository while
  this run was routing, so the top must be rebuilt from synthesis with
  ``make top-final`` before its figures stand for the repository.
- The database of record was built in a scratch work folder from cts-t2 with
  the ORFS steps called one by one, because the flow's dependencies had
  rebuilt the placement twice. ``make top-final`` has not run end to end with
  the final settings.
- The top was built on the slice views from ``4_cts.odb``. Views from the
  routed slice were written but not used to build the top.
- Insertion and skew miss their limits at SS with every tree tried, and the
  block skew also misses at FF. Timing misses after routing (see above).
- ``signoff run --only timing`` was not run, because no detailed-routed
  database exists. Static IR of the new bump grid, DRC, LVS, antennas and the
  layout checks were not run either.
