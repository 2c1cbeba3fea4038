Alkes-MMS design review
=======================

Before design work began, the plan was reviewed by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets. Each row below is a case that
failed under the plan as it then stood, with the change that followed and the
bench run or flow run in which you can see it covered. R17 to R21 come from a
second review of the amended plan. R22 to R27 come from a review of the later
change that drives the lookup broadcast straight from the lookup unit's request
register and registers the four column answers in the lookup unit. R28 to R30
come from a review of the dedup window (``DEDUP_WINDOW``), the change after
release 1.1, against *Alkes-MMS interface* and its RTL and bench patches. A row of
severity none gives a case that was worked through in full and held. Each
row names the run that covered it, or says what was not run.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Label
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - With head table ``k`` read and written only by lookup slot ``k``,
       position 3,004 (slot 0) looks for position 1,002, which slot 1 wrote
       into the other table. At 4 lanes only distances that are a multiple of
       4 can match.
     - serious
     - Hash bit 24 chooses the table. The looked-up pair alternates between
       offsets 0 and 1 and offsets 0 and 2, and a second lookup to the same
       table in one group is dropped and counted in ``D``.
     - ``+test=repeats``, repeats at every distance from 4 to 4,095, with
       ``M`` equal to the model's
   * - R2
     - With eight interleaved streams, the first beat of a stream's next block
       reaches the head about 8 cycles after its last beat, while its slice
       still needs 20 to 30 cycles to finish. The whole ingress stalls and the
       rate falls to 30.8 to 31.9 bytes per cycle.
     - serious
     - A slice is free once it has accepted its last beat. A block-end mark
       carries the boundary through the pipeline, and the finished summary
       waits in its own register.
     - ``+test=workload`` with unaligned streams, ``bytes_per_cycle`` at 31.0
       or more
   * - R3
     - A slice analyses block A of stream 0 and then block B of stream 1,
       whose bytes repeat A at an offset of 6,000. B's samples find A's
       entries, and about 10 KiB are counted as long-range cover that B does
       not have.
     - serious
     - Every head-table and sample-table entry carries the slice's block tag,
       and an entry of another block is never a candidate.
     - ``+test=shifted``, ``C`` equal to the model's
   * - R4
     - At 3 lanes the feeder would read every 10.67 cycles and the history
       would be written every 5.33 cycles, which no fixed schedule gives.
     - minor
     - Slice schedules follow queue occupancy. Only ``HASH_LANES`` = 4 is
       built and tested, as the interface specification states.
     - every bench run, at 4 lanes
   * - R5
     - A sample reads the earlier entry and writes its own, two cycles on a
       one-port table.
     - minor
     - Solved with R7.
     - ``+test=constant``
   * - R6
     - After an odd number of APB accesses both toggles stand at 1. A core
       reset clears the acknowledge, so a write during the reset completes at
       once without error and is never done. Without a write, the core
       replays the last access after the reset.
     - serious
     - The core in reset or clearing answers every request with an error.
       The toggles are replaced by the handshake of R19.
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=both_resets``, with
       an access during each reset and in the first cycle after it
   * - R7
     - On a block of one byte value the gear hash settles, and for about 4
       of the 256 values every position is sampled. That is four samples a
       cycle against two one-port tables.
     - serious
     - A position is sampled only if none of the 8 before it was, so samples
       stand at least 9 positions and 2 cycles apart and never meet a busy
       table. Hash bit 6 chooses the table.
     - ``+test=constant``, constant and short-period data, ``C`` and ``D``
       equal to the model's with no stall
   * - R8
     - As R2, found from the limits: with every slice busy, no slice is free
       for a stream's next block until a pipeline drains.
     - serious
     - As R2.
     - ``+test=workload``
   * - R9
     - A stream that never sends ``in_tlast`` sends beat 513 to the same
       slice. Positions and counts wrap, and one decision covers more than a
       block.
     - minor
     - A block ends after 512 beats whatever ``in_tlast`` says, and its
       decision is flagged lost tlast. An early ``in_tlast`` is flagged
       short.
     - ``+test=tlast``, a lost and an early ``in_tlast``
   * - R10
     - As R2, found from the stage counts: about 28 cycles from a slice's
       last beat to its free flag give 30.8 bytes per cycle with staggered
       block ends.
     - serious
     - As R2.
     - ``+test=workload``
   * - R11
     - The far column mux is about 440 um of trunk from the ``clk`` pin. In
       RVT at the slow corner the repeater line costs 0.53 ps/um and the AO22
       mux 72 to 92 ps, so the top segment takes about 350 ps and the total
       exceeds 595 ps.
     - serious
     - SLVT clock buffers and muxes through the tree builder's buffer list,
       the clock on M5 to M7 with the layer's resistance, repeaters placed by
       script, and 250 ps above the slice clock pin with 300 ps below it.
     - ``make clock-report`` on eco-15 (make signoff at 6c18eb4): 583.9 ps
       from ``clk`` at SS and 417.8 ps at FF, below 595 ps; 252.7 to
       255.8 ps at SS below each slice's pin, below 350 ps. TT is not
       measured by the report.
   * - R12
     - At 1.1 to 1.3 W/mm\ :sup:`2` with same-rail bumps 100 um apart, the
       top drops about 1.8 to 2.1% at peak with pad-area feed, and twice that
       with one point per bump, against its share of 1.9%. The slice had
       0.5%, where it drops about 0.2%.
     - serious
     - The shares at peak are 2.1% for the top and 0.3% for the slice. Each
       bump feeds its pad area, and the straps (M8 2.0 um, M9 4.0 um) are
       derived from the bump current.
     - ``ir`` check of make signoff at 6c18eb4: slice 0.262% in func and
       0.068% in shift (``make shift-ir-slice``); top (eco-15) 1.79% on VDD
       and 1.85% on VSS at 575 mW in func, 0.74% and 0.77% at 237 mW in
       shift (``make shift-ir-top``)
   * - R13
     - About 1,100 SRAM inputs per slice need 63 ps of hold, which means
       2,000 to 5,000 buffers after the clock tree, and the cell estimate had
       no room for them.
     - minor
     - They are counted apart from the 22,000 cells and planned into the
       partition area, and the SRAM clock pins hang on the register tree.
     - cell area by stage in runs/runs.csv; the routed slice of make
       signoff at 6c18eb4 uses 51.8% of its core (``make
       partition-shape``), against 54% planned
   * - R14
     - The spine carries about 1,000 wires at its busiest cut, not 600.
     - minor
     - The plan counts them by interface (1,013 east of the lookup and
       decision units), checks the count against the placed top's routing
       demand, and derives the spine height from it (48.06 um, raised from
       39.96 um once a routed top showed the congestion after repair).
     - global-route overflow in the spine is zero (met in the top's third
       global route)
   * - R15
     - Top registers delayed by about 430 ps of cells to meet the slices'
       registers drift about 26 ps at the fast corner, which with 60 ps
       inside a slice exceeds the 80 ps planned across the block.
     - minor
     - 50 ps is planned within a slice, and the top's tree is lengthened
       partly with wire.
     - ``make clock-report`` on eco-15 (make signoff at 6c18eb4): 88.7 ps
       across the block at SS and 86.1 ps at FF, within the 100 ps limit and
       over the 80 ps planned; 57.9 ps and 42.3 ps inside each slice, over
       the 50 ps planned and within its 80 ps limit. TT is not measured by
       the report.
   * - R16
     - The resets were to be asserted asynchronously, but no ASAP7 scan flop
       has an asynchronous reset.
     - minor
     - Each reset pin enters a two-flop synchronizer as data, so assertion
       and release both act two cycles after the pin.
     - reset runs as for R6, and the crossing check of the sign-off
   * - R17
     - With the egress held off or the lookup unit busy, a slice finishes
       block A and its summary waits. A one-beat block B then finishes in the
       same slice, and B's summary would overwrite A's.
     - serious
     - Each slice holds one summary credit, returned by ``sum_free``. While
       it is out, the feeder holds back the last group of the next block, so
       staging fills and credits stall the ingress.
     - ``+test=backpressure``, with one-beat blocks
   * - R18
     - The 24-bit serial field wraps after 2\ :sup:`24` blocks, while an old
       bank entry with the same fingerprint stays valid. A hit on it names
       the wrong block.
     - serious
     - Banks store the 48-bit serial, and a bank hits only when the signed
       age fits 24 bits.
     - ``+test=apb`` with a serial jump through ``SERIAL_LO`` and
       ``SERIAL_HI``, ``+test=identical``
   * - R19
     - An APB reset during an access reloads the request toggle from an
       acknowledge that is still crossing. Request and acknowledge then chase
       each other, and an access can be replayed.
     - serious
     - The crossing is a four-phase handshake. The APB reset clears the
       request, and no access starts until the acknowledge is seen low. This
       replaces the toggle scheme of the plan.
     - ``+test=apb_reset``, ``+test=both_resets``, ``+test=core_reset``
   * - R20
     - Two equal blocks get different counts depending on gaps in the
       ingress and on the block before them, because a history write took a
       verify slot at a time set by arrival, and the hash, frontier, steady
       run and sample spacing carried over from block to block.
     - serious
     - Each history write takes its own group's read slot, so position alone
       decides the skips. The hash, frontier, steady run and sample spacing
       restart at every block.
     - every bench run compares each decision exactly with the model,
       ``+test=workload`` and ``+test=backpressure`` with ingress gaps
   * - R21
     - Three identical blocks land in three slices, and a later lookup finds
       two banks hitting. The merge had no rule for which answer wins.
     - minor
     - The smallest signed age wins, which is the most recent block with that
       fingerprint, whichever slices took the blocks.
     - ``+test=identical``, three or more identical blocks
   * - R22
     - *Alkes-MMS plan*, section Fingerprint lookup latency, says that the
       lookup unit's request register drives 287 um to a far column and on
       to its two slices alone. In fact every bit of ``request_key``,
       ``request_serial`` and ``request_insert`` drives the ``fp_`` pins of
       all eight slices. The far pins, of slices 0 and 1, stand at x = 72 to
       94 um, which is 303 to 325 um from the die centre and 24 um from the
       spine's centre line, so the far sink is about 349 um away. Section
       Port budgets still names the 287 um hop to a column bank, at 110 to
       160 ps, as the longest, while eco-8 measured 310 ps on the answer hop
       from column bank 0.
     - minor
     - Both sections now give the eight-sink net and its budget. The
       budget itself holds. With 0.53 ps/um for an RVT repeater line at SS,
       128 ps from clock to output (SDFHx1), the 5% derate and eco-8's 99 ps
       of block skew on the launch, the far pin is reached about 430 ps
       after the mean clock, against 700 ps. At the 1.07 ps/um that eco-8
       measured on the answer hop (310 ps over about 290 um) it is about
       625 ps. The routed top came out over this budget (next column).
     - Flat timing of eco-15 (make signoff at 6c18eb4) at SS: +19.4 ps from
       ``request_key[1]`` to slice 0's port register ``request_key_q[1]``
       and +21.6 ps to slice 1's, the block's fourth and fifth worst setup
       paths; sign-off, which reads the slices' timing views, met setup on
       every path (+13.5 ps worst). The estimate did not hold: the request
       register's gated clock arrives at 607.7 ps, 86 ps after sign-off's
       mean arrival of 521.7 ps, and the data reaches slice 0's pin through
       eight repeaters at 1,290 ps, 768 ps after the mean against the 700 ps
       budget. The path is met because the slice's share after its pin (its
       hold delay cell of 110.6 ps and one buffer) is shorter than the
       300 ps left to it.
   * - R23
     - *Alkes-MMS plan*, section Measured size of the top, says that each
       column bank registers the 112-bit lookup request, 659 flip-flops in
       all. A bank now holds 544, and the lookup unit gains 104
       (``column_done``, ``column_hit``, ``column_rank``), so the top loses
       about 356.
     - minor
     - The section now gives the banks as built and leaves the measured
       table to the run it came from. The top's 7,165 flops become
       about 6,809, which is still more than eight chains of 800 can take,
       so the nine top chains stay (about 757 flops each).
     - make signoff at 6c18eb4: the top's synthesis holds 6,806 registers
       (sign-off's ``registers`` figure), and the nine top chains hold 756
       flops each and 749 in the last (runs/alkes_mms/scan_chains.txt,
       eco-15)
   * - R24
     - Nothing keeps ``u_lookup.column_rank`` next to the merge. Its input
       net from a column bank and its output nets to the compare have the
       same total length wherever the register stands between them, so
       global placement can leave column 0's register beside bank 0, as it
       spread bank 0's unfenced summary registers along the spine in
       route-3. Cycle 8 then carries the 310 ps of spine and 450 ps of
       compare again, which missed setup by 26 ps on eco-8.
     - minor
     - Proposed: place the column answer registers and the merge in one
       region beside ``result_age`` during global placement, as the column
       banks are, and add their distance from ``result_age`` to the
       placed-design check. Not made in release 1.1, since it changes the
       layout that sign-off judged; the region stays open for a later build.
       On eco-15 the placer kept them there unaided but for one register
       (next column), and setup holds.
     - Not run as a check. eco-15's database, read by a scratch script: 95
       of the 96 ``column_rank`` registers stand within 30 um of
       ``result_age``'s centre (534.3, 159.4) um; ``column_rank[50]``
       (a bit of column bank 1's answer) stands 196.5 um away, and cycle 8's worst path starts
       there, at +67.7 ps at SS in flat timing. The ``column_hit``
       registers stand within 50 um. ``column_done`` keeps one register
       (bit 0, the only bit read), 425.6 um away beside column bank 0.
   * - R25
     - A lookup issued at edge E reaches every slice's port register at
       E+1, reads the bank at E+2 and leaves the slice at E+5. The column
       banks answer at E+6, the column registers at E+7 and the result at
       E+8. The insert goes out at E+8 and is written at E+10, and the next
       lookup, issued at E+9, reads at E+11 and sees it. This held, and
       *Alkes-MMS interface*, section Fingerprint lookup, stays true.
     - none
     - None needed. The lookup and the insert both lost the column bank's
       register, so their order at the bank is unchanged.
     - every bench run, whose assertions check the answers at cycles 6, 7
       and 8 and fire when the cycle-7 check is moved by one. In
       ``+test=identical`` a lookup one cycle after an insert of the same
       fingerprint hits.
   * - R26
     - Cycle 7 now carries column bank 0's ``answer_rank`` over about 310 ps
       of spine into ``column_rank``, and cycle 8 the four-way compare of
       about 450 ps into ``result_age``. Against eco-8's -26.0 ps for both
       together, they keep about +420 ps and +280 ps (estimate, before the
       local wire at the merge). Cycle 6 is unchanged. This held, as long as
       the registers stand at the merge (R24).
     - none
     - None needed.
     - Flat timing of eco-15 (make signoff at 6c18eb4) at SS: cycle 7 from
       column bank 0's ``answer_rank`` into ``column_rank`` +437.5 ps (banks
       1 to 3: +586.3, +812.6 and +654.7 ps), against the estimate of
       +420 ps; cycle 8 from ``column_rank`` to ``result_age`` +67.7 ps,
       against +280 ps, from ``column_rank[50]``, the register that stands
       196.5 um from the merge (R24). The worst path into the column
       registers, +279.3 ps, comes from the core reset synchronizer.
       Sign-off met setup on every path (+13.5 ps worst, elsewhere).
   * - R27
     - The lookup unit enters and leaves reset one cycle before the column
       banks and three before the slices' fingerprint logic. A reset of the
       minimum 8 cycles was started 1 to 17 cycles after a lookup's issue,
       at each offset. A request cleared in the lookup unit still reaches
       the slices, but its answer meets a column bank or the lookup unit in
       reset, ``column_done`` stays 0 after release, and ``core_active``
       holds off new lookups until the sweep ends. No assertion fired and
       every later decision matched the model. In test, the request path
       still runs from the core root on ``scan_clk0`` to each column's phase,
       as it did from the banks, and the new registers are on the ungated
       clock with a synchronous reset. This held.
     - none
     - None needed.
     - ``+test=core_reset`` and ``+test=both_resets`` reset 1, 2, 3, 6, 7, 8
       and 10 cycles after an issue. The sweep over every offset is not part
       of the bench. make signoff at 6c18eb4 (eco-15): the scan shift
       simulation passed through all 73 chains, and flat timing in shift
       and capture met setup and hold at SS and FF (hold +32.2 ps at SS and
       +4.0 ps at FF).
   * - R28
     - *Alkes-MMS interface*, section Fingerprint lookup, said both that a
       lookup issued while a window write is in progress may see either
       value and that a write during a lookup's 8 cycles does not change its
       outcome. The second cannot be seen at the ports, since an APB write
       lasts at least 30 ``clk`` cycles. In ``+test=apb,window`` with seed
       8, step kind 3, the window is 0x10, a write of 0x200 is in its setup
       phase when the lookup of a block of age 0x108 is issued, and the core
       takes the write one edge after the issue. The first rule allows mode
       2, and the bench accepts only mode 0. A design that reads the window
       at the result would meet every port rule and fail that step.
     - minor
     - The second sentence is taken out: each lookup is judged against one
       value of the window, and the either-value rule stands. The bench's
       step kind 3 still asks for the window held from the issue, which the
       RTL patch does, so it checks the RTL's own latencies (issue 3 edges
       after the freeing handshake, the core write 3 edges after the
       request) beyond the port rule. Relaxing it, or an assertion in the
       decision unit, is not made.
     - ``+test=window`` step kind 3, on the RTL as built; nothing checks
       the port rule alone
   * - R29
     - No window case turns a hit into a long-range decision. Every block of
       the window case has ``C`` = 0, so each window miss comes out as mode
       0 with detail ``M``. A variant that sends every hit above the window
       to local LZ, whatever the costs, passes ``+test=apb,window`` with
       seed 8, and under the reset window it equals the patch, which is all
       that the other runs use.
     - minor
     - Proposed: a repeated block in the window case whose long-range cover
       wins under the costs (copies over 4,096 bytes apart, as in
       ``+test=shifted``), once with the window just below its age and once
       with a negative age under a window below 2^23, expecting mode 1 with
       detail ``C``. Not made yet.
     - none yet
   * - R30
     - The 24-bit compare lands in the decision cycle, from ``result_age``
       and ``held_window`` into ``decision_word`` and ``count_dedup``.
       eco-15 keeps +427.8 ps on that cycle at SS without the 5% derate, and
       the two synthesized netlists, with ideal clocks and no wires, add
       about 370 ps to it, so the path may stand near zero once the derate
       and the new cells' wires count. This is an estimate, not a shown miss.
     - minor
     - None until the ECO's database is timed. If it misses, the compare
       moves into cycle 7 (+437 ps on eco-15): each column's answer compared
       with a window copy held in the lookup unit, and four stands bits
       registered beside ``column_rank``.
     - not run: sign-off slack and flat timing of the ECO's database
