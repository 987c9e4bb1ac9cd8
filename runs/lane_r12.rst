.. ==============================================================
.. lane_r12.rst
.. Lane with its ports spread along the north edge
.. ==============================================================

=============================================
Run lane_r12: ports spread along the edge
=============================================

1 Purpose
=========

In top_r11 the top's global route overflowed the horizontal layers just
above the lanes' port rows, where 370 ports stood every fourth M5 track
(0.192 um) in 71 um of the lane's 200 um edge. This run spread the ports
between the two key-store columns at the widest whole number of tracks,
nine (0.432 um), over 159 um. It was built from commit 32d4bd2 on the
outline of lane_r11.

2 Results
=========

The lane closed as well as lane_r11. Its figures are listed below, with
flow timing on the final extraction and the tables as they stand. The
sign-off figures come from ``signoff run signoff/lane.toml --only
slack,electrical --out build/so-lane-2``, which passed both groups.

.. table:: Lane with compact and spread ports

   ============================  ====================  ====================
   Figure                        lane_r11              lane_r12
   ============================  ====================  ====================
   Port row                      71 um at 0.192 um     159 um at 0.432 um
   Utilization, routed           52.2%                 52.5%
   Cells                         69,690                71,010
   Setup, SS, flow               +23.2 ps              +34.4 ps
   Hold, FF, flow                +7.7 ps               +7.9 ps
   Setup, SS, sign-off           +30.6 ps              +41.2 ps
   Hold, FF, sign-off            +7.5 ps               +7.0 ps
   SLVT share                    3.6%                  4.2%
   Hold buffers, share of area   2.36%                 2.76%
   Global-route overflow         0                     0
   Router violations             0                     0
   ============================  ====================  ====================

3 Outcome
=========

The top did not gain (top_r12 and top_r13). Tracing the overflowed
edges to their nets showed that lanes 0 and 3 connect mostly to logic
toward the band's centre, so a wider port row only lengthened their
wires along the band. The ports went back to the compact row in commit
60c20e2, and lane_r13 rebuilt the lane with it.

4 Not checked
=============

Only the slack and electrical groups of sign-off were run.
