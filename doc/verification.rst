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
traffic, the bench reads BATCH_COUNT 64 cycles after each batch's last
result beat, and it must count that batch. After the last batch the bench
reads DROPPED_ROWS, STATUS, BATCH_COUNT, GROUP_COUNT and CARRY_COUNT and
compares them with the case.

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

The model follows the function datasheet. Where that datasheet leaves a
choice open, the model takes the reading below, and the cases avoid the
choices marked as not tested.

.. table:: Readings taken by the model

   ================================  ====================================================================
   Point                             Reading
   ================================  ====================================================================
   plan order                        carried groups in carry-table order, then by round and, in a round,
                                     by place in the counter list
   GROUP_COUNT                       every group that the plan took up: carried groups and counter
                                     entries, placed or UNPLACED
   rows of a lost group              counted in DROPPED_ROWS in pass one, and again in pass two as rows
                                     that no lane claims, which also sets STATUS.MISMATCH
   rows of an UNPLACED group         not claimed in pass two, so counted in DROPPED_ROWS with
                                     STATUS.MISMATCH
   refused carried group             loaded into its lane, counted among its 64 groups, its carried words
                                     still charged to side 0; its new rows are claimed and dropped
                                     without a count
   merge space of a carried group    ``ceil((n0 + n1) / 2)`` of the new rows only
   subnormal FP32 results            rounded as IEEE 754 with gradual underflow, then flushed; results
                                     that round across the smallest normal are not tested
   beats of the wrong pass           dropped with no count in DROPPED_ROWS; the cases send such beats
                                     without rows
   ================================  ====================================================================

The model's own tests (model/test_aggregator_model.py) hold hand-worked
cases: the median of 1 to 15 is 8, the median of 1.0 and 2.0 is 1.5 with
a DISC of 1.0, PERCENTILE_CONT at 0.25 of 1, 2, 3 and 4 is 1.75, and
special values, counter placement, the capacity rule and the carry table
are covered too. They run with ``python3 model/test_aggregator_model.py``
or with pytest.

3 Runs
======

The bench has the runs listed below, each chosen with ``+test=NAME``. A
run passes when its last line is BENCH PASS. The right column names the
design-review findings that the run covers.

.. table:: Testbench runs

   ==============  ========================================================================  ===============
   Run             Checks                                                                    Findings
   ==============  ========================================================================  ===============
   workload        three back-to-back batches of 4,096 rows in 256 groups of 16 with four    R3, R4, R9, R14
                   fractions, then 64 groups of 64 rows; no gaps and no back-pressure;
                   batch time, plan length and the power window
   orders          seven batches of 256 groups of 16: clustered order, random order, every   R3, R12, R24,
                   beat pairing two groups of one h[1:0] value, slot 0 overflowing 16        R29
                   buckets into 32 entries while slot 1 repeats one group for 16 beats at a
                   time, both rows of every beat in one bucket, heavy buckets taking all 48
                   entries with no merge, and crossed split groups with all 48 entries
                   merged; all OK, batch time of each
   capacity        260 groups (the 65th offer of each lane is UNPLACED); 511 and 513 rows    R6, R10
                   in slot 0 of one lane and then exactly 512 words; 1,024 rows with merge
                   space filling a lane and two more rows moving on
   collisions      256 random IDs from two seeds; IDs 0x0005, 0x0105 and 0x0205 with 100     R2, R12
                   IDs ``x * 0x0101`` in four buckets, filling their ways and the overflow
                   store and losing the rest in both slots; 256 groups with half their rows
                   in each slot; one group with all 2,048 rows of slot 0 (saturated,
                   UNPLACED); ten groups in one bucket of slot 0, two of them split between
                   a slot-1 way and an entry; 60 groups in one bucket of slot 0, which lose
                   rows in that slot only (MISMATCH, or no beats without slot-1 rows); rows
                   lost in both slots and a group lost in both; the next batch clean
   id_sets         256 groups of 2 rows a batch: composites 16 x 16, 8 x 32, 32 x 8 and 4 x  R23
                   64 in both byte orders and the first 256 multiples of 1, 8, 64 and 256,
                   all OK with no entry; multiples of 255 and of 0x0101, which lose rows
   counter_rules   a row 1 to 6 beats behind a group that takes way 0 of a bucket where the  R22, R25, R26,
                   last batch left another tag, in each slot, with the same group or the     R27, R28, R32,
                   stale one behind it; same-beat entries in both slot orders, with the      R33
                   split group of entry 0 ending in the last beat; one and then three
                   carried groups at list positions, each other group in lane ``index mod
                   4``; a carried group in bucket 0 with an empty merge; a group that held
                   a slot-1 way with 9 rows and returns with one slot-0 row; a second round
                   over settled joined groups of bucket 0; 54 groups seventh or later in
                   one bucket with no row lost; DROPPED_ROWS of a group lost in slot 0
                   only, one lost in both slots and an UNPLACED group
   pairs           A,B,A,B beats of two groups of one lane, both rows of a beat in one       R1
                   group, then two groups of one lane in every beat
   odd             odd group sizes from 1 to 97, where 97 rows at fraction 0xFFFF carry out  R5
                   of the low byte of the rank product; keys equal to the pad key,
                   infinities, NaNs, subnormals and both zeros; fractions 0, 1, 32767 and
                   0xFFFF; back-to-back batches with the same IDs; 256 groups, 64 in each
                   lane, each with a row fewer or a row more on one side in pass two, so
                   that every group slot of every lane gives MISMATCH with zero data; an
                   interpolation with an infinity at either end in every lane
   carry           groups continuing over five batches, a group with no new rows, a carried  R6, R11, R16,
                   group refused by its lane, CARRY_FULL past 1,024 rows, past a lane's 512  R17
                   carry words and at 64 entries; two groups continuing a row short in pass
                   two, with no beats until each ends with MISMATCH and zero data, one of
                   them after continuing again; an empty batch, one beat a pass, sent right
                   behind the pass two of a batch with continuing groups, and both batches
                   counted in BATCH_COUNT; 32 groups of 2 to 33 rows carried in lane 0,
                   which end from its run-table entries 0 to 31; four continuing groups
                   split between a slot-1 way and a slot-0 entry, merged and carried, which
                   end split the same way in the next batch
   registers       reset values, read-write registers and byte strobes, read-only            R15
                   registers, SLVERR and a zero read outside the map, ignored address bits,
                   a read and a write offered together, W1C of STATUS around a set,
                   fractions written after a batch's first beat holding for the next batch
                   only, FRACTION_COUNT 0 and 7, beats of the wrong pass
   resets          each reset alone in mid traffic, rst_n also in mid pass one, a transfer   R7, R13
                   offered on the reset edge, the first access after each release, rst_n in
                   each of eight cycles of a STATUS write and a BATCH_COUNT read,
                   lite_rst_n in each of eight clk cycles of a write and a read, trst_n in
                   each tck cycle of the MBIST enable scan, all three resets together at
                   their minimum length
   mbist           TAP instructions (IDCODE, BYPASS, an unused code), four MBIST runs, the   R5, R8, R31
                   first with a stuck-at fault in one lane key-store macro, the next two
                   with one at one word and bit of all 25 macros: DONE, RUNNING, every
                   record's pass or fail and first failing address, read after the enable
                   is cleared, row port closed and STATE.MBIST_ACTIVE set while MBIST runs;
                   the last with rst_n in mid run, after which MBIST runs again from its
                   start and every record passes
   mbist_midpass   power-up with tck stopped and trst_n low (MBIST enable stays 0, rows      R7, R8, R30
                   accepted), MBIST requested in mid pass two and granted only after the
                   batch's last result beat, the first batch after MBIST with its carry
                   table cleared, so a group carried across MBIST returns as a new group
   ==============  ========================================================================  ===============

