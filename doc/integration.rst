Alkes-MMS integration notes
===========================

Alkes-MMS is a hard block of 791.96 x 315.38 um in ASAP7 that selects, for
every 16 KiB block of a backup stream, between local LZ, long-range and dedup
coding, and emits one 64-bit decision per block. It runs on one core clock at
1.0 GHz and one APB clock at 100 MHz, and is powered from bumps over its whole
area. You place it with the ingress on the west and the egress on the east.
The chip carries two such blocks, and each is integrated in the same way.

The behaviour at the ports, the registers and the resets is specified in
*Alkes-MMS interface*. These notes cover what you need around the block.

Ports
-----

Coordinates are from the block's lower left corner. The spine band, where the
west and east pins sit, runs from y = 133.66 to 181.72 um. Every port is
assumed to be driven by a BUFx4 and to see a load of 10 fF.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Pins
     - Layers
     - Delay outside the block
   * - west, spine band
     - ``in_tvalid``, ``in_tdata[255:0]``, ``in_tlast``, ``in_tid[2:0]``
     - 261
     - M4, M6
     - input, 400 ps
   * - west, spine band
     - ``in_tready``
     - 1
     - M4, M6
     - output, 400 ps
   * - east, spine band
     - ``out_valid``, ``out_decision[63:0]``
     - 65
     - M4, M6
     - output, 450 ps
   * - east, spine band
     - ``out_ready``
     - 1
     - M4, M6
     - input, 450 ps
   * - south centre
     - ``clk``, ``rst_n``
     - 2
     - M3, M5
     -
   * - south centre
     - ``apb_pclk``, ``apb_presetn``, ``apb_paddr[11:0]``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``,
       ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``, ``apb_prdata[31:0]``,
       ``apb_pready``, ``apb_pslverr``
     - 90
     - M3, M5
     - 4 ns of 10 ns
   * - south centre
     - ``scan_mode``, ``scan_en``, ``scan_in[72:64]``, ``scan_out[72:64]``
     - 18
     - M3, M5
     - 4 ns of 10 ns
   * - south, channel between columns 0 and 1 (x = 197.3 to 203.7 um) and
       between columns 2 and 3 (x = 588.3 to 594.7 um)
     - ``scan_clk`` of each column, ``scan_in`` and ``scan_out`` bits
       ``16c`` to ``16c + 15``
     - 33 per column
     - M3, M5
     - 4 ns of 10 ns

The block has 570 signal pins. Budgets count from the mean arrival of the
clock at the block's registers. In shift and capture, ``in_*`` and ``out_*``
also get 4 ns. The block's LEF obstructs every routing layer over its whole
area, so plan no chip wires across it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - What you must provide
   * - ``clk``
     - 1.0 GHz
     - Insertion from the pin to any register is at most 595 ps at every
       corner (planned at 550 ps), with at most 100 ps of skew across the
       block. Balance the DMA and encoder trees to that arrival.
   * - ``apb_pclk``
     - 100 MHz
     - Asynchronous to ``clk``. No phase relation is needed.
   * - ``scan_clk0`` to ``scan_clk3``
     - 100 MHz
     - Rising at 0, 2.5, 5.0 and 7.5 ns. Driven only while ``scan_mode`` is 1.

``clk`` must keep running while ``rst_n`` is low, and ``apb_pclk`` while
``apb_presetn`` is low. Neither the scan clocks nor ``apb_pclk`` is balanced
against ``clk``.

Resets
------

``rst_n`` and ``apb_presetn`` are asynchronous, active low, and synchronized
inside the block, so you need no reset synchronizer of your own. Each may be
asserted alone at any time. Hold each one for at least the minimum length
given in *Alkes-MMS interface*, section Resets, with its clock running. After
``rst_n`` rises, the block clears its tables and then raises ``in_tready``.
APB accesses until then complete with ``apb_pslverr``.

Scan
----

The block has full scan with synchronous resets. ``scan_mode`` is static and
selects the scan clocks through a mux at each clock root. ``scan_en`` selects
shift and forces every clock gate open.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Shift clock
     - Pins
   * - ``16c`` to ``16c + 15``
     - slices ``2c`` and ``2c + 1`` of column ``c``
     - scan clock ``c``
     - south channel between columns 0 and 1 (``c`` = 0, 1) or 2 and 3
       (``c`` = 2, 3)
   * - 64 to 72
     - top
     - ``scan_clk0``
     - south centre

Every chain holds at most 800 flops and lies within one level, so a chain's
``scan_in`` and ``scan_out`` are both timed against its own scan clock, and
you need no lockup latch at the block's boundary. The four phases stand 2.5 ns
apart to spread the shift current. The chain definitions give each chain's
length and flop order for your test program.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Status
   * - GDS
     - the top with the eight slices merged, and the slice alone
     - not built yet
   * - LEF
     - abstract of ``alkes_mms`` with its signal pins and the M9 supply pins
     - not built yet
   * - Liberty
     - timing model of ``alkes_mms`` for SS (0.63 V, 100 C), TT (0.7 V,
       25 C) and FF (0.77 V, 0 C), each written with one corner loaded
     - not built yet
   * - netlist
     - final Verilog of ``alkes_mms`` and ``alkes_slice``
     - not built yet
   * - SPEF
     - one extraction of each level, since the kit has one RC set
     - not built yet
   * - SDC
     - one per mode (func, shift, capture)
     - not written yet
   * - chain definitions
     - length and flop order of the 73 chains
     - not built yet
   * - IR reports
     - static drop in func and in shift
     - not built yet

None of these views exists yet, because the design has not been synthesized.
Once they exist, note that the SRAMs have typical views only, so every timing
figure of the Liberty views that passes through an SRAM rests on a derated
typical model and is an estimate.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at the
slow corner and 0.77 V at the fast one). It expects bumps on a 50 um array
over its whole area, VDD and VSS alternating in a checkerboard.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bump sites
     - x = 20.98 + 50 ``i`` um (``i`` from 0 to 15), y = 32.69 + 50 ``j`` um
       (``j`` from 0 to 5)
   * - nets
     - VDD where ``i + j`` is even, VSS where it is odd, 48 each
   * - block pins
     - an M9 rectangle of 4.0 x 25 um under each bump, on the strap of its
       net
   * - peak power (estimate)
     - 250 to 290 mW, of which 180 mW is SRAM
   * - current per bump (estimate)
     - 8.6 mA at 290 mW
   * - static IR inside the block
     - at most 3% per rail at 1.25 times peak power

The drop above the bumps, in the package and the chip's own grid, is outside
the block's budget. Peak power assumes every slice at full rate on
incompressible data with every SRAM accessed each cycle, and the SRAM figures
are estimates. Shift power is far lower, because shift runs at 100 MHz with
the SRAMs held off.
