.. ==============================================================
.. top_r12.rst
.. Counter bank pairs split around the row ports
.. ==============================================================

===============================================
Run top_r12: bank pairs around the row ports
===============================================

1 Purpose
=========

Two changes from top_r11 were tried together, on the lane of lane_r12:

* the lanes' ports spread over 159 um of their north edge (lane_r12);
* the counter banks split into two pairs, banks 0 and 1 west and banks
  2 and 3 east of the row ports, with every pin edge facing the ports
  and a gap for the ports between the pairs. In the planned counter
  each beat slot owns one pair.

2 Results
=========

The global route got much worse, as listed below.

.. table:: Overflow into detailed routing

   ============================  ===========  ===========
   Figure                        top_r11      top_r12
   ============================  ===========  ===========
   Overflowed tracks             34           253
   Overflowed edges              33           240
   On M2 / M4 / M6, first route  9 / 22 / 4   62 / 229 / 30
   Router violations             0            0
   ============================  ===========  ===========

137 of the 240 edges lay at x 400 to 450 um and y 150 to 170 um, under
the gap between the pairs. With the present counter every bank takes
rows of both beat slots, so the counter's logic filled the gap from the
ports down to the buses, and everything that crosses the band's centre
had to pass it.

3 Decision
==========

The banks went back to one row, banks 0 and 1 west of banks 2 and 3,
and the row ports now carry tdata[63:0] west of the controls and
tdata[127:64] east of them, above their own banks. A split can be
judged again when the counter serves each slot from its own pair. The
port spread was judged in top_r13.

4 Not checked
=============

The layout was not finished, so no timing was read.
