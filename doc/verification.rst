.. ==============================================================
.. verification.rst
.. Top-level verification plan and its coverage
.. ==============================================================

======================================
Percentile aggregator: verification
======================================

1 Testbench
===========

The top-level testbench ``aggregator_tb`` (tb/aggregator_tb.sv) drives the
block only at its ports, as the interface datasheet describes them, and
compares what leaves the result port with the reference model
(model/aggregator_model.py). Neither the bench nor the model was written
from the RTL. The model is run ahead of time by model/make_cases.py, which
writes each case into tests/cases, and the bench reads those files at run
time. The bench uses no DPI, writes no file and reaches no signal inside
the block, so it runs unchanged in Verilator, on the synthesized netlist
and on the final netlist.

The design's assertions are turned off (``$assertoff``) for the
power-up reset and on again eight cycles after its release. In a
gate-level run each lane is simulated as its RTL while its reset comes
from a register of the top's netlist, which starts at random or at 1,
so a lane's assertions would otherwise judge registers that no reset
has set. Resets applied later in a run leave the assertions on.

clk runs at the period given by ``+period_ns``. lite_clk toggles on every
rising edge of clk, so it rises with every second clk edge and is in phase
with it. tck runs at 20 ns with its first edge at 7.3 ns, unrelated to
clk. Inputs are driven 100 ps after the clock edge and outputs are
sampled at the edge.

1.1 Row source and result sink
------------------------------

The row source sends the beats of a case in file order, honours
s_rows_tready and, where the run asks for it, inserts gaps of one to four
cycles before a fraction of the beats. Before a batch's first beat it
writes CONTROL, FRACTION01 and FRACTION23, or it writes them right after
the previous batch's first beat when the case asks for that order.

The result sink drives m_results_tready at random with a set probability.
Because the order of groups is free, the sink takes the group ID of the
first beat of each group and matches it against the oldest batch whose
pass one has ended and which still expects that group. From there every
beat of the group must equal the model's beat, tdata, tuser and tlast
bit for bit, in fraction order. A beat that no open batch expects, a
missing group, a changed beat under back-pressure and a group left open
at the end are errors. In the runs that play a case without other
traffic, the bench reads BATCH_COUNT from each batch's last result beat
on, every 16 cycles for up to 4,096 cycles, and it must count that batch
and no later one. After the last batch the bench
reads DROPPED_ROWS, STATUS, BATCH_COUNT, GROUP_COUNT and CARRY_COUNT and
compares them with the case.

In the bucket_capacity run each ID set is sent alone, without gaps or
back-pressure, and none of its rows may be lost: DROPPED_ROWS must not
grow and STATUS.COUNTER_FULL must stay clear.

1.2 Register and test ports
---------------------------

The AXI4-Lite master keeps bready and rready high, offers the write
address and data in the same cycle and checks that no response arrives
without a request. The JTAG master drives tms and tdi after the falling
edge of tck and samples tdo on the rising edge, and checks that tdo is 0
outside Shift-IR and Shift-DR. Every scan checks that the instruction
register captures 0101.

1.3 Reset monitors
------------------

In every run, s_rows_tready and m_results_tvalid must be low at each clk
edge at which rst_n is low, and the register port's readies and valids
must be low at each lite_clk edge at which lite_rst_n is low. The readies
must also stay low for the first two edges after the release, because the
port enable is set three cycles after it.

2 Reference model
=================

The model follows the function datasheet and the register rules of the
interface datasheet. The points below are easily read two ways, and the
table gives the rule that the model applies and where it is stated. The
cases avoid the point marked as not tested.

.. table:: Rules applied by the model

   ================================  ====================================================================  ================
   Point                             Rule                                                                  Stated in
   ================================  ====================================================================  ================
   plan order                        carried groups in carry-table order, then by round and, in a round,   function 3.1
                                     by place in the counter list
   GROUP_COUNT                       every group that the plan took up: carried groups and the other       interface 4
                                     counter entries, placed or UNPLACED
   rows of a lost group              counted in DROPPED_ROWS in pass one, and again in pass two as rows    interface 3.1
                                     that no lane claims, which also sets STATUS.MISMATCH
   rows of an UNPLACED group         not claimed in pass two, so counted in DROPPED_ROWS with              function 7
                                     STATUS.MISMATCH
   refused carried group             loaded into its lane, counted among its 64 groups, its carried words  function 3.1
                                     still charged to side 0; its new rows are claimed and dropped
                                     without a count
   merge space of a carried group    ``ceil((n0 + n1) / 2)`` of the new rows only, which also decide       function 3
                                     whether the group has more than ``2W`` rows
   subnormal FP32 results            rounded as IEEE 754 with gradual underflow, then flushed; results     function 5.1
                                     that round across the smallest normal are not tested
   beats of the wrong pass           dropped with no count in DROPPED_ROWS; the cases send such beats      interface 2.1
                                     without rows
   ================================  ====================================================================  ================

The model's own tests (model/test_aggregator_model.py) hold hand-worked
cases: the median of 1 to 15 is 8, the median of 1.0 and 2.0 is 1.5 with
a DISC of 1.0, PERCENTILE_CONT at 0.25 of 1, 2, 3 and 4 is 1.75, and
special values, counter entries, the capacity rule and the carry table
are covered too. They run with ``python3 model/test_aggregator_model.py``
or with pytest.

3 Runs
======

The bench has the runs listed below, each chosen with ``+test=NAME``. A
run passes when its last line is BENCH PASS. The right column names the
design-review findings that the run covers.

