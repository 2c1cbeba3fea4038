Alkes-MMS interface
===================

Alkes-MMS takes a backup stream of up to eight interleaved streams on a
256-bit AXI4-Stream ingress, cuts it into blocks of up to 16 KiB, and emits
one 64-bit decision for every block on a valid/ready egress. The decision
tells the encoder whether the block should be coded with local LZ matches,
with long-range references, or as a reference to an earlier identical block.
The host programs the costs and reads the status counters over APB4.

This document gives everything that you can see at the ports and registers,
and the exact rules by which each count is computed, so that a testbench and a
reference model can be written from it alone.

Ports
-----

Every port except the clocks, the resets and the scan clocks is synchronous to
the clock named in the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``in_tvalid``
     - in
     - 1
     - clk
     - Ingress beat valid
   * - ``in_tready``
     - out
     - 1
     - clk
     - Ingress beat accepted when both are 1
   * - ``in_tdata``
     - in
     - 256
     - clk
     - 32 bytes, byte ``i`` in bits ``8i+7:8i``, byte 0 first in the stream
   * - ``in_tlast``
     - in
     - 1
     - clk
     - Last beat of the current block of stream ``in_tid``
   * - ``in_tid``
     - in
     - 3
     - clk
     - Stream number
   * - ``out_valid``
     - out
     - 1
     - clk
     - Decision valid
   * - ``out_ready``
     - in
     - 1
     - clk
     - Decision taken when both are 1
   * - ``out_decision``
     - out
     - 64
     - clk
     - Decision word, see below
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - apb_pclk
     - Byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_pclk
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - apb_pclk
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - apb_pclk
     - Byte strobes of a write
   * - ``apb_pprot``
     - in
     - 3
     - apb_pclk
     - Ignored
   * - ``apb_prdata``
     - out
     - 32
     - apb_pclk
     - Read data, 0 on an error
   * - ``apb_pready``
     - out
     - 1
     - apb_pclk
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - apb_pclk
     - Transfer failed and had no effect
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     -
     - Test clocks, 100 MHz, rising at 0, 2.5, 5.0 and 7.5 ns
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects the test clocks
   * - ``scan_en``
     - in
     - 1
     - scan clocks
     - 1 shifts the chains
   * - ``scan_in``
     - in
     - 73
     - scan clocks
     - Chain inputs, chain ``8s+k`` in slice ``s``, chains 64 to 72 in the top
   * - ``scan_out``
     - out
     - 73
     - scan clocks
     - Chain outputs

In functional mode ``scan_mode`` and ``scan_en`` must be 0. The scan chains
are stitched after synthesis, so in the RTL the ``scan_out`` bits are 0.

Blocks and streams
------------------

A beat is accepted in every cycle in which ``in_tvalid`` and ``in_tready``
are 1. The beats of each stream number form that stream's byte sequence, and
the host may interleave the streams in any order, one beat at a time. Each
stream's sequence is cut into blocks:

- A block ends with a beat that has ``in_tlast`` set, or with its 512th beat,
  whichever comes first. The next beat of that stream starts a new block.
- A block that ends with ``in_tlast`` before its 512th beat is flagged *short*.
- A block whose 512th beat has ``in_tlast`` clear is flagged *lost tlast*. Its
  next beat starts a new block, so two blocks are never merged.

Every block holds a whole number of beats, so its length ``N`` in bytes is 32
times its beat count, from 32 to 16,384. Positions in a block run from 0 to
``N - 1``, and byte ``i`` of beat ``k`` of the block has position ``32k + i``.

Every block gets a 48-bit *serial*, in the order in which the first beats of
blocks are accepted over all streams. The first block after a core reset has
serial 0, and the serial counter can be loaded through ``SERIAL_LO`` and
``SERIAL_HI``. The counter wraps from 2^48 - 1 to 0.

Ingress flow control
~~~~~~~~~~~~~~~~~~~~

``in_tready`` is 0 while the core is in reset or clearing, and otherwise falls
only when the engine cannot take the beat at its head: the slice that holds
that beat's block has no free staging entry, or the beat starts a block and no
slice is free. Which slice takes which block is not visible at the ports.

