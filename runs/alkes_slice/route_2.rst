Slice route-2: slew margin and SRAM straps, first full sign-off
==============================================================

The slice was rebuilt from synthesis with ``make slice-final`` (6 threads,
seed 42) after two changes for the misses of route-1 (``route.rst``):

* repair aims 20% under Liberty's slew and capacitance limits
  (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20), for the 19 pins at 330 ps;
* each SRAM gets a grid of its own with 0.312 um M5 straps at a 2.7 um pitch,
  joined to its M4 rails and to the M6 straps, for the drop at the head table.

The run took 40 min. The tree step inserted 725 hold buffers and global
route 44 more. Global route ended with no overflow, and detailed routing with
no violation after seven passes::

    Total          2124353        480946           22.64%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 9751.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``signoff run signoff/alkes_slice.toml`` ran every check in 9 min. Only
gatesim, ir and record failed, and electrical failed only because its pending
row no longer had anything to cover.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - setup slack, func at SS
     - +18.7 ps
     - +17.3 ps
   * - hold slack, func at FF
     - +0.5 ps
     - +3.7 ps
   * - worst slew slack at SS
     - -10 ps (19 pins)
     - +66 ps
   * - clock skew (sign-off)
     - 75.0 ps
     - 46.7 ps
   * - utilization
     -
     - 51.8%
   * - power, workload
     - 69.6 mW
     - 69.6 mW
   * - IR drop, VDD
     - 0.556%
     - 0.620%
   * - drop at the lane 0 head table
     - 3.89 mV
     - 1.45 mV

DRC (50 of 247 windows; 17,164 markers in 13 rules that stock blocks break
too), LVS by metal trace (ASAP7 has no LVS deck), equivalence, RTL match,
structure, crossings, coverage (98.2% lines, 97.7% branches), mutants (93%
and 85%) and every timing check passed.

Gate simulation failed in every run from every start::

    %Error: alkes_lookup.sv:295: Assertion failed in alkes_mms_tb.dut.u_lookup:
    lookup result without a request 8 cycles earlier

The top's RTL runs around the slice netlist, and its flops start at random
values. At the first edge the core reset synchroniser can still read high
while ``result_valid`` is also high. Every RTL check now waits until 8 cycles
after reset release. Gate simulation then passed 24 of 24 runs
(``signoff run signoff/alkes_slice.toml --only gatesim,bench``).

The SRAM straps moved the drop away from the macros, but the worst point is
now a BUFx8 that clocks the lane 0 head table (4.34 mV at 41.96, 76.95 um).
Its row starts at the head table's halo, and the core M5 strap that would
stand at 39.3 um falls inside that halo, so the row is fed from the strap at
44.71 um alone. The 0.018 um rails drop about 46 ohm per um on M1 and M2
together, so a few microns of one-sided rail is enough. 56 of 86,005 VDD pins
exceed 2.1 mV, all at such row ends or at the die corners. The core's M5
pitch is halved to 2.7 um for route-3.

Not run: ``record``, which needs ``runs/signoff.csv``, and the shift IR,
which ran separately on this database (``make shift-ir-slice``: 28.94 mW,
0.064% on VDD).

Route-3: core straps at 2.7 um
------------------------------

Route-3 (flow variant ``ir2``) rebuilt the slice with the core's M5 straps at
2.7 um. Detailed routing took about 4 min longer and ended clean. The drop
fell to 0.323% on VDD and 0.420% on VSS
(``signoff run`` on a copy of the configuration that points at the variant,
``--only power,ir,slack,electrical,clocks,placement,routing``)::

    fail drop/VDD: 0.32329 % (at most 0.3), 2.26 mV at clkbuf_sram_u_analysis_u_matcher_u_head_1 (143.532, 76.95)
    fail drop/VSS: 0.42 % (at most 0.3), 2.94 mV at clkbuf_sram_u_analysis_u_matcher_u_head_1 (143.532, 76.68)

Only 5 VDD and 7 VSS pins exceed 2.1 mV, all within 1 um of the buffer that
clocks the lane 1 head table. The next point away from it reads 1.86 mV. The
buffer sits at the end of its row, 1.7 um past the last M5 strap pair at
141.8 um, because the pair at 144.5 um falls in the head table's halo. Setup
(+22.4 ps), hold (+4.0 ps), slew, clocks and routing passed. Route-4 places
each SRAM clock buffer 3 um in front of its pin, on the strap side of the row
end.

Route-4: clock buffers moved off the row ends
---------------------------------------------

Route-4 (flow variant ``ir3``) repeated route-3 from the clock tree, with each
SRAM clock buffer meant to stand 3 um in front of its pin. The side test in
the hook compared the pin's centre with the SRAM's west edge, which the pin
shape straddles, so every buffer was pushed into its SRAM and legalised back
to the row end. The drop was unchanged (0.333% VDD, 0.432% VSS, same buffer),
and detailed routing left one M2 spacing marker at the staging SRAM::

    fail rules/Metal_Spacing/M2: 1 in routing/violations.txt: inst:u_ingress.u_staging.u_macro and net3977 at 85.776 99.315 um

With the side test corrected, the buffers of SRAMs whose pins face a pin
channel were legalised 20 um and more away, to the top row, so that run was
stopped at the clock tree. The buffers stay at their pins. Instead the SRAM
grid's halo shrinks from 1 um to 0.1 um, so that the core's M5 straps run past
the rows' ends beside each SRAM (route-5).

Route-5 and route-6: straps to the SRAM edges, buffers off the row ends
-----------------------------------------------------------------------

Route-5 (variant ``ir5``) ran from the floorplan with the SRAM grid's halo at
0.1 um and routed with no violation. The new strap pairs stand beside each
SRAM, but past the ends of the rows, which stop 1 um from the macro, so they
take no rail vias there. The drop barely moved (0.313% VDD, 0.406% VSS, same
buffer), and 17 pins of one BUFx10 net of 89 loads read up to 326.7 ps of
slew at FF. The slew ECO (``make slice-eco``) gives the drivers of nets over
300 ps their SLVT twin; on route-5 it swapped that one BUFx10.

Route-6 (variant ``ir6``, now ``base``) kept route-5's floorplan and placement
and placed each SRAM clock buffer 2 um in front of its pin, over the last
strap pair of its row. A buffer that the legaliser would carry more than 2 um
goes back to the pin; none did. Routing ended with no violation, and the ECO
found no pin over 300 ps.

``signoff run signoff/alkes_slice.toml --record`` then gave
``SIGNOFF PASS alkes_slice: 27 passed`` (``signoff_final.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-6
   * - setup slack, func at SS
     - +17.3 ps
     - +12.7 ps
   * - hold slack, func and shift at FF
     - +3.7 ps
     - +4.0 ps
   * - clock skew (sign-off)
     - 46.7 ps
     - 37.9 ps
   * - IR drop, worst rail
     - 0.620%
     - 0.262% (1.84 mV)
   * - shift IR drop (``make shift-ir-slice``, 28.96 mW)
     - 0.064%
     - 0.068%
   * - power, workload
     - 69.6 mW
     - 69.8 mW

DRC ran on 50 of the 247 windows that the deck draws; 27,057 markers lie in
rules that stock blocks break too and are not judged.