.. table:: Testbench runs

   ===============  ========================================================================  ===============
   Run              Checks                                                                    Findings
   ===============  ========================================================================  ===============
   workload         three back-to-back batches of 4,096 rows in 256 groups of 16 with four    R3, R4, R9, R14
                    fractions, then 64 groups of 64 rows; no gaps and no back-pressure;
                    batch time, plan length and the power window
   orders           thirteen batches of 256 groups, all of 16 rows but the twelfth:           R3, R12, R24,
                    clustered order, random order, and the adversarial, fill, same-set,       R26, R27, R29,
                    heavy, crossed and split ID sets and orders, which crowded single         R35, R36, R65
                    buckets of the hashed counter of release 1.3, all OK; every row
                    continuing (64 groups carried, 192 ending with CARRY_FULL), then the 64
                    carried groups ending with 16 new rows each beside 192 new groups of
                    16; the composite 2 x 128 with its bytes swapped (hash_worst); IDs
                    0x0000 to 0x00FF with 0x0000 to 0x003F continuing, then the same IDs
                    with 8 rows each and none continuing, so that 64 settled carried
                    entries lie among the quads of the read-out and the carried groups end
                    with 24 rows; carried_quads, 256 groups of 16 rows whose 64 carried
                    groups lie one in every quad of the read-out, each at a list place of
                    its own lane; batch time of each
   capacity         260 groups (the 65th offer of each lane is UNPLACED); 511 and 513 rows    R6, R10
                    in slot 0 of one lane and then exactly 512 words; 1,024 rows with merge
                    space filling a lane and two more rows moving on; ahead of these
                    come rows of one group 1 to 6 beats apart in each slot, after a batch     R22, R25, R26,
                    that wrote other groups into the same banks; same-beat rows of one        R27, R28, R32,
                    group in both slot orders, with a group's last pass-one row in the last   R33
                    beat; one and then three carried groups at list positions, each other
                    group in lane ``entry mod 4``; a carried group in entry 0; a group with
                    9 rows in slot 1 that returns with one slot-0 row; a second round over
                    settled entries; DROPPED_ROWS of a lost group and of an UNPLACED group
   levels           64 groups in one batch, small and large in turn in every lane's plan      --
                    order, so that each lane has at least four large groups of 17 to 32
                    keys right behind a small one; no gaps and no back-pressure; batch time
   bucket_capacity  60 groups of 4 rows all in slot 0, which shared one bucket of the hashed  R2, R12, R23,
                    counter of release 1.3; a batch of 256 groups of 16 rows, 100 of them     R35
                    from one such bucket, with no row lost and a batch time of at most
                    5,400 cycles; the ID sets that the collisions run of release 1.3 held
                    (random IDs, multiples of 13, 21, 51, 255, 257 and 1,023, ``x *
                    0x0101``, composites 16 x 16, 64 x 4 swapped, 2 x 128 swapped and 128 x
                    2, multiples of 430, 163, 259 and 514, and 256 consecutive IDs from
                    0x1235), each sent alone, with every group giving its beats and no row
                    lost
   pairs            A,B,A,B beats of two groups of one lane, both rows of a beat in one       R1
                    group, then two groups of one lane in every beat
   odd              odd group sizes from 1 to 97, where 97 rows at fraction 0xFFFF carry out  R5
                    of the low byte of the rank product; keys equal to the pad key,
                    infinities, NaNs, subnormals and both zeros; fractions 0, 1, 32767 and
                    0xFFFF; back-to-back batches with the same IDs; 256 groups, 64 in each
                    lane, each with a row fewer or a row more on one side in pass two, so
                    that every group slot of every lane gives MISMATCH with zero data; an
                    interpolation with an infinity at either end in every lane; one
                    group of -3e38 and 3e38 at fractions 0.5, 0.25 and 0.75, whose
                    PERCENTILE_CONT must also equal values typed into the bench (0, and
                    -1.5e38 and 1.5e38 within two ulps) with status OK
   carry            groups continuing over five batches, a group with no new rows, a carried  R6, R11, R16,
                    group refused by its lane, CARRY_FULL past 1,024 rows, past a lane's 512  R17
                    carry words and at 64 entries; two groups continuing a row short in pass
                    two, with no beats until each ends with MISMATCH and zero data, one of
                    them after continuing again; an empty batch, one beat a pass, sent right
                    behind the pass two of a batch with continuing groups, and both batches
                    counted in BATCH_COUNT; 32 groups of 2 to 33 rows carried in lane 0,
                    which end from its run-table entries 0 to 31; four continuing groups
                    with rows in both slots, three of them with their first row in slot 1,
                    carried and ended the same way in the next batch
   registers        reset values, read-write registers and byte strobes, read-only            R15
                    registers, SLVERR and a zero read outside the map, ignored address bits,
                    a read and a write offered together, W1C of STATUS around a set,
                    fractions written after a batch's first beat holding for the next batch
                    only, FRACTION_COUNT 0 and 7, beats of the wrong pass
   resets           each reset alone in mid traffic, rst_n also in mid pass one, a transfer   R7, R13
                    offered on the reset edge, the first access after each release, rst_n in
                    each of eight cycles of a STATUS write and a BATCH_COUNT read,
                    lite_rst_n in each of eight clk cycles of a write and a read, trst_n in
                    each tck cycle of the MBIST enable scan, all three resets together at
                    their minimum length
   mbist            TAP instructions (IDCODE, BYPASS, an unused code), four MBIST runs, the   R5, R8, R31
                    first with a stuck-at fault in one lane key-store macro, the next two
                    with one at one word and bit of all 25 macros: DONE, RUNNING, every
                    record's pass or fail and first failing address, read after the enable
                    is cleared, row port closed and STATE.MBIST_ACTIVE set while MBIST runs;
                    the last with rst_n in mid run, after which MBIST runs again from its
                    start and every record passes; MBIST requested early in pass one of
                    a batch of 256 groups of 16, after an earlier run has left DONE at 1,
                    where no capture may read DONE until a whole run has followed the
                    batch's last result beat, and the records must show a fault (counter
                    bank 1, word 0x2D, bit 40 stuck at 1) planted only after that beat;
                    rst_n entering the core 7, 21 and 35 cycles after the TAP moves to
                    Select-DR-Scan for a capture of MBIST_RESULT, which must give DONE 0
                    or DONE 1 with the planted record, and a later capture DONE 0; the
                    first beat of a batch of 20 groups offered 8 to 31 cycles after the
                    Update-DR that sets the enable, at two phases of tck, which must
                    either wait for MBIST or be taken with tready high in every cycle to
                    the batch's pass-one tlast
   mbist_midpass    power-up with tck stopped and trst_n low (MBIST enable stays 0, rows      R7, R8, R30
                    accepted), MBIST requested in mid pass two and granted only after the
                    batch's last result beat, the first batch after MBIST with its carry
                    table cleared, so a group carried across MBIST returns as a new group;
                    five batches of 100 groups of 8 sent back to back with MBIST
                    requested in pass one of the first, where the other four must wait
                    until RUNNING and then DONE have been read and the enable cleared,
                    and tready must stay high in every pass one
   ===============  ========================================================================  ===============

