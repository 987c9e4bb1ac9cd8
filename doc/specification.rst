.. ==============================================================
.. specification.rst
.. Percentile aggregator datasheet
.. ==============================================================

=====================================
Percentile aggregator: specification
=====================================

1 Description
=============

The aggregator computes PERCENTILE_CONT, PERCENTILE_DISC and MEDIAN for
every group of a batch of rows. An analytics query accelerator carries
eight of these blocks, one for each query pipeline. Rows arrive on a
128-bit AXI4-Stream, two rows a beat, each with a 16-bit group ID and an
FP32 value coded as an order-preserving key. Results leave on a 64-bit
AXI4-Stream. Fractions and status are reached over AXI4-Lite, and
production test over a TAP with the IEEE 1149.1 controller and no
boundary-scan register (interface datasheet, section 5).

The block is built in ASAP7 at 1.1 GHz as two levels. The hardened
partition ``lane`` holds the key store, the sorter, the merge and the rank
selection, and is placed four times. The top level ``aggregator`` holds the
row front end, the pass-one counter, the planner, the carry table, the result
port, the registers and the test logic.

The ports and registers are given in the interface datasheet, the exact
function in the function datasheet, and the units and the lane's ports in
the microarchitecture datasheet. This document gives the plan of the block:
data flow, clocks, modes, floorplan, power and test.

2 Data flow
===========

A batch of up to 4,096 rows is sent twice and moves through five phases,
listed below with their lengths for a full batch.

.. table:: Phases of a batch

   ============  ==========  ====================================================  ===============
   Phase         Where       Work                                                  Cycles
   ============  ==========  ====================================================  ===============
   Pass one      top         rows counted per group and beat slot                  2,048
   Plan          top         groups placed in lanes, lane tables loaded            87 to 138
   Pass two      top, lanes  rows broadcast, claimed and written to the key store  2,048
   Final pass    lanes       blocks sorted, runs merged, ranks selected            512 a merge pass
   Results       top         result beats leave on the 64-bit stream               groups x fractions
   ============  ==========  ====================================================  ===============

The final pass overlaps the result port. For 256 groups of 16 rows and
four fractions the result port carries 1,024 beats and sets the length of
that phase. The budget below adds the phases and the hand-overs between
them as measured by the workload and order runs of the sign-off run
bench, with the plan phase of the microarchitecture datasheet, section
11.7. The plan phase is counted from the pass-one tlast to the first
accepted pass-two beat, so it holds the counter's drain and the
planner's latency as well as the read-out.

.. table:: Batch-time budget for 256 groups of 16 rows

   ====================================================  ================
   Step                                                  Cycles
   ====================================================  ================
   pass one, two rows a cycle in every order             2,047
   plan phase, from the pass-one tlast                   87
   pass two                                              2,047
   last pass-two beat to the first result beat           70 to 71
   result port, 1,024 beats one a cycle                  1,023
   total                                                 5,274 to 5,275
   ====================================================  ================

The hand-over from pass two to the first result beat is the difference
between the cycles that the workload run gives from the last pass-two
beat to the last result beat, at most 1,094, and the 1,023 cycles from
the port's first beat to its last.
plan_final leaves the sequencer 8 cycles after the last pass-two beat,
and the first sorted beat leaves the final pass 26 cycles after
plan_final (microarchitecture datasheet, section 10.7). The remaining
cycles are the lane and link registers, rank selection with its 13-cycle
interpolation, the result queue, the result chain and the egress.

A batch of 256 groups of 16 rows without continuing groups therefore
takes 5,188 cycles plus its plan phase, and meets the limit of 5,400
cycles with a plan phase of at most 212 cycles.

Each beat slot has counter banks of its own, so pass one takes two rows
a cycle in every row order and never stalls. The counter keeps every
group of a batch of up to 256 in an entry of its own, whatever the IDs
and the row order, and its read-out gives the entries four a cycle, one
aligned quad a cycle. The microarchitecture datasheet, section 11.7,
derives the plan phase from the RTL as the read-out and a latency of 23
cycles at the ports. A batch of 256 groups without carried or
continuing groups has 64 quads, so its plan phase is 87 cycles and the
batch takes 5,274 to 5,275 cycles, which meets the limit with 125
cycles to spare. The figures are the same for every ID set and row
order.

