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
     - Hashed bucket and tag, six ways a bucket in two macros of each beat slot, a 48-entry overflow store shared by the slots, and a status for a row still left without a place.
     - test=collisions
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
     - Each beat slot counts in two banks of its own, so the rows of a beat never meet in one macro. A word holds three 21-bit ways of tag and count, with the valid and continue bits in flops, which gives each slot 64 buckets of six ways. The slots share a 48-entry overflow store, a group split between a way and an entry is merged at the plan start, and the read-out joins each group's two counts. Pass one then never stalls, and the plan phase grows to about 136 cycles for random IDs.
     - test=orders (adversarial, fill and same_set orders)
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
