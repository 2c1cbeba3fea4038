Alkes-MMS plan
==============

Alkes-MMS decides, for every 16 KiB block of a backup stream, whether the
encoder should code the block with local LZ matches, with long-range
references, or as a reference to an earlier identical block. Eight identical
match slices analyse eight blocks side by side. A top level hands the blocks
to the slices, looks each block's fingerprint up in all eight slices, weighs
the slice counts by costs that the host programs over APB, and emits one
64-bit decision per block. The block is built in ASAP7 at 1.0 GHz and sustains
32 bytes per cycle when the host interleaves eight streams.

Everything that you can see at the ports and registers, and every counting
rule, is specified in *Alkes-MMS interface* and is not repeated here. Figures
marked as estimates rest on cell-count guesses or on the typical-only SRAM
views, and will be replaced by measured ones as the flow runs.

Data flow
---------

1. The ingress unit accepts one 256-bit beat per cycle, tagged with its
   stream (``in_tid``), and ends a block at ``in_tlast`` or at the 512th beat
   of the stream.
2. The distributor binds the first beat of a block to a free slice and sends
   the later beats of that stream to the same slice. Beats travel east along
   the spine through one register bank per column. A slice is free for a new
   block as soon as it has accepted the last beat of its current one.
3. The slice writes each beat into its staging SRAM and returns a credit for
   every entry that it frees. The distributor starts with 64 credits per slice
   and never sends without one.
4. The byte feeder reads staging back and presents one group of four bytes
   per cycle. The gear hash, the local matcher with its verifier, the
   long-range sampler and the CRC-64 all work on that group. A block-end mark
   travels with the data, and each stage switches its per-block state as the
   mark passes, so the next block follows without a gap.
5. At the end of a block the slice sends its summary (fingerprint and the
   counts ``M``, ``C``, ``D`` and ``S``) as a one-cycle pulse, using its one
   summary credit. While that credit is out, the slice goes on with its next
   block but holds back the last group of it.
6. The lookup unit numbers the blocks with 48-bit serials in the order of
   their first beats, from start and end events that the distributor sends
   along the spine, and keeps each slice's serial, stream and beat count. It
   takes waiting summaries in round-robin order, one at a time. It broadcasts
   the fingerprint and serial to the recent-block banks of all eight slices,
   merges the answers, and then inserts the fingerprint into the bank of the
   slice that analysed the block.
7. The decision unit takes the dedup reference on a hit and otherwise compares
   the local and long-range costs. It writes one 64-bit decision into the
   egress queue.

Levels and units
----------------

The design has two levels. The slice ``alkes_slice`` is hardened once and
placed eight times as ``u_slice_0`` to ``u_slice_7``, which the top
instantiates by name. The top ``alkes_mms`` holds the spine logic. Every slice
input is registered at the slice boundary and every slice output comes
straight from a flop, so the top owns the wires between them. ``HASH_LANES``
is 4, the only value that is built.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Contents
     - Cells (estimate)
   * - slice
     - ingress
     - beat register at the port, staging write, credit return
     - 900
   * - slice
     - staging
     - 64x256 wrapper, read pointer, byte feeder and window
     - 2,000
   * - slice
     - hash
     - gear tables for four lanes, multi-operand adder
     - 8,500
   * - slice
     - matcher
     - two head tables, read-modify-write and forwarding
     - 2,500
   * - slice
     - verify
     - two history copies, 128-bit compare, match length, counts
     - 3,500
   * - slice
     - sampler
     - two sample tables, steady-offset counter
     - 1,500
   * - slice
     - fingerprint
     - CRC-64, recent-block bank, lookup answer
     - 2,200
   * - slice
     - control
     - block sequencing, clearing sweep, summary port
     - 900
   * - top
     - ingress
     - skid buffer, stream-to-slice table, block-end rule
     - 1,500
   * - top
     - distributor
     - credit counters, binding, the four column register banks
     - 4,000
   * - top
     - lookup
     - block serials, per-slice block and summary registers, round-robin,
       broadcast, merge, insert
     - 1,500
   * - top
     - decision
     - cost multipliers, decision queue, egress
     - 5,000
   * - top
     - APB
     - APB4 slave, four-phase handshake, registers
     - 2,000
   * - top
     - reset and test
     - reset synchronizers and distribution, test clock muxes
     - 500

That is about 22,000 cells per slice and 15,000 in the top, 191,000 in all.
Hold buffers are not counted. About 1,100 SRAM inputs per slice need 63 ps of
hold (50 ps from the typical view, its 10% derate and 8 ps of uncertainty), so
about 2,000 to 5,000 hold buffers per slice are expected after the clock tree
(estimate). They are planned into the partition area below. The SRAM clock
pins hang on the register tree rather than on a tree of their own, which keeps
the count near the lower figure.