The counter departs from the wording of the requirements, which count
rows per group in banked hash counters. It keeps what they fix: four
64x64 two-port register files, two for each beat slot, at most 256
groups a batch, and the read-increment loop with forwarding between
rows of one entry, which the counter widens to rows of one word
(microarchitecture datasheet, section 11.3). It computes no hash. A
fully associative directory of 256 group IDs gives entries in arrival
order, and the banks are addressed by entry. The reason is that the
requirements also ask for every group of a batch of up to 256 to be
counted and for a batch of 16-row groups to complete within 5,400
cycles. A fixed hash onto the 64 words of a bank gives each bucket
1,024 of the 65,536 IDs, so some ID sets of 256 groups or fewer put
more groups in a bucket than it can hold and lose their rows, whatever
hash is chosen. The departure stays open until the owner of the
requirements accepts it.

While the carry table is open, a read-out cycle ends ahead of its
second continuing entry. The datasheet bounds the plan phase of any
batch of 256 groups of 16 rows without carried groups at 138 cycles,
which a batch in which every group continues reaches. A continuing
group gives no result beats, but a stored group delays the final pass
of the groups behind it, so the batch time of such a batch is measured
by the order run and not derived.

The first round passes a carried group's settled entry by, so its quad
still leaves in one cycle. The carried groups are looked up ahead of
the read-out, one a cycle, and 64 of them add 75 cycles
(microarchitecture datasheet, section 11.7).

Batches with carried groups are not held to the limit as a class. Such
a batch meets it when its first round places every group, that is when
each lane's carried groups and the new groups that the first round
offers it come to at most 64 and fit its words. The order run's
carried_quads batch is one: 256 groups of 16 new rows, 64 of them
carried, one in every quad of the read-out at a list place of its own
lane. It plans in 162 cycles and takes 5,399, one cycle under the
limit, and sign-off holds it to 5,400 cycles as a goal. Its carried
groups end with 17 keys and take the final pass's large path, which is
what leaves so little margin.

The first round offers entries by list place, not by the room left in
a lane. Where a lane's carried groups and its offers exceed 64, the
extra groups are refused and placed by later rounds, and each later
round adds about a cycle a quad and its start (microarchitecture
datasheet, section 11.7). With the 64 carried groups at list places of
lane 0, lanes 1 to 3 are each offered 64 new groups beside their 16
carried ones and refuse 48 in all, which the next three rounds place.
In runs of the reference model's orders case with its last batch so
changed (run record, carried groups at one lane's list places), such a
batch planned in 435 cycles and took 5,671 cycles with 16 new rows a
carried group. With 15 new rows a carried group, so that every group
has 16 rows with its carried key, it took 5,593 cycles. Whether a
carried key counts as a row of its group or not, one of these two
batches is a batch of 16-row groups that misses the limit, so the
item is open.

After the all-continuing batch, the next one (continuing_next) ends the
64 carried groups with 16 new rows each beside 192 new groups of 16.
Its carried groups hold lanes that the first round does not offer, so
the first round refuses new groups at lanes that are already full and
later rounds, at one entry a cycle, place them. The order run measures
it without holding it to the limit. A batch of IDs 0x0000 to 0x00FF in
which IDs 0x0000 to 0x003F continue is followed by the same IDs with 8
rows each, which are not 16-row groups. That batch's pass one takes
1,023 cycles. Its plan phase starts only when every lane has ended the
final pass of the batch before and the last result beat of that batch
has left the port.

Pass one of the next batch uses only the top, and overlaps the final
pass of the current one.

2.1 Sorter width
----------------

The sorter width W sets the lane's size and the number of merge passes.
Groups of up to 2W rows are sorted as two blocks and merged once while
they stream to rank selection, and these groups are overlapped with each
other in the final pass. W is 8. The run table gives the lane's cell
count at each synthesis.

Larger groups take merge passes through the key store and are not
overlapped, so a smaller W costs more than the requirement's estimate of
one 512-cycle pass a halving. At W = 4 every 16-row group takes the
large path, and the final pass of a full lane of them is more than five
times as long as at W = 8 (microarchitecture datasheet, section 10.7),
so the batch misses its limit. W = 4 is built and tested in the unit testbenches but
does not meet the batch time.

2.2 Row path
------------

The row path from the port to a lane's key store takes eight cycles with
no arbitration: the port register, pass decode, two broadcast stages along
the band, the lane's port register, the group match, the writer's address
and pair select, and the macro input register. The ingress credit loop
outside the block is sized on this latency. The two slots of a beat go to
different sides of the key store, so no macro ever sees two requests in a
cycle on this path.

Rows pass u_ingress and the two stages of u_scatter, which drives the
row ports of all four lanes. The relays (u_relay_west and u_relay_east)
and the lane links (u_link0 to u_link3) carry the plan loads, plan_final,
the row claims and the results, not the rows, so they add no stage to
the row path.

3 Clocks, resets and modes
==========================

The three clocks are listed below. lite_clk is divided from clk outside
the block and enters on its own port, rising with every second clk edge.
Both are defined from time zero, so paths between them are timed as
synchronous. tck is asynchronous to both.

.. table:: Clocks

   ==========  =========  ======================  ===========================
   Clock       Port       Period                  Domain
   ==========  =========  ======================  ===========================
   clk         clk        909 ps (10 ns shift)    datapath, lanes, MBIST
   lite_clk    lite_clk   1,818 ps (10 ns shift)  AXI4-Lite registers
   tck         tck        20 ns                   TAP
   ==========  =========  ======================  ===========================

Each clock has its own reset port, and its behaviour is given in the
interface datasheet. Every flop on clk and lite_clk is a scan flop, and
its reset is synchronous, because ASAP7 has no scan flop with an
asynchronous reset. The flops kept out of the chains are listed in
section 7. Data registers that are read only under a valid flag have no
reset: the memory wrappers' input registers, the key store's write-data
registers and the final pass's data registers (microarchitecture
datasheet, sections 5, 6 and 10.8). Every flag, count and state register
is reset.

