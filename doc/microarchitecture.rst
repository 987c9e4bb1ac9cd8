.. ==============================================================
.. microarchitecture.rst
.. Units, their boundaries and the lane partition ports
.. ==============================================================

========================================
Percentile aggregator: microarchitecture
========================================

1 Hierarchy
===========

The top level ``aggregator`` instantiates the units below and four copies
of the hardened partition ``lane`` (u_lane0 to u_lane3). One module is
kept in each file, named as the module.

.. table:: Top-level units

   =====================  ===========================  ======================================================
   Instance               Module                       Job
   =====================  ===========================  ======================================================
   u_reset_core           reset_sync                   rst_n into clk: port enable and synchronous reset
   u_reset_lite           reset_sync                   lite_rst_n into lite_clk
   u_ingress              row_ingress                  row port, skid register, pass and batch tracking
   u_counter              hash_counter                 pass-one counts in four fakeregfile_64x64 banks
   u_planner              lane_planner                 capacity rule, lane table loads, unplaced statuses
   u_carry                carry_table                  fakeram7_64x28 of continuing groups
   u_scatter              scatter_router               two broadcast stages of pass-two rows to the lanes
   u_relay_west           link_relay                   register stage for the ports of lanes 0 and 1
   u_relay_east           link_relay                   register stage for the ports of lanes 2 and 3
   u_link0 to u_link3     lane_link                    register stage above each lane, result chain buffer
   u_egress               result_egress                arbitration of result chain and planner, result port
   u_result_enable        port_enable                  enable of the result port, cleared by rst_n
   u_registers            lite_registers               AXI4-Lite slave and register file
   u_tap                  jtag_tap                     IEEE 1149.1 controller and data registers
   u_mbist                top_mbist                    MBIST of the top macros, collector of all 25 results
   u_sequencer            batch_sequencer              phases, fraction capture, MBIST grant
   =====================  ===========================  ======================================================

.. table:: Lane units

   =====================  ===========================  ======================================================
   Instance               Module                       Job
   =====================  ===========================  ======================================================
   u_match                group_match                  64-entry group table, claims broadcast rows
   u_writer               lane_writer                  missing-row counts and pending keys, key-store writes
   u_store                key_store                    four fakeram_256x64 behind wrappers, port arbitration
   u_runs                 run_table                    fakeram7_64x28 of group regions and counts
   u_final                final_pass                   sequence of reads, sorts, merges and carry writes
   u_sorter               bitonic_sorter               W-key sorting network, pipelined
   u_merge                merge_unit                   two-run merge at two keys a cycle
   u_rank                 rank_select                  rank taps and FP32 interpolation
   u_results              result_queue                 result FIFO toward the top
   u_mbist                lane_mbist                   MBIST of the lane's five macros
   =====================  ===========================  ======================================================

Shared modules live in rtl/common: reset_sync, sync_2ff (a two-flop
synchronizer on a non-scan flop pair), clock_gate (ICGx1_ASAP7_75t_R with
its test enable on test_mode), fifo_sync, fp32_add (add and subtract) and
fp32_mul (an FP32 value by a 1.15 fraction). Memory wrappers live in rtl/memory: sram_256x64, sram_64x28 and
regfile_64x64. Each wrapper registers the macro's inputs, holds the BIST
multiplexer ahead of that register, and instantiates the kit macro. In
the key store the write data of a side are registered once for both of
its macros (section 6). The simulation models of the three macros, with
the kit's module and port names, are in tb/models.

2 Lane partition ports
======================

Every lane output is driven by a flop, and every lane input ends at a
flop after at most a few gates. Widths are fixed here and shared by the
top and the lane.

.. table:: Lane ports

   ======================  =====  =====  ===================================================================
   Port                    Dir    Width  Description
   ======================  =====  =====  ===================================================================
   clk                     in     1      core clock
   rst_n                   in     1      synchronous reset from the top, active low, registered on entry
   row_valid               in     2      pass-two row present, one bit a slot
   row_group               in     32     group IDs, slot 1 in [31:16]
   row_key                 in     64     keys, slot 1 in [63:32]
   row_claim               out    2      slot s matched a group of this lane; three cycles after row_valid
   plan_clear              in     1      one-cycle pulse: forget the batch's table, keep the carry area
   plan_load               in     1      one-cycle pulse: add the group below to the table
   plan_group              in     16     group ID
   plan_count0             in     11     slot-0 rows of this batch
   plan_count1             in     11     slot-1 rows of this batch
   plan_carried            in     1      the group has keys in the carry area
   plan_carry_count        in     11     keys of the group in the carry area, when plan_carried
   plan_continue           in     1      the group continues: its sorted keys go to the carry area
   plan_status             in     2      0 none, 1 UNPLACED (carried group refused), 2 CARRY_FULL
   plan_final              in     1      one-cycle pulse: pass two has ended, start the final pass
   cfg_fraction            in     64     four 1.15 fractions, fraction 0 in [15:0], captured with plan_clear
   cfg_count               in     3      fraction count 1 to 4, captured with plan_clear
   result_valid            out    1      result beat valid
   result_ready            in     1      result beat taken
   result_data             out    64     CONT in [31:0], DISC in [63:32]
   result_user             out    22     group [15:0], fraction [17:16], status [21:18]
   result_last             out    1      last beat of a group
   lane_idle               out    1      no batch in the lane: the final pass and its results are done
   bist_start              in     1      level: run MBIST while high, results held after done
   bist_done               out    1      MBIST of all five macros has ended
   bist_fail               out    5      per macro: key store 0 to 3, run table
   bist_fail_addr          out    38     first failing address, 8 bits each for the key store, 6 for the run table
   scan_enable             in     1      scan shift enable
   test_mode               in     1      clock-gate test enable, reset bypass
   scan_in                 in     4      chain inputs
   scan_out                out    4      chain outputs
   ======================  =====  =====  ===================================================================

The lane registers rst_n once and uses it as a synchronous reset for every
flop. A transfer on the lane's ports is taken from the second cycle after
rst_n rises at the lane. result_ready is the one input that reaches logic
before a flop, because the result handshake can't take a cycle of delay. While plan_load pulses arrive after plan_clear, the lane computes
each group's side bases itself by accumulating ``ceil(count/2)`` per side,
in plan order, above its carry area. A group that is already in the lane's
table as carried is loaded again with plan_carried set, and the lane adds
the new rows to it.

In the RTL the scan ports are present from the start. scan_out is tied to
0 until the flow stitches the chains.

3 Row path budget
=================

The row path from the port to the key store is eight cycles, with no
arbitration on the way. Edge 0 is the clk edge at which the beat is
accepted, and edge ``k`` captures the register below:

.. table:: Row path stages

   =====  ===========================  =========================================
   Edge   Register                     Unit
   =====  ===========================  =========================================
   0      port skid register           row_ingress
   1      pass decode                  row_ingress
   2      broadcast stage 1            scatter_router
   3      broadcast stage 2            scatter_router
   4      lane port register           lane
   5      group match                  group_match
   6      address and pair select      lane_writer
   7      macro input register         sram_256x64 wrapper
   8      macro write                  fakeram_256x64
   =====  ===========================  =========================================

