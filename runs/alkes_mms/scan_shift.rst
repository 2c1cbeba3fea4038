Top scan chains and shift simulation, trial on the placed top
=============================================================

The top has no final database yet. The chain writer and the 72-chain shift
simulation were tried on the top's placed database of 23 December
(``3_4_place_resized.odb``, written at 22:14, copied before the flow moved
on) with the final slice of ``runs/alkes_slice/scan_shift.rst``. The chain
writer was also run on the top's ``4_cts.odb`` (22:20).

Chain definitions
-----------------

``flow/scan/write_chains.tcl`` follows chain ``8s + k`` into ``u_slice_s`` at
``scan_in[k]``, takes the slice's own chain ``k`` from
``runs/alkes_slice/scan_chains.txt``, and comes out at ``scan_out[k]``. All 64
slice chains closed with the slice's lengths and parity. The top's own 6,808
flops and one lockup latch (``scan_lockup_67``, after bit 87 of chain 67,
where the chain passes from the APB root to the core root) are all on chains
64 to 71, and no chain ends on a synchronizer's first stage. The writer still
failed on both databases, because each top chain holds 851 flops::

    chains: 6809 flops and latches in alkes_mms
    chains: chain 64 holds 851 flops, over 800
    chains: FAIL, 8 problems, runs/alkes_mms/scan_chains.txt not written

At most 800 flops a chain, the top's 6,808 flops need 9 chains, which the 8
chains 64 to 71 of the interface cannot give. The stitcher reports the same
figure as a warning (FLW 924).

Shift simulation
----------------

To try the 72-chain bench, the definitions were written from the placed top
with the limit raised to 1,000 in a scratch copy of the writer, and
``scripts/scan_shift.py --level alkes_mms`` was run on them. The four scan
clocks run at 100 MHz, rising at 0, 2.5, 5.0 and 7.5 ns, with ``scan_mode``
and ``scan_en`` at 1, both resets held inactive and ``clk`` and ``apb_pclk``
stopped. Chain ``8s + k`` is driven and strobed on the phase of column
``s / 2``, and chains 64 to 71 on the first phase. The bench shifted 1,718
cycles, and every chain passed::

    scan_shift: chain 16  length  519  parity 1  phase 1  1199 bits checked     0 mismatches
    scan_shift: chain 48  length  519  parity 1  phase 3  1199 bits checked     0 mismatches
    scan_shift: chain 67  length  851  parity 1  phase 0   867 bits checked     0 mismatches
    72 chains passed, 0 failed

Verilator needed 7 to 9 minutes to build the bench (2 threads, 2.6 GB), and
the shift itself under a second. The slice is built once for its eight
instances (``tb/scan/scan_shift.vlt``).

Not run
-------

Neither ``make chains LEVEL=alkes_mms`` nor ``make scan-shift LEVEL=alkes_mms``
has been run on a final top database. The chain limit stays open until the
top's flops fit in its chains.
