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
production test over an IEEE 1149.1 TAP.

The block is built in ASAP7 at 1.1 GHz as two levels. The hardened
partition ``lane`` holds the key store, the sorter, the merge and the rank
selection, and is placed four times. The top level ``aggregator`` holds the
row front end, the hash counters, the planner, the carry table, the result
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
   Plan          top         groups placed in lanes, lane tables loaded            88 to 190
   Pass two      top, lanes  rows broadcast, claimed and written to the key store  2,048
   Final pass    lanes       blocks sorted, runs merged, ranks selected            512 a merge pass
   Results       top         result beats leave on the 64-bit stream               groups x fractions
   ============  ==========  ====================================================  ===============

The final pass overlaps the result port. For 256 groups of 16 rows and
four fractions the result port carries 1,024 beats and sets the length of
that phase. The budget below adds the phases and the hand-overs between
them as measured by the workload and order runs of the sign-off run bench
on the release 1.2 RTL. The plan phase is counted from the pass-one tlast
to the first accepted pass-two beat, so it holds the counter's drain and
the planner's latency as well as the merge and the read-out.

.. table:: Batch-time budget for 256 groups of 16 rows

   ====================================================  ================
   Step                                                  Cycles
   ====================================================  ================
   pass one, two rows a cycle in every order             2,047
   plan phase, from the pass-one tlast                   88 to 190
   pass two                                              2,047
   last pass-two beat to the first result beat           69 to 70
   result port, one beat a cycle                         1,024
   total                                                 5,275 to 5,378
   ====================================================  ================

The hand-over from pass two to the first result beat is the difference
between the 1,094 cycles that the workload run gives from the last
pass-two beat to the last result beat and the 1,024 beats of the port.
plan_final leaves the sequencer 8 cycles after the last pass-two beat,
and the first sorted beat leaves the final pass 26 cycles after
plan_final (microarchitecture datasheet, section 10.7). The remaining
cycles are the lane and link registers, rank selection with its 13-cycle
interpolation, the result queue, the result chain and the egress.

A batch of 256 groups of 16 rows without continuing groups therefore
takes 5,188 cycles plus its plan phase, and meets the limit of 5,400
cycles with a plan phase of at most 212 cycles.

Each beat slot has counter banks of its own, so pass one takes two rows
a cycle in every row order and never stalls. The plan phase grows
instead, because the read-out goes through the counter bucket by bucket
and first merges the groups that are split between a way and the
overflow store. The microarchitecture datasheet, section 11.7, derives
its length. It bounds the plan phase at 185 cycles for a batch of 256
groups without carried or continuing groups, which meets the limit. It
bounds it at about 252 for any batch of 256 groups of 16 rows without
carried groups, and at about 236 for one whose groups all continue. A
carried group's settled entry makes its bucket give one entry a cycle,
so a batch with carried groups has no such bound.

A continuing group gives no result beats, but a stored group delays the
final pass of the groups behind it. In the batch in which every group
continues, 192 groups give 768 beats and the batch ends 183 cycles after
the port alone would have ended it. No batch with continuing groups and
a plan phase above 212 cycles has been measured, so the limit is not
shown for such batches.

The order run measures the batch time of each row order and ID set at
the ports, from the first accepted pass-one beat to the last result
beat, and the workload run that of its batch of 256 groups of 16 rows.
The table below gives the figures of the sign-off run bench on the
release 1.2 RTL.

.. table:: Batch times of 256 groups of 16 rows (test=orders and test=workload, release 1.2)

   ==========================================================  ==========  ==========
   Batch                                                       Plan phase  Batch time
   ==========================================================  ==========  ==========
   adversarial order                                           88          5,275
   same set order                                              88          5,275
   clustered order                                             116         5,303
   heavy buckets, all 48 entries                               135         5,323
   workload, first batch                                       148         5,336
   random order                                                150         5,338
   fill order                                                  150         5,338
   every row continuing, 64 carried, 192 CARRY_FULL            187         5,302
   byte-swapped 2 x 128 composite, 44 entries, 40 merged       165         5,352
   crossed split groups, 48 merged                             190         5,378
   ==========================================================  ==========  ==========