Setup uncertainty is 27 ps and hold uncertainty 8 ps in every mode. The
slow corner is SS at 0.63 V and 100 C with 5% on-chip variation on cells
and nets, and 10% on the SRAM macros, whose Liberty has a typical corner
only. Hold is also checked at FF.

The four modes are listed below. test_mode and the MBIST enable come from
TAP data registers. scan_enable is a port.

.. table:: Modes

   ========  =======  ========  ===========  =========  ===================================
   Mode      clk      lite_clk  scan_enable  test_mode  Use
   ========  =======  ========  ===========  =========  ===================================
   func      909 ps   1,818 ps  0            0          normal operation
   shift     10 ns    10 ns     1            1          scan shift, both clocks in phase
   capture   909 ps   1,818 ps  0            1          at-speed launch and capture
   mbist     909 ps   1,818 ps  0            0          MBIST engines own the macros
   ========  =======  ========  ===========  =========  ===================================

The MBIST enable is synchronized into clk and granted only at a batch
boundary, with the row port closed, no plan or final pass pending, and
every lane idle. A lane is idle when its final pass, end walks included,
has ended and its last result has been taken, and the grant also waits
for the result chain and the egress to be empty.
When it is cleared, the carry table and lane tables are cleared if its
run was granted, and the row port opens again. An enable that is
cleared before its grant clears no table.

3.1 Clock tree
--------------

The lanes' flops are meant to be clocked with the band's, and clk is
balanced over the whole strip. Each lane has its own tree from its clk
pin. The lane's Liberty view is written from the
routed lane with clocks propagated and a source latency of zero, and it
gives the delay from the clk pin to the lane's flops as
min_clock_tree_path and max_clock_tree_path arcs (at SS for the
sharpest clock edge, 185 to 223 ps rising and 195 to 235 ps falling in
the view of lane_r36). The top's tree builder counts this delay into the
latency of each lane's clk pin, and therefore reaches the lane pins 186
to 220 ps before the band's flops on average. No clock latency is
set anywhere else in the constraints or the flow. A view written from
the placed lane, as CI uses, has no tree and gives an insertion delay
of zero, so the top's tree must only be built on views of a lane with
its tree.

The table below gives the insertion delay of clk from the port to the
flops' clock pins, as the flat timing check of ``make signoff`` measures
it with sign-off's extraction, on lane_r36 and top_r53 (the plain
sign-off of commit ``b383590``, whose layouts are those of lane_r35 and
top_r52 of release 1.4). Each figure is the mean of a flop's early and
late arrival, so the 5% derates cancel. Every mode gives the same
figures, because case analysis changes no clock path.