Each run with a case also checks every result beat and the final
registers of that case. The minimum reset lengths used are 16 clk cycles
for rst_n, 8 lite_clk cycles for lite_rst_n and 20 ns for trst_n.

3.1 Unit testbenches
--------------------

Each unit testbench in tb/unit drives one unit, or the top with its
lanes, and checks it against the datasheets. They run with ``make
unit`` outside CI and sign-off, and UNIT_SEED sets the seed. A bench
passes when it reports no error and prints its PASS line. In the strict
unit run the benches take a register-file model that returns X over the
whole word for a read of a word written in the same cycle. The benches
are listed in the table below, with the design-review findings that
they cover.

.. table:: Unit testbenches

   =====================  ======================================================================  ===============
   Bench                  Checks                                                                  Findings
   =====================  ======================================================================  ===============
   aggregator_smoke_tb    two small groups through both passes of the top, registers and          R61
                          results; case row_path: eight groups of three rows in both slots of
                          every lane, each pass-two row written to its own side of the key
                          store exactly 8 cycles after the edge that accepts its beat, and
                          every row and every lane slot seen at a macro write
   batch_sequencer_tb     the batch sequencer alone, with the ingress, counter, planner, lanes    R50, R54
                          and egress modelled; case mbist_after_walks: MBIST requested the
                          cycle after plan_final while the lanes stay busy 300 to 340 cycles
                          after their last result, granted only once every lane is idle,
                          with the row port closed, and the next batch planned and counted;
                          case plan_after_idle: a batch started in the final pass, with
                          fractions written before and after its first beat, whose plan
                          starts only once every lane is idle and the egress has drained, and
                          whose lanes take the fractions of its first beat at plan_clear;
                          case empty_lanes: two batches without groups, whose chain idle flag
                          falls only 9 cycles after plan_final and rises after 1 to 8
                          cycles, with batch_done and the fall of STATE.BUSY only after the
                          flag was seen low and high again; plan_final 8 cycles after the
                          pass-two tlast in every batch
   bitonic_sorter_tb      random blocks through the sorter against a reference sort               --
   fifo_sync_tb           synchronous FIFO with and without reset of its entries (section 3.2)    --
   final_pass_limits_tb   final-pass cases carry_full_short, capacity_edge, level_sizes,          R42, R44 to
                          small_runs, walk_order, walk_full, marked_words and one_sided, at W     R49, R62
                          of 8 and 4
   final_pass_tb          final pass on the key store against a reference sort (section 3.2)      R51, R56
   hash_counter_tb        directory entries, counts and continue bits, lost rows beyond 256       R40, R64
                          groups, lookups and the quad read-out against a reference; slot-0
                          rows of entries 2, 0, 1 and 2 in consecutive cycles, whose second
                          read of entry 2 meets the write of its word
   jtag_tap_tb            TAP controller, instructions and MBIST result capture                   --
   key_store_tb           key-store owners, shared write data and BIST (section 3.2)              --
   lane_planner_tb        counter and planner plans against the capacity rule                     R36
   lane_tb                lane ports, claims, idle, carry, reset and MBIST                        --
   lane_writer_limits_tb  case over_twice: six side-0 rows for a group of count0 = 2 before,      R43
                          between and after the rows of the next group, whose words must hold
                          only its own keys
   lane_writer_tb         group table, writer, key store and run table (section 3.2)              --
   mbist_engine_tb        MBIST engine on the three macro wrappers                                --
   memory_wrappers_tb     wrapper latency, port selection and macro model behaviour               --
   merge_unit_tb          random run pairs through the merge unit against a reference             --
   rank_select_limits_tb  case edge_keys: groups of 1 to 3 keys near -3.0e38 and +3.0e38, and     R55
                          the two ends of the FP32 range, at fractions 0, 0.5, 1.0 and 1/3; case
                          opposite_keys: keys of opposite sign whose difference overflows or
                          just does not, with an infinity or NaN at one end, at 0.5, 0.25, 0.75
                          and 1 - 2^-15; both against the reference model
   rank_select_tb         rank selection and interpolation against written vectors (section 3.2)  --
   result_queue_tb        result queue order, depth and handshake                                 --
   top_mbist_tb           MBIST of all 25 macros run and read through the TAP                     --
   =====================  ======================================================================  ===============

The key store writes the first key of a word at once beside the pad
key and writes the word again with the second key, so row_path times
every row by the write that first holds its key. The three cases pass
at UNIT_SEED 1 to 3 (``make unit``, commit ``5e1562e``). Each check
was seen to fail with its expected latency or grant condition changed.
The sequencer checks also failed on copies of the RTL in which the
grant or the plan start no longer waits for idle, or in which the
fractions are captured at plan_start.

Case empty_lanes holds the sequencer's ten-cycle hold-off after
plan_final to the round trip of the microarchitecture datasheet,
section 4.1. No lane is loaded, so each lane goes busy only when
plan_final has passed the relay, the link and the lane's port register
and idle flag, and lane 0's flag then passes four links and the egress.
The flag at the sequencer thus falls 9 cycles after plan_final, and
the bench checks that its model gives exactly this delay. The copies
of the sequencer below differ from the RTL in BACK_HOLDOFF alone. They
were run from a scratch tree that holds the copy in place of
rtl/top/batch_sequencer.sv, with ``UNIT_SEED=N tools/unit.sh
batch_sequencer_tb`` at N of 1 to 3, and the results are given in the
table below.

.. table:: batch_sequencer_tb on the RTL and on copies of the sequencer

   ==================  =============  ================================================================
   Hold-off (cycles)   Bench          Result at UNIT_SEED 1 to 3
   ==================  =============  ================================================================
   10 (RTL)            ``6cd2c6b``    pass
   9                   ``6cd2c6b``    pass
   8                   ``6cd2c6b``    fail, with 4 errors of the round-trip check and 1 of batch_done
                                      before every lane was idle
   0                   ``6cd2c6b``    fail, with 4 errors of the round-trip check only
   0                   ``90e8c17``    pass (bench before case empty_lanes)
   ==================  =============  ================================================================

The round-trip check fails a batch_done, or a fall of STATE.BUSY, that
comes before the flag was seen low after plan_final and high again. A
hold-off of 9 cycles is the shortest that is safe, because the
sequencer loads the count a cycle after plan_final and decides on its
registered flag a cycle after the count ends. The RTL's ten leave one
cycle of margin.