Each side of a lane takes at most one row a cycle, and the two slots of a
beat go to different sides, so no key-store macro sees two requests in a
cycle on this path.

4 Top internal interfaces
=========================

The top units are joined by valid-qualified buses on clk. Each unit's
ports are listed in its source. The main ones are:

* row_ingress to hash_counter: ``count_valid``, two slots of
  ``{present, group[15:0], continue}``, ``count_last`` on the beat that
  ends pass one. The counter takes a beat every cycle and has no ready.
* hash_counter to lane_planner: a read-out stream of ``{group, n0, n1,
  continue}`` entries in list order, four a cycle at most, and
  ``counter_lost`` for the DROPPED_ROWS and COUNTER_FULL accounting.
* lane_planner to each lane: the plan_* ports of section 2, through a
  relay and the lane's link (section 4.1), and to result_egress a queue
  of UNPLACED and CARRY_FULL group records.
* row_ingress to scatter_router: ``row_valid[1:0]``, ``row_group[31:0]``,
  ``row_key[63:0]`` in pass two.
* The four lanes' row_claim bits are ORed at the top after the link and
  relay registers, at edge 8, and compared with the rows sent at edge 3.
  A present row that no lane claims is counted in DROPPED_ROWS and sets
  STATUS.MISMATCH.
* batch_sequencer: holds the phase of each batch, captures FRACTION01,
  FRACTION23 and FRACTION_COUNT at the first pass-one beat, gives
  plan_final after the last pass-two row has reached the lanes (eight
  cycles after the tlast beat), and grants MBIST only when every lane is
  idle, no batch is open and the result queues are empty. It takes the
  lanes' idle from the egress (section 4.1).

4.1 Lane links and relays
-------------------------

Every lane port but the rows and the MBIST fail records passes two
register stages along the band, so that no net between a lane port and
a band unit is much longer than a lane's width. A relay serves each
pair of lanes, and each lane has a link above its ports. The stages
are given in the table below.

.. table:: Stages between the band and a lane

   ==========================================  ======  ===============================================
   Lane ports                                  Stages  Path
   ==========================================  ======  ===============================================
   rst_n, plan_*, cfg_*, bist_start            2       band unit, relay, link, lane
   row_claim, bist_done                        2       lane, link, relay, band unit
   bist_fail, bist_fail_addr                   1       lane, link, MBIST record
   result_*, lane_idle                         1 to 4  lane, its link, each link to the east, egress
   row_*                                       0       second broadcast stage (section 3)
   ==========================================  ======  ===============================================

The core reset is delayed with the data. Each stage is reset by its own
copy of the reset, registered from the stage before, so it leaves reset
in the cycle in which the first value sent after the reset reaches it.
A lane thus sees its rst_n, plan and configuration in the order in
which the band sent them, two cycles later. The egress and each lane's
second broadcast stage take the reset of their relay. A reset of the
minimum 16 cycles holds every stage in reset at once for several
cycles, so nothing in flight survives it. Only the strobes in the
stages are reset, and the fields that they qualify are flushed from
reset registers within that time.

The rows take no extra stage, so the last plan load of a batch reaches
its lane five cycles ahead of the first pass-two row, where the lane
needs two. The MBIST fail records take the link alone, because they are
read only in the TAP clock once DONE is set, and they settle before the
lane's done, which takes both stages.

Results run in a chain from link 0 at the west end through every link
to the egress. Each link holds a buffer of two beats and adds the lane
field to its own lane's beats. Link ``l`` takes beats from its lane and
from link ``l - 1`` by whole groups: after a group of its own lane it
serves up to ``l`` groups from the west, so that each lane gets a
quarter of the port under load, and a side with nothing to send yields
at once. The readies toward the lane and toward the link to the west
are decoded from the buffer's fill level. A beat of lane ``l`` reaches
the egress queue ``4 - l`` cycles later than a direct port would. The
egress buffers the planner's records in two entries of its own, so its
ready toward the planner is a flop too.

Each link passes an idle flag east. It is set when the flag from the
west is set, its lane is idle with no beat at its port, and its buffer
is empty. A beat moves east at most one link a cycle and the flag
exactly one, so the flag never shows the chain empty while a beat is on
its way. The egress adds its queue, its output register and the
planner's records, and the sequencer registers the result once more.
Lanes drop their idle two cycles after a plan load reaches them, well
before plan_final, yet the sequencer holds its busy for ten cycles
after plan_final, a whole round trip, before it reads the flag.

The result port sits at the east end, far from the core's port enable,
which serves the row port at the middle of the north edge. It has an
enable of its own beside it, cleared by rst_n and set three cycles
after its release as the core's is. The egress registers the handshake
and the status of the leaving beat beside its output register and
decodes status_seen from them a cycle later, so tready reaches no flop
beyond the output register.

The stages add two cycles ahead of the final pass and one to four
cycles to each result beat, which costs three cycles of batch time in
the testbench. The workload run takes 5,333 cycles and the random
order 5,376, against 5,330 and 5,373 with the lane ports wired straight
to the band units.

5 Memory wrappers
=================

Each wrapper registers the macro inputs after its BIST multiplexer. When
the parameter SHARED_WDATA of sram_256x64 is set, wdata reaches the
macro without a register and bist_wdata is not used, because the owner
registers the write data after a BIST multiplexer of its own. Only
key_store sets it. The input registers have no reset: every owner holds
its request low while in reset. Because the owners' resets are
synchronous, a request is known from the first clock edge of reset, and
the macro enable is low from the second. A request presented in cycle ``t`` is held in the input register in cycle ``t + 1``
and performed by the macro at the end of that cycle. Read data is the
macro's output and is valid in cycle ``t + 2``. A write leaves the read
data unchanged.

In the register file a word written by a request of cycle ``t`` is
returned by a read presented in cycle ``t + 1`` or later. A read
presented in the same cycle as a write of the same word meets it in
one macro cycle, and its data are not relied on. The simulation model
returns X in the bits that the write changes, so that a reliance on
either the old or the new word fails in a four-state simulation.

.. table:: sram_256x64 and sram_64x28 ports (ADDR 8 or 6, DATA 64 or 28)

   ==============  =====  ======  ==================================================
   Port            Dir    Width   Description
   ==============  =====  ======  ==================================================
   clk             in     1       core clock
   req             in     1       access in this cycle
   write           in     1       write when 1, read when 0
   addr            in     ADDR    word address
   wdata           in     DATA    write data
   rdata           out    DATA    read data, two cycles after req
   bist_mode       in     1       the BIST port owns the macro
   bist_req        in     1       BIST access
   bist_write      in     1       BIST write
   bist_addr       in     ADDR    BIST address
   bist_wdata      in     DATA    BIST write data
   ==============  =====  ======  ==================================================

regfile_64x64 has a read port (ren, raddr[5:0], rdata[63:0]) and a write
port (wen, waddr[5:0], wdata[63:0], wmask[63:0], a 1 in wmask writes
that bit), and the BIST port bist_mode, bist_ren, bist_raddr, bist_wen,
bist_waddr, bist_wdata (BIST writes whole words).

