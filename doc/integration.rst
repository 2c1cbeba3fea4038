Alkes-MMS integration notes
===========================

Alkes-MMS is a hard block in ASAP7 that decides, for every 16 KiB block of a
backup stream, between local LZ, long-range and dedup coding, and emits one
64-bit decision per block. It runs on one core clock at 1.0 GHz and one APB
clock at 100 MHz, and is powered from bumps over its whole area. The chip
carries two such blocks, and each is integrated in the same way. Eight match
slices (``alkes_slice``) are hardened once and placed under the top
(``alkes_mms``), so you receive views of both levels.

The behaviour at the ports, the registers and the resets is specified in
*Alkes-MMS interface*. These notes cover what you need around the block.

Every figure below names the run that made it. The runs are listed in the
project's run table. The slice is the one built by ``make signoff`` at commit
6c18eb4, the same flow as route-6, and is signed off. The top is eco-15, the
timing ECO of that run on its routed top (route-14). Its sign-off is open only
on two ``tool:`` rows (drc M4.W.3 and lvs wells), each with the project's own
check passing in its place, so it is not signed off by the sign-off command's
own terms. The README lists what is open. This is release 1.1; release 1.0
was eco-8, as the release notes give.

The present sources are release 1.1 with two changes that are not released:
the ``DEDUP_WINDOW`` register and the serial counter mend (*Alkes-MMS
interface*, Registers), and a buffer tree for ``scan_en`` at both levels
(Scan, below). Both levels are laid out again with the same outline, pins
and floorplans: the slice as route-7 (layout 17), signed off, and the top as
eco-18 (layout 18), which meets the block's timing, clock and IR limits and,
as release 1.1's top does, is open on sign-off's two ``tool:`` rows (drc and
lvs) alone. Every figure below that names eco-15 is therefore release 1.1's,
and the switch mode (Scan, below) is the only part of these notes measured
on eco-18.

Outline and pins
----------------

The block is 793.71 x 316.08 um (route-9 to route-14, eco-8 to eco-15). Coordinates
below are from its lower left corner and come from eco-6's database. The pins
are placed by the same script in every later run. The spine, where
the west and east pins sit, runs from y = 134.01 to 182.07 um.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Pins
     - Layers
     - Position (um)
   * - west
     - ``in_tvalid``, ``in_tready``, ``in_tlast``, ``in_tid[2:0]``,
       ``in_tdata[255:0]``
     - 262
     - M4, M6
     - y = 139.24 to 176.82
   * - east
     - ``out_valid``, ``out_ready``, ``out_decision[63:0]``
     - 66
     - M4, M6
     - y = 153.35 to 162.68
   * - south centre
     - ``clk``, ``rst_n``, ``apb_*``, ``scan_mode``, ``scan_en``
     - 94
     - M3, M5
     - x = 391.39 to 400.31
   * - south centre
     - ``scan_in`` and ``scan_out`` bits 64 to 72 (the top's chains)
     - 18
     - M3, M5
     - x = 400.39 to 402.04
   * - south, channel between columns 0 and 1
     - ``scan_clk0``, ``scan_clk1``, ``scan_in`` and ``scan_out`` bits 0 to 31
     - 66
     - M3 (``scan_in``), M5
     - x = 197.85 to 204.19
   * - south, channel between columns 2 and 3
     - ``scan_clk2``, ``scan_clk3``, ``scan_in`` and ``scan_out`` bits 32 to 63
     - 66
     - M3 (``scan_in``), M5
     - x = 589.53 to 595.87

The block has 572 signal pins. The LEF abstract obstructs every routing layer
over the whole area, so plan no chip wires across the block. Its VDD and VSS
pins hold the block's supply grid, whose M9 straps take the bumps (see Power
below).

Port budgets, drivers and loads
-------------------------------