3.2 Lane unit testbenches
-------------------------

The unit testbenches of the lane units that release 1.2 redesigns check
each unit against the microarchitecture datasheet, sections 5 to 8 and
10. They run with ``tools/unit.sh NAME`` (seed 1) or ``UNIT_SEED=N
tools/unit.sh NAME``. In every one of them a control output or valid
that is unknown after the first reset edge fails the run (the second
edge in lane_tb, because the lane registers rst_n once), and so does a
data output with unknown bits while its valid is high. The benches and
their checks are listed below.

.. table:: Lane unit testbenches of release 1.2

   ==================  ==========================================================================
   Bench               Checks
   ==================  ==========================================================================
   final_pass_tb       every sorted beat and carry word against a reference sort; 64 groups of
                       16 keys within 717 cycles and the first beat within 26 at W = 8; groups
                       of 1 to 3 rows in every split and of 2W - 1 to 2W + 1 rows; a group of
                       1,024 keys; large groups between small ones; carried groups that continue
                       twice, with and without new rows; stalls of up to 40 cycles on the sorted
                       stream, with each offered beat held; a second plan_final in mid-pass,
                       ignored; a reset in mid-pass and at its first cycle, each followed by a
                       new batch; a read and a write never in one macro
   lane_writer_tb      writes, claims, fill counts and run entries against a model; sides at
                       exactly their count, one row beyond it and a count of 0 with a row (OVER,
                       zero missing rows with fill_over set); 1,024 rows on each side, then one
                       more
   key_store_tb        both macros of a side written on consecutive cycles; writer writes in
                       turn with final-pass reads of the same, the paired and the other side's
                       macros; final-pass writes beside reads; a reset that keeps every word;
                       lockstep BIST writes with data of each side; every word read back
   rank_select_tb      every result beat against the vector model; 16-row groups with four
                       fractions at one beat a cycle with no stall; groups of 1 to 3 rows;
                       keys of opposite sign at the ends of the FP32 range; holds of 10 to 60
                       cycles at result_ready, which must stall the sorted stream and lose
                       nothing; reset in mid-batch
   lane_tb             lane ports, claims, results, carry, reset in a final pass and MBIST; a
                       row beyond a group's count ends the group with MISMATCH and zero data
   merge_unit_tb       merged runs against a reference; runs of 1 to 3 keys; reset in mid-job
   bitonic_sorter_tb   sorted blocks against a reference; groups of 1 to 3 keys after reset;
                       reset after part of a block
   fifo_sync_tb        order, level and readies with RESET_DATA 0 and 1; out_data unknown after
                       reset with 0 and zero with 1
   ==================  ==========================================================================

The microarchitecture datasheet, section 10.7, gives 691 cycles for one
seed, and the bench takes 684 to 700 cycles at seeds 1 to 3, because the
time depends on the keys. The bench's bound is therefore derived from
the datasheet's first beat at 26 cycles and its 10.8 cycles a group,
26 + 64 x 10.8 = 717 cycles.

All eight benches pass at seeds 1, 2 and 3 on the release 1.2 RTL, as
changed in a working tree of commit ``5d69598``. 64 groups of 16 keys took
700, 684 and 699 cycles, and the holds stalled the sorted stream for
953, 817 and 1,038 cycles. They were not run at W = 4 or W = 16 through
``tools/unit.sh``. final_pass_tb and bitonic_sorter_tb pass at both
widths when started by hand with ``-G W=4`` and ``-G W=16`` at seed 1,
and final_pass_tb then takes 3,785 and 852 cycles.

Each new check was seen to fail on a scratch copy of the RTL or of the
bench with one fault, as the table below gives. One fault was not
caught. It gives the final pass's write data priority over the writer's
in the key store, which the two owners, never active together, cannot
show.

.. table:: Faults seen to fail the lane unit testbenches (seed 1)

   ==========================================================  ==================  ==========================================
   Fault                                                       Bench               Failing check
   ==========================================================  ==================  ==========================================
   bound of 690 cycles in the bench                            final_pass_tb       64 groups of 16 keys took 700 cycles
   sort_valid without reset                                    final_pass_tb       control output unknown
   sort_keys unknown in a nodata beat                          final_pass_tb       sorted beat with unknown bits
   final_busy without reset                                    final_pass_tb       outputs in reset, control output unknown
   plan_final taken while busy                                 final_pass_tb       sorted beats of the batch
   sorted-stream register loaded while sort_ready is low       final_pass_tb       beat changed before it was taken
   macro check on bit 9 alone in the bench                     final_pass_tb       read and write in one macro
   carried-out count of 3 in the bench                         final_pass_tb       groups carried out
   OVER decoded from bit 10 alone                              lane_writer_tb      1,024-row side: writes and fill counts
   fill read returns the raw remaining count                   lane_writer_tb      2,047 missing rows in place of 0
   fill_over held at 0                                         lane_tb             MISMATCH group gives data
   shared write data loaded only for the even macro            key_store_tb        odd-macro words read back
   side 1 takes the BIST data of side 0                        key_store_tb        BIST read of macros 2 and 3
   six result entries                                          rank_select_tb      measured batch stalled 81 and 37 cycles
   holds of 0 cycles in the bench                              rank_select_tb      holds never stalled the sorted stream
   result_data unknown in one result entry                     rank_select_tb      result beat with unknown bits
   sort_ready not gated by reset                               rank_select_tb      sort_ready high in reset
   merge job pending flag without reset                        merge_unit_tb       control output unknown
   sorter pad fill removed                                     bitonic_sorter_tb   block with unknown bits
   sorter valid without reset                                  bitonic_sorter_tb   out_valid unknown
   entries reset with RESET_DATA 0                             fifo_sync_tb        out_data zero after reset
   in_ready low one entry early                                fifo_sync_tb        level and in_ready
   lane_idle without reset                                     lane_tb             control output unknown
   ==========================================================  ==================  ==========================================

3.3 Limits benches
------------------

