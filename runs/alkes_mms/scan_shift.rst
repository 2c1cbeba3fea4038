Top scan chains and shift simulation
====================================

Both were run on the routed top of route-5 (``6_final.odb`` and its netlist,
written 24 December at 07:22) and the signed-off slice of route-6, with
``make scan-shift LEVEL=alkes_mms``, which writes the chain definitions first.

Chain definitions
-----------------

``flow/scan/write_chains.tcl`` follows chain ``8s + k`` into ``u_slice_s`` at
``scan_in[k]``, takes the slice's own chain ``k`` from
``runs/alkes_slice/scan_chains.txt``, and comes out at ``scan_out[k]``. All 64
slice chains closed with the slice's lengths and parity. The top's 7,156
flops and one lockup latch are on chains 64 to 72::

    chains: 7157 flops and latches in alkes_mms
    chains: chain 64   796 flops  parity 0  closed
    ...
    chains: chain 72   788 flops  parity 0  closed
    chains: 73 chains, 40341 cells written to runs/alkes_mms/scan_chains.txt

The chains stay within 800 flops, with 4 to spare. Keeping the column banks'
registers apart (``keep_hierarchy``) added 348 flops to the top, so a
further growth of 0.5% would need a tenth chain.

Shift simulation
----------------

``scripts/scan_shift.py --level alkes_mms`` builds the top's routed netlist
with the eight slices' routed netlists in Verilator and shifts random data
through every chain with the four scan clocks at 100 MHz, rising at 0, 2.5,
5.0 and 7.5 ns, ``scan_mode`` and ``scan_en`` at 1 and ``clk`` and
``apb_pclk`` stopped::

    scan_shift: [   0.1 s] 73 chains from runs/alkes_mms/scan_chains.txt, longest 796 flops
    scan_shift: chain 64  length  796  parity 0  phase 0   812 bits checked     0 mismatches
    ...
    scan_shift: [ 519.6 s] PASS: 73 chains passed, 0 failed

The simulation has no delays, so it checks the chains' order and the clock
phases, not their hold timing. Shift hold is judged by ``signoff`` and by
``make flat-timing`` (runs/alkes_mms/flat_timing.txt), which both show misses
in this database.