Every cell that is not plain logic sits behind a wrapper: one per SRAM kind,
the clock gate (``alkes_clock_gate``, test enable on ``scan_en``), the test
clock mux (``alkes_clock_mux``) and the two-flop synchronizer
(``alkes_sync2``).

Measured size of the top
~~~~~~~~~~~~~~~~~~~~~~~~

The top's synthesis in the make signoff run at commit 317ae17 gave 24,836
cells of the top's own, the eight slices excluded, against the estimate of
15,000. Its statistics give the four column banks as modules of their own and
the rest of the top as one flat module. The table splits the flat part by
unit, from a count over the same run's netlist. Each flip-flop is counted with
the unit that its name gives, and each logic cell with the unit whose
flip-flops it feeds. Logic that feeds the flip-flops of more than one unit is
given in rows of its own.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (estimate)
     - Cells (synthesis)
     - Of which flip-flops
   * - ingress
     - 1,500
     - 2,495
     - 810
   * - distributor, credits and binding
     - 4,000 with the banks
     - 660
     - 128
   * - distributor, four column banks
     -
     - 7,372
     - 2,636
   * - logic that feeds only the column banks
     -
     - 515
     - 0
   * - lookup
     - 1,500
     - 5,273
     - 2,260
   * - logic shared by lookup and decision
     -
     - 1,900
     - 0
   * - decision, with the decision queue and egress
     - 5,000
     - 5,694
     - 1,175
   * - APB
     - 2,000
     - 669
     - 145
   * - reset and test
     - 500
     - 31
     - 11
   * - output drivers and other shared logic
     -
     - 227
     - 0
   * - total
     - 15,000
     - 24,836
     - 7,165

The top is 9,836 cells over its estimate, and the difference lies in three
places.

* The column banks and the logic that feeds them take 7,887 cells, against
  4,000 for the whole distributor. Each bank registers the 256-bit beat for
  its two slices and the next bank, the two slices' 122-bit summaries, the
  112-bit lookup request and the merged answer, 659 flip-flops in all. Since
  that build the lookup request passes the banks without a register, which
  leaves 544 flip-flops in each bank and adds 104 to the lookup unit.
* The lookup unit takes 5,273 cells, against 1,500. Its descriptor queues hold
  four blocks for each slice, the limit given in *Alkes-MMS interface*,
  section Ingress flow control, in 2,072 flip-flops. The 1,900 cells that it
  shares with the decision unit are mostly the eight-way choice of the
  granted slice's descriptor, whose serial, length and flags both units
  register.
* The ingress takes 2,495 cells, against 1,500, since its skid and head
  registers hold two 256-bit beats.

The decision unit with its queue lies near its estimate, and the APB slave
and the reset and test logic lie well below theirs. The RTL is not changed to
meet the estimate, so 24,836 stands as the top's size at synthesis.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Per slice
     - Size (um)
     - Access
   * - staging
     - fakeram7_64x256
     - 1
     - 33.25 x 46.80
     - a write and a read every 8 cycles, the write first when they meet
   * - head table
     - fakeregfile_128x64
     - 2
     - 8.36 x 33.60
     - a read and a write every cycle
   * - history
     - fakeram_256x128
     - 2
     - 16.72 x 84.00
     - a write every 4 groups in that group's own read slot, reads otherwise
   * - sample table
     - fakeram_256x64
     - 2
     - 16.72 x 42.00
     - a read and then a write per sample, samples at least 9 positions apart
   * - recent-block bank
     - fakeram_256x128
     - 1
     - 16.72 x 84.00
     - a read per lookup, a write per insert

A slice holds 8 macros of 7,736 um\ :sup:`2` together, 64 macros in all. The
fakeram views have a typical corner only (read in 218 ps, setup and hold
50 ps), so they take a 10% derate, and every timing or power figure that rests
on them is an estimate. fakeram7_64x256 and fakeregfile_128x64 ship no usable
simulation model, so the project keeps its own in ``models/``. Every SRAM
output is registered before any compare, and chip enables are held off while
``scan_en`` is 1. Table valid bits are cleared by a 256-cycle sweep after
reset, because gate simulation starts the memories with random contents.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Period
     - Modes
     - Drives
   * - ``clk``
     - 1.0 ns
     - func
     - top core logic and all slices
   * - ``apb_pclk``
     - 10 ns
     - func
     - APB slave
   * - ``scan_clk0``
     - 10 ns, rising at 0
     - shift, capture, switch
     - top core and APB roots, slices 0 and 1
   * - ``scan_clk1``
     - 10 ns, rising at 2.5 ns
     - shift, capture, switch
     - slices 2 and 3
   * - ``scan_clk2``
     - 10 ns, rising at 5.0 ns
     - shift, capture, switch
     - slices 4 and 5
   * - ``scan_clk3``
     - 10 ns, rising at 7.5 ns
     - shift, capture, switch
     - slices 6 and 7