The cases that the design review, section 4, names for rows R42 to
R49, R55 and R62 are held in the three limits benches, beside the
benches of their units. Every final-pass case starts from reset, checks
every beat and, after each batch, the packed carry words of every stored
group. All three benches pass at UNIT_SEED 1 to 3, each run by
``tools/unit.sh`` with its name, and final_pass_limits_tb also with W
set to 4 by the simulator's parameter override (commits ``3938f77``,
``193ce7e`` and ``e779d03``).
At seed 1 and W = 8 one group of 1,024 keys takes 7,873 cycles in
ascending order, 7,870 in descending and 6,198 in random order, and
8,970, 9,003 and 7,343 at W = 4. The limits that the stream rates of the
microarchitecture datasheet, section 10.6, give are 9,840 and 11,120
cycles.

Each case was seen to fail on a copy of the RTL with the one line given
in the table below, or, for one_sided, with its limit taken at two keys
a cycle.

.. table:: Lines that the limits cases were seen to fail on

   ================  ===============  ===============================================================
   Case              RTL              Changed line and result
   ================  ===============  ===============================================================
   carry_full_short  final_pass.sv    raw_reserve without the status term. Only the run with the
                                      continue bit set fails, with G's beat missing and the carry
                                      words of S2 moved
   capacity_edge     final_pass.sv    merge space based one word higher, so that it reaches B's lowest
                                      side-1 word. B's beats are wrong from its fourteenth on
   level_sizes       final_pass.sv    levels counted while more than four runs remain. The group of
                                      17 keys never ends and an assertion of the unit fails
   small_runs        final_pass.sv    odd slot not marked done for a one-block group. The 30 groups
                                      exceed the limit of 1,000 cycles
   walk_order        final_pass.sv    first walk reads the carried run before the side-0 region. The
                                      carry words after batch 2 are out of order, as in walk_full
   walk_full         final_pass.sv    first walk copies every output word of a group, stack part
                                      included. The carry words and 253 beats are wrong
   marked_words      final_pass.sv    destination base advanced for stored groups only. The carry
                                      words of G2 and G3 and the next batch's beats of G2, G3 and G5
                                      are wrong
   over_twice        lane_writer.sv   a row is dropped only at remaining 0. A's fourth row is
                                      written into B's first word
   edge_keys         rank_select.sv   no bypass at a zero weight. The groups of one key give
                                      0x7FC00000 in place of the key
   opposite_keys     rank_select.sv   keys never halved. Each of the 29 interpolations whose
                                      difference overflows gives 0x7F800000, edge_keys at 0.5 and
                                      1/3 for its groups 7 and 8 among them
   ================  ===============  ===============================================================

walk_order does not fail on the walk_full line, because its one stored
group has no neighbour in the carry area for the extra word to reach.

4 Figures
=========

The runs print the figures below as ``FIGURE name value`` lines. Cycle
counts are clk cycles between the two port events named.

.. table:: Figures

   ==============================  =============  ==================================================================  =========
   Figure                          Run            From and to                                                         Limit
   ==============================  =============  ==================================================================  =========
   batch_cycles                    workload       first accepted pass-one beat to the last result beat, worst of the  5,400
                                                  three batches of 16-row groups
   plan_cycles                     workload       pass-one tlast to the first accepted pass-two beat                  --
   pass_one_cycles                 workload       first to last accepted pass-one beat                                --
   long_batch_cycles               workload       as batch_cycles, for 64 groups of 64 rows                           --
   merge_start_ns                  workload       16 cycles after the long batch's pass-two tlast                     --
   merge_end_ns                    workload       the earliest of the four lanes' last result beats of that batch     --
   order_NAME_cycles               orders         as batch_cycles, for each order                                     5,400
   order_continuing_next_cycles    orders         as batch_cycles, for the batch after the continuing one             --
   order_carried_first_cycles      orders         as batch_cycles, for the batch that carries 0x0000 to 0x003F        --
   order_carried_next_cycles       orders         as batch_cycles, for the batch after it                             --
   order_carried_quads_cycles      orders         as batch_cycles, for the batch with a carried group in every quad   5,400
   levels_batch_cycles             levels         as batch_cycles, for the run's one batch                            2,000
   mbist_cycles                    mbist          Update-DR of the MBIST enable to the first Capture-DR that sees     20,000
                                                  DONE, polled every 110 cycles or so
   ==============================  =============  ==================================================================  =========

The power window from merge_start_ns to merge_end_ns covers the final
pass of the long batch. Its groups need three merge passes each and give
only 256 result beats, so the four lanes merge without waiting for the
result port.

4.1 Carried batches
-------------------

The orders run prints pass one and the plan phase of every batch. A
batch with carried groups meets the batch time only where its first
round places every group (specification, section 2), so such a batch is
held to it only where it is built that way. The carried_quads batch has
one carried group in every quad of the read-out, each at a list place
of its own lane, and is held to 5,400 cycles. The other batches of the
run that carry groups, or end carried groups, are printed without a
limit, as the table below gives.

.. table:: Batches of the orders run with carried groups

   ============================  ================================================  =====
   Figure                        Batch                                             Limit
   ============================  ================================================  =====
   order_continuing_cycles       every row continuing, 64 groups carried           5,400
   order_continuing_next_cycles  the 64 carried groups ending with 16 new rows     --
                                 each, at list places that the first round does
                                 not offer to their lanes
   order_carried_first_cycles    IDs 0x0000 to 0x00FF, 0x0000 to 0x003F carried    --
   order_carried_next_cycles     the same IDs with 8 rows each, 64 groups ending   --
                                 with 24 rows
   order_carried_quads_cycles    64 carried groups ending with 16 new rows each,   5,400
                                 each at a list place of its own lane
   ============================  ================================================  =====

