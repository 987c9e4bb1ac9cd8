.. ==============================================================
.. test_results.rst
.. Scan and MBIST results on the final netlists
.. ==============================================================

=============================================
Scan and MBIST results on the final netlists
=============================================

1 Build
=======

The results below come from the final layouts, those of commit
``5b65e0c``, which ``make signoff`` from a clean checkout signed off as
lane_r14 and top_r22. The scan shift ran inside that ``make signoff``.
The chain descriptions and the netlist MBIST ran on a second build of
the same commit's layouts at the same 5 threads, whose final DEFs are
byte for byte those of the sign-off (SHA-256 ``58965dc6edf62110...`` at
the top and ``ae8c91effe9cbd7a...`` at the lane), with ``make handoff``
and ``make mbist-netlist``.

2 Scan shift
============

``make scan-shift`` traced and flushed every chain of the lane's final
netlist, and every channel of the top's through its lane chains. It
reported::

   scan_shift: lane chain 0: 4677 flops, inverts 1, 0 lockup latches
   scan_shift: lane chain 3: 4674 flops, inverts 0, 0 lockup latches
   scan_shift: lane: 18705 scan flops, 0 off the chains, 0 plain flops
   scan_shift: chain 3 length 4674 inverts 0: 68 bits compared, 0 wrong
   scan_shift: PASS
   scan_shift: aggregator chain 0: 10777 flops, inverts 1, 2 lockup latches
   scan_shift: aggregator chain 7: 10772 flops, inverts 0, 1 lockup latches
   scan_shift: aggregator: 11382 scan flops, 0 off the chains, 261 plain flops
   scan_shift: chain 7 length 10772 inverts 0: 70 bits compared, 0 wrong
   scan_shift: PASS

The chains of both levels are listed below.

.. table:: Chains of the final netlists

   ==========  =====================  =====================  ========  =======
   Level       Chains                 Flops                  Inverts   Lockups
   ==========  =====================  =====================  ========  =======
   lane        0, 1, 2                4,677 each             yes       0
   lane        3                      4,674                  no        0
   aggregator  0                      10,777                 yes       2
   aggregator  2, 4, 6                10,777 each            yes       1
   aggregator  1, 3, 5                10,774 each            no        1
   aggregator  7                      10,772                 no        1
   ==========  =====================  =====================  ========  =======

The longest and shortest top channels differ by 5 flops (0.05%),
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

On the final netlists, from a random register start, each run took
between 40 and 60 minutes of simulation for each MBIST run and each
readout. The readout lines were::

   key-store fault: DONE seen 4818 cycles after the enable update
   mbist_readout: readout 1 at 12927.3 ns: DONE 1 RUNNING 0
   mbist_readout: readout 1 failing records: 16@5a
   fault in every macro: DONE seen 4818 cycles after the enable update
   mbist_readout: readout 2 at 23047.3 ns: DONE 1 RUNNING 0
   mbist_readout: readout 2 failing records: 0@21 1@21 2@21 ... 23@21 24@21
   low-byte fault in every macro: DONE seen 4818 cycles after the enable update
   mbist_readout: readout 3 failing records: 0@0c 1@0c 2@0c ... 23@0c 24@0c

and for ``test=mbist_midpass``::

   mbist_readout: readout 1 at 11704.2 ns: DONE 1 RUNNING 0
   mbist_readout: readout 1 failing records: none
   mbist_netlist: PASS

Every MBIST run ended 4,818 core cycles after the enable update, within
the 20,000 of the specification, and each readout gave the records
expected in the table above, so the readout does tell a failing macro
and its first failing address from a passing one. After the third readout, ``test=mbist``
goes on to a reset in mid MBIST and to TAP resets, and then ended::

   mbist_netlist: mbist: reset in MBIST: DONE seen 4692 cycles after the reset ends
   mbist_netlist: PASS

Both netlist runs passed.

4.1 Release 1.1
---------------

``make mbist-netlist`` was run again on the final netlists of release
1.1's layouts, from a build whose final DEFs are byte for byte those of
its clean sign-off (top ``5c34e5427698f05f...``, lane
``ae8c91effe9cbd7a...``). ``test=mbist`` gave the records of the table
above and passed::

   key-store fault: DONE seen 4818 cycles after the enable update
   mbist_readout: readout 1 failing records: 16@5a
   fault in every macro: DONE seen 4818 cycles after the enable update
   mbist_readout: readout 2 failing records: 0@21 1@21 2@21 ... 23@21 24@21
   low-byte fault in every macro: DONE seen 4818 cycles after the enable update
   mbist_readout: readout 3 failing records: 0@0c 1@0c 2@0c ... 23@0c 24@0c
   reset in MBIST: DONE seen 4692 cycles after the reset ends
   BENCH PASS

The ``test=mbist_midpass`` run on those netlists had not ended when
this record was written, so it is not reported for release 1.1.

5 Not checked
=============

Both simulations run with zero-delay cells and a 50 ps delay on flop and
latch outputs, so shift and MBIST timing are not checked here. Sign-off
times the shift and mbist modes.