Budgets count from the mean arrival of the clock at the block's registers,
which the SDC of each mode gives as a reference pin. The block takes the rest
of the cycle. Your logic must deliver inputs and take outputs within the
outside share. In the switch mode, ``scan_en`` has a window late in the
period instead of a budget (see Scan below).

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside
     - Inside
   * - ``in_*`` inputs and ``in_tready``
     - func
     - ``clk``
     - 400 ps
     - 600 ps
   * - ``out_*`` outputs and ``out_ready``
     - func
     - ``clk``
     - 450 ps
     - 550 ps
   * - ``apb_*``
     - func
     - ``apb_pclk``
     - 4.0 ns
     - 6.0 ns
   * - ``in_*``, ``out_*``, ``apb_*``, ``scan_mode``
     - shift, capture, switch
     - ``scan_clk0``
     - 4.0 ns
     - 6.0 ns
   * - ``scan_in``, ``scan_out`` of column ``c``
     - shift, capture, switch
     - ``scan_clkc``
     - 4.0 ns
     - 6.0 ns
   * - ``scan_en``
     - switch
     - ``scan_clk0``
     - changes from 7.5 to 8.0 ns after the rising edge
     - 2.0 ns until the next rising edge of ``scan_clk0``, and a period more
       for columns 1 to 3
   * - ``rst_n``, ``apb_presetn``
     - every mode
     - none
     - asynchronous
     - 1.0 ns from the pin to the first synchronizer stage

The block was timed with every input driven by a ``BUFx4_ASAP7_75t_R``
(``clk`` included) and every output loaded with 10 fF. Drive the ports at
least as strongly, and load the outputs no more, or time the boundary again
with your own drivers. The Liberty views are written without the drivers,
so that your tool adds its own, and they count the clock insertion inside
their arcs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - What you provide
   * - ``clk``
     - 1.0 GHz
     - Balance the DMA and encoder trees to the insertion below.
   * - ``apb_pclk``
     - 100 MHz
     - Asynchronous to ``clk``. No phase relation is needed.
   * - ``scan_clk0`` to ``scan_clk3``
     - 100 MHz
     - Rising at 0, 2.5, 5.0 and 7.5 ns. Driven only while ``scan_mode`` is
       1. Not balanced against ``clk``.

The insertion of ``clk`` from its pin to the block's registers and SRAM
clock pins, on eco-15's extraction, is given below, without derates, as
``make clock-report`` gives it. Balance the neighbours to the mean arrival at
each corner, since the port budgets count from it: the SDC of each mode in
the hand-off names it as the reference. The mean arrival is sign-off's
figure ``clock_arrival_clk_func`` at each corner, read from the top's
``signoff run --release`` on eco-15: 521.7 ps at SS, 412.0 ps at TT and
356.1 ps at FF (eco-9's, which earlier notes gave, was 531.6 ps, 421.8 ps
and 365.8 ps).

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest to latest (ps)
     - Skew (ps)
     - Run
   * - SS (0.63 V, 100 C)
     - 495.3 to 583.9
     - 88.7
     - eco-15
   * - TT (0.7 V, 25 C)
     - not measured
     - not measured
     - eco-15
   * - FF (0.77 V, 0 C)
     - 331.8 to 417.8
     - 86.1
     - eco-15

The specification allows at most 595 ps of insertion and 100 ps of skew at
every corner. eco-15 meets both at SS and FF. Inside each slice, the clock
pin's insertion is 252.7 to 255.8 ps at SS and 168.6 to 171.1 ps at FF, with
57.9 ps and 42.3 ps of skew, the pin's driver counted (eco-15).

*Alkes-MMS interface*, section Resets, gives when ``clk`` and ``apb_pclk``
must run and when you may stop them.

Resets
------