6 Key-store access in the lane
==============================

key_store has two owners that are never active together: lane_writer in
pass two, and final_pass in the final pass. MBIST takes the macros
through the wrappers' BIST ports.

Within a region, side 0 fills upward from its lowest word and side 1
downward from its highest word. final_pass reads each region whole, so
the order of words inside a region carries no meaning.

* lane_writer: ``wr_valid[1:0]``, ``wr_word0[9:0]``, ``wr_word1[9:0]``,
  ``wr_data0[63:0]``, ``wr_data1[63:0]``. Side ``s`` writes lane word
  ``wr_word<s>``, whose bit 9 equals ``s``.
* final_pass: one read and one write a cycle, ``fp_rd_valid``,
  ``fp_rd_word[9:0]``, ``fp_wr_valid``, ``fp_wr_word[9:0]``,
  ``fp_wr_data[63:0]``; ``fp_rd_data[63:0]`` and ``fp_rd_data_valid``
  return two cycles after the read. A read and a write in one cycle must
  lie in different macros, and final_pass guarantees it.

Lane word ``a`` lies in macro ``2 * a[9] + a[0]``, address ``a[8:1]``.

Each side has one write-data register for its two macros, placed in
key_store behind a BIST multiplexer and the choice between the two
owners. A side is written in at most one macro a cycle, because
lane_writer writes one word a side and final_pass one word in all.
Because the four key-store BIST engines run in lockstep and write equal
data, the BIST multiplexer takes the data of the side's even macro, and
an assertion checks that the odd macro's data are equal. The register
loads only with a write and takes the place of the wrappers' own data
registers. A writer word still reaches its macro at edge 8.

7 Sorted key stream
===================

final_pass hands each group to rank_select as a stream of beats with
valid and ready. A beat carries two keys, key ``2e`` in [31:0] and key
``2e + 1`` in [63:32]; the last beat of an odd group holds the pad key in
[63:32].

.. table:: Sorted stream

   ==============  =====  ======  ==================================================
   Signal          Dir    Width   Description
   ==============  =====  ======  ==================================================
   sort_valid      out    1       beat valid
   sort_ready      in     1       rank_select takes the beat
   sort_first      out    1       first beat of a group
   sort_last       out    1       last beat of a group
   sort_keys       out    64      two sorted keys
   sort_group      out    16      group ID, held for the whole group
   sort_count      out    11      rows of the group, ``n``, held for the whole group
   sort_status     out    4       status code of the group
   sort_nodata     out    1       single beat with no keys: the group gives zero data
   ==============  =====  ======  ==================================================

rank_select captures its fractions and fraction count from cfg_* at
plan_clear, and gives FRACTION_COUNT result beats a group to
result_queue. The sequencer starts a plan phase, and with it
plan_clear, only once every lane is idle (section 2), so no result of
the batch before is still in rank_select or result_queue when the
fractions change. A group's weights, steps and fraction count are
copied into the job buffer with its last beat in any case.

The lower rank is ``lo = floor(F (n - 1) / 32768)``. When the fractional
part of ``F (n - 1) / 32768`` is zero, the CONT result is ``x[lo]`` as it
stands, and the upper key is neither used nor awaited. The lower rank
is ``n - 1`` only in that case (``n = 1``, or F = 1.0), so the pad key in
[63:32] of an odd group and the keys of the next group never enter the
interpolation. rank_select holds up to seven beats in its result
entries, which it takes at issue and releases in order. result_queue
is a FIFO of two beats behind the output register, so up to ten
beats wait in the lane. Its ready toward rank_select is registered, and
result_ready reaches only the output register and the read side.

Seven is the fewest entries that keep the sorted stream at full rate.
An interpolated beat holds its entry for 13 cycles from issue to its
release, and one is issued every two cycles. The entry tags therefore
count from 0 to 6 and wrap by compare.

Keys of opposite sign of which one reaches ``2^127`` are halved as their
fraction issues, and the sum is doubled as it is written into the result
entry (function datasheet, section 5.1). Both steps change only the
exponent field and take no cycle, so the 13 cycles and the issue rate
hold for these beats as well.

8 Run table and final pass
==========================

The run table holds one 28-bit entry for each group of the lane, at the
group's table index (plan order). final_pass reads an entry by index, and
gets it two cycles later with the carried key count, which the run_table
module keeps in flops beside the macro, and the group ID, which comes
from group_match's table.

.. table:: Run table entry

   ========  ==============  ==================================================
   Bits      Field           Description
   ========  ==============  ==================================================
   10:0      count0          slot-0 rows of this batch
   21:11     count1          slot-1 rows of this batch
   22        continue        sorted keys go to the carry area
   23        carried         the group has keys in the carry area
   25:24     status          plan_status of the load
   27:26     --              zero
   ========  ==============  ==================================================

The lane also gives final_pass the number of groups and the carry-area
words ``sum(ceil(carry_count / 2))`` of the batch. final_pass rebuilds
each group's side bases by running sums in plan order, as lane_writer
did: side 0 upward from the end of the carry area, side 1 downward from
word 1023. lane_writer counts down the rows still missing on each side
of a group, from the side's count at the load, and hands these counts
over. final_pass marks a group MISMATCH when a side still misses rows
or received one beyond its count.

8.1 Writer state
----------------

lane_writer keeps the state below for each table index and side, 53
bits in all, in flops behind one clock gate per index and side. A row
reads its group's state through a one-hot multiplexer driven by
group_match's select. The new state is written at the edge of the row
register, and the next row of the group reads it from there.

.. table:: Writer state of one group and side

   ==========  =====  ==============================================================
   Field       Bits   Contents
   ==========  =====  ==============================================================
   remaining   11     rows still expected, 0 to 1,024, or OVER (all ones)
   address     9      next word, side 0 above the carry area, side 1 counting down
   half        1      the next word holds the pending key
   pending     32     first key of the next word
   ==========  =====  ==============================================================

A row that finds remaining at 0 or at OVER is dropped and leaves
remaining at OVER, which holds until the group is loaded again. No row
of an OVER side is written, so a group with rows beyond its count never
writes into the region of the next group. Under the capacity rule a
side holds at most 1,024 rows. No
count therefore sets bits 10 and 9 together, and these two bits alone
decode OVER. For an OVER side the fill read returns zero missing rows with
fill_over set. An assertion checks that no load carries a count above
1,024.

The pending keys take 4,096 of the writer's 7,112 flops. Every row is
written at edge 8. The first key of a word is written beside the pad
key, and the second rewrites the whole word with both keys, because the
key macro has no write mask. The writer therefore keeps a copy of each
first key until the second arrives, and every group can be waiting on
both sides at once. Holding the first key in the key store instead would need the
word read back before the pair is written. That read falls in a macro
that later rows may be writing, and the row path has no arbitration
(section 3).

9 MBIST engines
===============

lane_mbist and top_mbist each test five macros in parallel through the
wrappers' BIST ports, one operation a cycle per macro. They start when
bist_start rises and hold done, fail and the first failing address until
the next start. test_mode and scan_enable do not change them.

