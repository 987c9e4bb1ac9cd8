.. ==============================================================
.. top_r11.rst
.. Top on the 819 um strip, congestion read
.. ==============================================================

=============================================
Run top_r11: top on the 819 um strip
=============================================

1 Purpose
=========

The top was built on the new strip (819.288 x 210.6 um) and the lane
views of lane_r11, from commit 901881c, through GDS at 5 threads. The
run records where the global route still overflows before detailed
routing. The last tops (top_r7 to top_r10) had entered detailed routing
with 205 overflowed tracks, against a rule of none.

2 Results
=========

The top routed with no router violation, and met timing in every mode
(flow timing on the final extraction, tables as they stand). Its figures
are compared with the last whole run below.

.. table:: Top on the old and the new strip

   ============================  ====================  ====================
   Figure                        top_r10               top_r11
   ============================  ====================  ====================
   Die                           851.3 x 210.6 um      819.3 x 210.6 um
   Overflow, first route         not kept              36 tracks
   Overflow into detailed route  205 tracks            34 tracks
   Router violations             0                     0
   Setup, SS                     +53.8 ps (sign-off)   +15.5 ps (flow)
   Hold, FF                      +9.5 ps (sign-off)    +9.3 ps (flow)
   Cells                         55,546                55,045
   SLVT share                    7.1%                  8.1%
   Hold buffers, share of area   3.88%                 4.13%
   ============================  ====================  ====================

3 Where the route overflows
===========================

The global route ended with::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1405483        223345           15.89%             1 /  0 /  9
   M4             1327240        345173           26.01%             1 /  0 / 22
   M6              708630        181685           25.64%             1 /  0 /  4
   Total          7421431        999179           13.46%             3 /  1 / 36

Nearly all of it is on the horizontal layers M2, M4 and M6, and the
vertical layers M5 and M7 stay almost empty (5.2% and 2.2%). The map
below (``make congestion-picture``) shades the horizontal demand and
marks every overflowed gcell edge in red. The edges lie in two places:
in the lowest 10 um of the band, just above the port rows of lanes 1
to 3, and at the counter banks, along their west pin edges and below
their lower corners.

.. figure:: top_r11_congestion.png

   Global-route demand on M2, M4 and M6 and overflowed edges (red),
   top_r11.

The placement picture showed the band's logic packed at its centre and
in a thin line right above the lanes, with the west and east thirds of
the band nearly empty. The nets on the overflowed edges are the lanes'
ports with their links, repair buffers and the scatter router's
stages, and at the banks the counter's connections to the bank pins.

4 Not checked
=============

No sign-off group was run on this layout. Top_r12 to top_r16 tried the
fixes in turn.
