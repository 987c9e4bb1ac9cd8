.. ==============================================================
.. interface.rst
.. Ports, registers and what is seen at them
.. ==============================================================

==========================================
Percentile aggregator: ports and registers
==========================================

1 Clocks and resets
===================

The block has three clocks and one reset for each of them. Each reset is
asserted asynchronously and released synchronously inside the block. The
minimum assertion lengths below cover every synchronizer, pipeline and
handshake that the reset must clear.

.. table:: Clock and reset ports

   =============  =====  ===========================================  ==========================
   Port           Dir    Description                                  Minimum reset length
   =============  =====  ===========================================  ==========================
   clk            in     core clock, 909 ps                           --
   rst_n          in     core reset, active low                       16 clk cycles
   lite_clk       in     register clock, clk divided by two           --
   lite_rst_n     in     register reset, active low                   8 lite_clk cycles
   tck            in     JTAG test clock, 20 ns, asynchronous         --
   trst_n         in     JTAG reset, active low, needs no tck edge    20 ns
   =============  =====  ===========================================  ==========================

lite_clk rises with every second rising edge of clk. Both clocks are
defined from time zero and every path between them is timed as synchronous.

1.1 Reset behaviour
-------------------

Each reset is brought into its own clock through two paths. The port
enable is cleared asynchronously as soon as the reset is asserted and set
again at the third rising edge of its clock after the release, so that
the first transfer can be made at the fourth. The synchronous reset of
the logic is a two-flop synchronizer on both edges of the reset, so a
reset that is asserted between two clock edges never reaches the logic
inside a setup window.

* While rst_n is asserted, ``s_rows_tready`` and ``m_results_tvalid``
  are low from the assertion, because the port enable is cleared
  asynchronously. The logic behind them enters its reset state at the
  third rising clk edge after the assertion, once the reset has passed
  its synchronizer, so internal transfers (for example the counter's
  count writes) can go on for up to two cycles while no new row enters.
  The whole core then returns to its reset state: batches in progress
  are lost, the counter's directory, the lane tables and the carry
  table are cleared, and the sticky status and counters in the core
  domain are cleared. The register file keeps its contents.
* rst_n also stops a running MBIST. The engines run on clk, so their
  results, DONE and RUNNING are cleared. DONE and RUNNING read 0 from the
  assertion, ahead of the results, so no capture reads DONE with cleared
  results. The MBIST enable is kept on tck
  and stays set, so MBIST is granted again at the first batch boundary
  after the reset, which comes at once with the core empty, and runs
  from its start.
* A reset shorter than the minimum length is outside this datasheet. One
  that no clk edge samples clears only the port enable, which closes the
  ports for three cycles and leaves the core running.
* While lite_rst_n is asserted, ``s_axil_awready``, ``s_axil_wready``,
  ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low.
  The registers return to their reset values. The core keeps running and
  takes the reset values of the fractions at the next batch start.
* trst_n resets the TAP controller to Test-Logic-Reset, loads IDCODE, and
  clears test_mode and the MBIST enable. A running MBIST stops and its
  results are kept until the next MBIST start.

The first transfer after a reset ends can be made in the first cycle in
which the ready is high. No ready is high before the logic behind it has
left reset.

2 Row stream
============

The row stream is an AXI4-Stream slave on clk with 128-bit data.

.. table:: Row stream ports

   ==================  =====  =====  ===================================================
   Port                Dir    Width  Description
   ==================  =====  =====  ===================================================
   s_rows_tvalid       in     1      beat valid
   s_rows_tready       out    1      beat accepted when tvalid and tready are high
   s_rows_tdata        in     128    slot 0 in [63:0], slot 1 in [127:64]
   s_rows_tkeep        in     16     slot s is present when tkeep[8s] is 1
   s_rows_tlast        in     1      last beat of a pass
   s_rows_tuser        in     1      pass: 0 for pass one, 1 for pass two
   ==================  =====  =====  ===================================================

A row in a slot has the format below. Bits 63 to 49 are reserved and
ignored.

.. table:: Row format

   ========  ===========  ==============================================
   Bits      Field        Description
   ========  ===========  ==============================================
   31:0      key          order-preserving key of an FP32 value
   47:32     group        group ID
   48        continue     the group continues in the next batch
   ========  ===========  ==============================================

