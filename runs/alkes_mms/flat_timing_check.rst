Flat timing against sign-off at the top's ports
===============================================

The flat-timing check read -34.8 ps of output hold at ``apb_prdata[9]`` in shift
at SS on eco-6, where sign-off read +112.0 ps. Two faults of the check were found,
neither of them in the design.

Read flat, the SDC's mean clock arrival took in the registers of slices 0 and 1,
so the output delay counted from ``u_slice_0/...write_entry[10]/CLK`` (796 ps)
instead of from the top's own registers, which stand behind the slice's timing
view at the top level. Sign-off referenced ``u_column_bank_3/beat_data_out[184]/CLK``
(mean 694.8 ps over 7,157 top registers). The check also lost the rising scan
clock at every clock gate in shift: OpenSTA drops the ASAP7 gate's unconditional
rising arc once ``scan_en`` makes one of its conditional falling arcs true, and
15,227 of 40,405 register clock pins were left untimed without a message (reproduced
on a two-cell netlist in sta and in openroad).

The check now sets the gates' test pin to don't-care in a mode that holds it at 1,
fails ("cannot run") when a register clock pin gets no clock on the edge that it
captures on, and moves each clock's port delays to the register nearest the mean of
the top's own registers, measured with the clock cut at the slices' clock pins.
Ports of ``scan_clk1`` to ``scan_clk3``, which reach no top register, keep the flat
reading. Its self-test gained two cases: 500 ps of outside hold on ``apb_prdata``
(top, shift, SS) must miss, and every gate held closed (slice, func, SS) must stop
the check.

.. list-table:: eco-6, flat check
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Sign-off
   * - ``apb_prdata[9]`` output hold, shift SS
     - -34.8 ps
     - +112.0 ps
     - +112.0 ps
   * - ``apb_prdata[9]`` output hold, shift FF
     - -6.7 ps
     - +15.6 ps
     - +15.6 ps
   * - shift SS hold WNS / TNS / endpoints
     - -34.8 / -108.2 / 7
     - -14.4 / -28.0 / 8
     - -21.8 ps
   * - shift FF hold WNS / TNS / endpoints
     - -6.7 / -7.5 / 4
     - -30.7 / -1070.9 / 67
     - -30.7 ps
   * - registers without their clock edge in shift
     - 15,227, not reported
     - 0
     -

Runs were on eco-6 with route-6's slices, in shift and capture at SS, func at SS
and shift at FF. Func and capture at FF were not run again. The misses left are
real hold paths at the top's boundary with the slices that were not timed before,
among them ``u_column_bank_0/fp_valid[1]`` into ``u_slice_1`` at -14.4 ps (SS) and
``u_column_bank_3/dist_valid[1]`` into ``beat_data_out[239]/SI`` at -30.7 ps (FF).