10 Final pass
=============

final_pass takes the lane's groups in plan order, sorts each group's
keys in blocks of W and merges the blocks two keys a cycle. A group
leaves on the sorted stream of section 7, or, when it continues, its
sorted keys are written to the carry area. The sorter (u_sorter), the
main merge unit (u_merge) and a second merge unit for carried runs
(u_merge_carry) are instantiated inside u_final, so the lane holds
final_pass only. The run table, the fill counts and the key store must
not change from plan_final to final_done.

10.1 Ports
----------

The ports below are those of final_pass that sections 6 and 7 do not
list. Every read port returns its data two cycles after the index.

.. table:: final_pass control and read ports

   ================  =====  =====  =============================================================
   Port              Dir    Width  Description
   ================  =====  =====  =============================================================
   plan_clear        in     1      clears the side-0 word count
   plan_load         in     1      adds ``ceil(plan_count0 / 2)`` to the side-0 word count
   plan_count0       in     11     slot-0 rows of the group loaded
   plan_final        in     1      starts the final pass; ignored while final_busy is high
   group_count       in     7      groups in the table, sampled with plan_final
   carry_words       in     10     carry-area words of the batch, sampled with plan_final
   final_busy        out    1      high from the cycle after plan_final until final_done
   final_done        out    1      one-cycle pulse after the last beat is taken and the last
                                   carry word is written
   run_read          out    1      run-table read
   run_index         out    6      table index of the read
   run_entry         in     28     entry of section 8
   run_group         in     16     group ID
   run_carry_count   in     11     carried keys of the group
   fill_index        out    6      equal to run_index
   fill_missing0/1   in     11     rows still missing per side
   fill_over         in     2      a side received a row beyond its count
   ================  =====  =====  =============================================================

plan_final reaches every lane, also one that holds no group. With
group_count at 0 the final pass reads no entry, runs no end walk and
pulses final_done 5 cycles after plan_final (final_pass_tb, empty
batch). The sequencer does not wait for final_done. It waits for
lane_idle of every lane through the result chain.

10.2 Group classes
------------------

A fetch pipeline reads each entry and its fill counts, decides the
group's class and rebuilds its region bases by running sums. It has
two stages after the read, the raw entry and the word counts with the
totals, and splits a stored group's output words on the way into the
queue. Up to two groups wait in the queue ahead of the engine. With
``n = count0 + count1`` new keys, the classes are as follows. A group
is continuing when its entry has continue set and status 0. The top
sets plan_continue only for a group that it has written to the carry
table, so a group refused with CARRY_FULL arrives with continue clear.
The lane also ignores continue whenever the status is not 0.

.. table:: Group classes

   ================================================  ======================================================
   Group                                             Path
   ================================================  ======================================================
   continuing with MISMATCH or a mark                no beat, its carry words kept (section 10.5)
   UNPLACED, MISMATCH, or no rows and not carried    one nodata beat with its status
   ``n <= 2W``, not carried                          small: blocks merged from the run buffer, pipelined
   ``n > 2W``                                        large: merge levels in the key store
   carried                                           the carried run is merged in by u_merge_carry
   continuing with status 0                          keys stored, then moved to the carry area
   ================================================  ======================================================

A continuing small group takes the pipelined path once the write
walker has finished the stored group before it. Its stack part lies in
side-1 words of groups that the reader has already read, so no later
read meets its writes. Large and carried groups wait until the engine
has drained.

A side with rows still missing, or whose fill_over bit is set, makes
the group MISMATCH. A carried group with a mark that ends is MISMATCH
whatever its plan_status. Otherwise UNPLACED takes precedence over
MISMATCH, and MISMATCH over CARRY_FULL. A CARRY_FULL group takes no
carry index, no mark and no stack part. It is ranked as a normal group,
or gives one nodata beat with MISMATCH when a side is short or over.
sort_count is the group's total, carried keys included.

10.3 Reading and sorting
------------------------

The reader reads the side-0 region upward, then the side-1 region
upward from its lowest word, one word a cycle. A side with an odd count
has its pad in the last word written, which is the top word of side 0
and the lowest word of side 1. That key is dropped by count, never by
value, and a realigner joins the keys again into pairs, so a block
holds keys ``kW`` to ``kW + W - 1`` of the group. The last block of a
group is filled with pad keys, which sort last. Groups with an odd ``n``
are followed by one idle read cycle, in which the realigner sends its
last key.

The sorter holds the first pair of every four keys and sorts the four
by their six compares when the second pair enters, which does the
network's first two phases, the fours ascending and descending in
turn. The later layers of a phase are taken two a cycle: all six
compares of a group of four keys are made on the registered inputs,
and the first layer's outcome selects the second layer's compares. A
last layer left alone is not registered, because the run buffer
registers the block. At W = 8 a block reaches the run buffer two
cycles after its last pair.

Blocks go to a run buffer of two slot pairs, one pair a small group.
The reader reserves a pair before the first word of every ``2W`` keys
of a group, and waits while no pair is free. A slot is done when the
merge unit has taken its last beat, or, for a large group, when the
block writer has written it to the key store. A group that ends on an
even slot marks the odd slot done at once, so a group of one block
frees its pair when its block is taken. A pair is freed when both of
its slots are done. A large group's blocks therefore pass through the
two pairs while the block writer empties them, and the reader is at
most two small groups ahead of the merge.

The reader has no walker of its own. It uses the walker of stream A
(section 10.6), which only the merge levels, the final merges of large
groups and the end walks need. The reader therefore takes no group
behind a large group until the large group has left the queue, and
stream A is loaded only while the reader is idle.

10.4 Large groups
-----------------

A large group merges its runs alternately between two areas of
``ceil(n / 2)`` words, until two runs remain:

* the merge space M, which starts at the end of side 0 (carry words plus
  the side-0 words of every group of the batch);
* the group's own regions R, its side-0 region followed by its side-1
  region, which hold ``w0 + w1`` words.

M lies in the free words between the end of side 0 and the lowest
side-1 region of the batch. Rule 3 of the capacity rule (function
datasheet, section 3) keeps the carry words, the side words of every
group and the largest merge space of the lane at or below 1,024 words,
so that gap holds ``ceil(n / 2)`` words for every large group, and M
never meets a side-1 region. The rule counts merge space for groups of
more than 16 rows, which matches the lane at W = 8 only. At W = 4 a
group of 9 to 16 rows is large in the lane but gets no merge space, so
W = 4 is run in the unit testbenches alone.

A group of ``b`` blocks takes ``L = ceil(log2(b)) - 1`` merge levels,
each of which halves the number of runs, rounded up, until two runs
remain. The final merge then reads both runs from M. The blocks are
written to R when ``L`` is odd and to M when ``L`` is even, so the last
level always writes M. The table below gives the first cases.

.. table:: Merge levels of a large group

   ==========  ======  ==================
   Blocks      L       Blocks written to
   ==========  ======  ==================
   3 or 4      1       R
   5 to 8      2       M
   9 to 16     3       R
   17 to 32    4       M
   ==========  ======  ==================

