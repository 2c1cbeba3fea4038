Both levels laid out again with scan_en trees (layout 17)
=========================================================

Layout 16 left three faults that only a new layout could mend: ``scan_en``
reached the enable pins through chains of repair buffers at both levels, so
the switch mode missed its window by 2.9 ns at SS in column 0; the slice's
``scan_en`` port had no input buffer; and ``u_ingress.serial_wdata_q`` loaded
the held APB data every core cycle instead of with the write strobes
(crossings). Both levels were built again by ``make signoff`` at commit
c34e00f, from a build folder whose top results had been removed, the slice
on 6 threads and the top on 12. The runs are numbered 17 (route-7 for the
slice, whose earlier layouts end at route-6; cts-17, route-17 and eco-17 for
the top).

The enable's chains
-------------------

Both flows time nothing from ``scan_en``: the slice's constraints hold it by
case analysis in the flow's mode, and the top's flow cuts it with a false
path. Repair therefore buffered its net for slew and fanout alone. In the
slice's sign-off report of layout 16 (switch mode, SS, times in ns), the path
from the pin to an SRAM enable passed 28 buffers in a row, each driving eight
to eleven loads and the next buffer, 1.17 ns in all; it met the slice's own
window with 0.47 ns to spare::

                                  8.0000    8.2042 v input external delay
         9   11.5723    0.0679    0.0342    8.2384 v scan_en (in)
         9   10.4874    0.0249    0.0402    8.2786 v load_slew5462/Y (BUFx6f_ASAP7_75t_L)
         8   10.8684    0.0237    0.0331    8.3117 v load_slew5461/Y (BUFx6f_ASAP7_75t_L)
        ... 25 more buffers of 31 to 38 ps each ...
        10   11.4718    0.0237    0.0327    9.2149 v load_slew5147/Y (BUFx6f_ASAP7_75t_L)
         4    2.8031    0.0464    0.0346    9.2495 ^ _37849_/Y (INVx1_ASAP7_75t_R)
         1    0.6905    0.0187    0.0408    9.2903 ^ _38320_/Y (OA21x2_ASAP7_75t_R)
         1   23.7197    0.0636    0.0319    9.3222 ^ place3245/Y (BUFx5_ASAP7_75t_L)
                        0.1309    0.0556    9.3777 ^ u_analysis.u_verify.u_history_0.u_macro/ce_in

With the top's chain ahead of it, ``make scan-enable`` on eco-16 read up to
4,657.6 ps from the pin to a scan flop of column 0 and 4,763.5 ps to an SRAM
enable at SS (runs/alkes_mms/scan_enable.txt of that layout).

The trees (flow/scan/enable_tree.tcl)
--------------------------------------

Each flow now builds the enable's tree itself, in the hook after global
placement: buffers that repair put on the net are removed, the loads are
split in halves along the longer side of their box until each group holds at
most 16 (slice) or 12 (top) loads, each group gets a BUFx6f at its centre, and
those buffers are grouped again, at most 10 or 8 to a BUFx12f, until the pin's
input buffer drives the last level. The slice's root is a new buffer at the
pin, which is also its port buffer. Connections longer than 100 um (slice) or
80 um (top) get BUFx12f repeaters on the straight line. The legalizer of the
stage places them with everything else.

Tried on the placed databases of layout 16 (OpenROAD, placement parasitics,
switch mode at SS, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Level
     - Loads
     - Buffers
     - Longest path from the pin
   * - slice
     - 4,165 (464 repair buffers removed)
     - 261 / 27 / 3 and the root
     - about 190 ps to the last BUFx6f, 400 ps to an SRAM enable through its
       gate logic (slack +753 ps at 8.5 ns of input delay)
   * - top, without repeaters
     - 7,166 (165 removed)
     - 448 / 45 / 5
     - 1,306 ps, of which 1,077 ps on one unrepeated wire from the port buffer
   * - top, groups of 12 and 8, repeaters every 80 um
     - 7,166 (165 removed)
     - 598 / 75 / 10 / 2 and 18 repeaters
     - 585 ps

The trial placement and tree of layout 17
-----------------------------------------

The top was first placed and given its tree on the slice views of layout 16,
while the slice was being built (two trials, whose databases were then
removed):

- cts-17t1: the tree's repair ended at -59.4 ps of setup at SS (``make
  top-cts``). Read from its paths (OpenROAD on 4_1_cts.odb, placement
  parasitics), the worst ran from ``u_ingress.serial_pending`` through the
  increment's 13 OR gates to ``u_ingress.head_serial[47]``, and about 480 ps of
  it was wire: the serial counter, left out of the ingress fence, stood
  towards the APB unit, and the head registers inside the fence at the west
  edge. The counter serves the APB unit only over bounds of 2 ns and more,
  and each block's serial goes from it into the skid and head registers in
  one core cycle, so it now joins the fence (flow/alkes_mms/place_hooks.tcl).
