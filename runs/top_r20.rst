.. ==============================================================
.. top_r20.rst
.. Row ports at every sixth M5 track
.. ==============================================================

=========================================
Run top_r20: row ports every sixth track
=========================================

1 Purpose
=========

The run takes top_r19's last build (route reserve of a tenth, M6 at
5.4 um over the whole band) and spreads the row ports from every fourth
to every sixth M5 track, 43 um of the north edge in place of 29 um, so
that fewer of their wires turn along the edge on M6. It was built
through GDS at 5 threads and judged with ``signoff run
signoff/aggregator.toml --only slack,electrical,power,ir``.

2 Results
=========

The global route entered detailed routing with one overflowed track::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

at (377.3, 209.2) um, on M6 over the north-west corner of bank 0.
Detailed routing ended with no violation. Sign-off's groups gave::

   PASS  power        5 of 5 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.1859 % (at most 2), 15.3 mV at u_carry.u_table.u_macro (451.357, 206.64)
   figures: power_mw=53.107 period_ns=0.909 setup_slack_ns=0.040614 hold_slack_ns=0.009476

VSS dropped 1.70%. The carry table and banks 2 and 3 stand between the
VDD bumps at x 375 and 475 um of the only bump row in the band
(y 175 um), 30 to 40 um from either, and without the extra M6 pairs the
band's upper part carries their current sideways on half the metal.
The route gained what the drop lost, so the layout is not used.

.. figure:: top_r20_congestion.png

   Global-route demand and overflowed gcell edges (red), top_r20.

3 Other builds
==============

Each of the builds below changed one thing from top_r20 and was built
through GDS. None reached detailed routing with no overflow.

.. table:: Overflow into detailed routing, variations of top_r20

   ====================================================  =================
   Build                                                 Overflowed tracks
   ====================================================  =================
   top_r20                                               1
   bank pin channels of 12 um                            6
   bank pin channels of 16 um                            5
   bank pin channels of 16 um, with the extra M6 pairs   7
   ports every fifth M5 track                            3
   ports on M7, every third or fourth track              6, 4
   100 congestion iterations in place of 30              1
   bank row 1.08 um below the core edge                  1
   bank row 2.16 um below the core edge                  25
   M6 at 2.7 um over the band's macros only              2
   extra M6 pairs kept (drop 15.8 mV in the flow)        7
   ====================================================  =================

The M6 pairs over the macros alone lowered the flow's own drop figure
from 18.3 to 17.7 mV, against 15.8 mV with the pairs over the whole
upper band.
