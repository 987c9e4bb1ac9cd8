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

.. table:: Review findings

   =====  ==================================================================  ========  ===============================================================  ==================================
   Item   Failing case                                                        Severity  Fix                                                              Cover
   =====  ==================================================================  ========  ===============================================================  ==================================
   R1     Two groups of one lane write words in one single-port macro in one  high      Key store split into two sides by beat slot, each group with a   test=pairs, key-store assertions
          beat, and an A,B,A,B order grows a queue without bound.                       region on each side and a pending key a side.
   R2     With 256 random IDs about 26 groups find their set full, and IDs    high      Hashed set and tag, two ways a word, a second-choice set in      test=collisions
          0x0005, 0x0105 and 0x0205 collide under an identity hash.                     another bank, a 32-entry overflow store, and a status for a
                                                                                        group still left without a place.
   R3     A beat with two rows of one group makes two requests to one bank,   medium    Two rows of one group in a beat make one request.                test=orders, test=workload
          so clustered 16-row groups run pass one at half rate.
   R4     A planner whose every decision depends on the one before places    high      Four placements a cycle, one a lane, with no decision depending  test=workload (plan length)
          one group a cycle, and the batch comes to about 5,444 cycles.                 on another in the same cycle, within 96 cycles.
   R5     The kit's 256x64 model ORs writes, so a rewritten word is wrong,    high      Own models of all three macro types, and the pad key dropped     test=odd, test=mbist
          and a padded odd group ranks a key twice.                                     by count.
   R6     One group of 1,024 rows and 255 of 12 can't be placed, and a        high      One placement rule in words, stated in the function datasheet    test=capacity, test=carry
          65th continuing group loses its rows silently.                                and applied by the reference model, and status codes for a
                                                                                        refused group and a full carry table.
   R7     With tck stopped, synchronous-reset TAP flops keep their power-up   high      TAP, test-mode and MBIST-enable bits and reset synchronizers on  test=mbist_midpass, test=resets
          state, and a ready stays high to the next edge after reset.                   asynchronous-reset flops, and every ready closed by the
                                                                                        asynchronously cleared port enable.
   R8     The MBIST instruction loaded in mid pass two switches the BIST      medium    Enable synchronized into clk and granted only at a batch         test=mbist_midpass
          multiplexers at a time unrelated to clk, and rows are lost.                   boundary, with the tables cleared when MBIST ends.
   R9     One source point a bump reads 2.7% drop against a top share of     medium    Bumps in a 50 um checkerboard, each entered as several points    sign-off ir at the top
          about 2%.                                                                     on the M9 straps under its pad.
   R10    One side of a lane takes groups of 511 and 513 rows, within 1,024   high      Capacity rule counted in words, ``ceil(n_s / 2)`` a group and     test=capacity
          rows but 513 words, so the last word overwrites another group.               side, merge space in words too.
   R11    A continuing group stays in the middle of its lane, and the next    high      The carry area is packed at word 0 of side 0 after the final     test=carry
          batch's large group finds only two smaller free pieces.                      pass, and the planner charges its words to side 0.
   R12    Every beat pairs two groups of one counter bank, so pass one runs   high      None yet. The order is legal and the bank takes one request a    test=orders (listed as a miss)
          at half rate and the batch takes about 7,300 cycles.                          cycle. Listed as open.
   R13    A reset of one clock domain that is asserted just before that       high      Each reset reaches the logic through a two-flop synchronizer     test=resets
          domain's clock edge changes flops inside their setup window, while            on both edges, and only the port enable is cleared
          the other domain samples them.                                                asynchronously.
   R14    The power window covers lanes that wait on the result port half     medium    The workload run adds a batch of long groups, and the power      test=workload, sign-off power
          of the time, so the drop is understated.                                      window covers all four merge units running.
   R15    Fractions written for the next batch while the current batch        medium    Fractions and their count are captured at the batch's first      test=registers
          drains change the current batch's results.                                    pass-one beat and held with the batch.
   =====  ==================================================================  ========  ===============================================================  ==================================

Items R10 to R15 came from a second reading of the plan after the first
review.