.. table:: Insertion delay of clk (ps), lane_r36 and top_r53

   ==========  ======  =====================  =====================  ============  ============
   Flops       Count   SS min / mean / max    FF min / mean / max    Offset, SS    Offset, FF
   ==========  ======  =====================  =====================  ============  ============
   band        12,817  378.4 / 390.5 / 416.4  222.2 / 229.0 / 250.3  0             0
   lane 0      17,362  393.4 / 406.7 / 416.7  239.5 / 248.1 / 258.3  +16.1         +19.1
   lane 1      17,362  376.0 / 389.2 / 399.2  223.2 / 231.8 / 242.0  -1.3          +2.8
   lane 2      17,362  388.0 / 401.3 / 411.3  230.4 / 239.1 / 249.2  +10.7         +10.0
   lane 3      17,362  410.3 / 423.6 / 433.6  252.1 / 260.7 / 270.9  +33.0         +31.7
   ==========  ======  =====================  =====================  ============  ============

The offset is a lane's mean less the band's mean. The lanes are clocked
-1.3 to +33.0 ps from the band at SS and +2.8 to +31.7 ps at FF, within
the 38 ps spread of the band's own flops at SS. The outer lanes are the
later ones. The skew over all flops of the strip is 57.7 ps at SS and
48.7 ps at FF. The top's tree reaches the lane pins at 170.9 to
204.2 ps at SS, and each lane adds about 219 ps. Paths between the band
and the lanes are timed flat with these offsets and meet setup and hold
in every mode, with 38.5 ps of setup slack at SS and 8.5 ps of hold
slack at FF. Release 1.2 (lane_r28 and top_r41) gave offsets of +0.6
to +35.4 ps at SS and a strip skew of 60.8 ps at SS.

4 Port budgets
==============

Port budgets count from the mean clock arrival at the registers. The
budgets below are the specification's, and a minimum delay of zero is
assumed for hold.

.. table:: Port budgets

   ==============  ===========  ==========  ==============  ===============
   Interface       Ports        Clock       Input delay     Output delay
   ==============  ===========  ==========  ==============  ===============
   rows            s_rows_*     clk         364 ps          409 ps
   results         m_results_*  clk         364 ps          409 ps
   registers       s_axil_*     lite_clk    909 ps          909 ps
   JTAG            tms, tdi     tck         10 ns           --
   JTAG            tdo          tck (fall)  --              10 ns
   ==============  ===========  ==========  ==============  ===============

A lane's inputs all end at a flop after a few gates and its outputs are
all driven by a flop. Its port budgets are set from the top's wire delays
along the band and down into the lane.

5 Floorplan
===========

The block is a 4:1 strip between the scan-filter engine on its north edge
and the join engine on its south edge. Rows enter on the north edge,
results leave on the east edge toward the output writer, and AXI4-Lite and
JTAG sit on the west edge.

5.1 Sizes
---------

The plan sized a lane from 21,000 cells and the top from 16,000, and the
sign-off plans 42,000 for the lane and 40,000 for the top, whose counter
holds a directory of 256 group IDs in flops (State needed, below), with
a bar of 1.5 times these. Release 1.1 synthesized to 61,431 cells in
the lane and 47,945 at the top, so release 1.2 recovers area with the
function at the ports unchanged. Its
aims are at most 42,000 logic cells in the lane and 45,600 at the top,
buffers and ties aside, and a static drop of at most 1.8% at each rail
of the top.

The cells and registers of each unit are given below. The figures come
from ``make -f flow/level.mk LEVEL=lane unit-area`` (and
``LEVEL=aggregator``), a synthesis that keeps each unit's boundary after
optimizing across it, read with ``scripts/unit_area.py``. Release 1.1 is
the RTL of commit ``01aab01`` with its synthesis script, release 1.2
its own lane RTL with clock gating in synthesis and, in the lane, high
effort, release 1.3 the RTL of commit ``e7c1260`` and release 1.4, at
the top only, the directory counter of commit ``8279147``. The totals lie
within 0.1% of the flat build's. Cells count registers, clock gates and
buffers. Because synthesis optimizes across the boundaries first, a
unit whose RTL did not change can move by a few hundred cells between
two builds.