The engine holds a block from its first beat until the block's decision
enters the decision queue, and holds the decision until it is taken. The
table gives the limits on what it can hold.

.. list-table::
   :header-rows: 1

   * - Resource
     - Limit
     - Taken when
     - Given back when
   * - ingress buffer
     - 2 beats
     - a beat is accepted
     - the beat is sent to its slice
   * - slice
     - 4 blocks
     - the first beat of a block leaves the ingress buffer
     - the block's decision enters the decision queue
   * - staging of a slice
     - 64 beats
     - a beat is accepted
     - the slice has read the beat for analysis
   * - decision queue
     - 8 decisions, the one offered on ``out_decision`` included
     - a decision enters the queue
     - the decision is taken

A slice is free for a new block when it holds fewer than 4 blocks, has a free
staging entry, and has accepted the last beat of its current block. With
``out_ready`` held at 0 from an idle engine, the engine therefore takes the
first beats of at most 8 + 8 x 4 + 2 = 42 blocks. When every block is one beat
long it takes exactly 42, and ``in_tready`` then stays 0 until a decision is
taken.

Each slice tags its table entries with a 12-bit block number. Once in every
4,096 blocks that it analyses, a slice therefore clears its head and sample
tables, and takes no group for about 270 cycles: 12 cycles for the last
block's table accesses to finish, and 256 to clear. No count changes.

With eight streams interleaved beat by beat and ``out_ready`` held at 1, the
engine sustains at least 31 bytes per cycle at ``HASH_LANES`` = 4. With fewer
streams, it sustains at least 3.6 bytes per cycle for each stream that has
data.

The decision word
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - ``mode``
     - 0 local LZ, 1 long-range, 2 dedup reference (3 is never emitted)
   * - 4:2
     - ``stream``
     - Stream number of the block
   * - 5
     - ``short``
     - The block ended with ``in_tlast`` before its 512th beat
   * - 6
     - ``lost_tlast``
     - The block reached 512 beats without ``in_tlast``
   * - 15:7
     - ``beats``
     - Beat count of the block, minus 1
   * - 39:16
     - ``serial``
     - Bits 23:0 of the block's serial
   * - 63:40
     - ``detail``
     - Mode 2: the age, the block's serial minus the referenced block's serial,
       as a signed 24-bit number. Mode 0: the local matched-byte count ``M``.
       Mode 1: the long-range covered-byte count ``C``. Counts are zero-extended.

Decisions leave in the order in which their fingerprint lookups complete. Two
blocks that complete within a few cycles of each other, also of one stream,
can leave in either order, and the serial tells them apart.

Choice of mode
~~~~~~~~~~~~~~

The mode is dedup reference (2) when the fingerprint lookup hits, as defined
under *Fingerprint lookup*, and the hit stands under the dedup window. Otherwise the two costs below are compared, with
the cost registers' values at the time of the lookup:

- local cost = (``N`` - ``M``) x ``COST_LITERAL`` + ``M`` x ``COST_MATCH``
- long-range cost = (``N`` - ``C``) x ``COST_LITERAL`` + ``C`` x ``COST_LONG``

The mode is long-range (1) when the long-range cost is strictly lower, and
local LZ (0) otherwise. Both costs are exact unsigned integers.

Block analysis
--------------

Each block is analysed by one slice, on its own bytes alone. Nothing that a
slice kept from an earlier block changes the counts of a later one, and the
counts do not depend on the timing of the ingress, of the egress, or of other
blocks. The rules below define ``M``, ``C``, the table drops ``D`` and the
verify skips ``S`` of a block. They are written for ``HASH_LANES`` = 4, the
only value built and tested. A *group* is the four positions ``4g`` to
``4g + 3``, which the slice hashes in one cycle.

Rolling hash
~~~~~~~~~~~~

The hash is a 32-bit gear hash, restarted at every block:

- ``h(-1) = 0``
- ``h(p) = (2 h(p-1) + G[b(p)]) mod 2^32``, where ``b(p)`` is the byte at
  position ``p``

