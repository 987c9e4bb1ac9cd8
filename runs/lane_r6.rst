.. ==============================================================
.. lane_r6.rst
.. Lane power grid redrawn at the macros for the drop limit
.. ==============================================================

=================================================
Run lane_r6: lane grid at the macros, drop met
=================================================

1 Purpose
=========

Run lane_r5 failed the lane's static drop limit of 0.4% at the run
table (0.98% VDD, 0.90% VSS). The drop analysis draws each macro's
current at one node on the supply stripe nearest the macro's centre,
so the grid must be strong right there. This run redraws the grid and
takes the lane through a second whole sign-off run, from a clean export
of commit 94e4280.

2 Changes
=========

``flow/lane/pdn.tcl`` was changed in two steps, each judged with
``signoff run --only ir`` on a scratch build of the same netlist:

* Each macro type got a macro grid with M5 straps of its own and
  M5-to-M6 vias, and the core's M5 pitch went from 5.4 to 2.7 um.
* The run table got wide M5 straps (0.312 um on a 0.768 um pitch, five
  cuts a via instead of two), a grid halo of 1 um so that the core's
  rail vias above it are no longer removed (PDN-0195 had dropped seven
  of them), and the core's M6 pair was moved, VSS first, to lie over
  the run table's two middle stripes.

The drop read at each step is listed below.

.. table:: Static drop of the lane at the merge window's power

   ============================  ==========  ==========  =====================
   Grid                          VDD         VSS         Worst place
   ============================  ==========  ==========  =====================
   lane_r5                       0.98%       0.90%       run table
   Macro straps, M5 at 2.7 um    0.67%       0.45%       run table
   Run table straps, M6 moved    0.27%       0.27%       run table (1.89 mV)
   ============================  ==========  ==========  =====================

The key-store macros fell from about 2.0 to 0.7 mV at the first step,
and the worst standard cell from 2.82 to 1.41 mV (VDD).

3 Whole run
===========

.. figure:: lane_r6_routed.png

   Routed lane, M2 to M6: key-store columns at the west and east edges,
   the run table at the centre of the south edge, ports along the north
   edge.

The lane routed with no violation and 2 tracks of global-route
overflow. The whole run ended::

   SIGNOFF FAIL lane (not signed off): 25 passed; failed: mutants, gatesim

Timing, layout, decks, coverage and bench passed, with setup slack
+53.8 ps (SS) and hold slack +8.5 ps (FF) in every mode, and 45.3 mW.
The two failures are the testbench's:

* ``mutants``: 24 of 30 caught, 80% against 85%; survivors in the MBIST
  compare register, the key store's request select and the run table's
  load index.
* ``gatesim``: ``test=mbist`` on both netlists found no key-store fault,
  as in lane_r5. Commit 6c53f25 matches the faulted macro's name by its
  parts, so netlists match too.

4 Not checked
=============

The drop and power figures rest on the macros' Liberty and the power
added for them, and are estimates.