.. table:: Lane units at synthesis

   ==================  ========  =========  ========  =========  ========  =========
   Unit                1.1       1.1        1.2       1.2        1.3       1.3
                       cells     registers  cells     registers  cells     registers
   ==================  ========  =========  ========  =========  ========  =========
   final_pass          25,492    5,686      17,101    4,680      17,168    4,680
   lane_writer         11,675    7,240      11,516    7,112      11,419    7,112
   rank_select         11,963    2,551      9,699     2,463      9,896     2,470
   group_match         5,883     1,249      5,829     1,249      5,768     1,249
   lane_mbist          1,670     379        1,652     379        1,660     379
   key_store           1,527     300        851       172        777       172
   run_table           1,331     757        1,295     757        1,296     757
   lane own logic      1,070     276        986       276        1,020     276
   result_queue        820       267        737       267        739       267
   total               61,431    18,705     49,666    17,355     49,743    17,362
   ==================  ========  =========  ========  =========  ========  =========

.. table:: Top units at synthesis

   ========================  ========  =========  ========  =========  ========  =========  ========  =========
   Unit                      1.1       1.1        1.2       1.2        1.3       1.3        1.4       1.4
                             cells     registers  cells     registers  cells     registers  cells     registers
   ========================  ========  =========  ========  =========  ========  =========  ========  =========
   counter (hash_counter)    29,491    5,849      27,700    5,849      28,855    6,794      30,411    7,124
   of which read-out         5,992     938        5,720     938        7,754     1,883      2,542     907
   planner                   6,274     1,814      6,156     1,814      6,146     1,814      7,587     2,120
   lane links (4)            3,202     1,427      2,714     1,427      2,664     1,427      2,628     1,427
   link relays (2)           394       370        606       370        604       370        604       370
   MBIST                     1,546     338        1,575     338        1,577     338        1,570     338
   result egress             1,092     322        898       322        894       322        895       322
   AXI4-Lite registers       892       229        893       229        867       229        861       229
   row ingress               818       348        823       348        823       348        823       348
   TAP                       817       246        808       246        808       247        810       247
   scatter router            815       504        817       504        816       504        816       504
   carry table               359       83         333       83         329       83         327       83
   sequencer and resets      274       112        283       112        276       112        269       112
   top own logic             1,971     0          1,642     0          1,654     0          1,588     0
   total                     47,945    11,642     45,248    11,642     46,313    12,588     49,189    13,224
   ========================  ========  =========  ========  =========  ========  =========  ========  =========

State needed
~~~~~~~~~~~~

Most of the lane is state that its function must hold at once. The
table below sets what each large unit holds against what it needs at
the batch rate, with the row path's 8 cycles and the merge at two keys a
cycle. The needed figures follow from the microarchitecture datasheet.

.. table:: Lane state held and needed

   ===================================  ======  ======  ======  =========================================================
   Structure                            1.1     1.2     Needed  Reason
   ===================================  ======  ======  ======  =========================================================
   writer pending keys, 64 x 2 x 32     4,096   4,096   4,096   every group can wait on an odd key on both sides at
                                                                once, and the key macro has no write mask
   writer group state, 64 x 2           2,816   2,688   2,688   remaining rows, next word and half a side; OVER is a
                                                                code of the remaining count
   writer row stages and bases          300     300     240     the writer's stage of the row path
   group IDs and match selects          1,152   1,152   1,152   every row is claimed by ID on both slots each cycle
   run table carried counts             704     704     704     a 28-bit entry has no room for an 11-bit count
   final pass run buffer                1,601   1,079   1,024   one slot pair merging while the next is sorted
   final pass merge units (2)           1,116   1,116   1,116   a stored carried group has no spare words for a
                                                                second merge pass in one unit
   final pass queues, walkers, fetch    1,674   1,192   about   stream queues hold a word for its five-cycle credit
                                                        1,100   loop
   final pass sorter and realigner      683     683     680     eight keys for the network and its layer register
   rank select stages and entries       2,551   2,463   about   seven result entries keep the sorted stream at full
                                                        2,100   rate; the job buffer lets capture and issue overlap
   key-store write data                 256     128     128     a side writes one of its two macros a cycle
   ===================================  ======  ======  ======  =========================================================

