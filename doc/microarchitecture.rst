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
  ends pass one. The counter takes a beat every cycle, and its
  count_ready is held high.
* hash_counter to lane_planner: a read-out stream of ``{group, n0, n1,
  continue, entry}`` in list order, one field a lane and four a cycle at
  most, the carried-group lookup, and ``counter_lost`` with
  ``counter_lost_rows`` for the COUNTER_FULL and DROPPED_ROWS
  accounting.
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
one macro cycle, and the kit's views do not state what it returns. The
counter never uses the data of such a read (section 11.3). The
simulation model returns X in the bits under the write's mask, and the
strict unit run uses a model that returns X over the whole word, so
that a reliance on the old or the new word fails in a four-state
simulation.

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

The pass-one counter (hash_counter) takes both rows of a beat in every
cycle, with no queue and no stall, so pass one of 4,096 rows takes 2,048
cycles and the pipeline's drain. A directory of group IDs in flops finds
each row's entry, and each beat slot keeps its counts in two register
files of its own, so the two rows of a beat never meet in one macro. The
placement rule is the one of the function datasheet, section 2.1.

11.1 Directory and formats
--------------------------

The directory holds a group ID and a valid flag for each of its 256
entries. A fill count gives the next entry, and reads 256 when every
entry is taken. Beside the directory, a written flag for each entry and
slot marks the fields that the slot has counted in this batch, and a
settled flag for each entry marks the entries that the read-out passes
by (section 11.5). Each batch start and each reset clear the fill count
and all three kinds of flag. The state is given below.

.. table:: Counter state in flops

   ===============  ======================  ==============================================
   Structure        Flops                   Use
   ===============  ======================  ==============================================
   group IDs        256 x 16 = 4,096        compared with both rows and the lookups
   valid flags      256                     entries taken in this batch
   written flags    2 x 256 = 512           slot fields counted in this batch
   settled flags    256                     entries decided or carried
   fill count       9                       next entry, 0 to 256
   ===============  ======================  ==============================================

Entry ``e`` of slot ``s`` lies in bank ``2s + e[0]``, at word
``e[7:2]``, in field ``e[1]``. Field 0 is bits [27:0] of the word and
field 1 bits [59:32]. The counter writes whole words, with bits
[31:28] and [63:60] at zero.

.. table:: Count field

   ========  ==============  ==================================================
   Bits      Field           Description
   ========  ==============  ==================================================
   15:0      group           group ID
   26:16     count           rows of the group in the bank's slot, saturating
                             at 2047
   27        continue        a counted row of the slot had the continue bit set
   ========  ==============  ==================================================

A field whose written flag is clear reads as zero, whatever its bank
holds. The banks are therefore never cleared, neither between batches
nor after MBIST. The planner names an entry by its number, in 11 bits
with the top three at zero.

11.2 Pass-one pipeline
----------------------

Both slots run in step through the stages below, so the two rows of a
beat are in the same stage in the same cycle. A row is in the search
stage while it is held in the input register.

.. table:: Pass-one stages

   ========  ==================================================================
   Stage     Work
   ========  ==================================================================
   search    group ID compared with every valid directory entry and with the
             entries given in the cycle before; entry found, given or none;
             lost rows counted
   read      read of the entry's word presented to the slot's bank of the
             entry's parity; written flag read and set
   wait      macro read
   count     word taken from the read data or forwarded (section 11.3),
             the entry's count incremented and continue bit ORed in, whole
             word presented as a write
   ========  ==================================================================

An entry given in the search stage is written to the directory in the
cycle after, from the registers of the entries given. The search
therefore compares each row with these registers as well as with the
directory, so a row in the cycle after the one that gave its group's
entry finds it there. Up to two entries are given in a cycle. They are
consecutive, so they differ in their lowest bit, and the even and the
odd entries of the directory each load from one of the two registers.

A flag registered with the beat marks two rows of one group. The
slot-1 row then takes the entry of the slot-0 row, whether found or
given, and is lost with it. When the rows of a beat are of two groups
that both need new entries, slot 0 takes the lower one.

A row that needs a new entry once the fill count has reached 256 is
lost. counter_lost and counter_lost_rows (0 to 2) are registered from
the search stage. The first sets STATUS.COUNTER_FULL, and the second is
added to DROPPED_ROWS. The fill count never falls within a batch, so
every later row of that group is lost as well.

11.3 Same-word forwarding
-------------------------

A row presents its read in cycle ``r`` and gets the word in its count
stage in cycle ``r + 2``, two cycles later, in which it also presents
its write (section 5). The row one cycle ahead in the slot presents its
write in cycle ``r + 1``, after the read, and the row two cycles ahead
in cycle ``r``, the cycle of the read. Entries ``e`` and ``e ^ 2`` lie
in one word, so rows are matched by word, that is by bank and address
(entry bits 0 and 7:2). A row whose word is that of either row takes
that row's new word instead of the read data, from one of two registers
behind the count stage, the younger first. Rows three or more cycles
ahead have written the word before the read. The table below gives each
source.