- cts-17t2, with the counter fenced: -6.5 ps at the egress queue's clock
  gate enable after the tree's repair, hold +15.0 ps.

On eco-16, 40 register clock pins read up to 116.0 ps of clock slew at TT,
against 60 ps. Traced on its database, the worst (``u_egress_queue.count[1]``)
hangs on ``clknet_leaf_50_core_clk_regs``, a BUFx24 leaf whose 22 registers
spread over 166.2 x 17.5 um, fed through two BUFx16f repeaters of the clock
net repair: no other leaf within the rehang's 45 um had room for them. The
tree's hook now splits a register leaf that still spreads over more than 90
um (width plus height) into parts with copies of its buffer, ahead of the
balancing (CTS_LEAF_SPAN, flow/alkes_mms/cts_post.tcl). In cts-17t1 it split
four leaves with 14 copies.

The slice (route-7)
-------------------

The slice was built from its synthesis on, since its constraints had changed
(the switch mode alone). Its tree of ``scan_en`` came out as on the trial:
4,165 loads, 261 / 27 / 3 buffers and the root, no repeater. The tree step
ended at +1.95 ps of setup and +10.0 ps of hold, and the router at 0
violations. ``make scan-enable FLAT_LEVEL=slice`` on the routed slice
(runs/alkes_slice/scan_enable.txt): the enable reaches every scan flop, clock
gate and SRAM enable in 102.5 ps at FF to 381.2 ps at SS from the pin, where
layout 16's chain took 13.7 ps to 1,173.6 ps, and the switch mode meets setup
with +753.0 ps at SS and hold with +130.7 ps at FF.

Its first sign-off (``make signoff``, 25 checks passing) failed on two
items. The pending row of the missing port buffer had nothing left to hold,
since the tree's root is now the port's input buffer, so the row was removed.
Hold missed by 4.1 ps at FF on one SRAM write data pin, in every mode::

    u_analysis.bytes_delay[82]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   0.1563
    _26410_/Y (INVx3_ASAP7_75t_R)                                0.1668
    place3743/Y (BUFx2_ASAP7_75t_L)                              0.1977
    u_analysis.u_verify.u_history_1.u_macro/wd_in[114]           0.2081   arrival
                                                                 0.2123   required
                                                                -0.0041   slack (VIOLATED)

The flow's own extraction read the same pin at -6.2 ps. A hold ECO on the
routed slice with delay buffers and the changed nets routed again (a trial in
a scratch folder) left 63 spacing markers between clock nets and the rails on
M1 and M2 after the router's passes, so the slice's ECO now swaps the
buffers and inverters on such paths to RVT instead, which keeps every wire
(flow/alkes_slice/eco_hold.tcl, in ``make slice-eco``): ``place3743`` and
``place3732`` became RVT, and the flow's extraction then read -1.1 ps on
``wd_in[114]``, the rest at or above +4 ps, with setup at +10.6 ps. The slice's
timing views written again after the swaps equal those of route-7 byte for
byte, so the top's build, which had started on them, stands.

The top (cts-17, route-17, eco-17)
----------------------------------

Synthesis gave 25,258 cells of the top's own (25,330 on layout 16). The
enable's tree after global placement: 7,166 loads, 167 repair buffers
removed, 598 / 75 / 10 / 2 buffers and 23 repeaters, rooted at the pin's
input buffer.