Writing blocks into R while R is still being read is safe. Block ``k``
is written to words ``kW / 2`` to ``(k + 1)W / 2 - 1`` of R only after
all of its keys have been read, and the reader reads R in order. With
an odd count0 the side-0 pad is dropped, so each side-1 key lands one
key position before the place it was read from, which the same
argument covers. Large groups are not overlapped with other groups, so
each costs its reads, every level and a drain.

10.5 Carried and continuing groups
----------------------------------

u_merge_carry merges the carried run, read from the carry area, with
the output of u_merge. Ties go to the carried run. A carried group with
no new rows is its carried run alone.

The capacity rule of the specification reserves no words for the
sorted keys of continuing groups, so they are stored in the group's own
words. A continuing group's output goes, in order, to its stack part,
its side-0 region and its carried run. The stack part is
``s = max(0, ceil(n / 2) - w0)`` words. The parts are stacked downward
from word 1023, and the stack never passes the side-1 regions already
read, because each part is at most ``w1``. The stack part and side 0
hold at least the new keys, so the merge with the carried run never
writes a carried word before it is read.

Once every group has been processed, two more walks over the table move
the stored keys. The first walk copies, for each stored group in plan
order, the used output words below word 512, first those of its side-0
region and then those of its carried run, which is their output order.
These are ``ceil((n + c) / 2) - s`` words, with ``c`` the carried keys,
and they fill a staging area upward from word 512. The second walk
copies each stored group's stack part and then its staged words to the
carry area, packed in plan order from word 0.

Every continuing group takes ``ceil(t / 2)`` words of the new carry
area, with ``t = count0 + count1 + carry_count`` as loaded. The top
records the same ``t`` in the carry table, so the next batch's
carry_words and the bases of its carried runs match the packed area.
The staged words and the stack parts together fill at most the new
carry area of 512 words, so the staging area and the stack never meet,
and the second walk copies only from words 512 and above into words
below 512.

A continuing group that is MISMATCH gives no beat and is not stored.
The second walk still advances past its ``ceil(t / 2)`` words, which
hold no defined keys, and final_pass marks it in one of 64 flops, at
its place in the carry order. The next batch loads its carried groups first and in that
order, so the place is also the group's table index there. The sort
walk reads each carried group's mark at its table index. A marked
group that ends gives one nodata beat with MISMATCH, whatever its new
rows, and its carried words are released. One that continues again
gives no beat and stays marked.

The sort walk writes each continuing group's new mark at its carry
index, which is never above its table index, so no mark is written
before the group that owns it has been read. The two end walks read
the new marks at the carry index, and so find the same stored groups as
the sort walk. Only the lane's reset clears the marks. plan_clear keeps
them with the carry area, and a mark is read only for a group loaded as
carried.

10.6 Key-store access
---------------------

Each cycle final_pass issues at most one read and one write, in
different macros. The carried run reads first, the two runs of a level
merge take turns, and the reader takes the cycles left. When the read
and the write fall in one macro, they take turns.

Each read stream of the key store returns its words into a queue, and
a read is issued only while its queue has room for the word on its
return. A word holds its entry for five cycles from its read until the
credit returns, so a stream that is drained alone moves as many words
in five cycles as its queue holds. The queue sizes are given below.

.. table:: Read-stream queues

   ======  =====  ==================================================
   Stream  Words  Use
   ======  =====  ==================================================
   A       3      first run of a level merge, end-walk copies
   B       2      second run of a level merge
   C       2      carried run, into u_merge_carry
   ======  =====  ==================================================

Alone, stream A gives 1.2 keys a cycle and stream B or C 0.8. A level
merge reaches two keys a cycle only while both of its runs give keys.
When one run lies wholly below the other, as with keys that arrive in
ascending or descending order, each run is drained alone, and a level
pass of ``n`` keys takes about ``n`` cycles in place of ``n / 2``. A
carried group whose new keys all lie above its carried run likewise
drains C alone. In final_pass_tb, on random keys, the two words of B
and C make large and carried groups 4% to 13% slower than three words
would.

Stream A keeps three words because the end walks copy through it
alone. The first walk copies at most the 512 words of the new carry
area less its stack parts, and the second at most those 512 words, so
the walks copy at most 1,024 words. At three words in five cycles
they take at most about 1,710 cycles, against 2,560 with two words.

10.7 Performance
----------------

The figures below were measured on the release 1.2 RTL in the unit
testbench (final_pass_tb, seed 1, W set by its parameter) with
sort_ready held high. They are the only final-pass figures of the
design.

.. table:: Final pass, 64 groups of 16 keys (8 on each side)

   =====  ========  ==========  ==========================================
   W      Cycles    First beat  Path of a 16-key group
   =====  ========  ==========  ==========================================
   4      3,792     57          large, one level
   8      691       26          small, two blocks
   16     852       29          small, one block
   =====  ========  ==========  ==========================================

At W = 8 a group takes about 10.8 cycles against the 8 cycles of its
merge, because a slot pair is held for about 21 cycles from the group's
first read to the end of its merge and only two pairs are kept. With
four fractions the four lanes give the result port about 1.5 beats a
cycle, and the result port sets the length of the phase. With one
fraction the final pass sets it, and the budget of the specification,
section 2, then gives an estimated 5,000 cycles for a batch of 256
groups of 16 rows. At W = 4 every 16-key group takes the large path,
which is not pipelined across groups, so a halving of W costs far more
than the one merge pass of 512 cycles in the plan.

10.8 State
----------

The final pass is sized for the batch rate of 16-row groups, which the
result port sets at four beats a group. Its registers are listed below
by structure, as counted in the unit-area synthesis at W = 8
(4,680 in all).

.. table:: Final-pass registers at W = 8

   ==========================  =========  ==============================================================
   Structure                   Registers  Content
   ==========================  =========  ==============================================================
   run buffer                  1,079      two slot pairs of W keys, their flags and run queues
   sorter                      582        block being assembled, first pair of a quad, one layer register
   realigner                   101        pair toward the sorter, key held across a dropped pad
   read-stream queues          463        3 + 2 + 2 words (section 10.6)
   merge units, two            1,116      per run a window of five keys, an output queue of two beats
   walkers, four               326        stream A with the reader, B, C, the write port
   group queue                 240        two groups of 117 bits
   fetch pipeline              163        read, raw entry, word counts and totals
   carry marks                 76         one flop a carried group (section 10.5), two indices
   information queue           66         two groups toward the sorted stream
   sorted-stream register      99         the beat of section 7
   key-store port              121        port registers, stream tags of reads in flight, credits
   group sequencing            248        back-end state, merge-level sizes, running bases
   ==========================  =========  ==============================================================

Data registers have no reset: the run buffer, the sorter's key
registers, the read-stream queues, the merge units' job fields and
output queues, and the walkers' positions. Each is read only under a
valid, filled, pending or busy flag that is reset. Without the reset,
an enabled register takes a clock gate in place of a hold multiplexer.