``rst_n`` and ``apb_presetn`` are asynchronous and active low, and each is
synchronized inside the block, so you need no reset synchronizer of your own.
Either may be asserted alone at any time. Hold each for at least its minimum
length with its clock running (*Alkes-MMS interface*, section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - After release
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The block clears its tables and raises ``in_tready`` at most 300
       ``clk`` cycles after the pin rises. APB accesses until then complete
       with ``apb_pslverr``.
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles
     - The first access waits for the core's acknowledge to fall.

Scan
----

The block has full scan with synchronous resets and clock gating. Hold
``scan_mode`` and ``scan_en`` at 0 in functional operation.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk``, ``apb_pclk``
   * - shift
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``
   * - capture
     - 1
     - 0
     - ``scan_clk0`` to ``scan_clk3``
   * - switch
     - 1
     - changes
     - ``scan_clk0`` to ``scan_clk3``

``scan_mode`` is static. It selects the test clocks through a mux at each
column's clock root and at the top's core and APB roots. ``scan_en`` forces
every clock gate open and holds every SRAM chip enable off. Column ``c``
(slices ``2c`` and ``2c + 1``) shifts on ``scan_clkc``, and the top's own
chains on ``scan_clk0``, so the four phases spread the shift current over the
period.

.. list-table::
   :header-rows: 1

   * - Chains
     - Cells
     - Test clock
     - Length (flops)
   * - ``8s`` to ``8s + 7``
     - slice ``s``
     - ``scan_clk`` of column ``s / 2``
     - 519, and 515 for the eighth chain of each slice
   * - 64 to 72
     - top
     - ``scan_clk0``
     - 756, and 749 for chain 72

Each chain's ``scan_in`` and ``scan_out`` are timed against its own test
clock, and no chain leaves its level, so you need no lockup latch at the
block's boundary. Chain 68 holds one lockup latch, after its 87th flop, where
it passes from the APB root to the core root. The lengths are those of the
chain definitions that ``make signoff`` at 6c18eb4 wrote from eco-15 and its
slice, which the scan shift simulation passed through all 73 chains.

The chain definitions (``NAME_chains.txt``) give each chain as a block of
lines between ``chain N`` and ``end``:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``scan_in PORT``, ``scan_out PORT``
     - the chain's ports
   * - ``clock NAME``, ``phase T ns``
     - its test clock and the clock's rising edge within the 10 ns period
   * - ``length N``
     - its flops
   * - ``parity P``
     - 1 where ``scan_out`` gives the inverse of the bit shifted in
   * - ``flop N NAME I``
     - the Nth flop from ``scan_in``, with I = 1 where it holds the inverse
       of the bit shifted in
   * - ``lockup N NAME I``
     - a lockup latch after the Nth flop

The top's file names each slice cell by its full path
(``u_slice_3/...``). The slice's file gives ``clk`` as the clock, which in
the block is the test clock of the slice's column.

Change ``scan_en`` only in the quarter period between a rising edge of
``scan_clk3`` and the next rising edge of ``scan_clk0``, within the window
that Port budgets gives: 7.5 to 8.0 ns after the rising edge of ``scan_clk0``
at the registers, that is within 0.5 ns after the edge of ``scan_clk3``. Each
column then takes the new value on its own next rising edge, column 0 (with
the top) 2.5 ns after ``scan_clk3``, column 1 after 5.0 ns, column 2 after
7.5 ns and column 3 after 10 ns. All four therefore switch between shift and
capture in the same tester cycle, the one that begins with ``scan_clk0``. A
change at any other time reaches some columns a cycle later than others. The
window's start protects hold in column 3, whose clock edge it follows, and
its end leaves setup time in column 0, whose edge comes next.

The SDC of the switch mode times this change: ``scan_mode`` is held at 1,
``scan_en`` is free, with its input delay on ``scan_clk0``, and every other
port is constrained as in shift and capture. Columns 1 to 3 capture it on
their second edge after the launching edge of ``scan_clk0`` (a multicycle of
2 for setup), since their first edges in that tester cycle come before the
window. ``make scan-enable`` reports the delay of ``scan_en`` from the pin to
the enable pins of each column (every scan flop's ``SE``, every clock gate's
``SE`` and every SRAM enable) on the flat design, with the worst slack of the
paths from ``scan_en``. The delays include the input's driver. Both levels
give ``scan_en`` a buffer tree, built by location after placement, whose root
is the pin's input buffer.

On eco-18 the enable meets the window in every column at SS and FF
(runs/alkes_mms/scan_enable.txt). Inside a slice, it takes 102.5 ps to the
nearest scan flop at FF and 381.2 ps to the farthest SRAM enable at SS, from
the slice's pin (``make scan-enable FLAT_LEVEL=slice`` on the slice's routed
database, runs/alkes_slice/scan_enable.txt). The delays by column, from the
pin:

.. list-table::
   :header-rows: 1

   * - Column
     - Shortest delay at FF (ps)
     - Longest delay at SS (ps)
     - Hold slack at FF (ps)
     - Setup slack at SS (ps)
     - Run
   * - 0 (slices 0 and 1, the top)
     - 161.1
     - 1,074.1
     - 7,563.1
     - 538.6
     - eco-18
   * - 1 (slices 2 and 3)
     - 321.9
     - 818.6
     - 5,393.7
     - 3,000.1
     - eco-18
   * - 2 (slices 4 and 5)
     - 265.4
     - 701.0
     - 2,854.8
     - 5,596.0
     - eco-18
   * - 3 (slices 6 and 7)
     - 392.9
     - 907.6
     - 455.4
     - 7,917.8
     - eco-18

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at SS
and 0.77 V at FF). It expects bumps on a 50 um array over its whole area, VDD
and VSS alternating in a checkerboard. Each bump lands on the M9 straps of
its own rail, which pass under its pad.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bump sites
     - x = 21.855 + 50 ``i`` um (``i`` from 0 to 15), y = 33.04 + 50 ``j``
       um (``j`` from 0 to 5)
   * - rails
     - VDD where ``i + j`` is even, VSS where it is odd, 48 bumps each
   * - pad
     - 25 um
   * - M9 straps
     - six of each rail through every bump column, 2.0 um wide and 1.0 um
       apart, VDD west of the column centre and VSS east of it

Power and IR are computed at the typical corner. The functional peak has
every slice at full rate on random data with each SRAM charged at the
specification's figure every cycle. Shift has every chain shifting random data
with the clock gates forced open, and each slice at its own shift power.

.. list-table::
   :header-rows: 1

   * - Load
     - Level
     - Power
     - Worst drop, VDD
     - Worst drop, VSS
     - Run
   * - functional peak
     - top (block)
     - 575 mW
     - 12.5 mV (1.79%) at ``u_slice_4`` (494.79, 243.45)
     - 13.0 mV (1.85%) at ``u_slice_1`` (103.11, 73.02)
     - eco-15
   * - functional peak
     - slice
     - 69.8 mW
     - 1.45 mV (0.21%)
     - 1.84 mV (0.26%)
     - route-6
   * - shift
     - top (block)
     - 237 mW
     - 5.2 mV (0.74%)
     - 5.4 mV (0.77%)
     - eco-15
   * - shift
     - slice
     - 29.0 mW
     - 0.45 mV (0.06%)
     - 0.48 mV (0.07%)
     - route-6

At the functional peak each bump carries about 17 mA (575 mW at 0.7 V over 48
bumps of a rail). The top's drop is measured from the bumps to the slices'
M6 straps and the spine's cells, and the slice's from its M6 straps to its
cells, so the two add.

The specification allows 3% per rail at 1.25 times peak power, which the
block splits as 2.1% for the top and 0.3% for the slice at peak (2.4% in all,
3.0% at 1.25 times). On the figures above the block drops 2.11% at peak on
VSS (2.64% at 1.25 times) and 2.00% on VDD. The drop above the bumps, in the
package and the chip's own grid, is not part of these figures or of the
block's limit, so your supply budget must carry it apart. The block leaves
0.36% of its own 3% unused on VSS, which you may not count on until the final
run confirms it.

