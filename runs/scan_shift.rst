.. ==============================================================
.. scan_shift.rst
.. Scan shift simulation of the lane
.. ==============================================================

=====================================
Scan shift simulation of the lane
=====================================

1 Runs
======

``make scan-shift-lane SCAN_STAGE=3_place`` was run on the placed
database of run lane_r1 and on copies of its netlist with one fault
each. Tracing the 70,000-cell netlist took about 6 s and the simulation
of 5,955 shift edges about 3 s. The runs are listed below.

.. table:: Runs of the scan shift simulation

   ===============================================  ======  =============================================
   Netlist                                          Result  Report
   ===============================================  ======  =============================================
   run lane_r1, 3_place                             pass    4 chains, 65 to 68 bits each, 0 wrong
   copy, one SE in chain 1 tied low                 fail    chain 1: 59 of 65 bits wrong
   copy, one CLK in chain 2 tied low                fail    chain 2: 65 of 65 bits wrong (unknown)
   copy, one SI in chain 0 tied low                 fail    trace: chain 0 reaches nothing after a flop
   run lane_r1, chain 0 expected one flop longer    fail    chain 0: 34 of 65 bits wrong
   ===============================================  ======  =============================================

The passing run reported::

   scan_shift: chain 0 length 5891 inverts 1: 65 bits compared, 0 wrong
   scan_shift: chain 1 length 5891 inverts 1: 65 bits compared, 0 wrong
   scan_shift: chain 2 length 5891 inverts 1: 65 bits compared, 0 wrong
   scan_shift: chain 3 length 5888 inverts 0: 68 bits compared, 0 wrong

The faults were put at chain 1 position 3,000
(``u_writer.g_side[1].g_group[11].state[20]``), chain 2 position 100
(``u_results.g_entry[5].beat[78]``) and chain 0 position 10
(``u_final.u_walker_c.base[22]``). With its SE low the first flop takes
its functional input, so the bits behind it arrive at random. With its
clock low the second holds an unknown value. The cut SI stops the trace
before any simulation::

   scan_shift: chain 0: after u_final.u_walker_c.base[13]$_SDFFE_PP0P_ the scan path reaches nothing

2 The top's structure
=====================

The top is not placed yet. To exercise what only the top has, a small
design was synthesized and stitched outside the repository: two top
chains of six flops on clk and lite_clk with lockup latches between the
clocks, the block's TAP for test_mode, and two copies of a block with
two chains each and a clock gate. Both channels of 18 flops passed.
Without the TEST_MODE step the same run failed on every bit of both
channels, because the gated flops of the block received no clock.

3 Findings
==========

The simulator warned that ``scan_port_scan_out_0`` to ``_3`` each name
both a buffer and a net in the lane's netlist. The stitch gives the
port buffer and its output net the same name, which Verilog does not
allow in one module, so a stricter reader may refuse the netlist.

4 Not checked
=============

The lane was simulated after placement only, with zero-delay cells and
a 50 ps delay on flop and latch outputs, so shift timing is not
checked here. The top's channels are not simulated until the top has a
placed database.