Every batch meets the limit of 5,400 cycles. The crossed split groups
reach the bound of the merge and the read-out (microarchitecture
datasheet, section 11.7) and leave the least margin, 22 cycles.

The order run also measures batches that carry groups from the batch
before, which are not batches of 256 groups of 16 rows, so the limit
does not apply to them. They are given in the table below. After the
all-continuing batch, the next one ends the 64 carried groups with 16
new rows each beside 192 new groups of 16. Its carried groups hold
lanes that the first round does not offer, so the first round refuses
new groups at lanes that are already full and later rounds, at one
entry a cycle, place them. A batch of IDs 0x0000 to 0x00FF in which the
64 groups of tag 0 continue is followed by the same IDs with 8 rows
each. That batch's pass one takes 1,023 cycles. Its plan phase starts
only when every lane has ended the final pass of the batch before and
the last result beat of that batch has left the port.

.. table:: Batches with carried groups (test=orders, release 1.2)

   ==========================================================  ==========  ==========
   Batch                                                       Plan phase  Batch time
   ==========================================================  ==========  ==========
   after the all-continuing batch, 64 groups of 32 and 192     1,076       6,488
   of 16
   IDs 0x0000 to 0x00FF, 64 continuing                         88          5,108
   the same IDs with 8 rows, 64 carried groups of 24           2,383       5,780
   ==========================================================  ==========  ==========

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
interface datasheet. Every flop on clk and lite_clk is a scan flop with a
synchronous reset, because ASAP7 has no scan flop with an asynchronous
reset. The exceptions are listed in section 7.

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
When it is cleared, the carry table and lane tables are cleared and the
row port opens again.

3.1 Clock tree
--------------

The lanes' flops are meant to be clocked with the band's, and clk is
balanced over the whole strip. Each lane has its own tree from its clk
pin. The lane's Liberty view is written from the
routed lane with clocks propagated and a source latency of zero, and it
gives the delay from the clk pin to the lane's flops as
min_clock_tree_path and max_clock_tree_path arcs (221 to 256 ps at SS for
the sharpest clock edge). The top's tree builder counts this delay into
the latency of each lane's clk pin, and therefore reaches the lane pins
211 to 237 ps before the band's flops on average. No clock latency is
set anywhere else in the constraints or the flow. A view written from
the placed lane, as CI uses, has no tree and gives an insertion delay
of zero, so the top's tree must only be built on views of a lane with
its tree.

The table below gives the insertion delay of clk from the port to the
flops' clock pins, as the flat timing check measures it on the layouts
of release 1.1 (lane_r13 and top_r30) with sign-off's extraction. Each
figure is the mean of a flop's early and late arrival, so the 5%
derates cancel. Every mode gives the same figures, because case
analysis changes no clock path.

.. table:: Insertion delay of clk (ps), lane_r13 and top_r30

   ==========  ======  =====================  =====================  ============  ============
   Flops       Count   SS min / mean / max    FF min / mean / max    Offset, SS    Offset, FF
   ==========  ======  =====================  =====================  ============  ============
   band        11,236  410.8 / 426.5 / 445.3  242.0 / 250.3 / 264.3  0             0
   lane 0      18,705  436.6 / 448.5 / 460.1  270.8 / 277.7 / 288.6  +22.0         +27.4
   lane 1      18,705  403.0 / 414.9 / 426.5  240.5 / 247.3 / 258.2  -11.6         -3.0
   lane 2      18,705  408.8 / 420.7 / 432.3  245.8 / 252.6 / 263.5  -5.8          +2.3
   lane 3      18,705  427.6 / 439.6 / 451.1  263.2 / 270.1 / 280.9  +13.1         +19.8
   ==========  ======  =====================  =====================  ============  ============