The gear table ``G`` has 256 entries of 32 bits. Entry ``v`` is computed from
``x = (v + 1) x 0x9E3779B1 mod 2^32`` by the steps ``x ^= x >> 16``,
``x = x x 0x85EBCA6B mod 2^32``, ``x ^= x >> 13``,
``x = x x 0xC2B2AE35 mod 2^32``, ``x ^= x >> 16``. The hash of a position
depends only on the 32 bytes that end there.

Local matcher
~~~~~~~~~~~~~

Two positions of every group are looked up: positions ``4g`` and ``4g + 1``
when ``g`` is even, and ``4g`` and ``4g + 2`` when ``g`` is odd. Every
distance from 1 upwards is then found between some pair of looked-up
positions.

For a looked-up position ``p``, bit 24 of ``h(p)`` selects head table 0 or 1,
bits 31:25 give the entry, and bits 23:8 are its check value. When both
looked-up positions of a group select the same table, the second is dropped:
``D`` is incremented, and that position neither reads nor writes a table.

Otherwise the entry is read, and then written with the position ``p``, its
check value and the block. The entry read is a *candidate* ``q`` when it was
written earlier in the same block with the same check value. The tables
behave as if every looked-up position were handled one at a time in order of
position, so a position always sees the write of every earlier looked-up
position.

Verification
~~~~~~~~~~~~

The slice keeps the block's last 4 KiB in rows of 16 bytes, row ``r`` holding
positions ``16r`` to ``16r + 15``. Row ``r`` is written once the group that
holds position ``16r + 15`` arrives, and in that group no candidate can be
verified. A candidate ``q`` of position ``p`` is skipped, and ``S``
incremented, when:

- ``p`` lies in a group that holds a position ``16r + 15``, or
- ``floor(q / 16) < floor(p / 16) - 256``, because its row has been
  overwritten.

Any other candidate is verified. Its match length ``l`` is the largest number
up to ``(q mod 16) + 1`` for which ``b(q - i) = b(p - i)`` for every ``i``
from 0 to ``l - 1``. In other words the slice compares backwards from ``q``
to the start of ``q``'s row.

Each verified candidate with ``l > 0`` covers positions ``p - l + 1`` to
``p``. The matched-byte count ``M`` counts coverage beyond a frontier ``F``,
which starts at -1 for each block. For each such candidate, in order of
position, ``M`` grows by ``p - max(F, p - l)`` and ``F`` becomes ``p``.

Long-range sampler
~~~~~~~~~~~~~~~~~~

Position ``p`` is sampled when bits 5:0 of ``h(p)`` are zero and no position
from ``p - 8`` to ``p - 1`` of the same block was sampled. Bit 6 of ``h(p)``
selects sample table 0 or 1, bits 31:24 give the entry, and bits 23:8 are
the check value. The entry is read, and then written with ``p``, its check
value and the block. It is a candidate ``q`` under the same rule as in the
head tables, and the offset is ``o = p - q``.

The sampler keeps a steady run, which is empty at the start of each block. For
each sample in order of position:

- If there is a candidate and ``o > 4096``: when the run is not empty and has
  the same offset, ``C`` grows by ``p`` minus the run's last position. The run
  then holds offset ``o`` and position ``p``.
- Otherwise the run becomes empty.

Samples of one block lie at least 9 positions apart, so a sample never finds
its table in use by the previous one, and no sample is ever dropped. A sample
in a block's last group reads its table but does not write it, because no
later sample of that block could use the entry.

Fingerprint
~~~~~~~~~~~

The fingerprint is the CRC-64/XZ of the block's bytes in position order:
reflected polynomial 0xC96C5795D7870F42, initial value and final XOR of all
ones. The CRC of the ASCII string ``123456789`` is 0x995DC9BBDF1939FA.

Fingerprint lookup
------------------

Every slice holds a recent-block bank of 256 entries, indexed by fingerprint
bits 7:0, each with a valid bit, a fingerprint and a 48-bit serial. The top
serializes lookups. For each completed block it sends a lookup of the block's
fingerprint and serial to all eight banks, merges the answers, and then
inserts the fingerprint and serial into the bank of the slice that analysed
the block, replacing whatever that entry held. A lookup sees every insert of
an earlier lookup.

