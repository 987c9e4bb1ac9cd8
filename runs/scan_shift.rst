.. ==============================================================
.. scan_shift.rst
.. Scan shift simulation of the lane and the top
.. ==============================================================

==========================================
Scan shift simulation of the lane and top
==========================================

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

2 The top
=========

The committed top outline could not be floorplanned with lanes of
lane_r1's height, because its band holds too few east pins::

   Error: floorplan.tcl, 117 pins.tcl: 91 east ports do not fit within the band

A private export of commit f1a9c8d was therefore placed with a die of
791.208 x 205.200 um, together with its own lane, and
``tools/scan_shift.sh aggregator`` was run on it with
``SCAN_STAGE=3_place``. The netlists of the top and of the lane, about
364,000 cells with the four lane copies, took 17 s from netlist writing
to verdict. The stitch reported 9,180 flops in 8 chains and 9 lockup
latches, and the trace found the same.

.. table:: Top runs of the scan shift simulation

   ========================================  ======  ================================================
   Run                                       Result  Report
   ========================================  ======  ================================================
   private placement, TEST_MODE set          pass    8 channels of 12,923 to 12,930, 0 wrong
   same netlist, TEST_MODE step left out     fail    every bit of every channel wrong (unknown)
   ========================================  ======  ================================================

Without test_mode the clock gates stay closed and their flops hold
unknown values, so the second run confirms that the bench's TAP
sequence reaches test_mode. That run took 2 min 47 s, because the
unknown values keep the whole design busy.

Before the top existed, a small design was synthesized and stitched
outside the repository with the same structure: two top chains on clk
and lite_clk with lockup latches, the block's TAP and two copies of a
block with two chains and a clock gate. It passed, and failed without
the TEST_MODE step, as the top later did.

3 Findings
==========

The simulator warned that ``scan_port_scan_out_0`` and the ports after
it each name both a buffer and a net, in the lane's netlist and in the
top's. The stitch gives the
port buffer and its output net the same name, which Verilog does not
allow in one module, so a stricter reader may refuse the netlist.

4 Final netlists
================

``make scan-shift`` was run on the final databases of the sign-off
layouts (lane_r6 and top_r7, commit eba973c; rebuilt byte for byte from
a clean checkout at commit 1c553a0). It traced and flushed every chain
of the lane, and every channel of the top through its lane chains, in
28 s::

   scan_shift: lane chain 0: 4677 flops, inverts 1, 0 lockup latches
   scan_shift: lane chain 3: 4674 flops, inverts 0, 0 lockup latches
   scan_shift: lane: 18705 scan flops, 0 off the chains, 0 plain flops
   scan_shift: PASS
   scan_shift: aggregator chain 0: 10597 flops, inverts 1, 2 lockup latches
   scan_shift: aggregator chain 7: 10587 flops, inverts 1, 1 lockup latches
   scan_shift: aggregator: 9937 scan flops, 0 off the chains, 261 plain flops
   scan_shift: chain 0 length 10597 inverts 1: 65 bits compared, 0 wrong
   scan_shift: chain 7 length 10587 inverts 1: 75 bits compared, 0 wrong
   scan_shift: PASS

The 261 plain flops are those that the specification lists outside the
chains (section 7.1): the TAP's registers on tck, test_mode, the MBIST
enable, the reset synchronizers, the result port enable and the two-flop
synchronizers. ``make chains`` wrote the chain and TAP description of
both levels from the same netlists in 11 s, with the same lengths,
inversions and lockup latches.

5 Not checked
=============

Both levels were simulated with zero-delay cells and a 50 ps delay on
flop and latch outputs, so shift timing is not checked here; sign-off
times shift mode. The bad inputs of sections 1 and 2 were tried on the
placed netlists, not again on the final ones.