The offset is a lane's mean less the band's mean. The lanes are clocked
between 12 ps before and 22 ps after the band at SS, and between 3 ps
before and 28 ps after it at FF, which is about the 35 ps spread of the
band's own flops at SS. The skew over all flops of the strip is 57.2 ps
at SS and 48.1 ps at FF. The top's tree reaches the lane pins at 192.9
to 225.6 ps at SS, and each lane adds about 222 ps. Paths between the
band and the lanes are timed flat with these offsets and meet setup and
hold in every mode. Release 1.0 (lane_r14 and top_r22) gave offsets of
-4.6 to +25.7 ps at SS and -0.6 to +24.1 ps at FF.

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

The plan sized a lane from 21,000 cells. The lane as built synthesizes
to about 61,000 cells, most of them flops that hold the writer's pending
keys and the final pass's queues, and the top's own logic to about
47,000, the largest part of it the pass-one counter with its two bank
pairs, overflow store and read-out. Both stay within 1.5 times the sign-off's planned sizes
of 42,000 and 32,000.

The lane core holds the routed lane's standard cells (12,387 um2 in
lane_r10) and its five macros (2,897 um2) at 53% utilization, which
gives 28,838 um2. The core keeps a height of 145.8 um (540 rows), which
holds two 42 um key-store macros in a column with room between them and
keeps the strip's height. The width is 28,838 / 145.8 = 197.8 um, raised
to 197.856 um, a whole number of 0.432 um steps, where the site grid and
the M5 tracks of the lane's pins meet. A margin of 1.08 um on each side
gives the lane outline.

The strip holds the four lanes side by side under the band. The first
lane starts at 1.296 um, on the 0.432 um grid, the channels are
5.616 um (13 steps), and the last lane ends flush with the core's east
edge, 1.08 um inside the die. The band is 60.48 um tall, the least that
leaves room under the counter banks for the buses to the lanes. The
strip is therefore 1.296 + 4 x 200.016 + 3 x 5.616 + 1.08 = 819.288 um
wide and 1.08 + 147.96 + 60.48 + 1.08 = 210.6 um tall.
``flow/common/size_floorplan.py`` computes these figures. The sizes in
use are listed below.

.. table:: Floorplan sizes

   ============================  ============================  ===============
   Item                          Size                          Goal
   ============================  ============================  ===============
   lane core                     197.856 x 145.8 um            28,838 um2
   lane outline                  200.016 x 147.96 um           29,600 um2
   lane utilization, routed      53% of the core               52% to 54%
   band height                   60.48 um
   channels between lanes        5.616 um                      10 um at most
   die                           819.288 x 210.6 um (3.89:1)   172,700 um2
   ============================  ============================  ===============

A placed lane reads up to two points below its routed utilization,
because the clock tree, hold buffers and route repair come later.

5.2 Placement
-------------

* The band runs along the whole north edge. The row ports and the hash
  counters sit at its centre, the register, JTAG and scan logic at its west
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
them to test_mode after the floorplan.
With test_mode set, every gate is open and every scan flop takes the
shift clock. In functional mode test_mode is low, which is the value
that synthesis gave those pins.

The flops below are kept out of the chains, because they hold the test
setup during shift and must reset without a clock. No chain ends on a
synchronizer's first stage.

.. table:: Flops outside the scan chains

   ================================================  =====  ==========================================
   Flops                                             Count  Reason
   ================================================  =====  ==========================================
   TAP state, IR and IR shift stage, on tck          12     reset by trst_n with tck stopped
   TAP data shift register and tdo, on tck           228    reset by trst_n with tck stopped
   test_mode and MBIST enable, on tck                2      hold the test setup during shift
   reset synchronizers of rst_n and lite_rst_n       10     asynchronous assertion of each reset
   result port enable                                3      cleared asynchronously by rst_n
   two-flop synchronizers into clk and tck           6      first stage may go metastable
   ================================================  =====  ==========================================

These 261 flops are all at the top; the lane has none. The count is the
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
   hash counters (top)    fakeregfile_64x64      8.36 x 28.0     4
   carry table (top)      fakeram7_64x28         14.63 x 6.0     1
   key store (lane)       fakeram_256x64         16.72 x 42.0    4 a lane
   run table (lane)       fakeram7_64x28         14.63 x 6.0     1 a lane
   =====================  =====================  ==============  ==========