A bank answers with a hit when its entry is valid, holds the same fingerprint,
and the age (the looked-up serial minus the stored serial, modulo 2^48) lies
from -2^23 to 2^23 - 1 as a signed number. An older entry is ignored, so a
reference never names the wrong block after the 24-bit serial field wraps.
When several banks hit, the answer with the smallest signed age wins, which is
the most recent of the blocks that hit.

Dedup window (release 1.2 and later). The encoder can resolve a dedup
reference only while the referenced block is still in its block store, whose
depth the host sets for each job in ``DEDUP_WINDOW``. The merged answer of a
hit stands only when its age, taken as the 24-bit field that the decision
carries (bits 23:0 of the signed age) read as an unsigned number, is at most
``DEDUP_WINDOW``. Otherwise the lookup is taken as a miss: the two costs
decide the mode, and ``DEDUP_HITS`` does not count it. The window is applied
to the winning answer only, after the merge; an older hit in another bank
does not stand in for it. So:

- an age from 0 to ``DEDUP_WINDOW`` stands;
- a negative age reads as 2^24 plus the age, from 2^23 to 2^24 - 1, and so
  stands only while ``DEDUP_WINDOW`` is at least that value; with any window
  below 2^23 every negative age is a miss, and with the reset value
  0xFFFFFF every hit stands, as in release 1.1;
- a window of 0 lets only a hit of age 0 stand, which only a serial written
  back to an earlier value can give.

A write to ``DEDUP_WINDOW`` applies to every lookup issued after the write
completes, as a cost write does, and a lookup issued while the write is in
progress may see either value. Each lookup is judged against one value of the
window. A core reset sets the window back to 0xFFFFFF.

A bank entry is replaced by every later insert into that bank with equal
fingerprint bits 7:0. Since the slice that takes a block is not visible, a
lookup is only sure to hit when no block with another fingerprint of equal
bits 7:0 was inserted after the most recent block with its fingerprint. In any
other case the lookup may hit that block, hit an earlier block with that
fingerprint whose entry survives in another bank, or miss, and each outcome is
correct.

The lookup result is ready exactly 8 core cycles after the lookup is issued,
and a new lookup is issued at most every 9 cycles. A block's lookup waits
while the decision queue could not hold its decision. When summaries of
several slices wait, the lookup unit serves them in round-robin order. While
a slice's summary waits, that slice goes on with its next block, but it holds
back the last group of that next block until the summary is taken, so a
summary is never overwritten.

Registers
---------

All registers are 32 bits wide, in the core clock domain, and read through
the clock-domain handshake. Unused bits read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x414C4B53
     - Identification
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - Bits 7:0: slice ``s`` holds a block from when its first beat leaves
       the ingress buffer until its decision enters the queue
   * - 0x008
     - ``COST_LITERAL``
     - RW
     - 8
     - Bits 7:0: cost of a literal byte
   * - 0x00C
     - ``COST_MATCH``
     - RW
     - 2
     - Bits 7:0: cost of a locally matched byte
   * - 0x010
     - ``COST_LONG``
     - RW
     - 3
     - Bits 7:0: cost of a long-range covered byte
   * - 0x014
     - ``SERIAL_LO``
     - RW
     - 0
     - Bits 31:0 of the next block's serial
   * - 0x018
     - ``SERIAL_HI``
     - RW
     - 0
     - Bits 15:0: bits 47:32 of the next block's serial
   * - 0x020
     - ``BLOCKS``
     - RO
     - 0
     - Decisions queued
   * - 0x024
     - ``DEDUP_HITS``
     - RO
     - 0
     - Decisions of mode 2
   * - 0x028
     - ``SHORT_BLOCKS``
     - RO
     - 0
     - Decisions with ``short`` set
   * - 0x02C
     - ``LOST_TLAST``
     - RO
     - 0
     - Decisions with ``lost_tlast`` set
   * - 0x030
     - ``TABLE_DROPS``
     - RO
     - 0
     - Sum of ``D`` over the queued decisions
   * - 0x034
     - ``VERIFY_SKIPS``
     - RO
     - 0
     - Sum of ``S`` over the queued decisions
   * - 0x038
     - ``DEDUP_WINDOW``
     - RW
     - 0xFFFFFF
     - Bits 23:0: the largest age of a dedup reference that stands, as
       *Fingerprint lookup* gives (release 1.2 and later)