A second merge unit is kept for carried groups. A two-pass merge in
u_merge alone would need the sorted new keys held while the merge with
the carried run writes a stored group's stack part and side-0 region,
and a stored carried group has no words left over for them.

10.9 Final pass after the last result
-------------------------------------

Continuing groups give no result beats, so the groups that a lane holds
behind its last group with results, and the end walks, can run after
the batch's last result beat. The interface datasheet, section 4.2,
bounds that time by the worst case derived here.

A lane's new carry area holds 512 words, so its continuing groups keep
at most 1,024 keys, carried keys included (function datasheet,
section 6). A carried key passes the key store once, through stream C
in the final merge. A new key is read, written back in its block, and
moved by every level and by the final merge. The most work therefore
lies in one new continuing group of 1,024 keys, which has 128 blocks at
W = 8 and six levels. Such a group fills a lane that holds no group
with results. Behind a one-row group the largest is 1,022 keys, with
the same six levels. More groups of fewer keys take fewer levels, which
saves more cycles than their own fetches and drains cost.

Each step of that group is taken below at the slowest rate that its
key-store traffic allows.

.. table:: Final pass of 1,024 continuing keys behind the last result

   ==============================  ==============  ================================================  ======
   Step                            Work            Slowest rate                                      Cycles
   ==============================  ==============  ================================================  ======
   read and block writes           512 words       a word in two cycles, the read and the block      1,024
                                                   write taking turns in one macro
   six levels and the final merge  7 x 1,024 keys  0.8 keys a cycle, stream B drained alone          8,960
   end walks                       1,024 words     three words in five cycles through stream A       1,707
   fixed latencies                 --              fetch, drains and walk starts, plan_final to the  64
                                                   lane, and its idle flag to BATCH_COUNT
   total                                                                                             11,755
   ==============================  ==============  ================================================  ======

The second run of a level job is never longer than its first, which
drains from stream A at 1.2 keys a cycle. A pass of runs that do not
interleave therefore averages about 1.04 cycles a key, and the rest of
the 1.25 cycles a key of the table covers the start cycles of the jobs
and the turns with the writes. The end walks are taken at their limit
of section 10.6, which a group whose rows all arrive in slot 0 reaches,
because it has no stack part. The interface datasheet rounds the total
up to 11,800 cycles.

11 Counter
==========

The pass-one counter (hash_counter) has a pipeline for each beat slot.
Slot ``s`` owns banks ``2s`` and ``2s + 1``, so the two rows of a beat
never meet in one macro and every row order is counted at two rows a
cycle, with no queue and no stall. Pass one of 4,096 rows takes 2,048
cycles and the pipeline's drain. The two slots share only the overflow
store. The placement rule is the one of the function datasheet,
section 2.

11.1 Formats
------------

Word ``b`` of a bank holds bucket ``b`` of that macro, as three ways.

.. table:: Register file word

   ========  ==============  ==================================================
   Bits      Field           Description
   ========  ==============  ==================================================
   20:0      way 0           way format below
   41:21     way 1           way format below
   62:42     way 2           way format below
   63        --              written 0
   ========  ==============  ==================================================

.. table:: Way

   ========  ==============  ==================================================
   Bits      Field           Description
   ========  ==============  ==================================================
   9:0       tag             the group's tag, g[15:6]
   20:10     count           rows of the group in the bank's slot
   ========  ==============  ==================================================

The valid bit and the continue bit of every way are flops beside the
banks, 2 slots x 2 macros x 64 buckets x 3 ways = 768 ways and 1,536
flops. The overflow store is kept in flops, 48 entries of the format
below.

.. table:: Overflow entry

   ========  ==============  ==================================================
   Bits      Field           Description
   ========  ==============  ==================================================
   0         valid           the entry is taken
   16:1      group           group ID
   27:17     n0              slot-0 rows
   38:28     n1              slot-1 rows
   39        continue        a counted row of the group had the continue bit set
   40        one_slot        rows of one slot only have been counted, so one
                             count is zero
   ========  ==============  ==================================================

The planner names a list entry by the place that heads it, in 11 bits.
A group read from the banks is headed by its slot-0 way, or by its
slot-1 way when it has no slot-0 way, and is named ``{0, bank[1:0],
bucket[5:0], way[1:0]}``. An overflow entry is ``{1, 0000,
entry[5:0]}``.

11.2 Pass-one pipeline
----------------------

Each slot counts its rows in the five stages below. The two slots run
in step, so both rows of a beat are in the same stage in the same cycle.

.. table:: Pass-one stages of a slot

   ========  ==================================================================
   Stage     Work
   ========  ==================================================================
   issue     hash of the group, read of bucket ``b`` presented to both macros
             of the slot
   read      macro read
   match     read data, tags of the six ways compared under their valid
             bits, counts of the three cycles before merged in, overflow
             store matched, place chosen by the rule of the function
             datasheet
   count     count incremented, entry written, valid bit set, outcome
             forwarded to the row behind
   write     way registered and presented to the register file as a write
             with a 21-bit mask
   ========  ==================================================================

A row whose match stage is in cycle ``m`` presented its read in cycle
``m - 2``. The count of a row ahead made in cycle ``c`` is presented as
a write in cycle ``c + 1``, so by section 5 the read data hold it only
when ``c <= m - 4``. The table below gives how each row ahead reaches
the row in the match stage. The count of cycle ``m - 3`` is written in
the cycle of the read, which section 5 leaves undefined, and is merged
like the two after it.

.. table:: Counts ahead of the row in the match stage

   ==============  ===========  ================================================
   Count cycle     Rows ahead   Source
   ==============  ===========  ================================================
   ``m``           1            forward from the count stage
   ``m - 1``       2            merge register 1
   ``m - 2``       3            merge register 2
   ``m - 3``       4            merge register 3, the way in the write stage
   ``m - 4``       5 or more    read data
   ==============  ===========  ================================================

The merge window is therefore three cycles, and with the forward it
covers the four rows ahead in the slot. A merge register holds the word
address, the way and its 21 bits, and replaces that way in the read data
when the bucket and the macro are the same. The youngest register wins.

When the row in the count stage and the row behind it have the same
bucket, the younger row takes the older one's way when the tags are
equal, and otherwise leaves out the way that the older row has just
taken when it chooses a free way. The match of the two rows is decided
a cycle early from their tags, so the loop from one count to the next
is two selects after the incrementer.

The two slots meet only in the overflow store, and the rows of a beat
are placed as if slot 0 came first:

* A slot-1 row that finds no valid slot-1 way of its group, and whose
  group has just been given an entry by the slot-0 row of the same beat,
  is counted in that entry, and the entry starts with both counts at
  one. A slot-1 row that finds a valid way of its group is counted there,
  and the new entry starts with ``n1`` at zero.
* When both rows of a beat take new entries for two groups, slot 0 takes
  the lower entry and slot 1 the next.
* A row in the match stage sees every entry given by the rows ahead of
  it, including those of the beat in the count stage, which are
  forwarded.

The store's ports in pass one are listed below. Entries are never freed
in pass one, so the lowest free entry is a fill pointer.