.. table:: Source of the word in the count stage

   ==========================================  ==================================
   Case                                        Source
   ==========================================  ==================================
   row one cycle ahead, same word              last word register
   row two cycles ahead, same word             older word register
   otherwise                                   read data
   ==========================================  ==================================

The count stage counts in the row's own field of that word, from zero
when the row's written flag was clear at the read, and presents the
whole word as a write with every mask bit set. The other field goes back
as it was taken. A read that meets a write of its word is always
replaced by a forwarded word, so its data are never used and the
banks need no defined read beside a write. For example, slot-0 rows of
entries 2, 0, 1 and 2 in consecutive cycles make the second row of entry
2 read word 0 of bank 0 in the cycle in which the row of entry 0 writes
it, and that row takes the word of entry 0's row, which holds the first
count of entry 2.

The two matches are compared between the read and the wait stage, from
registered entry numbers, and reach the count stage as flops. The loop
from one count to the next runs from the last word register through the
three-way word select and the saturating incrementer back into that
register. This read-increment with forwarding is the counter's one-cycle
loop.

11.4 Carried lookup
-------------------

The planner looks up each carried group by its ID. The lookup takes
slot 0's place in the search stage, when no row is in flight, and reads
the found entry's word in the bank of its parity in both slots. found,
n0, n1 and the continue bit, the OR of the two fields' bits, return
five cycles after the request. A field whose written flag is clear
gives a count of zero. A found entry is settled, so it keeps its list
index but is passed by when the list is offered.

11.5 Read-out
-------------

The read-out gives the list of the function datasheet, section 3.1, in
list order, at most four entries a cycle. It reads one word of all four
banks a cycle, at one address ``q``, which gives the aligned quad of
entries ``4q`` to ``4q + 3`` with the fields of both slots. Entry
``4q + c`` lies in banks ``c[0]`` and ``2 + c[0]``, in field ``c[1]``.
Its group ID comes from the slot-0 field, or from the slot-1 field when
slot 0 has not written the entry. Each count is that of a written field
and zero otherwise, and the continue bit is the OR of the written
fields' bits. An entry at or above the fill count is not valid. The
valid, written and settled flags are sampled with the read data.

Quads are read from 0 upward, ``ceil(used / 4)`` of them, where
``used`` is the fill count. A quad is read in every cycle in which
fewer than four lie between the reads and the emitter: the two being
read and those in a queue of four. The stages of a quad read in cycle
``t`` are listed below.

.. table:: Read-out stages of a quad

   ===========  ===============================================================
   Cycle        Work
   ===========  ===============================================================
   ``t``        read of word ``q`` presented to all four banks
   ``t + 1``    macro read
   ``t + 2``    read data and flags written at the queue's tail
   ``t + 3``    first cycle in which the emitter can give the quad's entries
   ===========  ===============================================================

Four quads ahead therefore cover the path from the read to the emitter,
and quads of one cycle follow each other without a gap. The emitter
takes the head of the queue in the cycle in which it gives the last
entries of its quad. The read-out ends (read_end) once the last quad
has left the queue. When pass one gave no entry (``used = 0``), no
quad is read and read_end follows two cycles after read_start.

Entries that are settled or not valid are passed by. In the first round
a quad gives its entries in one cycle, each to a different decider,
whether or not it holds a settled entry. While the carry table is open,
a cycle also ends ahead of its second continuing entry, and the rest of
the quad follows in the next cycles under the same rule. Later rounds give one entry a cycle. A quad with no entry to
give still takes one cycle.

In round ``r`` entry ``4q + c`` leaves on the lane field ``(c + r) mod
4`` with its entry number as handle, so entry ``i`` is offered to lane
``(i + r) mod 4``.

The carry table is open while the planner's count of entries written in
this plan phase is below 64 (section 11.6). Each continuing group that
is accepted while the table is open takes a carry-table write in the
cycle after its decision, and the table's single port takes one write a
cycle, so two continuing entries must not be decided together. The open
state is a register of the planner and is read by the emitter in every
cycle, so a quad that is being given when the table fills goes on at
the pace of the full table. The table is seen full four cycles after
the read-out gives the entry whose decision takes the 64th write.