A batch whose 64 carried groups lie at lane 0's list places is not in
the bench. Lanes 1 to 3 then refuse 48 groups in the first round.
Scratch runs of the orders case with its last batch changed so gave
5,671 cycles with 16 new rows a carried group and 5,593 with 15, where
every group has 16 rows with its carried key (run record, carried
groups at one lane's list places). Both miss 5,400 cycles and are
open (section 7).

In carried_next the 64 carried groups hold settled entries, which the
first round passes by (microarchitecture datasheet, section 11.5). Its
plan phase starts only once every lane has ended the final pass of the batch before
(specification, section 2), which takes most of the time between its
pass one and its pass two.

With one bit of one expected beat of a carried group in carried_next
changed in a scratch copy of the case (group 0x0005, fraction 2), the
run failed on that beat alone, and the committed case passes.

5 Surviving mutants
===================

The mutant checks of ``make signoff`` at commit ``7773010`` left the
survivors below. The lane's mutants are applied in ``u_lane0`` of the top
bench, and the top's in the one instance that the draw names. Each line
was read against the mutation that the sign-off report gives for it.

.. table:: Surviving mutants and their outcome

   ==================  ==========  ========================================================  =====================
   Line                Instance    Mutant                                                    Outcome
   ==================  ==========  ========================================================  =====================
   final_pass.sv 1585  u_lane0     the BACK_DRAIN arm of ``runs`` matches BACK_IDLE, so a    killed by ``levels``
                                   large group gets its run count only where it reaches
                                   the head with the engine idle
   final_pass.sv 1669  u_lane3     the BACK_LEVEL_END arm of ``final_keys_b`` matches every  no port (argued)
                                   other state instead
   merge_unit.sv 251   u_lane1,    ``idle`` leaves out ``pending``                           no port (argued)
                       u_lane2
   lane.sv 402         u_lane3     ``lane_idle`` rises without waiting for ``final_busy``    no port (argued)
                                   to fall
   top_mbist.sv 76     u_mbist     the MBIST write enable of counter bank 2 held at 1        no port (argued)
   group_match.sv 78   u_lane0     entries 48, 30 and 6 lose the reset term of their         not proved
                                   clock-gate enable
   sram_256x64.sv 28   u_lane0     the request of key-store macro 3 held at 1 outside MBIST  macro pins only
   lane_planner.sv     u_planner   bit 6 of a lane's group count inverted where a refused    not run (release 1.1)
   331                             carried group takes its place, so the lane reads full
   ==================  ==========  ========================================================  =====================

The release 1.1 RTL was drawn again (``signoff run signoff/aggregator.toml
--only mutants`` at commit ``63fa7e3``, whose RTL is that of release 1.1).
Of the top's draw, 28 of 30 mutants of all kinds were caught and 13 of 20
control mutants, 3 more hung the bench, and the survivors were those of
lane.sv 402, merge_unit.sv 251 (two), final_pass.sv 1669 and a new one,
lane_planner.sv 331. That mutant makes a lane read full after one of its
carried groups is refused, so later groups offered to the lane would be
refused too and the plan would change. No run offers a group to a lane
after refusing one of that lane's carried groups in the same batch. A
batch in which a carried group of 1,024 rows is refused for want of
side-0 words (function datasheet, section 6) and new groups follow it in
its lane would expose the mutant. It is listed, and no such case was
added.

5.1 Large group behind a small one
----------------------------------

A large group that follows a small one in its lane's plan order reaches
the head while the small group's merge still holds the engine. Under the
mutant its run count is then never loaded, and keeps the value of the
previous plan, which is at most 2. The group's level count becomes 0,
the three-bit level counter wraps, and the group runs eight merge levels
in place of one or two. The extra levels copy runs that are already
sorted, and the final merge reads every key as its second run, so every
result is right and only the lane's time grows. No earlier case had a
large group right behind a small one in lane 0.

The ``levels`` run places small and large groups in turn in every lane.
Its generator takes the plan order from the reference model and asserts
that each lane holds at least four large groups right behind small ones,
so the case keeps its aim if the counter's list order changes. The run
fails when its batch takes more than 2,000 cycles, which is 13% above the
RTL's time. The mutant was written by hand into a scratch copy of the
RTL, in ``u_lane0`` alone, and both runs below were sign-off lock,
design and bench checks of the top.

.. table:: Runs of the levels case

   ===================  ================================  ===================  ==========================
   Run                  RTL                               levels_batch_cycles  Bench
   ===================  ================================  ===================  ==========================
   mut-final1585-lane0  mutant in u_lane0, scratch copy   2,510                ``levels`` fails, 11 pass
   levels-final         commit ``6ee9ff9``                1,769                all 12 runs pass
   ===================  ================================  ===================  ==========================

The lane's sign-off mutant check, rerun on commit ``6ee9ff9`` (run
lane-mutants), confirms the kill: the mutant of line 1585 is now caught by
the ``levels`` run, and the lane catches 29 of 30 mutants in the draw over
all modules and 17 of 20 in control logic. The survivors are the four of
section 5.3.

5.2 Mutants that no port shows
------------------------------

The four mutants below change no port in any cycle, for the reasons
given. They are argued from the RTL and were not proved, because a
proof at the top would take four lanes and 25 macros.
The top's sign-off mutant check, rerun with the ``levels`` run in place
(run top-mutants, commit ``6ee9ff9``), still leaves these five mutants
and catches 28 of 30 over all modules and 17 of 20 in control logic.

* final_pass.sv line 1669. ``final_keys_b`` is read only in BACK_FINAL.
  The mutant loads it in any state but BACK_LEVEL_END while the engine
  is idle. Every level starts in BACK_LEVEL with the engine idle (it is
  entered from BACK_BLOCKS once the writer is done, or from
  BACK_LEVEL_END on an idle engine), and neither ``run_keys`` nor the head
  changes again before the last BACK_LEVEL_END, so BACK_FINAL reads the
  same value.
* merge_unit.sv line 251. ``pending`` without ``active`` lasts one cycle,
  the one after an idle unit takes a job. Every job of the main unit is
  given with an info push (small and final merges) or with a walker load
  of at least one word (level merges), and either holds ``engine_idle``
  low in that cycle. ``idle`` drives nothing else.
* lane.sv line 402. ``final_ended`` is set one cycle after
  ``final_done``, when ``final_busy`` has already fallen, and is cleared
  by ``plan_clear``, which every plan sends before its loads and so
  before ``plan_final`` sets ``final_busy`` again. ``lane_idle`` falls
  only at a plan load, and rises again in both designs before
  ``plan_final`` if ``final_ended`` is high, so ``final_busy`` is never
  the term that decides.
* top_mbist.sv line 76. At every read the held enable writes the word
  that the read expects, because the engine drives the expected pattern
  as write data, and in the idle cycles at both ends of a run it writes
  zero to word 0. A read of a word being written returns the old word,
  and the next access to every word read is a write, so no record
  changes. The counter keeps its written flags in flops and takes no
  field that its batch has not written, so it never uses a bank's
  contents left by MBIST. The mutant shows only at the macro pins,
  where a read and a write of one word meet in every read cycle of the
  run.

