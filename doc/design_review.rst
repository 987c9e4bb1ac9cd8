.. ==============================================================
.. design_review.rst
.. Review findings on the plan and their cover
.. ==============================================================

=========================================
Percentile aggregator: design review
=========================================

1 Findings
==========

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. Each finding below holds its failing
case, its severity, the fix or the reason for none, and the testbench run
or flow run that covers it. Runs named ``test=NAME`` are runs of the
top-level testbench.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Two groups of one lane write words in one single-port macro in one beat, and an A,B,A,B order grows a queue without bound.
     - high
     - Key store split into two sides by beat slot, each group with a region on each side and a pending key a side.
     - test=pairs, key-store assertions
   * - R2
     - With 256 random IDs about 26 groups find their set full, and IDs 0x0005, 0x0105 and 0x0205 collide under an identity hash.
     - high
     - A directory of 256 entries, each holding a whole group ID and given in arrival order, so every group of a batch of up to 256 is counted whatever its ID, and COUNTER_FULL for the rows of a group beyond the 256th (function datasheet, section 2.3).
     - test=bucket_capacity
   * - R3
     - A beat with two rows of one group makes two requests to one bank, so clustered 16-row groups run pass one at half rate.
     - medium
     - Two rows of one group in a beat make one request.
     - test=orders, test=workload
   * - R4
     - A planner whose every decision depends on the one before places one group a cycle, and the batch comes to about 5,444 cycles.
     - high
     - Four placements a cycle, one a lane, with no decision depending on another in the same cycle, within 96 cycles.
     - test=workload (plan length)
   * - R5
     - The kit's 256x64 model ORs writes, so a rewritten word is wrong, and a padded odd group ranks a key twice.
     - high
     - Own models of all three macro types, and the pad key dropped by count.
     - test=odd, test=mbist
   * - R6
     - One group of 1,024 rows and 255 of 12 can't be placed, and a 65th continuing group loses its rows silently.
     - high
     - One placement rule in words, stated in the function datasheet and applied by the reference model, and status codes for a refused group and a full carry table.
     - test=capacity, test=carry
   * - R7
     - With tck stopped, synchronous-reset TAP flops keep their power-up state, and a ready stays high to the next edge after reset.
     - high
     - TAP, test-mode and MBIST-enable bits and reset synchronizers on asynchronous-reset flops, and every ready closed by the asynchronously cleared port enable.
     - test=mbist_midpass, test=resets
   * - R8
     - The MBIST instruction loaded in mid pass two switches the BIST multiplexers at a time unrelated to clk, and rows are lost.
     - medium
     - Enable synchronized into clk and granted only at a batch boundary, with the tables cleared when MBIST ends.
     - test=mbist_midpass
   * - R9
     - One source point a bump reads 2.7% drop against a top share of about 2%.
     - medium
     - Bumps in a 50 um checkerboard, each entered as several points on the M9 straps under its pad.
     - sign-off ir at the top
   * - R10
     - One side of a lane takes groups of 511 and 513 rows, within 1,024 rows but 513 words, so the last word overwrites another group.
     - high
     - Capacity rule counted in words, ``ceil(n_s / 2)`` a group and side, merge space in words too.
     - test=capacity
   * - R11
     - A continuing group stays in the middle of its lane, and the next batch's large group finds only two smaller free pieces.
     - high
     - The carry area is packed at word 0 of side 0 after the final pass, and the planner charges its words to side 0.
     - test=carry
   * - R12
     - Every beat pairs two groups of one counter bank, so pass one runs at half rate and the batch takes about 7,300 cycles.
     - high
     - Each beat slot counts in two banks of its own, so the rows of a beat never meet in one macro, and the directory finds the entries of both rows in one cycle. Pass one never stalls. The read-out gives one aligned quad of entries a cycle from all four banks, so a batch of 256 groups without continuing groups plans in 87 cycles (microarchitecture datasheet, section 11.7).
     - test=orders (adversarial, fill and same_set orders), test=bucket_capacity
   * - R13
     - A reset of one clock domain that is asserted just before that domain's clock edge changes flops inside their setup window, while the other domain samples them.
     - high
     - Each reset reaches the logic through a two-flop synchronizer on both edges, and only the port enable is cleared asynchronously.
     - test=resets
   * - R14
     - The power window covers lanes that wait on the result port half of the time, so the drop is understated.
     - medium
     - The workload run adds a batch of long groups, and the power window covers all four merge units running.
     - test=workload, sign-off power
   * - R15
     - Fractions written for the next batch while the current batch drains change the current batch's results.
     - medium
     - Fractions and their count are captured at the batch's first pass-one beat and held with the batch.
     - test=registers
   * - R16
     - A batch sent right after the last pass-two beat starts its plan in the cycle of plan_final, before the sequencer marks the final pass busy, so the lanes are cleared mid final pass and one batch count covers two batches.
     - high
     - plan_final counts as pending in the sequencer, which also closes the gap ahead of an MBIST grant.
     - test=carry (a continuing batch followed at once by an empty one)
   * - R17
     - A continuing group whose pass two mismatches is carried with no keys, and in the next batch returns an OK result from stale words.
     - high
     - The lane marks such a group by carry order and ends it with MISMATCH, releasing its words.
     - test=carry
   * - R18
     - A continuing group of 1,024 rows fills the side-0 carry area, and in the next batch no side-0 word is left for its last rows, so it is UNPLACED and loses its keys.
     - medium
     - None. The behaviour is stated in the function datasheet and the carry area stays on side 0.
     - listed as open
   * - R19
     - At W = 4 the final pass of a full lane takes 3,491 cycles instead of one more 512-cycle pass, because large groups are merged one at a time.
     - medium
     - None. W = 8 is the built width; the specification states the cost of W = 4.
     - final-pass unit testbench at W = 4
   * - R20
     - An UNPLACED group's pass-two rows are claimed by no lane, so they count in DROPPED_ROWS and set MISMATCH although the passes match.
     - low
     - Stated in the function datasheet as the behaviour at the ports.
     - test=capacity
   * - R21
     - The specification's floorplan sizes, power density and batch margin were those of the plan, not of the design as built.
     - low
     - Sizes, density and the batch-time budget rewritten from the runs.
     - run records

