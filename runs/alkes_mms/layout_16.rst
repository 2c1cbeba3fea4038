The top laid out again with the dedup window and the serial counter mend (layout 16)
===================================================================================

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