What would expose them: the first three are redundant terms, which only
a change of the surrounding control would make visible. The fourth
would be caught by an assertion in ``top_mbist`` that a bank write
enable is high only with a write operation, which has not been tried.
The strict unit run's register-file model, which returns an unknown
word for a read of a word written in the same cycle, has not been run
on top_mbist_tb with this mutant.

In release 1.2 the top's sign-off mutant check (top_r39) leaves the
same mutants of the lane, now at final_pass.sv line 1680 and
merge_unit.sv line 252, with lane.sv line 402 and lane_planner.sv line
331. The lines that their arguments rest on, the load of
``final_keys_b`` in BACK_LEVEL_END and the ``pending`` and ``active``
flags of the merge unit, did not change, and the arguments were read
again against the release 1.2 RTL, not proved. Release 1.2 adds one such
mutant in the lane, at rank_select.sv line 504. It resets ``scale_shift_delay`` to all ones in place of zero. The
delay line shifts in every cycle without an enable, so its reset value
is gone ``ADD_STAGES`` cycles after reset, and the multiplier's output
that it scales is taken only with ``valid_delay``, which resets to 0
and is set only by a fraction issued after reset. No port shows it, and
only an assertion that the delay line is never read unknown, in a bench
that leaves its reset value unknown, would expose it. The lane's
equivalence proof of it (``make -f flow/level.mk LEVEL=lane
mutant-equiv MUTANTS=rank_shift``) ended undecided at its budget of
900 s, so the argument stands alone. The lane's sign-off mutant check
of release 1.2 (lane_r23) caught 29 of 30 over all modules and 16 of 20
in control logic.

Release 1.3 adds one such mutant in the lane, at rank_select.sv line
576 (lane_r32). It resets ``entry_halved`` to ones in place of zero. A
result entry's ``entry_halved`` is written at every issue into that
entry, in the same cycle as its tag, and is read only at the completion
whose tag names the entry, which comes after that issue. The reset
value is therefore never read, and only an assertion that no entry is
completed before its first issue, in a bench that leaves the reset
value unknown, would expose it. The argument is read from the RTL and
was not proved. The lane's sign-off mutant check of release 1.3
(lane_r32) caught 29 of 30 over all modules and 16 of 20 in control
logic, with this survivor beside those of group_match.sv line 78 and
the 256x64 wrapper's request.

In release 1.4 the top's sign-off mutant check (top_r52) caught 29 of
30 over all modules and 17 of 20 in control logic. Its survivors are
lane.sv line 402, merge_unit.sv line 252 (two) and the planner's group
count, now at lane_planner.sv line 332, all argued above. No mutant of
the directory counter or its read-out survived the draw. The lane's
check (lane_r35) is that of release 1.3.

5.3 Equivalence of the lane's two
---------------------------------

The clock-gate reset terms and the held macro request were compared
with the RTL by the equivalence checker (``make -f flow/level.mk
LEVEL=lane mutant-equiv``), from the end of a reset of four cycles, with
test_mode and scan_enable held at 0, at the lane's ports and at its
macro pins. Neither was proved equal, so both stay listed as weaknesses.
The table gives each result and what would expose the mutant.

.. table:: Equivalence of the lane's mutants with the RTL

   ==================  ====================================  ==================================================
   Mutant              Result                                What would expose it
   ==================  ====================================  ==================================================
   group_match.sv 78,  no answer within the budget of        The entry's group ID is no longer reset. It is
   entry 48            600 s; entries 30 and 6 not run       compared only while the entry's valid bit is
                                                             set, and the final pass reads the IDs of loaded
                                                             entries only, so no port shows it. A four-state
                                                             simulation that requires every register of
                                                             group_match to be known after reset would.
   sram_256x64.sv 28,  not equal: the enable pin of macro 3  Outside MBIST the wrapper enables macro 3 in
   macro 3             differs in the sixth cycle after      every cycle, a read at whatever address the
                       reset                                 owner drives. The lane takes read data only two
                                                             cycles after its own request, so no port
                                                             changes, and the cost is read power. An
                                                             assertion that the macro enable follows an
                                                             owner's request would expose it.
   ==================  ====================================  ==================================================

6 Not checked
=============

The bench cannot see the following, or does not try:

* The coincident cycle of a W1C write and a status set. The internal
  latency of both paths is not visible at the ports, so the registers run
  checks only that a set well before the write is cleared and one after
  it stays, in a sweep of 24 offsets.
* test_mode. It has no port and no readable register, so after power-up
  with tck stopped only its effects are checked: resets act and rows flow.
* Saturation of DROPPED_ROWS at 2^32 - 1, and BATCH_COUNT wrapping. No
  case reaches them within a run's time.
* A batch with no result beats. The function datasheet leaves its outcome
  open.
* Scan shift and capture, and the flow's scan chains. A separate scan
  simulation covers them.
* Two valid directory entries holding one group ID. No assertion
  watches the directory, and the capacity and bucket_capacity runs
  check the outcome at the result port instead.
* A read of a register-file word in the cycle in which it is written.
  The macro model returns X in the bits under the write's mask, which a
  four-state simulation shows. Sign-off runs the bench in a two-state
  simulator, where the X becomes a fixed value and a reliance on the old
  or the new word can pass unseen. The strict unit run covers the
  counter's banks in four states instead.
* Faults at different words of several macros in one MBIST run. Each run
  with its 227-bit read takes about 10,000 cycles of simulation, and all
  runs together must stay within 40 seconds, so one run faults a single
  key-store macro and checks the other 24 records to pass, and the other
  faults every macro at one word.

7 Open items
============

A run that fails on the RTL stays in the bench unchanged and is listed in
tb/pending with its figure or its failing check, until the RTL or the
specification changes. The batch time of each row order is printed by the
orders run and judged by sign-off as a goal, not as a bench failure, so
that a slow order leaves coverage and mutants measurable on every run.
A batch of 256 groups of 16 rows without carried or continuing groups
plans in 87 cycles whatever its IDs and row order (microarchitecture
datasheet, section 11.7), and the budget of the specification, section
2, then gives it 5,274 to 5,275 cycles against the goal of 5,400. The
carried_quads batch plans in 162 cycles and takes 5,399, one cycle under
the limit. The batches of section 4.1 whose carried groups make lanes
refuse groups in the first round miss it. They are not in the bench and
are not listed in tb/pending, and no RTL change has been made for them.