Items R10 to R15 came from a second reading of the plan, and items R16
to R21 from a review of the architecture as built, with the band's
register stages, the result chain and the carry area.

2 Pass-one counter
==================

The per-slot counter of item R12 changed the architecture, so it had a
review of its own, in one round. The reviewer had only the requirements
and the counter's sections of the datasheets, and worked cases through
the placement rule, the pass-one pipeline, the merge, the read-out and
the plan phase. Each finding below has the same columns as those of
section 1. Runs named ``test=NAME`` are runs of the top-level testbench,
and model tests are those of the reference model. The counter of release
1.4 keeps its groups in a directory of 256 entries in place of buckets,
ways and an overflow store (function datasheet, section 2.1), and the
fixes of the findings on the counter, in this section and in sections
1, 3 and 4, give what that counter does.

.. list-table:: Review findings on the pass-one counter
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R22
     - A new group takes way 0 of a bucket where the last batch left 0x1234. A row of 0x1234 four beats behind reads that word in the cycle in which the new count is written, sees the old tag and adds to the new group's way, so both groups end with MISMATCH.
     - high
     - The register file's write-to-read timing is stated. The count stage takes the new word of the row one or two cycles ahead in the slot when it counts in the same word (item R64), and a written flag for each entry and slot makes a field that the batch has not written read as zero, so no field of the batch before is counted. The testbench's register-file model returns X in the written bits of a read in the cycle of a write, and that of the strict unit run over the whole word.
     - test=capacity (rows 1 to 6 beats apart in each slot), hash_counter_tb
   * - R23
     - 256 composite IDs 0x0R0P fall into buckets 0 to 15 under the hash ``{g[15:8], g[7:0] ^ g[15:8]}``, and about 170 groups lose rows.
     - high
     - Closed by the directory counter: each group ID is compared whole with every entry, so composite IDs are counted as any other set of up to 256 groups.
     - test=bucket_capacity (the former ID sets)
   * - R24
     - 8 buckets of 12 groups, 26 of 5 and 30 of 1 use all 48 entries. With a merge over every entry the plan phase is about 183 cycles, and on the previous counter's measurements the batch takes 5,395 to 5,435 cycles.
     - high
     - Closed by the directory counter, which has no merge and reads one aligned quad of entries a cycle. Every batch of 256 groups of 16 rows without continuing groups plans in 87 cycles, whatever its IDs (microarchitecture datasheet, section 11.7).
     - test=orders (heavy and crossed goals)
   * - R25
     - Slot 1 holds a way of 0x1234 when slot 0 takes an entry for it in the same beat. Counting the slot-1 row in the entry lists the group twice, in two lanes.
     - medium
     - A group has one entry for both slots. When both rows of a beat are of one group without an entry, the slot-0 row takes the entry and the slot-1 row is counted in it, so no group is listed twice.
     - test=capacity (same-beat rows in both slot orders), hash_counter_tb, model test of the pair rule
   * - R26
     - A carried group is the first list entry. Skipping it moves every later group one lane on, while a kept index does not, so the model and the RTL differ.
     - medium
     - A carried group keeps its list index and is not offered. The model followed the skip and was changed.
     - test=capacity, counter-rule batches (one and three carried groups), model test of the carried index
   * - R27
     - A carried group of bucket 0 is settled at cycle p + 3, and a read-out of bucket 0 from p + 1 offers it again, so two lanes hold it. The drain and the gap between rounds are open in the same way.
     - medium
     - The earliest plan-phase read after each write (the last count, the carried settles and each round) is given in cycles (microarchitecture datasheet, section 11.8). Settled flags are flops, and the read-out starts only once the last lookup has been decided.
     - test=capacity (a carried group in entry 0, a second round over settled entries)
   * - R28
     - A join without the slot-1 valid bits takes a stale count of 9. A settle that zeroes a whole way clears the head's tag, so its slot-1 partner is listed again in the next round.
     - medium
     - Closed by the directory counter, which has no join and writes no bank in the plan phase. A field is taken only where its written flag is set, and settled entries are marked in flops, so every round reads the same counts.
     - test=capacity (second round over settled entries), hash_counter_tb
   * - R29
     - A batch of 256 groups of 16 rows has a list size of 461 to 512, so the planner's fast check never passes and the path taken is not costed.
     - medium
     - The fast check and the list summary are removed. The first round is decided exactly by four deciders, one a lane, and later rounds take one entry a cycle in list order.
     - test=orders, test=workload (plan length)
   * - R30
     - A carried group is dropped when MBIST is granted, and in the next batch its rows are planned as a new group with no status.
     - medium
     - None in the design now. The interface datasheet states that the grant does not wait for the carry table, that such a group is dropped without a status, and that software must end continuing groups first, which CARRY_COUNT shows. The item stays open until MBIST is reworked.
     - test=mbist_midpass
   * - R31
     - rst_n of 300 ps is never sampled, internal transfers were said to stop at assertion, and the effect of rst_n on a running MBIST was not given.
     - medium
     - The interface datasheet's minimum rst_n of 16 cycles answers the first case. The logic is now said to enter reset at the third clk edge after assertion, and rst_n clears a running MBIST's results and restarts it while the enable stays set.
     - test=resets, test=mbist (rst_n in mid MBIST)
   * - R32
     - Slot 1 counts 48 late groups in the entries that slot 0 made, and then six more take free ways. 54 groups arrive seventh or later and no row is lost, against the stated loss condition.
     - low
     - Closed by the directory counter: a row is lost only when its group is beyond the 256th of its batch (function datasheet, section 2.3).
     - test=bucket_capacity, model test of the loss condition
   * - R33
     - A group lost in both slots adds 32 to DROPPED_ROWS, one lost in slot 0 adds 8 and an UNPLACED group 16, so the register is not a count of lost rows.
     - low
     - The interface datasheet states that DROPPED_ROWS counts drop events of both passes, with the cases as a table, as the hardware does. A group keeps or loses all its rows, in both slots.
     - test=capacity (final registers), model test of DROPPED_ROWS
   * - R34
     - The plan-phase table gave a merge of 50 and 13 overflow reads, which the 48-entry store cannot reach.
     - low
     - Closed by the directory counter, which has no merge and no overflow store. The plan-phase length is derived from the read-out as built.
     - microarchitecture datasheet, section 11.7


