The top laid out again with the dedup window and the serial counter mend (layout 16)
====================================================================================

The top was laid out anew from its sources, with release 1.1's RTL and the
patches of eco/dedup_window and eco/serial_counter applied (``make
design-src``). The slice was built again from its unchanged flow and repeats
route-6 to the picosecond (sign-off setup +12.7 ps at SS, hold +4.0 ps at FF).
The top's runs are numbered 16 (cts-16, route-16, eco-16). All ran on 12
threads, from a build folder that began empty.

Synthesis
---------

The top's own logic came to 25,330 cells, against 24,456 in release 1.1: the
dedup window adds 48 flops and their compare, and the serial counter mend
adds the port-side stream table (88 flops), the first-beat flag and serial
carried with the skid and head beats (98 flops), and the registered advance and
write (39 flops).

The tree (cts-16a to cts-16c)
-----------------------------

cts-16a, on the first form of the mend, ended the tree's repair at -170.8 ps
of setup at SS. Two causes were read from its paths (OpenROAD on 4_1_cts.odb,
placement parasitics of the flow's layer RC):

- The serial counter's increment sat behind the port. Written as a choice
  between the counter and its increment, synthesis folded ``first_beat`` into
  the adder's carry-in, so the carry chain ran from ``in_tid``::

      Startpoint: in_tid[2] (input port clocked by clk)
      Endpoint: u_ingress.serial_value[45]$_SDFFE_PN0P_
        400.0 1297.7 ^ input external delay
        ... 12 levels of OR3 and OR4 ...
              1855.6   data arrival time
              -184.3   slack (VIOLATED)

- The clock balancing chased its own delays. The clock net repair had put
  repeaters (``wire25750`` and others) on long leaf nets, and the tree's
  post-step hung far registers on them. Each balancing round delayed both the
  upper leaf buffer and the repeater below it, so the repeater's registers rose
  every round and the window's end followed them: 4,523 buffers, and sinks at
  572.2 to 936.8 ps at SS (skew 364.7 ps). The column banks' registers had two
  chains of balancing buffers and a clock at 904 ps.

cts-16b wrote the advance as a masked flip of the increment's bits, and
counted the registers of the leaves below a leaf in its late arrival
(flow/alkes_mms/clock_balance.tcl), with no far register hung on a repeater
(flow/alkes_mms/clock_leaves.tcl). The balancing then added 1,240 buffers,
with sinks at 486.3 to 583.7 ps, but synthesis built the same carry chain
from ``in_tid`` (-78.7 ps at ``u_ingress.serial_value[41]``).

cts-16c takes the advance one cycle after the port accepts the first beat,
from a register, and applies a serial write one cycle late as well
(eco/serial_counter/rtl.patch). The balancing added 205 buffers, with sinks
at 456.3 to 536.3 ps (skew 80.0 ps), and the tree's repair ended at +0.6 ps
of setup and +15.0 ps of hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Balancing
     - Sinks at SS
     - Setup after repair
   * - cts-16a
     - 4,523 buffers
     - 572.2 to 936.8 ps
     - -170.8 ps
   * - cts-16b
     - 1,240 buffers
     - 486.3 to 583.7 ps
     - -77.5 ps
   * - cts-16c
     - 205 buffers
     - 456.3 to 536.3 ps
     - +0.6 ps

Global route (route-16)
-----------------------

The global route had no overflow. Balancing on its wires moved the sinks from
463.7-587.7 ps to 463.7-555.3 ps with 4 buffers, and setup read -45.2 ps and
hold -37.1 ps before the detailed route.
The detailed route ended with no violation after its fourth pass (8 left
after the third).

Timing ECO (eco-16)
-------------------

``make top-eco`` ran on route-16 with sign-off's own extraction of it, as
``make signoff`` runs it. Before the ECO, on that extraction::

    eco: before       func     slow  setup    -51.2 ps (tns    -426.5)  hold     -3.5 ps (tns      -5.1)
    eco: before       func     fast  setup    230.6 ps (tns       0.0)  hold    -53.9 ps (tns   -9234.6)
    eco: before       func     endpoints failing setup 19, hold 559
    eco: before       capture  fast  setup   1013.8 ps (tns       0.0)  hold    -53.9 ps (tns  -10821.9)

Release 1.1's route-14 read +17.4 ps of setup at the same point. The ECO's
balancing added 66 buffers (sinks 482.5 to 581.7 ps at SS, skew 99.2 ps), and
its repair ended at +10.0 ps of setup and +15.0 ps of hold in its own reading,
with 1,691 cells added, before it routed every signal net again.

The router reached no violation after its fifth pass (2 left after the
fourth). On the ECO's own extraction of the routed result::

    eco: routed       shift    fast  setup   1022.6 ps (tns       0.0)  hold     -3.2 ps (tns      -3.2)
    eco: routed       capture  fast  setup   1022.6 ps (tns       0.0)  hold      0.9 ps (tns       0.0)
    eco: routed       func     slow  setup    -17.8 ps (tns     -51.9)  hold     22.1 ps (tns       0.0)
    eco: routed       func     fast  setup    243.7 ps (tns       0.0)  hold     11.3 ps (tns       0.0)

The post-route pass swapped 57 cells to SLVT and took func setup at SS from
-17.8 to +7.7 ps with no hold loss. It does not repair hold, so one shift
endpoint stays 3.2 ps short at FF in its reading.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-16
     - eco-15 (release 1.1)
   * - cells added by the ECO
     - 1,691
     - 897
   * - balancing buffers
     - 66
     - 36
   * - setup at SS, func, routed (ECO's reading)
     - -17.8 ps, then +7.7 ps after 57 swaps
     - -15.7 ps, then +13.5 ps after 24 swaps
   * - hold at FF (ECO's reading)
     - +11.3 ps func, +0.9 ps capture, -3.2 ps shift (1 endpoint)
     - +7.5 ps

Judged on eco-16
----------------

Sign-off ran with drc, lvs, bench, coverage and mutants left out (``signoff
run signoff/alkes_mms.toml -j 11 --only ...``, SIGNOFF PARTIAL, which is no
verdict); lock, design, bench, coverage and mutants ran on the same sources
in a run of their own (coverage 100% of lines and branches, mutants 93.3% and
100% in control, the two survivors being the known equivalent ones). What it
read:

.. list-table::
   :header-rows: 1

   * - Check
     - eco-16
   * - slack
     - setup and hold met in func, shift and capture at SS, TT and FF;
       setup in switch -2.736 ns at SS, -1.674 ns at TT, -1.150 ns at FF
       (``scan_en`` to ``u_ingress.head_data[254]`` SE, 4,643 of 24,437
       endpoints at SS)
   * - crossings
     - fails ``qualified/u_apb.hold_address``: ``u_ingress.serial_wdata_q``
       loads the held write data every cycle, not with the write's strobe
   * - electrical
     - ``wire32368/A`` 320.1 ps at SS, against 320 ps
   * - clocks
     - clock slew at TT 116.0 ps at ``u_egress_queue.count[1]``, 40 of 7,069
       pins over 60 ps
   * - sdc
     - the switch mode's ``scan_en`` window reads [-0.137, 0.363] ns against
       the mean arrival (0.637 ns at SS), where the configuration gives
       [0.5, 1.0] ns
   * - ir
     - pass, 1.85% at 576.3 mW (12.95 mV)
   * - levels
     - fails: the slice's report says FAIL (its ``scan_en`` port)
   * - goals
     - die area met; the bench's rate not judged, since the bench was left
       out of this run
   * - equiv, gatesim, rtl, structure, grid, power, corners, parasitics,
       routing, constrained, exceptions, placement, macros, size
     - pass

Hold read +0.9 ps at FF in shift, capture and switch and +11.3 ps in func,
and setup +7.7 ps at SS in func. The ECO's own reading of one shift endpoint
at -3.2 ps did not repeat on sign-off's extraction. The block's mean clock
arrival was 509.99 ps at SS, 406.7 ps at TT and 353.0 ps at FF
(``clock_arrival_clk_func``).

The scan chains of eco-16 hold at most 786 flops in the top (chains 64 to
71; chain 72 has 780) and 519 in the slices, and the shift simulation passed
through all 73 chains of the block and the 8 of the slice.

``make flat-timing`` (both netlists, stitched parasitics) met func, shift and
capture at SS and FF, with setup +6.3 ps at SS and hold +0.9 ps at FF
(``u_apb.serial_wdata[14]`` to ``u_ingress.serial_wdata_q[14]`` in shift and
capture), and missed setup in switch by 2,941 ps at SS and 1,377 ps at FF, to
an SRAM enable of slice 0 (runs/alkes_mms/flat_timing_eco16.txt).

``make scan-enable`` on the same inputs gives the enable's delay from the pin
by column: column 0 (slices 0 and 1 and the top) 24.8 ps to 4,763.5 ps and
setup -2,941.0 ps at SS, columns 1 to 3 met (setup +1,255.2, +3,572.3 and
+5,202.0 ps at SS), hold met everywhere (runs/alkes_mms/scan_enable.txt).

``make clock-report`` passed: the block's insertion 579.4 ps with 90.7 ps of
skew at SS and 424.6 ps with 94.1 ps at FF, each slice 253.1 to 254.6 ps from
its pin at SS with 57.9 ps of skew (runs/alkes_mms/clock_report_eco16.txt).

Not run or not finished on eco-16 when this record was written: drc, lvs,
shift IR, the SLVT share, well taps, SRAM pads and the hand-off. Each
failure above stands in signoff/pending with its cause. The crossings fault
is a fault of the mend's RTL and needs the top's next layout; the ``scan_en``
tree at both levels, the slice's ``scan_en`` port buffer and the clock slew
need a flow change and a new layout, which this session did not make.
