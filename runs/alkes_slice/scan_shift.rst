Slice scan chains and shift simulation
======================================

The slice's eight chains were traced and shifted on the final database of the
slice flow run of 23 December,
``build/flow/alkes_slice/results/asap7/alkes_slice/base/6_final.odb`` (written
at 22:17). The targets of ``flow/scan.mk`` were run as::

    make chains LEVEL=alkes_slice
    make scan-shift LEVEL=alkes_slice
    make scan-shift-selftest

Chain definitions
-----------------

``flow/scan/write_chains.tcl`` follows each chain from ``scan_in[k]`` through
buffers and inverters to the SI pin of the next flop and on from its QN, until
it reaches ``scan_out[k]``, and writes ``runs/alkes_slice/scan_chains.txt``.
In the final slice, 578 of the 4,148 SI pins are driven through a buffer (191
HB4xp67 hold buffers and 387 BUFx2 to BUFx6f), and the tracer passes them
all. Every chain is closed, every flop is on exactly one chain, and no chain
ends on a synchronizer stage (the slice has none)::

    chains: 4148 flops and latches in alkes_slice
    chains: chain  0   519 flops  parity 1  closed
    chains: chain  7   515 flops  parity 1  closed
    chains: 8 chains, 4148 cells written to runs/alkes_slice/scan_chains.txt

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Parity
   * - 0 to 6
     - 519 each
     - 1
   * - 7
     - 515
     - 1

Every SDFH flop stores the inverse of SI on QN and the chains hold no
inverter, so an odd chain delivers the inverse of what was shifted in.

Shift simulation
----------------

``scripts/scan_shift.py`` writes the netlist from the same database
(``write_verilog`` without taps), builds the cell models from the kit's SS
Liberty of all three Vt with yosys ``read_liberty``, and compiles the netlist
with ``tb/scan/icg_model.sv`` for the 30 ICG cells, which Liberty gives no
function, and the SRAM models in ``models/``. The bench holds ``scan_en`` at 1
and ``rst_n`` at 1, ties the functional inputs to 0 and clocks ``clk`` with
the first scan phase (100 MHz). It shifts random data into all eight chains at
once for 1,054 cycles, twice the longest chain and 16 more, starting from
random flop states. From cycle ``length`` on it compares every ``scan_out``
bit, strobed 3.75 ns before each rising edge, with the bit driven ``length``
cycles earlier, inverted where the parity is 1::

    scan_shift: chain  0  length  519  parity 1  phase 0   535 bits checked     0 mismatches
    scan_shift: chain  7  length  515  parity 1  phase 0   539 bits checked     0 mismatches
    8 chains passed, 0 failed
    scan_shift: [  28.9 s] PASS: 8 chains passed, 0 failed

The run took 31 s on 2 threads, almost all of it in Verilator's build. The
same run passed on the placed (``3_2_place_iop.odb``) and clock-tree
(``4_cts.odb``) databases while the flow was running.

Self-test
---------

``make scan-shift-selftest`` writes broken copies of the final database
(``tests/cases/scan``) and took 49 s. Each was rejected as expected:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - SI of chain 3's tenth flop looped to its own QN
     - ``chain 3 is broken: stops after bit 9``
   * - chain 0 run on into chain 1
     - ``chain 0 holds 1038 flops, over 800``
   * - chain 6 ending on a flop named as a synchronizer's first stage
     - ``chain 6 ends on the synchronizer stage``
   * - an added scan flop on no chain
     - ``1 flops and latches on no chain``
   * - SI of chain 2's bit 100 and chain 5's bit 400 swapped in the netlist
     - shift fails on chains 2 and 5 (6 passed, 2 failed)

What this does not cover
------------------------

The simulation has no delays, so it shows the chains' connectivity, length
and parity, not shift timing, which is left to the hold checks in shift mode.
Two flops swapped inside one chain keep its length and parity, so the shift
alone would not see that. The flop order in the definitions rests on the
tracer, which reads the same database that the netlist is written from.
Capture mode was not simulated.