The emitter decides late in the cycle whether its quad leaves. The
registers that this decision loads (the emitted entries of the head,
the queue's head and its count) keep an enable multiplexer in place of
a clock gate, because the decision would meet the gate's early clock
and its setup.

A settled entry keeps its place in the list in every round and is only
passed by. An entry is settled by a carried lookup that finds it, and by
the planner (read_settle) when it accepts the entry or ends it as
UNPLACED. No bank is written in the plan phase.

11.6 Planner rounds
-------------------

The first round is decided by four deciders in the planner, one a lane.
The read-out gives entry ``i`` to the decider of lane ``i mod 4`` in
that round, and each decider takes at most one offer a cycle. A lane's
first-round decisions depend only on the carried groups placed in it and
on its own earlier first-round offers, so the four deciders work in
parallel and give exactly the outcome of the rule of the function
datasheet, section 3.1. The planner keeps no summary of the list and
has no check ahead of the first round.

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
placed in the first round, is its read-out and a fixed latency. The
read-out takes one cycle a quad, ``ceil(used / 4)`` in all, and more
where a continuing entry ends a cycle early. The latency is 23 cycles at
the ports, from the pass-one tlast to the first accepted pass-two beat,
as the table below counts it from the RTL.

.. table:: Fixed latency of the plan phase at the ports

   ===========================================================  ======
   Step                                                         Cycles
   ===========================================================  ======
   tlast to plan_start: pass decode, the counter's drain and    7
   the sequencer's wait for its idle flag
   plan_start to the first quad's emission: planner start,      6
   read-out start and the read of section 11.5
   last quad's emission to the first pass-two beat: the         10
   planner's last decisions, read_end, the wait of five cycles
   for the last settles, plan_done and the row port
   total                                                        23
   ===========================================================  ======

A batch of 256 groups without continuing groups therefore plans in
``64 + 23 = 87`` cycles at the ports.

Every group of a batch of 256 groups of 16 rows is accepted in the
first round (function datasheet, section 3.2), and none exceeds the
carry area, so the first 64 continuing entries of the list take the 64
writes. While the table is open a quad takes one cycle for each of its
continuing entries, and at least one. The table is seen full four
cycles after the 64th write's entry leaves, so at most 67 continuing
entries leave while it is open, and they fill at least 17 quads. The
quad that is being given when the table is seen full takes at most one
cycle more than its continuing entries given while open. The read-out
therefore adds at most ``67 - 17 + 1 = 51`` cycles to the 64, and takes
at most 115 cycles. The plan phase of any batch of 256 groups of 16 rows
without carried groups is at most ``115 + 23 = 138`` cycles at the
ports, and a batch in which every group continues reaches it. The
specification, section 2, allows 212 cycles.

A batch with carried groups looks them up ahead of the read-out. The
planner reads each carried group from the carry table and presents its
lookup three cycles later, and the counter answers five cycles after
the request (section 11.4). The planner holds up to sixteen lookups
between the table read and the answer, more than the ten cycles of
that loop, so the lookups go one a cycle. The read-out starts four
cycles after the last answer, once that group is decided. A carried
group that continues again holds the next carry-table read while it is
decided, because the table has one port, which adds up to five cycles.
The first round passes the settled entries by, so its read-out is the
same as without carried groups. Against a batch without carried
groups, ``N`` carried groups therefore delay the read-out by about
``N + 11`` cycles. The order run's carried_quads batch, 256 groups of
16 rows of which 64 are carried, one in every quad, plans in 162 cycles
at the ports (87 + 75), within the 212 that the specification,
section 2, allows.

A refused group adds later rounds. Each takes one cycle an unsettled
entry, a quad with none still taking one, and starts about 12 cycles
after the round before has given its last entry (section 11.8).

When pass one gave no entry, the read-out ends two cycles after it
starts (section 11.5), 67 cycles sooner than one of 64 quads. A batch
without rows and without carried groups therefore plans in at most
``87 - 67 = 20`` cycles at the ports, and its carried groups add their
lookups as above.

11.8 Order of plan-phase reads
------------------------------

No bank is written in the plan phase, so the plan-phase steps depend
only on the last pass-one writes and on the settled flags. A read of a
bank is presented no earlier than the cycle after the last write that
it must see, which makes the write visible by section 5. The settled
flags are sampled with the read data, two cycles after the read is
presented. The table below gives the earliest read for each step.
Cycle ``w`` is the cycle in which the last write named in the first
column is presented, or at whose end the last flag is set.

.. table:: Earliest plan-phase reads

   ========================================  ================================  ==============
   Last write before                         Read that must see it             Earliest read
   ========================================  ================================  ==============
   last pass-one count (count stage)         first carried lookup or read-out  ``w + 1``
   settled flag of the last carried lookup   first read-out                    ``w - 1``
   last settled flag of round ``r``          first read of round ``r + 1``     ``w - 1``
   ========================================  ================================  ==============

The sequencer starts the plan only once the counter is idle, and the
planner adds its own start, so the first lookup or read-out comes at
least five cycles after ``w``. The read-out starts once every lookup
has been answered and its decision made, several cycles after the last
settled flag. The planner waits five cycles after read_end before it
starts the next round, which puts the next round's first read five
cycles after the last settled flag of the round before.