Registers
---------

The APB register map, the access rules and the errors are specified in
*Alkes-MMS interface*, section Registers, with the APB timing below it.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, from
the databases that sign-off judges: the slice's final database and the top's
``TOP_STAGE`` database (the timing ECO's by default). ``MANIFEST`` lists each
file with its sha256, the database and stage it came from and how it was
made, and ``SHA256SUMS`` lets you check the files with ``sha256sum -c``.
``make handoff`` ends with ``make handoff-check``, which holds each level's
netlist, abstract, chain definitions and parasitics to its database. The
netlist must hold the same instances, cells and nets as a netlist written
from the database, the abstract the database's die size and ports, and the
chains the lengths of the definitions that the scan shift simulation reads.
``make handoff-check-selftest`` shows the check refusing the route stage's
netlist, a wrong abstract and a shortened chain.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Made by
   * - GDS
     - ``NAME.gds`` (the top with the slices merged)
     - the flow's final stage
   * - LEF abstract
     - ``NAME.lef``
     - ``write_abstract_lef`` on the final database
   * - Liberty
     - ``NAME_slow.lib``, ``NAME_fast.lib``, ``NAME_typical.lib``
     - ``write_timing_model`` in func, one corner's libraries alone in each
       session, without port drivers, on that corner's parasitics. The
       slice's data inputs carry a ``max_transition`` of 80 ps, because its
       setup and hold checks are single values taken at an ideal edge
   * - netlist
     - ``NAME.v``
     - the flow's final stage, physical-only cells left out
   * - SPEF
     - ``NAME_slow.spef``, ``NAME_fast.spef``, ``NAME_typical.spef``
     - sign-off's extraction of the final database where it has run on it,
       otherwise the flow's ``6_final.spef`` for every corner, as the
       manifest states. The kit has one RC set, so the three are the same.
   * - SDC
     - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_capture.sdc``,
       ``NAME_switch.sdc``
     - the constraints resolved on the final database, with the drivers and
       loads above
   * - chain definitions
     - ``NAME_chains.txt``
     - converted from the definitions that the scan shift simulation reads
   * - IR reports
     - ``NAME_ir_func.txt``, ``NAME_ir_shift.txt``
     - summarized from sign-off's IR runs: load, worst drop per rail and
       its place, and the five worst nodes

The hand-off refuses a chain definition or an IR report that was made from
another database, so it must run after ``make chains`` and after sign-off's
IR checks in func and shift on the same databases. The Liberty views are of
func only. Time shift, capture and switch at the chip level with the netlist,
the SPEF and the SDC of those modes.

``make signoff`` at 317ae17 wrote an earlier form of these views from eco-5
and route-6. Do not use its top SDC files, which left ``scan_mode`` and
``scan_en`` free in every mode and counted the budgets from the ideal clock
edge. The present form was written by ``make signoff`` at 6c18eb4 from eco-15
and its slice, after the shift IR configuration had been run on eco-15 (237 mW,
0.74% on VDD and 0.77% on VSS), and ``make handoff-check`` passed on both
levels. Its slice Liberty carries the 80 ps input limit above. eco-15's
sign-off is open on its two ``tool:`` rows (see the top of these notes).

Estimates
---------

The SRAM macros have a typical view only. Their timing carries a 10% derate
at SS and FF, and their power is the specification's figure per access, not
a characterized one. Every figure that rests on them is therefore an
estimate. That covers the slice's internal timing at its SRAMs, and the clock
insertion and skew of both levels, since the slices' latest sinks at SS are
SRAM clock pins (eco-15). It also covers the peak power, the current per bump and the
functional IR drop of both levels, of which the SRAMs are 180 mW. The shift
power is an estimate too, since each slice's share keeps the SRAMs'
functional figure although their chip enables are held off in shift.