The key of an FP32 value ``f`` is ``f ^ 0xFFFFFFFF`` when the sign bit of
``f`` is 1 and ``f | 0x80000000`` otherwise, so that unsigned order of
keys is numeric order of values. Only tkeep[0] and tkeep[8] are read.

A batch is sent twice. The first pass (tuser 0) ends with tlast and the
second pass (tuser 1) ends with tlast. The second pass carries the same
rows as the first, in any order, with each group's rows in the same slot
as in the first pass. A group whose count in a slot differs between the
passes gives MISMATCH. A beat with no slot present
is accepted and ignored, and a tlast on such a beat still ends the pass.

2.1 Flow control
----------------

* In pass one, tready is high in every cycle, whatever the order of the
  rows and their groups. Each beat slot is counted in banks of its own.
* Between the end of pass one and the end of the plan phase of that
  batch, tready is low, whatever the beat's tuser.
* In pass two, tready is high from the cycle after the plan phase ends
  until tlast. No row in pass two waits on another.
* Pass one of the next batch is accepted while the previous batch is in
  its final pass. Its pass two waits until the lanes are free.
* From the cycle in which an MBIST request reaches the core until the
  MBIST enable is cleared, tready is low between batches. A batch whose
  first pass-one beat has been taken keeps the flow control above to its
  pass-two tlast, and MBIST is granted once it has left the block. The
  test program, section 4, gives the latest first beat that is taken.
* A beat whose tuser differs from the pass that the block expects is
  accepted and dropped, and sets STATUS.PROTOCOL. Its rows are not
  counted in DROPPED_ROWS.

3 Result stream
===============

The result stream is an AXI4-Stream master on clk with 64-bit data.

.. table:: Result stream ports

   ==================  =====  =====  ===================================================
   Port                Dir    Width  Description
   ==================  =====  =====  ===================================================
   m_results_tvalid    out    1      beat valid
   m_results_tready    in     1      beat accepted when tvalid and tready are high
   m_results_tdata     out    64     PERCENTILE_CONT in [31:0], PERCENTILE_DISC in [63:32]
   m_results_tuser     out    24     group, fraction index and status, below
   m_results_tlast     out    1      last beat of a group
   ==================  =====  =====  ===================================================

.. table:: Result user field

   ========  ==============  ==============================================
   Bits      Field           Description
   ========  ==============  ==============================================
   15:0      group           group ID
   17:16     fraction        fraction index, 0 to FRACTION_COUNT minus 1
   21:18     status          status code (section 3.1)
   23:22     lane            lane that held the group, also for a refused
                             carried group, 0 for a group that no lane holds
   ========  ==============  ==============================================

Each completed group gives exactly FRACTION_COUNT beats, in fraction
order, with tlast on the last. The beats of one group are contiguous. The
order of groups is free. The tvalid, tdata, tuser and tlast of a beat are
held until it is accepted.

3.1 Status codes
----------------

Each status code below is given on every beat of the group, and sets the
sticky bit of the same name in STATUS.

.. table:: Status codes

   ====  ==============  ==================================================================  ================
   Code  Name            Cause                                                               Data
   ====  ==============  ==================================================================  ================
   0     OK              the group was held whole and its rows matched its counts            results
   1     UNPLACED        the planner found no lane with room for the group                   zero
   2     CARRY_FULL      the group asked to continue, but the carry table was full           results
   3     MISMATCH        pass two gave a side of the group more or fewer rows than pass one  zero
   ====  ==============  ==================================================================  ================

The counter gives an entry to each of the first 256 distinct groups of
a batch, whatever their IDs and the row order. A pass-one row of a
later group finds no entry, is counted in DROPPED_ROWS and sets
STATUS.COUNTER_FULL (function datasheet, section 2.3). No other
pass-one row is lost. Such a group loses all its rows in both slots and
has no result beats, because its ID is not kept. In pass two no lane
claims its rows, so they are counted in DROPPED_ROWS a second time and
set STATUS.MISMATCH. A carried group beyond the 256th is held by its
lane, which drops its pass-two rows without counting them, and it ends
with MISMATCH and zero data.

A row in pass two that no lane claims is counted in DROPPED_ROWS and
sets STATUS.MISMATCH.

4 Register interface
====================