At the top the counter holds 256 group IDs of 16 bits (4,096 flops),
256 valid flags, 2 x 256 written flags and 256 settled flags in flops
(microarchitecture datasheet, section 11.1). Every row of both slots
is compared with every entry in one cycle, which needs the IDs in
flops, and the written flags let a batch start without clearing the
banks. Beside them the counter holds the two slot pipelines with their
same-word forwarding and a read-out queue of four quads. The top's
registers did not change in release 1.2. Release 1.3 added 945
registers in the counter's read-out and one in the TAP, which took the
top to 46,313 cells in the unit-area build and 46,401 logic cells at
sign-off. The directory of release 1.4 takes the counter to 30,411
cells and, with the planner's sixteen pending lookups, the top to
49,189 in the unit-area build, and 49,143 logic cells at sign-off
(top_r52).

Recovery items
~~~~~~~~~~~~~~

The items below were measured in a unit-area synthesis of each item
against the build before it, unless marked as an estimate. Cycles are
those of a batch of 256 groups of 16 rows in the testbench's orders.
No item adds a cycle to the row path.

.. table:: Recovery items

   ====  ================================================  ============  ==========  =======  ======
   Item  Change                                            Cells saved   Batch       Risk     Taken
   ====  ================================================  ============  ==========  =======  ======
   A1    synthesis turns register enables into clock       5,066 lane,   0           low      yes
         gates, whose test enables the scan step joins to  2,670 top
         scan_enable
   A2    synthesis at high effort in the lane              2,557         0           low      yes
   A3    synthesis free to join and drop registers         654           0           medium   no
   B1    final pass run buffer of two slot pairs and a     1,250         0           medium   yes
         group queue of two
   B2    final pass fetch in two stages                    556           -2          low      yes
   B3    input reader on stream A's walker                 260           0           medium   yes
   B4    stream B and C queues of two words                369           0           low      yes
   B5    no reset on data registers read only under a      about 1,290   0           medium   yes
         valid flag
   B6    writer OVER coded in the remaining count          163           0           low      yes
   B7    one write-data register for each key-store side   484           0           low      yes
   B8    seven result entries in rank select               162           0           low      yes
   C1    one merge unit for carried and new runs           about 3,400   not built   high     no
   C2    writer pending keys read back from the key store  about 5,700   not built   high     no
   C3    writer pending keys in register-file macros       about 5,700   0           high     no
   C4    one rank product unit for four fractions          about 700     +3          medium   no
   C5    one MBIST sequencer for the four key-store        about 700     0           medium   no
         engines
   C6    rank select issues as it captures, with no job    550 to 790    not known   high     no
         buffer
   D1    counter way bits written as whole rows, no tag    about 1,360   0           medium   no
         in the slot pipelines, fractions and MBIST
         records past the links
   D2    a clock gate for each row of way bits             about 3,230   0           medium   no
   ====  ================================================  ============  ==========  =======  ======

Three plans were followed for the lane. The first (A1, A2) changes
only the synthesis script and takes the lane from 61,431 to 53,808
cells and the top to 45,248. The second (B1 to B8) trims the lane's
storage to what the function needs and drops the reset of data
registers, which lets synthesis gate them, and takes the lane to
49,666. The third looked at the structures that hold the rest. C1 would
need the capacity rule to leave a carried group spare words, which
changes which groups are placed. C2 reads the first key of a word back
before the pair is written, in a macro that later rows may be writing,
and the row path has no arbitration. C3 needs eight more macros than
the 25 of the requirements. C4 to C6 together give about 2,000 cells,
and A3 would leave registers that the sign-off's RTL check cannot pair
by name. The lane therefore stays above 42,000 at 49,666 cells. What
holds the rest is the writer's 6,784 flops of needed state with its two
53-bit 64-way read multiplexers (11,516 cells), the group match's 128
16-bit ID comparators (5,829), the two merge units and the final pass's
run buffer, and rank select's arithmetic.

The top meets its aim with A1 alone, so its RTL is unchanged. D1 and D2
were measured in a unit-area synthesis before clock gating, on a
prototype that was not kept. Both apply to the counter of releases 1.1
to 1.3, which kept its counts in ways, and the directory counter has no
way bits.

Outline
~~~~~~~

