.. ==============================================================
.. top_r14.rst
.. Pin channels blocked and M6 thinned over the buses
.. ==============================================================

===================================================
Run top_r14: blocked pin channels, thinner M6
===================================================

1 Purpose
=========

On the compact lane of lane_r13 two changes were tried:

* a placement blockage over each band memory's 10 um pin channel, to
  keep counter cells off the tracks that the pins turn on;
* the band's M6 straps at 5.4 um in its lowest 20 um, where the buses
  to the lanes run, and at 2.7 um above it, where the drop is highest.

The first attempt stopped at detailed placement::

   [WARNING DPL-9532] 774 of them are fixed and lie under a placement
   blockage, first PHY_EDGE_ROW_749_5_Right_7.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

because the end caps of the channel rows lay under the blockage. The
blockages were then cut 1 um short of each row end.

2 Results
=========

The global route's M6 capacity rose from 708,630 to 756,890 tracks, but
the overflow into detailed routing rose to 109 tracks on 99 edges, 81
of them at the banks (x 350 to 450 um, y 170 to 220 um). The counter
cells pushed out of the channels packed more densely under the banks.
The router left no violation.

3 Decision
==========

The blockages were removed. The thinner M6 over the buses was kept and
judged alone in top_r15.

4 Not checked
=============

The layout was not finished, so no timing was read.
