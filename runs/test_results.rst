.. ==============================================================
.. test_results.rst
.. Scan and MBIST results on the final netlists
.. ==============================================================

=============================================
Scan and MBIST results on the final netlists
=============================================

1 Build
=======

The results below come from a trial of the hand-off in a separate
worktree at commit ``d2f80bb``, whose RTL, constraints and layout
scripts are those of commit ``45a6a44``. Both levels were built from RTL
to GDS with ``make -f flow/level.mk LEVEL=lane finish final-def gds``,
then ``views``, then the same for the top, at 4 threads. The sign-off
layouts are built at 8 threads, at which alone they repeat exactly, so
this build is not a sign-off layout, and the sign-off command was not
run on it. Its chain lengths fall in the ranges recorded for the
sign-off runs lane_r10 and top_r10. **Every figure here is to be refreshed from the final
``make signoff`` from a clean checkout**, with ``make scan-shift``,
``make chains`` and ``make mbist-netlist`` run on its build.

2 Scan shift
============

``make scan-shift`` traced and flushed every chain of the lane's final
netlist, and every channel of the top's through its lane chains, in
1 min 7 s on one simulator thread. It reported::

   scan_shift: lane chain 0: 4677 flops, inverts 1, 0 lockup latches
   scan_shift: lane chain 3: 4674 flops, inverts 0, 0 lockup latches
   scan_shift: lane: 18705 scan flops, 0 off the chains, 0 plain flops
   scan_shift: chain 3 length 4674 inverts 0: 68 bits compared, 0 wrong
   scan_shift: PASS
   scan_shift: aggregator chain 0: 10597 flops, inverts 1, 2 lockup latches
   scan_shift: aggregator chain 7: 10587 flops, inverts 1, 1 lockup latches
   scan_shift: aggregator: 9937 scan flops, 0 off the chains, 261 plain flops
   scan_shift: chain 7 length 10587 inverts 1: 75 bits compared, 0 wrong
   scan_shift: PASS

The chains of both levels are listed below.

.. table:: Chains of the final netlists

   ==========  =====================  =====================  ========  =======
   Level       Chains                 Flops                  Inverts   Lockups
   ==========  =====================  =====================  ========  =======
   lane        0, 1, 2                4,677 each             yes       0
   lane        3                      4,674                  no        0
   aggregator  0                      10,597                 yes       2
   aggregator  2, 4, 6                10,597 each            yes       1
   aggregator  1, 3, 5                10,594 each            no        1
   aggregator  7                      10,587                 yes       1
   ==========  =====================  =====================  ========  =======

The longest and shortest top channels differ by 10 flops (0.09%),
within the 5% of the specification. The check was seen to fail on bad
netlists earlier (runs/scan_shift.rst), not again on these.

3 Chain and TAP description
===========================

``make chains`` wrote both descriptions from the same netlists, with
the lengths, inversions and lockup latches above. The top's description
now also holds the bit fields of every TAP data register: IDCODE as
version 0x0, part 0xA66A, manufacturer 0x000 and the marker bit, and
MBIST_RESULT as DONE, RUNNING and the FAIL bit and 8-bit address of all
25 records. The listing reads::

   # instruction 0xA MBIST_RESULT: 227 bits, captured results, section 5.1
   #   [0] DONE
   #   [1] RUNNING
   #   [2] FAIL0 top hash counter banks 0 to 3 (fakeregfile_64x64), macro 0 of the row

With a copy of the interface datasheet that lacks the last row of the
record order, the script stopped with an error instead of writing a
description::

   chain_description: the record order covers 20 of 25 records

4 MBIST on the final netlist
============================

``make mbist-netlist`` runs the testbench's ``test=mbist`` and
``test=mbist_midpass`` on the top's final netlist, with the lane's final
netlist in its four places, in the simulator from a random register
state. scripts/mbist_readout.sv watches the JTAG pins and prints every
227-bit MBIST_RESULT scan record by record, so each macro's pass or fail
and first failing address stand in the log. ``test=mbist`` starts
MBIST three times, with a fault in one key-store macro of lane 2
(record 16, word 0x5A), with a fault in every macro at word 0x21 and
with one in every macro's lowest byte at word 0x0C. ``test=mbist_midpass``
requests MBIST in mid pass two and reads a run without faults.

The expected records are listed below.

.. table:: Expected MBIST records

   ========================  ================================  ===============
   Run                       Records that fail                 First address
   ========================  ================================  ===============
   mbist, one fault          16 (lane 2, key store macro 1)    0x5A
   mbist, every macro        0 to 24                           0x21
   mbist, lowest byte        0 to 24                           0x0C
   mbist_midpass             none                              --
   ========================  ================================  ===============

In the trial build, ``test=mbist`` ran on one thread from a random
register start. Its first MBIST run reached DONE after about 44 minutes
of simulation::

   key-store fault: DONE seen 4818 cycles after the enable update

Ten minutes later its first readout had not yet been printed, and the
record was closed with the run still going. **The records of the 25
macros, the two other fault runs and ``test=mbist_midpass`` are open on
this build, and must be taken on the final build**, which needs a few
hours on one thread. The last sign-off's gate-level runs, on the same RTL and
a layout built at 8 threads, read DONE 4,818 cycles after the enable
update in all three runs and passed every record check
(runs/signoff_aggregator.rst, top_r8).

5 Not checked
=============

Both simulations run with zero-delay cells and a 50 ps delay on flop and
latch outputs, so shift and MBIST timing are not checked here. Sign-off
times the shift and mbist modes. The readout was not seen to fail on a
bad input, because no netlist run had ended.