The lane core holds the routed lane's standard cells (10,946 um2 in
lane_r20) and its five macros (2,897 um2) at 53% utilization, which
gives 26,173 um2. Its height is chosen so that four lanes side by side
under the band make a strip of four to one, and is then raised so that
the strip is 200 um tall. The bumps stand at a 50 um pitch, and a row of
them counts only where its whole pitch lies on the die, so a strip of
199.3 um would lose its fourth row. The core is therefore 136.62 um
(506 rows) tall, which holds two 42 um key-store macros in a column with
room between them. The width is 26,173 / 136.62 = 191.6 um, raised to
194.184 um, a whole number of 0.432 um steps, where the site grid and
the M5 tracks of the lane's pins meet. A margin of 1.08 um on each side
gives the lane outline.

The strip holds the four lanes side by side under the band. The first
lane starts at 1.296 um, on the 0.432 um grid, the channels are
5.616 um (13 steps), and the last lane ends flush with the core's east
edge, 1.08 um inside the die. The band is 60.48 um tall, the least that
leaves room under the counter banks for the buses to the lanes. The
strip is therefore 1.296 + 4 x 195.264 + 3 x 5.616 + 1.08 = 800.28 um
wide and 1.08 + 137.7 + 60.48 + 1.08 = 200.34 um tall.
``flow/common/size_floorplan.py --lane-cells-um2 10946 --band 60.48
--channel 5.616`` computes these figures. The sizes in use are listed
below, and the outlines are held as sign-off goals.

.. table:: Floorplan sizes

   ============================  ============================  ===============
   Item                          Size                          Goal
   ============================  ============================  ===============
   lane core                     194.184 x 136.62 um           26,530 um2
   lane outline                  195.264 x 137.7 um            26,900 um2
   lane utilization, routed      53% of the core               52% to 54%
   band height                   60.48 um
   channels between lanes        5.616 um                      10 um at most
   die                           800.28 x 200.34 um (3.99:1)   160,400 um2
   ============================  ============================  ===============

Release 1.1 had a lane outline of 200.016 x 147.96 um and a strip of
819.288 x 210.6 um (172,542 um2), sized from the lane's 12,387 um2 of
routed cells.

A placed lane reads up to two points below its routed utilization,
because the clock tree, hold buffers and route repair come later.

5.2 Placement
-------------

* The band runs along the whole north edge. The row ports and the
  counter sit at its centre, the register, JTAG and scan logic at its west
  end, and the result egress at its east end. Pins on the west and east
  edges stay within the band's height, because the lanes block M1 to M6
  below it.
* The four counter banks stand in one row flush with the band's north
  edge, banks 0 and 1 west of banks 2 and 3, each with its pin edge to the
  west and a 10 um channel for its pins. The row ports lie above them on
  every sixth M5 track, tdata[63:0] west of the stream controls and
  tdata[127:64] east of them. The memory grid takes much of M5 over the
  banks, and at a closer pitch the ports' wires turned along the north
  edge on M6 and overflowed it.
* The four lanes sit side by side below the band, lane 0 at the west, with
  their ports on their north edges facing the band. A lane's 370 ports
  take every fourth M5 track in a 71 um row at the centre of its edge.
* Rows stop 5.4 um above the lanes' port faces and below the counter
  banks, and 2 um beside every macro. The wires of the lanes' ports and
  the banks' pins turn in those strips, where cells would take the same
  M2 and M4 tracks.
* In a lane, the four key-store macros stand in two columns of two, flush
  with the west and east core edges. All pins of the macros are on their
  left edge on M4, so the west column is mirrored and every pin edge faces
  the lane's centre. The run table sits at the centre of the south edge.
  The logic fills the centre, with the writer near the ports and the merge
  and rank selection between the macro columns.

5.3 Routing and power grid
--------------------------

Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry VDD and
VSS from a bump array at a 50 um pitch over the whole strip, VDD and VSS
alternating in a checkerboard. Each lane's grid ends on M6 with its supply
pins there, and the top reaches them through M7 straps from the M8 and M9
mesh. Over the band, M5 straps run at a 2.7 um pitch. M6 straps run at
5.4 um in the band's lowest 20 um, where the buses to the lanes take the
horizontal layers, and at 2.7 um above it, around the counter banks.
M5 straps cross each macro to reach its M4 supply stripes. The top's
global route keeps a tenth of each layer in reserve, in place of the
platform's quarter, because detailed routing of the band ended clean on
guides far over the stock capacity. Each
bump is given to the drop analysis as several source points on the M9
straps under its pad.

6 Power
=======

