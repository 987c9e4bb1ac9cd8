.. ==============================================================
.. top_r13.rst
.. Spread lane ports and a lower placement density
.. ==============================================================

===================================================
Run top_r13: spread ports, placement density 0.45
===================================================

1 Purpose
=========

The banks stood in one row again, as in top_r11. The lanes kept their
spread ports (lane_r12), and the top's placement density went from 0.55
to 0.45, so that the logic packed at the band's centre would spread into
its empty thirds.

2 Results
=========

The overflow into detailed routing rose to 56 tracks on 55 edges
(top_r11: 34 on 33), with 17 on M2, 26 on M4 and 13 on M6 after the
first route, and the router left no violation. The placement picture
changed little: the counter and planner still formed one cloud at the
centre.

The nets on each overflowed edge were traced through buffers to the
units they join. Above lanes 0 to 2 most were the scatter router's and
the links' connections to lane 0 and lane 1, for example at x 300 to
350 um::

   u_scatter                                    23 nets
   u_lane0 + u_lane1 + u_link0 + u_link1        16 nets
   u_link0 + u_link1 + u_relay_west + u_scatter 13 nets

Lane 0's ports connect mostly to logic toward the centre, so a wider
port row only sent its wires further along the band. At the banks the
nets were the counter's, ingress's and planner's, at the west pin edges
of banks 1 to 3 and below their lower corners.

3 Decision
==========

The lanes' ports went back to the compact row (lane_r13, which is
lane_r11 again, byte for byte), and the placement density back to 0.55.

4 Not checked
=============

The layout was not finished, so no timing was read.