Each run with a case also checks every result beat and the final
registers of that case. The minimum reset lengths used are 16 clk cycles
for rst_n, 8 lite_clk cycles for lite_rst_n and 20 ns for trst_n.

4 Figures
=========

The runs print the figures below as ``FIGURE name value`` lines. Cycle
counts are clk cycles between the two port events named.

.. table:: Figures

   ========================  =============  ==================================================================  =========
   Figure                    Run            From and to                                                         Limit
   ========================  =============  ==================================================================  =========
   batch_cycles              workload       first accepted pass-one beat to the last result beat, worst of the  5,400
                                            three batches of 16-row groups
   plan_cycles               workload       pass-one tlast to the first accepted pass-two beat                  --
   pass_one_cycles           workload       first to last accepted pass-one beat                                --
   long_batch_cycles         workload       as batch_cycles, for 64 groups of 64 rows                           --
   merge_start_ns            workload       16 cycles after the long batch's pass-two tlast                     --
   merge_end_ns              workload       the earliest of the four lanes' last result beats of that batch     --
   order_NAME_cycles         orders         as batch_cycles, for each order                                     5,400
   mbist_cycles              mbist          Update-DR of the MBIST enable to the first Capture-DR that sees     20,000
                                            DONE, polled every 110 cycles or so
   ========================  =============  ==================================================================  =========

The power window from merge_start_ns to merge_end_ns covers the final
pass of the long batch. Its groups need three merge passes each and give
only 256 result beats, so the four lanes merge without waiting for the
result port.

5 Not checked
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
* Two valid ways of one bucket of a slot holding one tag. The counter's
  valid bits and ways are not yet named in the RTL, so no assertion
  watches them, and the counter_rules run checks the outcome at the result
  port instead.
* A read of a register-file word in the cycle in which it is written.
  The macro model returns X in the written bits, which a four-state
  simulation shows. Sign-off runs the bench in a two-state simulator,
  where the X becomes a fixed value and a reliance on the old or the new
  word can pass unseen.
* Faults at different words of several macros in one MBIST run. Each run
  with its 227-bit read takes about 10,000 cycles of simulation, and all
  runs together must stay within 40 seconds, so one run faults a single
  key-store macro and checks the other 24 records to pass, and the other
  faults every macro at one word.

6 Open items
============

A run that fails on the RTL stays in the bench unchanged and is listed in
signoff/pending with its figure or its failing check, until the RTL or the
specification changes. The batch time of each row order is printed by the
orders run and judged by sign-off as a goal, not as a bench failure, so
that a slow order leaves coverage and mutants measurable on every run.
The adversarial order's miss on the shared-bank counter (R12) stands in
signoff/pending under goals. The crossed order is estimated to take up to
5,437 cycles (R24), so its goal may miss until the plan phase is
shortened.