.. table:: Overflow store ports

   ======================  ================================================
   Port                    Use
   ======================  ================================================
   2 matches               one a slot, by group ID, in the match stage
   2 count writes          one a slot, each to its own count field
   2 inserts               the fill pointer and the entry after it
   1 merge port            plan phase, one entry a cycle (section 11.3)
   4 list reads            plan phase, four entries a cycle (section 11.5)
   ======================  ================================================

A row that finds no place is counted in ``counter_lost``. Once a group
has lost a row in a slot, it loses every later row of that slot,
because nothing is freed in pass one.

11.3 Merge of split groups
--------------------------

A group can have a way in one slot and an overflow entry that the other
slot made. The plan phase starts by merging them, before the carried
lookups. Only entries with ``one_slot`` set are visited, in entry order,
one a cycle, and a priority encoder over the flags finds the next one.
``one_slot`` is set when an entry is taken and cleared when the other
slot counts a row in it. The visit reads bucket ``b`` of the entry's
group in the pair of the slot whose count is zero. A valid way of that
slot with the group's tag moves its count into the entry, ORs its
continue bit into the entry's, and its valid bit is cleared. An entry without such a way is
left as it is. The entries hold distinct groups, so successive visits
touch distinct ways and the visits are pipelined.

The merge starts as soon as the last pass-one count has been presented
as a write (section 11.8), without waiting for the rest of the plan
start. A batch without a split group has no visit.

11.4 Carried lookup
-------------------

The planner looks up each carried group by its ID. The lookup reads
bucket ``b`` in all four banks and matches the overflow store, and
returns found, n0, n1 and the continue bit. A found group is settled
at once (section 11.5), so it keeps its list index but is passed by
when the list is offered.

11.5 Read-out and join
----------------------

The read-out gives the list of the function datasheet, section 3.1, in
list order, at most four entries a cycle. It reads one bucket a cycle
from all four banks. The join compares the tag of each valid slot-0 way
with the tags of the valid slot-1 ways of the bucket, which is 36
compares of 10 bits under the slot-1 valid bits. A slot-1 way whose
valid bit is clear still holds the tag of an earlier batch or of a
merged group and never joins. Each slot-0 way gives an entry with the
count of its partner as ``n1``, and each valid slot-1 way without a
partner gives an entry with ``n0`` of 0, so a bucket gives up to twelve
entries. Buckets with no valid way in either slot are passed over by
their valid bits. The overflow entries follow bucket 63, four at a
time.

The walk reads the next bucket in every cycle in which fewer than four
buckets lie between it and the emitter: those being read, the one in
the join register and those in the queue. The joined buckets wait in a
queue of three registers behind the join register, so every bucket
read has room when it is joined, and the walk needs no estimate of a
bucket's length. The stages of a bucket read in cycle ``t`` are listed
below.

.. table:: Read-out stages of a bucket

   ===========  ===============================================================
   Cycle        Work
   ===========  ===============================================================
   ``t``        walk: read of bucket ``b`` presented to all four banks, its
                valid bits sampled to pass over an empty bucket
   ``t + 1``    macro read
   ``t + 2``    join: tag compares, entries listed, continue bits of each pair
                joined
   ``t + 3``    join register: written at the queue's tail, or taken by the
                emitter when the queue is empty and the emitter is free
   ``t + 4``    first cycle in which the emitter can give the bucket's entries
   ===========  ===============================================================

Four buckets ahead therefore cover the path from the walk to the
emitter, and buckets of one cycle follow each other without a gap. An
empty bucket still takes a cycle of the walk, which the queue hides
while the emitter gives longer buckets. The emitter takes the head of
the queue in the cycle in which it gives the last entries of its bucket,
and only the queue's head and count depend on that decision.

In the first round a bucket gives its entries four a cycle, which are
consecutive in the list and so go to four different deciders. A bucket
of ``k`` entries then takes ``ceil(k / 4)`` cycles. Two rules shorten a
cycle:

* A bucket that holds a settled entry gives one entry a cycle, because
  the entries around it are no longer consecutive and two of them could
  reach one decider.
* While the carry table is open, a cycle gives at most one continuing
  entry. The cycle's entries are still the next ones of the bucket in
  list order, up to four, and end before a second continuing entry.

The carry table is open while the planner's count of entries written in
this plan phase is below 64 (section 11.6). Each continuing group that
is accepted while the table is open takes a carry-table write in the
cycle after its decision, and the table's single port takes one write a
cycle, so two continuing entries must not be decided together. Once the
table is full no decision writes it, and the cycles are four entries
long again. The overflow entries are given under the same rules, each
group of four as one bucket. Later rounds give one entry a cycle.

The open state is a register of the planner and is read by the read-out
in every cycle, so a bucket that is being given when the table fills
goes on at four entries a cycle. The table is seen full four cycles
after the read-out gives the entry whose decision takes the 64th write.

An entry keeps its index in every round, so a settled entry keeps its
place in the list and is only passed by. A settle rewrites the way that
heads the entry with its own tag and a zero count, through its bank's
write port, which is free in the plan phase. A settled overflow entry
has both counts written to zero. A way in use always has a count of at
least one and an entry in use at least one count that is not zero, so
a zero marks it settled. The partner way of a settled slot-0 way keeps
its tag and count, and the head keeps its tag, so the join is the same
in every round.

11.6 Planner rounds
-------------------

The first round is decided by four deciders in the planner, one a lane.
The read-out's entries of a cycle are consecutive, so entry ``i`` goes
to the decider of lane ``i mod 4`` and each decider takes at most one
offer a cycle. A lane's first-round decisions depend only on the
carried groups placed in it and on its own earlier first-round offers,
so the four deciders work in parallel and give exactly the outcome of
the rule of the function datasheet, section 3.1. The planner keeps no
summary of the list and has no check ahead of the first round.

The carry table is rebuilt in plan order, as the function datasheet,
section 6, states. The read-out's pace gives at most one continuing
group a cycle while the table is open, so the writes keep that order
with one write port. The planner decides a group in the cycle after its
words are formed and writes the table, or ends the group with
CARRY_FULL, in the cycle after that. The open state that it sends back
is registered with the count, so it falls in the cycle in which the
count reaches 64. A continuing group decided after that ends with
CARRY_FULL and writes nothing, whatever the read-out's pace, so the
outcome is the same as with one group a cycle.

A refused entry stays unsettled. Each later round reads the list again
and offers its unsettled entries in list order, one a cycle, entry ``i``
of round ``r`` (from 0) to lane ``(i + r) mod 4``. An entry refused in
round 3 is UNPLACED and is settled. A batch in which every group is
placed in the first round has no later round. This is always so for the
batches of the function datasheet, section 3.2.

11.7 Plan-phase length
----------------------

The plan phase of a batch without carried groups, whose groups are all
placed in the first round, is the merge, the read-out and the latency:

``merge + sum over buckets of max(c(b), 1) + sum over overflow groups of c(q) + latency``