The slice has one clock port and one SDC clock, ``clk``, at 1.0 ns in func
and 10 ns in the test modes. No other clock is created in any SDC. The
modes are func (``scan_mode`` 0, ``scan_en`` 0), shift (1, 1), capture
(1, 0) and switch (1, free), in which ``scan_en`` is timed as it changes
between shift and capture.

``rst_n`` and ``apb_presetn`` are asynchronous at the pins. No ASAP7 scan flop
has an asynchronous reset, so each enters an ``alkes_sync2`` of its own domain
as data and is used as a synchronous reset, and both assertion and release act
two cycles after the pin. The synchronized core reset is re-registered in each
column bank on its way along the spine and once more at the slice's
``rst_n`` port. The minimum reset lengths and what each reset does alone are
given in *Alkes-MMS interface*, section Resets.

The only clock-domain crossings are the APB four-phase request and
acknowledge, each through a two-flop synchronizer with the access held stable
while it crosses, and the two reset synchronizers.

Test
----

Every flop is a scan flop with a synchronous reset, and chains hold at most
800 flops. A chain never leaves its level, and each level shifts on one scan
clock, so no chain crosses phase.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops (estimate)
     - Flops per chain (estimate)
     - Shift clock
   * - slice ``s``
     - 8, chains ``8s`` to ``8s + 7``
     - 3,500
     - 440
     - ``scan_clk`` of its column
   * - top
     - 9, chains 64 to 72
     - 6,808 (placed)
     - 757
     - ``scan_clk0``

The top's first estimate of 5,000 flops was near the cap of eight chains,
because of the column register banks, the per-slice summary registers and the
decision queue. The placed top holds 6,808 flops, more than eight chains of
800 can take, so the top has nine chains and the scan ports are 73 bits wide.

Six test clock muxes (``alkes_clock_mux``, an AO22 and an inverter in SLVT)
select the clocks. Each column's mux sits in the spine at the column centre
and drives the clock pins of both slices of that column. Two more, beside the
``clk`` pin, select the top's core and APB roots. ``scan_mode`` drives every
select and is set by case analysis in each mode's SDC. The mux delay is part
of the insertion budget below.

The top's core and APB roots both run on ``scan_clk0`` in test, but they are
separate trees. A top chain that passes from one root to the other gets a
lockup latch (DLLx1, clocked by the launching root, transparent while that
clock is low) at the crossing, which gives the receiving tree half a period of
hold margin. The paths between the two roots' registers are timed in test, so
the APB tree is delayed by SLVT buffers after its root until it is as deep as
the core tree, which is balanced to the slices. Left short, it made those
paths miss shift hold by 486 ps. The specification bounds no insertion on
``apb_pclk``.

In shift, ``scan_en`` forces every clock gate open and every SRAM chip enable
off. The four phases 2.5 ns apart spread the shift current over the period.
A scan shift simulation on the final netlist passes data through every chain
with the staggered clocks.