3 Release 1.1
=============

Release 1.1 changes the counter hash of the top and the read-out's pace
for continuing groups. The findings below came from a review of release
1.0 and have the same columns as those of section 1.

.. list-table:: Review findings on release 1.0
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R35
     - The bucket is ``g[5:0] ^ g[13:8] ^ {g[9:8], 4'b0000}``, so ID bits 6, 7, 14 and 15 never reach it. ``x * 0x0101`` loses 206 groups, the first 256 multiples of 255 lose 205, and 87 of the strides from 1 to 1,023 lose rows in at least one of three row orders. Such sets (composite keys, dictionary codes with a stride) are ordinary in an analytics query.
     - high
     - Closed by the directory counter: each group ID is compared whole, so every set of up to 256 IDs is counted in every row order, strides, composites and ``x * 0x0101`` included.
     - test=bucket_capacity (the former goal and worst sets)
   * - R36
     - A batch of 256 groups of 16 rows in which every group continues plans in 362 to 387 cycles against the bound of 185, because the read-out gives one entry a cycle from every bucket that holds a continuing group, although only the first 64 such groups can take a carry-table write.
     - medium
     - While the carry table is open, a read-out cycle ends ahead of its second continuing entry. The planner sends the open state back, and the read-out returns to one quad a cycle once it sees the table full. The microarchitecture datasheet, sections 11.5 to 11.7, states the pace and bounds the plan phase of any batch of 256 groups of 16 rows without carried groups at 138 cycles, which the all-continuing batch reaches.
     - lane_planner_tb, test=orders (all-continuing batch)

Items R37 to R40 came from a review of the two changes above, made on
the documents before their RTL was written. The reviewer had only the
requirements and the counter's sections of the datasheets, and worked
cases through the hash, the ID-set tables, the read-out's pace and the
plan-phase bounds.

.. list-table:: Review findings on the release 1.1 counter
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R37
     - The byte-swapped 2 x 128 composite, one of the sets that the hash was chosen for, needs 44 entries with 40 merge visits, 84 bucket cycles and 11 overflow cycles, so its plan phase is about 160 cycles with the planner's latency. The specification's estimate of 5,212 to 5,252 cycles plus the plan phase puts its batch at up to 5,412 cycles, and 18 of the goal sets pass the 148 cycles that the estimate leaves.
     - high
     - Closed by the directory counter: this set plans in 87 cycles, as every set of 256 groups of 16 rows without continuing groups does. The order run holds it to 5,400 cycles as a sign-off goal.
     - test=orders (hash_worst batch and its goal)
   * - R38
     - The first 256 multiples of a stride have no stated range. Taken for ``x`` from 1 to 256, stride 663 needs 43 entries, where the table gives at most 41.
     - low
     - Closed by the directory counter, which counts every stride, and the function datasheet has no table of ID sets.
     - test=bucket_capacity (the former ID sets)
   * - R39
     - A batch whose 64 carried groups lie one in each bucket has a settled entry in every bucket, so every bucket gives one entry a cycle and the read-out takes 256 cycles. The specification bounded the plan phase at 185 cycles for any batch of 256 groups.
     - low
     - The specification states the plan bound for batches without carried groups. The first round passes settled entries by (item R65), so its read-out takes one cycle a quad, and the carried groups' lookups come ahead of it (microarchitecture datasheet, section 11.7).
     - test=orders (carried_first and carried_next batches, continuing_next batch)
   * - R40
     - A split group's entry holds slot 0's rows with the continue bit, and its slot-1 way holds rows without it. A merge that moves the way's continue bit into the entry ends a group that should continue.
     - low
     - Closed by the directory counter, which has no merge. The continue bit of an entry is the OR of its two fields' bits, in the lookup and in the read-out.
     - hash_counter_tb, model test of the continue bit

4 Release 1.2
=============

Release 1.2 recovers area in the lane and at the top with the function
at the ports unchanged (specification, section 5.1). The findings below
came from a review of its changes, made on the documents before the
RTL was changed. The reviewer had only the requirements, the
specification and the datasheet sections of the changed lane units, and
worked the commonest batches and then the limits through them. Each
finding was then checked against the RTL with a directed simulation or
the lines that settle it. None showed a fault of the RTL. The documents
were corrected, and each case became a test.

.. list-table:: Review findings on the release 1.2 lane
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R41
     - The batch budget's steps add to 5,164 cycles and the plan phase, where the batches measure 5,188 and the plan phase. With the analytic plan bound of about 252 cycles, a batch of 256 groups of 16 rows would take about 5,440.
     - medium
     - The budget is re-derived from measured steps: 5,188 cycles and the plan phase, so the limit holds for a plan phase of up to 212 cycles. The directory counter's read-out bounds the plan phase of every batch of 256 groups of 16 rows without carried groups at 138 cycles (microarchitecture datasheet, section 11.7), which closes the item.
     - test=orders (every order held to 5,400 as a goal)
   * - R42
     - A continuing group refused as CARRY_FULL and a row short would, by the class table, take a carry index and give no beat, and every later mark in the lane would move by one.
     - high
     - None in the RTL: the top loads a CARRY_FULL group with its continue bit clear, and the lane ignores the bit unless the status is 0. The datasheet, section 10.2, now says so.
     - final_pass_limits_tb case carry_full_short, test=carry
   * - R43
     - With OVER coded as all ones in the remaining count, a second row beyond the count would find remaining not zero and be written into the next group's first word.
     - medium
     - None in the RTL: a row is dropped while remaining is 0 or OVER, and OVER holds until the next load. The datasheet, section 8.1, now says so.
     - lane_writer_limits_tb case over_twice, test=odd
   * - R44
     - A large group's merge space could overlap a later group's unread side-1 region (48 carried groups, 256 + 256 rows beside 0 + 512).
     - high
     - None in the RTL: the capacity rule of the function datasheet, section 3, refuses that batch, and it is what makes the merge space fit. The datasheet, section 10.4, now derives the fit from the rule. A batch that fills the lane to exactly 1,024 words passes.
     - final_pass_limits_tb case capacity_edge, test=capacity
   * - R45
     - The level-parity rule, read as written, sends the final merge of a group of 24 or 40 keys to stale keys.
     - high
     - None in the RTL, which counts merge levels down to two runs. The datasheet, section 10.4, now gives the rule that the RTL follows, with a table of block counts.
     - final_pass_limits_tb case level_sizes (17, 24, 33, 40, 65, 1,023 and 1,024 keys, W of 4 and 8), test=levels
   * - R46
     - A slot pair freed only when the merge unit has taken both blocks is never freed by a group of one block, and a large group would hold more pairs than exist.
     - medium
     - None in the RTL: a one-block group frees its pair at once, and a large group's blocks free theirs as the block writer writes them. The datasheet, section 10.3, now says so.
     - final_pass_limits_tb case small_runs (30 groups of 1 to 3 rows, 40 keys between small groups, with a time limit)
   * - R47
     - An end walk that copied words in address order, or whole regions, would store a carried run out of order, or overrun the stack when the carry area is full.
     - medium
     - None in the RTL: the first walk copies only the used words in output order. The datasheet, section 10.5, now says so.
     - final_pass_limits_tb cases walk_order and walk_full, test=carry
   * - R48
     - The words that the end walks keep for a marked continuing group were not stated, so later carried runs could be read from the wrong words.
     - medium
     - None in the RTL: the walks advance past ceil(t / 2) words, t being the count that the top records for the group. The datasheet, section 10.5, now says so.
     - final_pass_limits_tb case marked_words, test=carry
   * - R49
     - With stream queues of 3, 2 and 2 words and a five-cycle credit loop, a level merge of runs that do not interleave moves about one key a cycle.
     - medium
     - None: no target sets a rate for large groups. The datasheet, section 10.6, states the one-sided rates. A group of 1,024 keys takes 7,875 cycles in ascending order against 6,213 in random order.
     - final_pass_limits_tb case one_sided (cycles reported)
   * - R50
     - MBIST granted during the final pass's end walks would take the key store while the walks read it.
     - medium
     - None in the RTL: the grant waits for every lane to be idle, which needs the end walks to have ended. The specification, section 3, now states the grant's conditions.
     - batch_sequencer_tb case mbist_after_walks, test=mbist
   * - R51
     - final_done was not defined for a lane with no groups.
     - medium
     - None in the RTL: such a lane gives final_done five cycles after plan_final, and the sequencer waits for lane idle. The datasheet, section 10.1, now says so.
     - final_pass_tb empty batch
   * - R52
     - The inferred clock gates, with their test enable on test_mode, are open in capture, so the logic of their enables is never tested at speed.
     - medium
     - The test enable of every inferred gate is joined to scan_enable instead, so the gates are open only while the chains shift (specification, section 7.1).
     - scan shift check, sign-off equivalence and RTL checks with scan_enable held at 0
   * - R53
     - The equivalence of the scanned netlist and a four-state simulation depend on the value of test_mode, which the documents did not give.
     - medium
     - test_mode is cleared by trst_n (interface datasheet). With R52 the inferred gates no longer depend on it, and equivalence holds scan_enable at 0 only.
     - sign-off equivalence and RTL checks, four-state reset check
   * - R54
     - plan_clear could take new fractions while the previous batch's results still wait in rank select.
     - medium
     - None in the RTL: the next plan starts only when every lane is idle, and rank select latches a group's fraction data with its last beat. The datasheet, section 7, and the specification, section 2, now say so.
     - batch_sequencer_tb case plan_after_idle, test=registers
   * - R55
     - Interpolation at a group's last rank would use the pad key, giving NaN for a group of one key near -3.0e38.
     - medium
     - None in the RTL: a zero weight gives the lower key without the upper one. The datasheet, section 7, now states it.
     - rank_select_limits_tb case edge_keys, test=odd
   * - R56
     - The final pass's cycle counts differed between the specification and the datasheet.
     - low
     - One set is kept, in the datasheet, section 10.7, measured on the release 1.2 RTL.
     - final_pass_tb at W of 4, 8 and 16
   * - R57
     - The lane's register totals did not include the final pass's changes.
     - low
     - The specification, section 5.1, gives the release 1.2 units from one synthesis.
     - scan shift check (chain lengths)
   * - R58
     - Flops without reset were not listed, and the macro enable is known only from the second clock edge of reset.
     - low
     - The specification, section 3, and the datasheet, section 5, now say both.
     - four-state reset check
   * - R59
     - The power window's condition depends on the workload's fraction count, which was not stated.
     - low
     - The specification, section 6, names the window's batch and its fractions.
     - test=workload
   * - R60
     - The stream A queue's size rested on a testbench time limit, without a worst case.
     - low
     - The datasheet, section 10.5, gives the end walks' worst case, 1,024 words in about 1,710 cycles. Section 10.9 puts the sort and merge levels of the largest continuing group ahead of them, which bounds the lag of the batch count behind the last result beat at 11,800 cycles (interface datasheet, section 4.2).
     - test=carry, scratch timing runs (verification plan, section 7)
   * - R61
     - The row path's stages did not say which top instances carry rows, and through every relay and link it would take 10 cycles.
     - low
     - None in the RTL: rows go from the scatter router straight to the lanes. The specification, section 2.2, names the stages.
     - aggregator_smoke_tb case row_path (port beat to macro write, each lane and slot)
   * - R62
     - The reason given for writing sorted blocks back into the group's own area was wrong for odd side-0 counts.
     - low
     - None in the RTL. The datasheet, section 10.4, gives the block argument instead.
     - final_pass_limits_tb case level_sizes (odd count0)

5 Release 1.4
=============

Release 1.4 counts every group of up to 256 in a directory of entries
(function datasheet, section 2.1). The findings below came from a
review of its documents, made after its RTL was built. The reviewer
had only the requirements and the documents, and worked row orders, ID
sets and carried batches through the counter and the plan phase. Each
finding has the same columns as those of section 1.

.. list-table:: Review findings on the release 1.4 counter
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R63
     - The requirements count rows per group in banked hash counters. The counter computes no hash: a fully associative directory of 256 IDs gives entries in arrival order, and the banks are addressed by entry. No document stated the departure or its reason.
     - medium
     - The specification, section 2, states the departure. The four 64x64 two-port banks, two a beat slot, the limit of 256 groups and the read-increment loop with forwarding are kept. A fixed hash gives each of 64 buckets 1,024 of the 65,536 IDs, so some ID sets of 256 groups or fewer lose rows, against the requirements that every group of up to 256 is counted and that 16-row batches complete within 5,400 cycles. The departure stays open until the owner of the requirements accepts it.
     - test=bucket_capacity
   * - R64
     - Entries ``e`` and ``e ^ 2`` share a word. Slot-0 rows of entries 2, 0, 1 and 2 in consecutive cycles make the second read of entry 2 meet the masked write of word 0 by the row of entry 0, and the count relied on the unwritten field reading back unchanged, which the kit's views do not state.
     - medium
     - Rows of one bank word forward and write the whole word, the two rows ahead in the slot matched by bank and word, so no read that meets a write of its word is used (microarchitecture datasheet, section 11.3).
     - hash_counter_tb (the case of entries 2, 0, 1 and 2), also in the strict unit run
   * - R65
     - The read-out gave a quad with a carried group's settled entry one entry a cycle in the first round. With a carried group in every quad, a batch of 256 groups of 16 rows, 64 of them carried with 16 new rows each, planned in at least 273 cycles and took about 5,461 cycles.
     - high
     - The first round passes settled entries by, so a quad leaves in one cycle, and a cycle still ends ahead of its second continuing entry while the carry table is open. The planner holds sixteen lookups in flight instead of four, so the carried groups are looked up one a cycle, and such a batch plans in 162 cycles and takes 5,399 (microarchitecture datasheet, section 11.7).
     - test=orders (carried_quads, FIGURE order_carried_quads_cycles)
   * - R66
     - An empty pass one (``used = 0``) left the end of the read-out undefined.
     - low
     - None in the RTL: no quad is read, read_end follows two cycles after read_start, and the plan phase without carried groups is at most 20 cycles at the ports. The microarchitecture datasheet, sections 11.5 and 11.7, now says so.
     - no kept test; a scratch run of the counter and planner with an empty pass one gave read_end two cycles after read_start
   * - R67
     - The specification's budget labels were one cycle off: 1,024 result beats span 1,023 cycles, so the first result beat leaves 70 to 71 cycles after the last pass-two beat, not 69 to 70.
     - low
     - The labels of the specification, section 2, are corrected. The totals do not change.
     - test=workload