- cts-17: the tree's hook split six register leaves with 16 copies of their
  buffers. Before balancing, the sinks lay at 456.2 to 648.5 ps at SS, the latest behind the clock net
  repair's repeaters (``wire25864``) and on the decision unit's held clock;
  the balancing added 1,245 buffers and took out 16 delay buffers above the
  late branches, and ended at 459.7 to 601.2 ps (skew 141.6 ps, against 80 ps
  on cts-16c). The tree's repair ended at -0.8 ps of setup and +15.0 ps of
  hold. The two trials had ended at 434.6 to 536.3 ps (cts-17t1, 229 buffers)
  and 476.9 to 587.1 ps (cts-17t2, 1,087 buffers), so the spread came with the
  tree as built, not with one change; its cause was not found before the run
  went on.
- route-17: no overflow; the balancing on the global route's wires added 1,619
  buffers and ended at 496.9 to 682.0 ps (skew 185.1 ps); setup -107.0 ps and
  hold -36.7 ps at the global route. Read there (OpenROAD on 5_1_1_grt.odb with
  its SPEF), the worst setup paths ran to the decision unit's held registers
  (-97.7 ps, through nine buffers of the placement's repair) and to ``u_ingress.serial_wdata_q``
  (-95.1 ps), whose new write enable comes from ``u_apb.u_request_sync`` at
  the APB unit: a hold buffer of 120 ps on it, a NAND2x1 driving 18 loads and
  a BUFx2 at 194 ps of slew, with the launching clock 120 ps later than the
  capturing one. Detailed route: 0 violations.
- eco-17 (sign-off's extraction of route-17): before it, func setup -85.2 ps
  at SS (52 endpoints) and hold -43.5 ps at FF (242 endpoints); the switch mode
  met setup by 589.6 ps. The balancing, whose window ends at the latest sink,
  found 473.6 to 693.7 ps and added 536 buffers (549.9 to 693.7 ps). Repair
  took func to -72.6 ps (2 endpoints) and hold to +15.0 ps; 1,933 cells were
  added and every signal net routed again, with 0 router violations. Routed,
  func read -52.1 ps at SS; the post-route pass swapped 95 cells to SLVT and
  ended at -28.4 ps on one endpoint, with no further cell to swap on it.

Sign-off of eco-17
------------------

The remaining miss is the clock gating check of the egress queue's output
gate (``make flat-timing`` on both netlists, func, SS)::

    clkbuf_4_8__f_u_column_bank_3/summary_clk_0/Y                    668.01
    u_column_bank_3/summary_0[33]$_DFF_P_/CLK (reference pin)        668.38
                        450.00 1118.38 v input external delay
    out_ready (in)                                                  1136.07
    wire9094/Y (BUFx16f_ASAP7_75t_SL)                               1164.82
    place25332/Y (BUFx12f_ASAP7_75t_SL)                             1264.23
    _17539_/Y (NOR2x2_ASAP7_75t_SL)                                 1314.50
    _17542_/Y (NOR2x2_ASAP7_75t_SL)                                 1355.04
    u_egress_queue.u_out_gate.u_icg/ENA                             1375.30   arrival
    u_egress_queue.u_out_gate.u_icg/CLK                             1425.29
                                                                    1346.50   required
                                                                     -28.79   slack (ECO's extraction)

``out_ready``'s budget counts from the register nearest the mean clock
arrival (``at_mean_arrival``), which the balancing raised with the block's
latest branch to about 668 ps at SS, while the clock gate's own clock pin
stands at 425 ps. Sign-off reads -25.9 ps on the same path.

``make signoff``'s run of the top's sign-off (SIGNOFF FAIL, 22 checks passing)
failed on the setup miss and on four pending rows of eco-16 with nothing left
under them (switch-mode setup, crossings, one slew pin, switch-mode budgets),
which were then removed. Run again on the same databases with the rows as they
now stand (``signoff run signoff/alkes_mms.toml --record --out
build/signoff/alkes_mms_final``, 6 threads, about an hour), it gave SIGNOFF OPEN:
25 checks pass; drc (M4.W.3, 13,981 markers) and lvs (3,472 n-wells) are open
on their ``tool:`` rows, slack on the setup miss (-25.9 ps at SS; hold +3.9 ps
at FF) and clocks on the clock slew at TT (18 pins, 85.8 ps). IR 1.79% (VDD)
and 1.85% (VSS) at 579.0 mW, levels pass on the slice's SIGNOFF PASS.