``scan_en`` reaches the enable pins of all four columns, whose clocks rise
2.5 ns apart, so the tester changes it only in the quarter period after a
rising edge of ``scan_clk3``. Each column then takes the new value on its next
rising edge, column 0 after 2.5 ns and column 3 after 10 ns, and all of them
switch between shift and capture in the tester cycle that begins with
``scan_clk0``. Column 3 bounds the start of the change, for hold, and column
0 its end, for setup. The switch mode of each SDC times the change with
``scan_en`` free. Like every port budget, the window counts from the mean
arrival ``m`` of ``scan_clk0`` at the registers: a change ``t`` after it,
with ``d`` the delay from the pin to an enable pin (the top's branch and the
slice's tree) and ``L`` a column's clock arrival, must meet

.. list-table::
   :header-rows: 1

   * - Check
     - Condition
     - With ``t`` from 7.5 to 8.0 ns
   * - hold, column 3, FF
     - ``m + t + d_min >= 7.5 ns + L_max + hold + 8 ps``
     - ``d_min >= L_max - m + hold + 8 ps``
   * - setup, column 0, SS
     - ``m + t + d_max + setup + 300 ps <= 10 ns + L_min``
     - ``d_max <= 1.7 ns - setup - (m - L_min)``

Columns 1 to 3 capture the change a tester cycle after the launching edge of
``scan_clk0`` (a multicycle of 2 for setup), and column 0 on the next edge.
Column 0 leaves the two levels about 1.6 ns together. The slice takes 1.1 ns
of it: its switch mode lets the change reach its pin up to 8.5 ns after its
own mean arrival, and at least 100 ps after it for hold. The top's branch to
the slices of column 0 then has about 0.5 ns.

Repair alone buffers a net of thousands of loads as a chain of buffers, each
driving a few loads and the next buffer, and both flows time nothing from
``scan_en`` (the slice holds it by case analysis, the top's flow cuts it). On
layout 16 the chain took 1.1 ns inside a slice and up to 4.7 ns across the
top, and column 0 missed the window by 2.9 ns. Both flows therefore build the
enable's tree themselves after global placement (``flow/scan/enable_tree.tcl``):
the loads are split by location into groups of at most 16 in the slice and 12
at the top, each with a buffer at its centre, and those buffers again into
groups of 10 and 8, until the pin's input buffer drives the last level.
Connections longer than 100 um in the slice and 80 um at the top get
repeaters. Routed (layout 17, ``make scan-enable``), the slice's tree takes
102.5 ps at FF to 381.2 ps at SS from its pin, the SRAM enables' gates
included, and the enable reaches column 0 within 1,010.1 ps of the top's pin
at SS, with 616.7 ps of setup to spare; column 3 holds with 415.9 ps at FF.

Floorplan
---------

.. code-block:: text

   west: in_*                                                 east: out_*
   +-------------+--+-------------+--+-------------+--+-------------+
   | u_slice_0   |  | u_slice_2   |  | u_slice_4   |  | u_slice_6   |  R0
   +-------------+--+-------------+--+-------------+--+-------------+
   |in > bank 0 > bank 1 > lookup, decision > bank 2 > bank 3 > out |
   +-------------+--+-------------+--+-------------+--+-------------+
   | u_slice_1   |  | u_slice_3   |  | u_slice_5   |  | u_slice_7   |  MX
   +-------------+--+-------------+--+-------------+--+-------------+
   south: scan pins of columns 0 and 1 in the channel between them, of
          columns 2 and 3 likewise, clk, rst_n, apb_* at the centre

Column ``c`` holds slices ``2c`` (north) and ``2c + 1`` (south), so scan phase
``c`` is column ``c``. The south row is mirrored about the x axis (MX), so the
port edge of every slice faces the spine.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - slice outline
     - 185.49 x 123.66 um, core 183.33 x 121.50 um, derived below
   * - channels
     - 10.35 um between slices and at the die edges, so that the slice
       pitch (195.84 um) is 36 pitches of the M7 straps (5.44 um)
   * - spine
     - full width, 48.06 um (178 rows), from y = 134.01 to 182.07 um with
       the slice as built
   * - die
     - 793.71 x 316.08 um with the slice as built (185.49 x 123.66 um)
   * - slice origins
     - x = 10.35 + 195.84 ``c`` um, north row at y = 182.07 um in R0, south
       row at y = 10.35 um in MX, snapped to 0.048 um by the floorplan
       script (x = 10.368 + 195.84 ``c``)
   * - spine order
     - ingress at the west edge, one column bank and column mux at each
       column centre, lookup, decision, APB and the clock and reset roots at
       the centre, egress at the east edge. The ingress and distributor
       registers with the logic from the ``in_*`` pins are fenced at the west
       end, and each column bank in a fence just east of its column mux
   * - slice pins
     - every signal on the LEF south edge, on M3 and M5, ``clk`` at the edge
       centre, ``fp_`` ports in the middle third in front of the bank,
       ``dist_`` and ``sum_`` ports in the outer thirds, ``scan_`` ports at the
       ends
   * - top pins
     - ``in_*`` on the west edge and ``out_*`` on the east edge, on M4 and M6
       within the spine band. ``clk``, ``rst_n``, ``apb_*``, ``scan_en``,
       ``scan_mode`` and chains 64 to 72 at the south centre. The scan
       clocks and chains of columns 0 and 1 sit in the south channel between
       those columns, and those of columns 2 and 3 in the channel between
       them. South pins are on M3 and M5.
   * - layers
     - slices route signals on M2 to M6. The top routes M2 to M7 in the
       spine and channels only. M8 and M9 carry power.

Macros in a slice
~~~~~~~~~~~~~~~~~

Every SRAM view has all its signal pins on one side edge, on M4, and its
supply rails on M4 as well. The macros are therefore flipped but never
rotated, because a rotated macro would turn its M4 rails parallel to the M5
straps that must reach them. The lane 0 macros stand on the west side with
their pins facing east, lane 1 mirrors them on the east side, and staging and
the recent-block bank stand against the north edge with their pins facing each
other across the logic between them. Every macro keeps at least 20 um from
the port edge and has a 1 um halo. The table gives the lower-left corners in
the placed slice, with the port edge at y = 0.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
     - Pins face
   * - history, lane 0
     - MY
     - (1.08, 38.50)
     - east
   * - sample table, lane 0
     - MY
     - (23.80, 80.50)
     - east
   * - head table, lane 0
     - MY
     - (32.16, 44.88)
     - east
   * - staging
     - MY
     - (52.52, 75.70)
     - east
   * - recent-block bank
     - R0
     - (116.25, 38.50)
     - west
   * - head table, lane 1
     - R0
     - (144.97, 44.88)
     - west
   * - sample table, lane 1
     - R0
     - (144.97, 80.50)
     - west
   * - history, lane 1
     - R0
     - (167.69, 38.50)
     - west

A 6 um pin channel separates each lane's outer history column from its inner
column, so that the M4 pin escapes and the hold buffers in front of the pins
have room. Slice signals cross the inner columns on M5 and M6.

Power grid
~~~~~~~~~~

Bumps sit on a 50 um array over the whole die, VDD and VSS alternating like a
checkerboard, 16 columns by 6 rows centred on the die. Each bump has a 25 um
pad. M9 runs six VDD straps west of every bump column's centre and six VSS
straps east of it, each 2.0 um wide (M9's width limit) and 1.0 um apart, so
that both rails pass under every pad. M8 runs a pair, 2.0 um wide, through
every bump row and seven more pairs between rows, one pair every 6.25 um. The
two straps of a pair stand 1.0 um apart. Each bump feeds the four straps of
its own rail that lie under its pad, which the sign-off configuration gives as
feed points every 2.5 um along each strap's centre. pdngen counts strap
offsets from the core's corner; the grid script subtracts the core inset, so
the M9 straps are centred on the bump columns.

The IR budget below first sized the grid for a peak of 290 mW, with 4.0 um M9 straps and
M8 pairs every 12.5 um. The routed top draws 576 mW, most of it in the slices,
and dropped 4.9% on that grid, so M9 and M8 were widened and doubled (M9 as
two 12 um straps on route-8, then as 2 um straps, since 12 um broke M9's width
limit). M7 pairs
stand every 5.44 um (10.8 um until route-7), since the analysis draws each
slice strap's current at the strap's middle. Until eco-3 a VDD strap stood
on each slice's centre line and its VSS strap 0.93 um east, and VSS dropped
2.33% against VDD's 1.76%. Each pair is now centred on the slice's centre
line with its straps 0.096 um apart, so that both rails' V6 stacks stand
0.32 um from it (1.79% and 1.85% in ir-trial-m7, runs/alkes_mms/rebuild.rst).
Via stacks reach from the M8 straps down through M7 to the slices' M6 straps. A slice has M1 and M2 rails under M5 and M6 straps, and its
SRAMs' M4 rails are reached from M5. The spine's own cells have M1 and M2
rails with M5 straps up to M7.

Sizes and margins
-----------------

Partition outline
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Basis
     - Area (um\ :sup:`2`)
   * - logic
     - 22,000 cells at about 0.15 um\ :sup:`2`, one cell in seven a scan
       flop of 0.36 um\ :sup:`2`
     - 3,300
   * - hold buffers
     - about 3,500 at 0.058 um\ :sup:`2` (estimate)
     - 200
   * - growth from the scan netlist to routing
     - 12%
     - 420
   * - taps
     - every 25 um, about 9 a row in 448 rows
     - 120
   * - macros
     - table above
     - 7,736
   * - total
     -
     - 11,776

At 54% the core needs 11,776 / 0.54 = 21,810 um\ :sup:`2`, which at 3:2 is
180.9 x 120.6 um. Snapped to whole sites (0.054 um) and rows (0.27 um) at an
exact 3:2, the outline is 181.44 x 120.96 um, or 21,947 um\ :sup:`2` at 53.7%.
The first synthesis then gave 3,060 um\ :sup:`2` of cells, and with scan
flops (+300), repair and the tree (+15%), hold buffers (+250) and taps (+120)
the cells come to about 4,230 um\ :sup:`2`. With the SRAMs, 54% needs a core
of 22,200 um\ :sup:`2`, so the slice is built at 185.49 x 123.66 um with a
core of 183.33 x 121.50 um (1.08 um margin), an exact 3:2.

Die outline
~~~~~~~~~~~

The die follows the slice as built, 185.49 x 123.66 um, which is its core of
183.33 x 121.50 um with 1.08 um all round. The width is 4 x 185.49 + 3 x 10.35 +
2 x 10.35 = 793.71 um, for four slices, three channels and two edge channels.
The height is 2 x 123.66 + 48.06 + 2 x 10.35 = 316.08 um, for two slices, the
spine and two edge channels. The die is 0.2509 mm\ :sup:`2`. The channels
were 10 um until route-7; 10.35 um makes the slice pitch 36 M7 strap
pitches, so that an M7 pair is centred over every slice (see the power grid
above).

Spine wires and height
~~~~~~~~~~~~~~~~~~~~~~

The spine's wires run east and west, so its height is set by the wires that
cross a north-south cut. The busiest cuts are beside the lookup and decision
units at the centre. The count below follows the slice ports of
``alkes_slice``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Bits
     - West of lookup and decision
     - East of them
   * - ingress beat to the next banks (data 256, last, valid, slice number 3)
     - 261
     - 261
     - 261
   * - ``dist_credit`` and ``dist_ready`` of each slice beyond the cut
     - 2 per slice
     - 8
     - 8
   * - block start and end to the lookup unit (two strobes, slice 3,
       stream 3, short, lost tlast, beats 9)
     - 19
     - 19
     - 0
   * - summaries (``sum_valid``, ``sum_fp`` 64, ``sum_match`` 15,
       ``sum_cover`` 15, ``sum_drops`` 14, ``sum_skips`` 14) and ``sum_free``
     - 124 per slice
     - 496
     - 496
   * - lookup broadcast (``fp_key`` 64, ``fp_serial`` 48, ``fp_valid``,
       ``fp_insert``, insert slice 3)
     - 117
     - 117
     - 117
   * - answers after the column merge (``fp_done``, ``fp_hit``,
       ``fp_age`` 24)
     - 26 per column
     - 52
     - 52
   * - egress (``out_decision`` 64, ``out_valid``, ``out_ready``)
     - 66
     - 0
     - 66
   * - reset, clock trunk, ``scan_clk0`` branch, ``scan_en``, ``scan_mode``,
       top chains
     - up to 13
     - 13
     - 13
   * - total
     -
     - 966
     - 1,013

The count by interface leaves out the spine's own wiring. In the placed top,
1,140 nets cross the spine between x = 426 and 450 um, in the east half of the
lookup and decision units, and about 175 of them are shorter than 50 um.
Together with the interface wires they need M2 as well as M4 and M6, so the
height is set from all three horizontal layers.

The global router keeps a quarter of every layer free for the detailed router,
and the spine's power grid takes one M2 track in seven (the rail) and about a
seventh of M6 (a strap pair every 5.4 um). The usable tracks per micron of
spine height below were read from the router's resources at the busiest cut.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks per um
     - Usable per um
   * - M2
     - 0.036, 7 tracks a 0.27 um row, one under the rail
     - 25.8
     - 14.3
   * - M4
     - 0.048
     - 21.0
     - 15.4
   * - M6
     - 0.064
     - 15.7
     - 9.5
   * - total
     -
     - 62.5
     - 39.2

On a 30 um spine the router needed 1,220 tracks at that cut (1,169 usable and
53 of overflow), so the spine needs at least 1,220 / 39.2 = 31.1 um. The clock
tree, hold buffers at the slice ports and timing repair add cells and local
wires after placement (8 to 24% of cell area on ASAP7), so the spine is sized
for 1.25 x 1,220 = 1,525 tracks, or 38.9 um, which first gave 148 rows
(39.96 um). A top routed at that height, with its clock tree, hold buffers and
repair, left 85 overflows after global routing and 12,031 violations after
the detailed router's first pass, most of them where the 262 ingress wires
meet the skid buffer and beside the lookup and decision units. The spine
therefore has 178 rows (48.06 um), where the placed demand fills
1,220 / 1,884 = 65% of the usable tracks.

No top wire crosses a slice. The slice's abstract obstructs M1 to M6 over its
whole area, and the global router then gives M7 over the slice no capacity
either, so a pin below a slice could reach the spine only by a detour through
the channels. The south pins therefore sit in the channels, where every layer
is open.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Plan
   * - ``clk`` pin to a slice clock pin (trunk, column mux, column driver)
     - 595 - 300 = 295 ps
     - 250 ps
   * - slice clock pin to slice registers and SRAMs, port driver included
     - 350 ps
     - 300 ps
   * - ``clk`` pin to any register
     - 595 ps
     - 550 ps
   * - skew within a slice
     - 80 ps
     - 50 ps
   * - skew across the block
     - 100 ps
     - 80 ps
   * - SLVT share of cells
     - 35%
     - 25%

The far column muxes are 150.94 um north of the ``clk`` pin (edge channel,
slice and half the spine) and 287.16 um along the spine, a trunk of 438 um. At
the slow corner a BUFx12 repeater line costs about 0.53 ps/um in RVT,
0.43 ps/um in LVT and 0.37 ps/um in SLVT. The AO22 mux takes 72 to 92 ps in
RVT, about 70 ps in LVT and 43 to 57 ps in SLVT, and the column driver with
its stubs to two slice pins about 25 ps. All of these are estimates.

.. list-table::
   :header-rows: 1

   * - Vt of clock cells
     - Trunk
     - Mux
     - Driver
     - Total
   * - RVT
     - 232 ps
     - 92 ps
     - 25 ps
     - 349 ps, over 295
   * - LVT
     - 188 ps
     - 70 ps
     - 25 ps
     - 283 ps, 12 ps spare
   * - SLVT
     - 162 ps
     - 57 ps
     - 25 ps
     - 244 ps

The clock buffers and muxes are therefore SLVT, set through the tree
builder's buffer list so that flops and hold buffers keep their own Vt. They
are a few hundred cells, far inside the SLVT limit. The clock is routed on M5
to M7 and timed with the layer's own resistance, because the platform's
estimate of 51 ohm/um is nearly three times M5's 19 ohm/um. The trunk's
repeaters are placed by script.

The top's own registers are spread along the spine, from the ingress fence at
the west edge to the egress at the east edge, and each column bank sits at its
column. The core root's tree therefore spans the spine, and every clock gate
on it is SLVT, since a gate's delay adds to the depth that the slices are
balanced to. Each clock gate is moved to the centre of the registers that it
clocks before the tree is built, so that it does not drive a long wire to its
own tree. Each slice clock pin gets one SLVT buffer beside its column mux, and
the trunk's node repeaters, which drive both branches of a node, are BUFx24.

The slices are the deepest branch. After the tree is built, the tree builder's
delay buffers above the slices are taken out, and the top's branches are
balanced at SS into a window of 40 ps that ends at the slices' latest register
(flow/alkes_mms/clock_balance.tcl). Most of the top's registers hang below clock
gates, whose branches end late in the window, so a narrow window keeps the
ungated registers near the mean arrival from which the port budgets count.
Before that, the clock net repair's repeaters that drive registers alone are
taken out and their registers hung on the leaf net that fed them, where the
leaf placement, the rehang to a nearer leaf and the split of a spread leaf
(flow/alkes_mms/cts_post.tcl) bring each register near a leaf buffer. The global router lays part of the clock
on M4, below the M5 and M6 that the tree's estimate reads, so the tree is
balanced a second time into the same window on the global route's own wires,
and routed globally again (flow/alkes_mms/grt_balance.tcl). The balancing uses
cells only and is judged at SS. The slices' own trees are cells as well, and routed without an
ECO (route-10d) the block measured 573.0 ps of insertion and 80.0 ps of skew
at SS and 399.9 ps and 69.8 ps at FF. How the tree was arrived at is recorded
in the run records (block clock at the tree).

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times peak power. Drop scales with current,
so that is 2.4% at peak, which is shared between the levels because their
drops add. The supply is 0.7 V at the typical corner, where power and IR are
computed.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Share at peak
     - Per rail
   * - top
     - bump to the slices' M6 straps and to the spine's cells
     - 2.1%
     - 14.7 mV
   * - slice
     - M6 straps to the cells and SRAMs
     - 0.3%
     - 2.1 mV

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - SRAM power per slice (estimate)
     - 3 x 4 mW (256x128) + 2 x 2.5 mW (256x64) + 2.5 mW (64x256)
       + 2 x 1.5 mW (128x64)
     - 22.5 mW
   * - SRAM power, 8 slices (estimate)
     - 8 x 22.5 mW
     - 180 mW
   * - logic power (estimate)
     - about 200,000 cells at 0.35 to 0.55 uW each on random data, clock tree
       included
     - 70 to 110 mW
   * - peak power
     - upper figure
     - 290 mW
   * - power density
     - 290 mW / (791.96 x 315.38 um)
     - 1.16 W/mm\ :sup:`2`
   * - current per rail
     - 290 mW / 0.7 V
     - 414 mA
   * - bumps per rail
     - 16 columns x 6 rows = 96 sites, alternating
     - 48
   * - current per bump
     - 414 mA / 48
     - 8.6 mA

Load current enters the M8 straps through the via stacks. Each M8 strap
serves a 50 um stripe, so it takes ``J`` = 1.16 W/mm\ :sup:`2` x 50 um / 0.7 V
= 82.9 uA per um. Along an M8 strap the bumps of one rail stand 100 um apart
and feed it where it crosses their M9 strap. Halfway between them, under a
bump of the other rail, the M8 strap crosses an M9 strap that leads 50 um up
and 50 um down to bumps of its own rail, fed over their 25 um pads. M8 and M9
are taken at 0.4 ohm per square, the sheet resistance of M7 (12.5 ohm/um at
0.032 um), because the kit gives them none.

.. list-table::
   :header-rows: 1

   * - Step
     - Derivation
     - Value
   * - M8 strap alone, drop halfway
     - ``J`` x 0.4 x 100\ :sup:`2` / (8 ``w8``), with ``w8`` = 2.0 um, the
       widest that M8 allows
     - 20.7 mV
   * - M9 branch at that point
     - two branches of 50 - 12.5 = 37.5 um in parallel, 18.75 um of strap,
       against 25 um of M8 strap seen there
     - divides the drop by 1 + (25 / 18.75) (``w9`` / ``w8``)
   * - straps' part of the top's share
     - the rest goes to the via stacks, the M7 straps and the spine's lower
       grid
     - 7 mV of 14.7 mV
   * - ``w9`` needed
     - 20.7 / 7 = 2.96 = 1 + 1.33 ``w9`` / 2.0
     - 2.9 um, so 4.0 um
   * - drop with ``w8`` = 2.0 um and ``w9`` = 4.0 um
     - 20.7 / 3.67
     - 5.6 mV
   * - the same, each bump fed at one point
     - branches of 50 um, 20.7 / 3.0
     - 6.9 mV

The three M8 pairs between bump rows are left out of these steps, which keeps
the figures on the safe side. With ``w9`` at 2.0 um the straps would drop
8.9 mV. Fed at a point, each bump
also crowds 8.6 mA into a few microns of strap, which the pad-area feed avoids.
Shift runs at a tenth of the clock rate with the SRAMs held off, so its power
is far below the functional peak (estimate), and the same grid and split
serve it.

Port budgets
~~~~~~~~~~~~

Each slice port is registered at the boundary, so the spine wire gets most of
the cycle. Budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Outside
     - Inside
   * - slice inputs and outputs, func
     - 700 ps, the top's (70%)
     - 300 ps, the slice's (30%)
   * - slice inputs and outputs, shift, capture and switch
     - 7.0 ns
     - 3.0 ns
   * - slice ``scan_en``, switch
     - 0.1 to 8.5 ns
     - 1.5 ns
   * - ``in_*`` inputs and ``in_tready``
     - 400 ps
     - 600 ps
   * - ``out_*`` outputs and ``out_ready``
     - 450 ps
     - 550 ps
   * - ``apb_*`` and ``scan_*``, every mode, but ``scan_en`` in switch
     - 4.0 ns
     - 6.0 ns
   * - ``scan_en`` in switch, on ``scan_clk0``
     - 7.5 to 8.0 ns (Test above)
     - 2.0 ns, until column 0's next edge
   * - ``in_*`` and ``out_*``, shift and capture
     - 4.0 ns
     - 6.0 ns

The slice SDC sets 700 ps of input and output delay in func. Inside the top,
the longest hop is the lookup broadcast, from the lookup unit's request
register at the die centre to the ``fp_`` pins of all eight slices. The far
pins, of slices 0 and 1, lie about 349 um away (325 um along the spine and
24 um to the pin). At 0.53 ps/um for an RVT repeater line at SS, with 128 ps
from clock to output, the 5% derate and 99 ps of block skew on the launch,
the far pin is reached about 430 ps after the mean clock, against 700 ps
(estimate). At the 1.07 ps/um that eco-8 measured on the answer hop from
column bank 0 (310 ps over about 290 um), it is about 625 ps.

Fingerprint lookup latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row gives the register whose output is valid in that cycle, counted from
the issue, and the work done behind it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Where
     - Work in the cycle
   * - 0
     - issue
     - lookup unit
     - broadcast along the spine straight to every slice's ``fp_`` ports
   * - 1
     - slice port register
     - slice
     - bank address and chip enable
   * - 2
     - bank SRAM read
     - slice
     - read data out of the macro in 218 ps (estimate)
   * - 3
     - registered read data
     - slice
     - 64-bit key compare, 48-bit serial subtract
   * - 4
     - compare and age
     - slice
     - hit from valid, key match and age range
   * - 5
     - slice output register
     - slice
     - ``fp_done``, ``fp_hit``, ``fp_age`` to the column bank
   * - 6
     - column bank merge
     - spine
     - smaller signed age of the two slices, along the spine to the lookup unit
   * - 7
     - column answer register
     - lookup unit
     - four-way compare of the registered column answers
   * - 8
     - lookup merge
     - lookup unit
     - result, and the insert is issued

The result is ready 8 cycles after issue, which is the requirement's limit
with no cycle to spare, so no register may be added on this path. The insert
goes out in cycle 8 and the next lookup in cycle 9 at the earliest. A lookup
one cycle after an insert sees it, because the bank reads and writes in the
same stage. A block finishes every 512 cycles on average, so the 9-cycle
spacing costs no rate.

No cycle carries both a spine hop and the four-way compare. The broadcast has
no column bank register: it reaches the slice port registers inside the 700 ps
that the slice SDC gives the top, as derived above. The cycle freed by that
register holds the column answers in the lookup unit before the merge. An earlier build registered the broadcast in each column bank and merged
the column answers as they arrived, and its routed top (eco-8, make signoff at
2aa2462) missed setup by 26 ps on that merge (column bank 0 to ``result_age``: 310 ps of spine wire and
450 ps of compare behind the launching register).