The supply is one VDD and one VSS. The static drop limit is 3% at 1.25
times the power of pass two with all lanes merging, with 1.6 mW for each
256x64 macro, 0.8 mW for each 64x64 and 0.5 mW for each 64x28 on top of
their Liberty power. The drop is measured at 1.0 times the workload's
power, so the limit becomes 3% / 1.25 = 2.4%. The drops of the two levels
add, and the limit is shared as 0.4% inside a lane and 2.0% at the top.

A lane draws about 20 mW over about 0.031 mm2, about 0.65 W/mm2. Each
bump is entered as several points on its straps, because a single point
a bump overstates the drop near it.

The workload run's power window covers its fourth batch, 64 groups of
64 rows with four fractions, from 16 cycles after the last pass-two beat
to the first lane's last result beat. Every group takes the large path,
so all four lanes merge in the key store, and the batch's 256 result
beats leave far below the port's rate of one beat a cycle. A batch of 16-row groups with three or four
fractions is limited by the result port and is not used for this
window.

7 Test
======

7.1 Scan
--------

Scan covers every flop on clk and lite_clk, in four chains a lane and
eight at the top, stitched in placement order after global placement. At
the top, scan channel ``i`` runs through top chain ``i`` and then two lane
chains, so that the eight channels have equal length within 5%. A lockup
latch (DLLx1) sits wherever a chain passes between clk and lite_clk or
between two clock trees. Clock gates are the kit's ICG cell, with the
test enable on test_mode. The RTL's own gates stand behind a wrapper.
Synthesis turns the other register enables into gates as well and
leaves their test enables low, and the layout's scan step joins each of
them to scan_enable after the floorplan. While the chains shift, every
gate is open and every scan flop takes the shift clock. In capture and
in functional mode scan_enable is low, so those gates follow their
enables and the enable logic is tested at speed.

The flops below are kept out of the chains, because they hold the test
setup during shift and must reset without a clock. No chain ends on a
synchronizer's first stage.

.. table:: Flops outside the scan chains

   ================================================  =====  ==========================================
   Flops                                             Count  Reason
   ================================================  =====  ==========================================
   TAP state, IR and IR shift stage, on tck          12     reset by trst_n with tck stopped
   TAP data shift register and tdo, on tck           228    reset by trst_n with tck stopped
   DONE hold of MBIST_RESULT, on tck                 1      reset by trst_n with tck stopped
   test_mode and MBIST enable, on tck                2      hold the test setup during shift
   reset synchronizers of rst_n and lite_rst_n       10     asynchronous assertion of each reset
   result port enable                                3      cleared asynchronously by rst_n
   two-flop synchronizers into clk and tck           6      first stage may go metastable
   ================================================  =====  ==========================================

These 262 flops are all at the top, and the lane has none. The count is the
one that the scan shift simulation finds on the final netlist
(runs/scan_shift.rst).

7.2 MBIST
---------

MBIST is written in RTL. One TAP instruction starts the engines of all 25
macros at once. Each engine runs a six-element march (March C-, 10
operations a word), a checkerboard and its inverse (4 a word) and an
address-parity pattern and its inverse (4 a word), as described in *Study
of methods for checking memory chips of radio-electronic equipment*,
chapter III, sections 2.1 and 2.2. The comparator sits beside each macro.
The 256-word macros set the length, 18 x 256 = 4,608 operations, against
the limit of 20,000 core cycles. Each macro reports pass or fail and its
first failing address in the TAP's MBIST_RESULT register.

8 Memories
==========

The 25 macros are the kit's abstract SRAM views listed below. Each sits
behind a wrapper that holds the BIST multiplexer and registers the macro
inputs. The project writes its own simulation model of each type, because
the kit ships none for the 64x28, one with the wrong ports for the 64x64,
and one for the 256x64 that ORs each write into the old word. The macros'
Liberty has one typical corner, so every figure that rests on their timing
or power is an estimate.

.. table:: Macros

   =====================  =====================  ==============  ==========
   Use                    Macro                  Size (um)       Count
   =====================  =====================  ==============  ==========
   counter banks (top)    fakeregfile_64x64      8.36 x 28.0     4
   carry table (top)      fakeram7_64x28         14.63 x 6.0     1
   key store (lane)       fakeram_256x64         16.72 x 42.0    4 a lane
   run table (lane)       fakeram7_64x28         14.63 x 6.0     1 a lane
   =====================  =====================  ==============  ==========
