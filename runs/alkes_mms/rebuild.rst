Top rebuilt on the routed slice
===============================

The top was rebuilt from synthesis with the nine top chains, on the timing
views that ``make top-views`` wrote from the signed-off slice (route-6, one
corner per session, ``6_final.odb`` with its SPEF). Every figure below comes
from the runs named in its table, on 12 threads, and rests on the typical-only
SRAM views inside the slices, so it is an estimate.

Spine height
------------

The routed top of the earlier pass (route-3, 148 rows) left 85 overflows after
global routing and 12,031 violations after the detailed router's first pass.
Its congestion map showed the spine red from x = 150 to 600 um and at the
ingress fence. The spine now has 178 rows (48.06 um), and the die is
791.96 x 315.38 um. The bump array and its feed points were written again for
the new outline (``make top-bumps``).

Clock tree
----------

The tree builder's log of route-3 gave the cause of the deep tree. Column bank
0's summary registers had spread along the spine, 316 um on average from their
clock gate, so their gated trees were five levels deep, and the tree builder
balanced every other branch to them, the slices' included::

    [INFO CTS-0098] Clock net "u_column_bank_0.summary_clk_0"
    [INFO CTS-0101]  Average sink wire length 316.19 um
    [INFO CTS-0102]  Path depth 5 - 5

The clock gates were also clustered as macro sinks across 371 um. The fixes,
all in this run:

* each column bank is fenced just east of its column mux (about 10 x 46 um
  at 45% density);
* the 90 clock gates are SLVT, like the roots and the tree's buffers;
* the tree builder clusters the gates within 50 um and places buffers 150 um
  apart, with BUFx16f and BUFx24 added to its list.

The tree-builder settings were chosen on the placed database of cts-2 by
building the tree with each setting and reading the arrivals at the top's
registers at SS on placement parasitics (``scan_mode`` held at 0):

.. list-table::
   :header-rows: 1

   * - Tree builder settings
     - Registers, earliest / mean / latest (ps)
     - Slice clock pins (ps)
     - Delay buffers
   * - gates clustered within 50 um, stock spacing and buffers
     - 663 / 708 / 787
     - 530
     - 125
   * - and buffers 100 um apart
     - 567 / 623 / 700
     - 448
     - 112
   * - and BUFx16f, BUFx24
     - 577 / 623 / 675
     - 451
     - 108
   * - buffers 150 um apart, clusters of 30 (chosen)
     - 533 / 594 / 639
     - 408
     - 89
   * - buffers 200 um apart
     - 583 / 632 / 705
     - 453
     - 97
   * - chosen, with no latency balancing
     - 365 / 519 / 704
     - 350
     - 0

Without balancing, the deepest registers are the decision word, the lookup
request and the decision's held registers, at 670 to 704 ps, and the slice
clock pins come at 350 ps, so the slices' registers sit at 540 to 600 ps. The
balancing therefore still adds about 100 ps in front of the column muxes.

The APB root's tree was 180 to 250 ps deep against the core root's 430 ps.
Both roots take ``scan_clk0`` in test, which broke shift hold between them by
486 ps in the earlier flat timing. ``cts_post.tcl`` now adds SLVT buffers
after the APB root until the two trees are equally deep::

    APB root: 15 delay buffers, tree 456.7 ps below its root against the core's 454.0 ps

Clock figures after the tree, ``make top-clock-report`` on ``4_cts.odb``
(placement parasitics, nominal skew without the derates in brackets):

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
   * - cts-t2 (route-3's tree, grt parasitics)
     - 728.6 / 464.2
     - 198.3 / 138.3
   * - cts-2
     - 641.8 / 450.3
     - 171.2 (98.2) / 134.2 (83.6)
   * - cts-3 (database of record)
     - 683.2 / 479.0
     - 190.6 (117.1) / 155.7 (102.1)

cts-2 and cts-3 differ in the ingress fence (see below), whose placement moved the tree by
40 ps. Both still miss 595 ps and 100 ps at SS.

Ingress fence
-------------

In cts-2, global-route repair stopped at -115 to -132 ps on
``u_distributor.desc_credit[20]`` after 460 moves in 11 minutes. Its path left
the ingress fence from ``u_ingress.head_tid_onehot`` through three long-wire
buffers, met a NOR2 outside, and came back through four more. Only registers
keep their module's name after synthesis, so the fence held the registers and
the input cone but none of the logic between the fenced registers, and that
logic followed its far loads. The fence now also takes every cell whose
inputs all come from the fence (1,053 cells, 2,146 in all). cts-3 has that
fence and met setup and hold after repair on placement parasitics, where
cts-2 had left 54.8 ps of hold::

    cts-2  final |  3 | 228 | ... |  0.131 | ...    hold final | -54.767
    cts-3  final |  2 | 114 | ... |  0.097 | ...    hold final |  15.000

Stray buffers
-------------

Twice a long net from a south pin (``scan_clk3``, then ``scan_in[71]``) got a
repair buffer on the straight line to its load in the spine, which the
legalizer left in the edge channel under a slice. The global router could then
reach the spine only across the slice, where it has no capacity, and the net
took 216 gcells of overflow. ``route_pre.tcl`` now moves any cell in the edge
channels under a slice into the nearest channel between columns before global
routing (9 cells in route-4).