The checks below were added with the repairs of release 1.3. Each was
run in the bench's Verilator build on the RTL of commit ``c283dcc``,
before the repairs, where it failed as the table gives. On the repaired
RTL every one of them passed but bucket_capacity (sign-off run bench at
commit ``d21f473``: 17 of 17 runs, order_split_cycles 5,373). The
one-bucket batch of bucket_capacity passes on the directory counter
(``tools/bench_run.sh bucket_capacity`` at commit ``b593803``).

.. table:: Checks that failed on the RTL of commit c283dcc

   ================  ===============================  =====================================================
   Run               Check                            Result on the RTL of commit c283dcc
   ================  ===============================  =====================================================
   mbist             DONE of a run requested in       the first capture, 352 cycles after the request and
                     pass one                         while the batch runs, reads DONE 1 from the earlier
                                                      run, so the enable is cleared before the grant and
                                                      record 1 reads as passing
   mbist             rst_n under a capture            DONE 1 with record 1 at FAIL 0, address 0, for the
                                                      reset entering 7, 21 and 35 cycles after
                                                      Select-DR-Scan
   mbist             first beat near the request      the beat offered 24 cycles after the update is taken
                                                      and tready is low in the next cycle, at both tck
                                                      phases
   mbist_midpass     batches held for MBIST           batches 3 to 6 are taken 751 to 3,592 cycles after
                                                      the request, and RUNNING is first read after 5,105
   odd               PERCENTILE_CONT of -3e38 and     0x7F800000 at all three fractions, as in the case
                     3e38                             files, which the model writes
   orders            goal order_split_cycles          5,419 cycles, with a plan phase of 231
   bucket_capacity   every group counted              six groups give no result beats, DROPPED_ROWS reads
                                                      48, STATUS 0x09 and GROUP_COUNT 54
   ================  ===============================  =====================================================

The bucket_capacity run holds the ID sets of the collisions run of
release 1.3 and takes its place in the sign-off bench, which keeps
twelve runs. It can also be made alone in the simulator with
``tools/bench_run.sh bucket_capacity``.

The unit testbenches in tb/unit run with ``make unit``, outside CI and
sign-off (section 3.2 lists those of the lane units of release 1.2).
hash_counter_tb checks the directory counter against a reference of the
function datasheet, section 2, and lane_planner_tb plans batches through
the counter and the planner against the capacity rule.

The ``levels`` run is the twelfth, the most that the sign-off bench check
takes, so a further run must join an existing one. The runs together
are over the aim of 40 s that keeps the gate-level and mutant checks
short. Sign-off counted 41 s in run mut-final1585-lane0, on a shared
machine. With three runs side by side it counted 79 s at commit
``a5eb82e`` and 115 s at ``fe47966``, whose orders run held five more
batches and whose collisions run held sixteen ID sets. The levels run
itself takes about half a second. At commit ``8cf9c25`` sign-off counted
86 s for the twelve runs, four side by side: collisions 25 s, mbist 22 s
(of which the three MBIST cases of a batch, a reset and a first beat
near the request take about 11 s), orders 14 s and the nine others 25 s.

A batch of 256 groups of 16 rows takes 5,188 cycles and its plan phase,
so it meets 5,400 cycles for a plan phase of up to 212 cycles
(specification, section 2). The microarchitecture datasheet, section
11.7, bounds the plan phase of every such batch without carried groups
at 138 cycles, continuing groups included, which closes design review
row R41 by derivation. A batch with stored continuing groups also
delays its final pass by the keys that it stores, and the order run
measures that in the batch in which every group continues.

The lag of the batch count behind the last result beat is bounded at
11,800 cycles (interface datasheet, section 4.2) by the derivation of
the microarchitecture datasheet, section 10.9, which closes row R60.
The bound was checked on scratch copies of two benches, which are not
kept. The copy of aggregator_tb times the count from the last result
beat in a case of eight groups whose lane 0 holds a one-row group and
then a continuing group, played without gaps or back-pressure. The copy
of final_pass_limits_tb times a lane whose only group continues with
1,024 keys from plan_final to final_done, and 992 to 1,022 keys split
over 2 to 63 continuing groups from the sorted beat of a one-row group
ahead of them. The figures below are those of seed 1 on the RTL of
commit ``c283dcc``.

.. table:: Continuing groups behind the last result (scratch runs)

   ====================  ==========================================  ===========================  ===============
   Bench                 Continuing keys                             Key order                    Cycles
   ====================  ==========================================  ===========================  ===============
   aggregator_tb         1,000 behind a one-row group, both slots    random, ascending            7,011, 8,448
   aggregator_tb         1,022 behind a one-row group, both slots    random, ascending            7,196, 8,676
   aggregator_tb         1,022 behind a one-row group, slot 0        random, ascending            7,215, 9,216
   final_pass_limits_tb  1,024 in one group, both slots              random, ascending,           7,524, 9,178,
                                                                     descending                   9,204
   final_pass_limits_tb  1,024 in one group, slot 0                  random, ascending,           7,564, 9,272,
                                                                     descending                   9,358
   final_pass_limits_tb  992 to 1,022 in 2 to 63 groups              random, ascending,           8,100 at most
                                                                     descending
   ====================  ==========================================  ===========================  ===============

The slowest final pass, 9,358 cycles, lies 2,442 cycles under the
bound, and the slowest count at the top, 9,216 cycles, 2,584 cycles.
The carry run keeps its own wait of 4,096 cycles, which is a limit for
its cases and not the bound of the datasheet. Its slowest batch holds
two continuing groups of 600 rows behind the last result beat and is
counted within 3,424 cycles in the same copy of the bench, with the
run's gaps and back-pressure. A case that stores more keys behind its
last result would need a longer wait.

The item of release 1.2 on the sequencer's hold-off after plan_final
is closed by case empty_lanes of batch_sequencer_tb (section 3.1, commit
``6cd2c6b``), which fails on copies with a hold-off of 0 or 8 cycles.
Note that the case is stricter than the lanes of the RTL. A lane drops
its idle only at a plan load (``lane_idle`` in lane.sv), so a lane
without groups stays idle through its final pass, and the flag is
already low at plan_final whenever any lane holds a group. This was
read from the RTL and not simulated at the top.