where the merge takes one cycle an entry with ``one_slot`` set, and
``c`` is the number of cycles of a bucket or of a group of four
overflow entries. ``c`` is ``ceil(k / 4)`` for ``k`` entries when no
rule of section 11.5 shortens a cycle, ``k`` for a bucket with a
settled entry, and one more than ``ceil(k / 4)`` at most for each
continuing entry that ends a cycle early. An empty bucket has ``c = 0``
but takes its cycle of the walk. The queue hides these cycles while the
emitter gives longer buckets, so the sum is reached only when the empty
buckets come first. The latency holds the counter's drain and the
planner's latency. It is about 25 cycles from the last pass-one beat to
the end of the plan in lane_planner_tb, and 30 at the ports, where the
crossed order of the specification, section 2, plans in 190 cycles
against a merge and read-out of 160. Every total is therefore an
estimate.

The entries of a bucket are its slot-0 ways and its slot-1 ways without
a partner, so a bucket holds up to twelve entries and takes up to three
cycles. With ``E`` overflow entries the merge is at most ``E`` cycles,
and without a continuing group the ``256 - E`` groups held in ways give
``256 - E`` entries. A bucket of three cycles needs at least nine
entries and one of two cycles at least five, so ``n3`` buckets of three
cycles and ``n2`` of two add ``2 n3 + n2`` cycles to the 64 of the walk,
with ``9 n3 + 5 n2 <= 256 - E``. With ``E = 48`` this is at most 46, for
23 buckets of nine entries and 41 empty buckets, so the buckets take at
most 110 cycles and the read-out at most 122. The merge and the read-out
together then take at most ``48 + 110 + 12 = 170`` cycles. A smaller
``E`` gives less, because each overflow entry costs 1.25 cycles of
merge and read-out and frees at most 2/9 of a cycle in the buckets. The
plan phase of such a batch is at most about 195 cycles in
lane_planner_tb and 200 at the ports.

Every group of a batch of 256 groups of 16 rows is accepted in the
first round (function datasheet, section 3.2), and none exceeds the
carry area, so the first 64 continuing entries of the list take the 64
writes. A cycle that ends early because of a continuing entry is
therefore followed by at most 67 such cycles in all, the last three of
them in the four cycles before the table is seen full. Each adds at
most one cycle to the 122, so the read-out of any such batch takes at
most 189 cycles and its plan phase at most about ``48 + 189 + 30 =
267`` cycles at the ports. In a batch in which every group continues,
the first 67 entries take a cycle each. The other 141 entries held in
ways add at most 31 cycles to the 64 of the walk (15 buckets of nine
entries and one of five), so its read-out takes at most ``67 + 95 + 12
= 174`` cycles and its plan phase at most about 252 at the ports. The
specification, section 2, allows a plan phase of 212 cycles, which the
bound of 200 meets and the two bounds with continuing groups exceed.
The batch times are measured by the order run (specification, section
2).

The table below gives the figures of the reference model's counter for
batches of 256 groups of 16 rows. The random figures are those of the
10,000 batches of the function datasheet, section 2.4, and the others
are the largest over three row orders (seeds 0 to 2).

.. table:: Plan phase for 256 groups of 16 rows

   ==========================================  =====  =======  ========  =========
   Batch                                       Merge  Buckets  Overflow  Total
   ==========================================  =====  =======  ========  =========
   four groups a bucket (256 aligned IDs)      0      64       0         about 89
   random IDs, mean                            16.5   84.8     5.5       about 132
   random IDs, largest total                   --     --       --        about 161
   heavy buckets                               0      98       12        about 135
   crossed split groups                        48     100      12        about 185
   ==========================================  =====  =======  ========  =========

Each total includes the latency of 25 cycles. The largest random total
is that of a single batch (merge, buckets and overflow of 136 cycles),
not the sum of the column. The model counts ``c(b)`` for the buckets
that hold entries and leaves out the walk, which the queue hides in
these batches. lane_planner_tb, which counts its own batches in the
same way, plans its random, heavy and crossed batches in that count or
one cycle more.

The heavy-bucket set has 8 buckets of 12 groups, 26 of 5 and 30 of 1.
The six groups of each 12-group bucket that arrive first take its ways
in both slots, and the other six take all 48 entries with both counts,
so the merge has no visit. The crossed set has 24 buckets of 7 groups, 12
of 5 and 28 of 1. In each 7-group bucket slot 0 holds groups A0 to A5 and
slot 1 holds B and A0 to A4, so B and A5 each take an entry with one
count zero. All 48 entries are then merged, and with every bucket in
use the merge and the read-out take 160 cycles, the most for a batch
without an empty bucket.

The table below gives the same figures with every row continuing, from
the reference model's read-out pace and the hash of the function
datasheet, section 2.1 (``python3 model/counter_statistics.py
--continuing --batches 1000``). The random figures are those of 1,000
batches (seeds 0 to 999), and the others are again the largest over
three row orders. Each total includes the latency of 25 cycles.

.. table:: Plan phase for 256 groups of 16 rows that all continue

   ==========================================  =====  =======  ========  =========
   Batch                                       Merge  Buckets  Overflow  Total
   ==========================================  =====  =======  ========  =========
   four groups a bucket (dense, composite)     0      115      0         about 140
   random IDs, mean                            16.6   128.0    5.5       about 175
   random IDs, largest total                   --     --       --        about 193
   heavy buckets                               0      135      12        about 172
   crossed split groups                        48     136      12        about 221
   ==========================================  =====  =======  ========  =========

The crossed set stays within the derived bound of ``48 + 174 + 25 =
247`` cycles, because its first 67 entries lie in buckets of seven and
its read-out after the table is full is shorter than the bound assumes.
On the RTL, lane_planner_tb plans a random batch whose groups all
continue in 165 to 175 cycles (seeds 1 to 6). It also plans a batch of
16 buckets that each keep three slot-0 ways and six slot-1 ways without
a partner, with all 48 entries merged and the other 64 groups in the
other 48 buckets, in 181 cycles against the bound of 195 that it
checks.

11.8 Order of plan-phase reads
------------------------------

Every plan-phase step reads words that the step before it, or the last
rows of pass one, have just written. A read of a bank is presented no
earlier than the cycle after the last write to that bank that it must
see, which makes the write visible by section 5. The valid bits are
flops and are sampled with the read data, two cycles after the read is
presented. The table below gives the earliest read for each step. Cycle
``w`` is the cycle in which the last write named in the first column is
presented, or at whose end the last valid bit is cleared.

.. table:: Earliest plan-phase reads

   ========================================  ================================  ==============
   Last write before                         Read that must see it             Earliest read
   ========================================  ================================  ==============
   last pass-one count (write stage)         first merge visit                 ``w + 1``
   last merge visit's valid-bit clear        first carried lookup or           ``w - 1``
                                             read-out of that bucket
   settle write of the last carried lookup   first read-out                    ``w + 1``
   last settle write of round ``r``          first read of round ``r + 1``     ``w + 1``
   ========================================  ================================  ==============

A read-out may start earlier when it forwards the settled heads still
in flight, but the planner does not do so. In a small batch, where empty
buckets are passed over and a round is a few cycles long, the gap
between rounds is set by this table and not by the read-out.
