.. ==============================================================
.. lane_r5.rst
.. First whole sign-off run of the routed lane
.. ==============================================================

==========================================
Run lane_r5: first whole lane sign-off run
==========================================

1 Purpose
=========

The lane was built from a clean export of commit 7dafa61 through GDS,
with its macros on the M4 tracks (lane_r4) and the scan outputs' nets
named after their ports, and ``signoff run signoff/lane.toml`` was run
whole on it.

2 Results
=========

The run took 42 minutes and ended::

   SIGNOFF FAIL lane (not signed off): 21 passed; failed: coverage, mutants,
   gatesim, structure, ir; open: bench

Timing, layout and decks passed. The main figures of the run are below.

.. table:: Lane at commit 7dafa61

   ============================  ======================
   Figure                        Value
   ============================  ======================
   Synthesized cells             61,129 (limit 63,000)
   Setup slack, every mode       +32.6 ps
   Hold slack, every mode        +7.6 ps (FF)
   Router violations, opens      0
   DRC, LVS                      pass
   Power (merge window)          44.3 mW
   Static drop, VDD / VSS        0.98% / 0.90% (limit 0.4%)
   ============================  ======================

3 Failures and their causes
===========================

``structure`` failed on the ``[[allow]]`` entry for lockup latches,
which matches nothing: every lane flop is on one clock tree, so the
stitch puts no latch in the lane. The entry was removed.

``ir`` failed at the run table::

   fail drop/VDD: 0.97871 % (at most 0.4), 6.85 mV at u_runs.u_sram.u_macro (103.921, 4.224)
   fail drop/VSS: 0.90314 % (at most 0.4), 6.32 mV at u_runs.u_sram.u_macro (103.921, 3.84)

The drop analysis draws each macro's current at one node on the supply
stripe nearest its centre. The run table's eight M4 stripes met the
core's M5 straps, 5.4 um apart, in 24 two-cut vias, and the nearest M6
strap was 2.3 um away along M5. Run lane_r6 redraws the grid there.

``bench`` is open, and ``coverage``, ``mutants`` and ``gatesim`` fail,
on the top testbench's ``test=orders`` run, whose batch time misses in
pass one outside the lane (tb/pending). ``gatesim`` also fails
``test=mbist`` on both netlists::

   ERROR key-store fault: record 16 reads fail 0 address 0x00, expected fail at 0x5a

The bench injects its key-store fault into the memory model whose
hierarchical name ends in ``u_lane2.u_store.g_macro[1].u_sram.u_macro``.
In a netlist that instance is one escaped name,
``u_store.g_macro\[1\].u_sram.u_macro``, so no fault is injected and the
MBIST finds none. The run passes on the RTL.

4 Not checked
=============

The macros' timing and power rest on typical-only views, so the slack
near them and the drop figures are estimates.