The counters wrap at 2^32. A decision is counted when it enters the decision
queue. The serial counter advances when the first beat of a block is accepted.
A write to ``SERIAL_LO`` or ``SERIAL_HI`` replaces those bits of the counter
when the write completes, and every block whose first beat is accepted after
that takes its serial from the new value. A block whose first beat is accepted
while the write is in progress may take either value. A cost
or window write applies to every lookup issued after the write completes.

Bits that ``apb_pstrb`` leaves clear are not written. An access completes with
``apb_pslverr`` set, with no effect and ``apb_prdata`` 0, when its address is
not in the table, when it is a write to a read-only register, whatever
``apb_pstrb``, or when the core is in reset or clearing.

APB timing
~~~~~~~~~~

Every access crosses into the core clock domain and back, so ``apb_pready``
rises between 3 and 8 ``apb_pclk`` cycles after the access phase begins. The
crossing is a four-phase handshake. The APB side raises its request with the
access held stable, the core performs the access and raises its acknowledge,
the APB side completes the transfer and drops its request, and the core drops
its acknowledge. No access starts until the APB side sees the acknowledge low.

Resets
------

Both resets are asynchronous at the pins and are synchronized in their own
domains, so assertion and release take effect two cycles of that clock after
the pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Afterwards
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Every slice, the distributor, the lookup and decision units, all
       registers and counters, and the decision queue. Blocks in flight are
       lost and get no decision.
     - The core clears every table valid bit, which takes 256 cycles.
       ``in_tready`` rises at most 300 ``clk`` cycles after the pin rises.
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles
     - The APB side: its request, the transfer in progress, ``apb_pready``
     - The first access waits until the core's acknowledge is low.

``clk`` must run while ``rst_n`` is low, and ``apb_pclk`` while
``apb_presetn`` is low. ``apb_pclk`` may stop between accesses, and ``clk``
while no block, decision or APB access is in flight and the core is not
clearing.

Either reset may come alone, at any time, and the other domain goes on:

- A core reset during an APB access makes the core acknowledge it with an
  error, and the access completes with ``apb_pslverr``. Every access while the
  core is in reset or clearing completes in the same way, so the host never
  hangs.
- An APB reset during an access abandons the transfer. The core may or may
  not have performed it. The core keeps every register.
- After a core reset, an access whose setup phase begins once ``in_tready``
  has risen is performed normally. After an APB reset, an access whose setup
  phase begins in the first ``apb_pclk`` cycle after ``apb_presetn`` rises is
  performed normally, after a wait for the acknowledge.
- The core reset never forces the acknowledge, or the response held with it,
  to a constant. While the core is in reset or clearing, every new request is
  acknowledged with an error response, and the acknowledge falls when the
  request falls. An access that the core had already acknowledged when the
  reset came completes once, with the response that it had.

No port accepts a transfer while the logic behind it is in reset or clearing:
``in_tready`` and ``out_valid`` are 0, and ``apb_pready`` is 0 while
``apb_presetn`` is in effect.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` and ``apb_pclk``
   * - shift
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``, 100 MHz
   * - capture
     - 1
     - 0
     - ``scan_clk0`` to ``scan_clk3``, 100 MHz

With ``scan_mode`` at 1, column ``c`` (slices ``2c`` and ``2c + 1``) runs on
``scan_clkc``, and the top's core and APB logic on ``scan_clk0``. Clock gates
are open and SRAM chip enables are held off while ``scan_en`` is 1. Each chain
holds at most 800 flops, and the chain definitions give every chain's length
and flop order.

``scan_en`` may change only after a rising edge of ``scan_clk3`` and before the
next rising edge of ``scan_clk0``, within the window given in *Alkes-MMS
integration notes*, section Port budgets. The top and every column then take
the new value on their next rising edge, in the order of the phases, so a
change from shift to capture or back takes effect in all of them in the same
tester cycle, the one that begins with ``scan_clk0``. The last shift edge of
column ``c`` before a capture is therefore the ``scan_clkc`` edge that
precedes the change, and the capture edge is the next one.