The register interface is an AXI4-Lite slave on lite_clk with 32-bit
data and 8-bit addresses. Ports are s_axil_awvalid, s_axil_awready,
s_axil_awaddr[7:0], s_axil_wvalid, s_axil_wready, s_axil_wdata[31:0],
s_axil_wstrb[3:0], s_axil_bvalid, s_axil_bready, s_axil_bresp[1:0],
s_axil_arvalid, s_axil_arready, s_axil_araddr[7:0], s_axil_rvalid,
s_axil_rready, s_axil_rdata[31:0] and s_axil_rresp[1:0]. Address bits 1
and 0 are ignored.

The slave takes a write once it holds both its address and its data, and
one read at a time. It writes the register at the next lite_clk edge or,
while the B response of the write before is still held, at the edge at
which bready takes that response. A read taken at that edge is done as
well and returns the old value. An address that is not in the map below
gives SLVERR, and a read of it returns zero. A write to a read-only
register changes nothing and gives OKAY. Bits that the map does not list
read as zero and ignore writes. Byte strobes are honoured on read-write
registers and on STATUS.

.. table:: Register map

   ======  ================  ====  ============  ==========================================================
   Offset  Name              Type  Reset         Fields
   ======  ================  ====  ============  ==========================================================
   0x00    ID                RO    0x0A66_0100   block identifier and version
   0x04    CONTROL           RW    0x0000_0001   [2:0] FRACTION_COUNT, 1 to 4; 0 reads as written and acts as 1, 5 to 7 act as 4
   0x08    FRACTION01        RW    0x0000_4000   [15:0] fraction 0, [31:16] fraction 1
   0x0C    FRACTION23        RW    0x0000_0000   [15:0] fraction 2, [31:16] fraction 3
   0x10    STATUS            W1C   0x0000_0000   [0] COUNTER_FULL, [1] UNPLACED, [2] CARRY_FULL, [3] MISMATCH, [4] PROTOCOL
   0x14    STATE             RO    --            [0] BUSY, [1] MBIST_ACTIVE, [2] PASS_TWO_OPEN
   0x18    BATCH_COUNT       RO    0             batches that have left the block (section 4.2), modulo 2^32
   0x1C    DROPPED_ROWS      RO    0             row drops of both passes (section 4.3), saturating at 2^32-1
   0x20    GROUP_COUNT       RO    0             groups of the last plan phase, carried groups and the other
                                                 counter entries, placed or UNPLACED
   0x24    CARRY_COUNT       RO    0             valid entries of the carry table
   ======  ================  ====  ============  ==========================================================

A W1C write clears at the first clk edge after the lite_clk edge that
writes it, and a bit set at that edge stays set. PROTOCOL is set at the
clk edge after the one that accepts the beat that causes it. STATUS,
BATCH_COUNT, DROPPED_ROWS, GROUP_COUNT and CARRY_COUNT are kept in the
core domain and cleared by rst_n, not by lite_rst_n.

4.1 Fractions
-------------

A fraction ``F`` is an unsigned 1.15 number, ``p = min(F, 32768) / 32768``.
The fractions and FRACTION_COUNT are captured at the first accepted beat
of a batch's pass one, and hold for that batch whatever is written later.
The capture takes the registers as they stand after the clk edge that
accepts the first beat, so a write applied at that edge or before it is
captured.
The reset value gives one fraction of 0.5, so the block returns the median
until it is configured.

4.2 Batch count and state
-------------------------

A batch is counted in BATCH_COUNT once its last result beat has left and
every lane has ended its final pass. A lane that stores continuing
groups can end its final pass after the last result beat, and the count
then follows that beat by at most 11,800 cycles (microarchitecture
datasheet, section 10.9). In a batch that gives no result beat, the same
bound counts from the accepted pass-two tlast. Otherwise the count
follows the last result beat within 64 cycles. STATE.BUSY is high from a
batch's first pass-one beat until it is counted, and
STATE.PASS_TWO_OPEN while pass two of a batch is taken.

4.3 Dropped rows
----------------

DROPPED_ROWS counts drop events of both passes, not distinct rows. A row
that finds no counter entry in pass one adds one. A row of pass two that
no lane claims adds one, so a group beyond the 256th of its batch that
is not carried adds its rows in both passes, and an UNPLACED group that
is not carried adds its rows once, in pass two. A row that a lane drops
beyond a side's count adds nothing, and neither does a row of a refused
carried group. The examples below are for groups of 16 rows.

.. table:: DROPPED_ROWS by case

   ==============================================  ============
   Group                                           Added
   ==============================================  ============
   beyond the 256th of its batch, not carried      32
   UNPLACED, not carried                           16
   ==============================================  ============

5 JTAG and test ports
======================

.. table:: JTAG and scan ports

   ==================  =====  =====  ===================================================
   Port                Dir    Width  Description
   ==================  =====  =====  ===================================================
   tms                 in     1      test mode select, sampled on the rising edge of tck
   tdi                 in     1      test data in, sampled on the rising edge of tck
   tdo                 out    1      test data out, changes on the falling edge of tck
   scan_enable         in     1      scan shift enable
   scan_in             in     8      scan channel inputs
   scan_out            out    8      scan channel outputs
   ==================  =====  =====  ===================================================

The TAP follows the controller, instruction register, BYPASS and IDCODE
of IEEE 1149.1, as the TAP of an embedded block with no boundary-scan
register. The chip's own TAP provides the boundary scan of the standard.
The instruction register has 4 bits and captures 0b0101. tdo has no
high-impedance state and is driven low outside Shift-IR and Shift-DR.
Test-Logic-Reset, whether reached by trst_n or by five tck
cycles with tms high, clears test_mode and the MBIST enable.

An MBIST run overwrites every macro. The carry table and the lane tables
are cleared when the enable of a granted run is cleared, so no group is
carried across an MBIST run, and the next batch starts from empty tables.
An enable that is cleared before its grant clears no table and loses no
carried group.

The grant does not wait for the carry table to empty. A group that is
carried when MBIST is granted is dropped with no result beat and no
status, and its rows in the next batch are planned as a new group whose
results cover only those rows. Software must end every continuing group,
with a batch in which none of its rows has the continue bit set, before
it starts MBIST. CARRY_COUNT reads zero once no group is carried.

.. table:: TAP instructions

   ======  ==============  =======  ===================================================================
   Code    Instruction     DR bits  Data register
   ======  ==============  =======  ===================================================================
   0x1     IDCODE          32       0x0A66_A001 (manufacturer field 0x000), loaded by Test-Logic-Reset
   0x8     TEST_MODE       1        captures test_mode, Update-DR sets it to the shifted bit
   0x9     MBIST_CONTROL   1        Update-DR sets the MBIST enable to the shifted bit; captures it
   0xA     MBIST_RESULT    227      captured results, section 5.1
   0xF     BYPASS          1        captures 0
   other   BYPASS          1        captures 0
   ======  ==============  =======  ===================================================================

5.1 MBIST results
-----------------

MBIST_RESULT captures 227 bits, shifted out least significant bit first.
Bit 0 is DONE and bit 1 is RUNNING. Then follow 25 macro records of 9
bits each, record ``m`` at bits ``2 + 9m`` to ``10 + 9m``: bit 0 of the
record is FAIL, and bits 8 to 1 are the first failing word address
(zero-extended for the 64-word macros), zero for a macro that passes.
The record order is given below.

.. table:: MBIST record order

   ========  ======================================================
   Records   Macros
   ========  ======================================================
   0 to 3    top counter banks 0 to 3 (fakeregfile_64x64), slot 0 in 0 and 1
   4         top carry table (fakeram7_64x28)
   5 to 9    lane 0: key store macros 0 to 3, then its run table
   10 to 14  lane 1, in the same order
   15 to 19  lane 2
   20 to 24  lane 3
   ========  ======================================================

DONE and RUNNING read as below from the Update-DR that sets the MBIST
enable. Each reading follows the core by two or three tck cycles, and no
capture reads both bits at 1. The records are valid only while DONE
reads 1.

.. table:: DONE and RUNNING over an MBIST run

   ======================================================  ====  =======
   Interval                                                DONE  RUNNING
   ======================================================  ====  =======
   from the Update-DR that sets the enable to the grant    0     0
   from the grant to the end of the run                    0     1
   from the end of the run until the enable is set again   1     0
   after the enable is cleared during the run              0     0
   after the enable is cleared before the grant            0     0
   ======================================================  ====  =======

Clearing the enable during a run stops it, and the carry table and lane
tables are cleared. STATE.MBIST_ACTIVE is high from the grant until the
enable is cleared.
