.. ==============================================================
.. top_r19.rst
.. Global-route reserve and band straps
.. ==============================================================

==========================================
Run top_r19: route reserve and band straps
==========================================

1 Purpose
=========

top_r17's detailed routing ended with no violation on guides that
overflowed by 1,644 tracks, so the global route's stock reserve of a
quarter of every layer (the platform's ``fastroute.tcl``) is far more
than detailed routing needs here. The top now takes its own
``flow/aggregator/fastroute.tcl`` with a reserve of a tenth. Three
builds through GDS were made on top of that:

* the reserve alone;
* with the banks' pin channels widened from 10 to 16 um;
* with the band's extra M6 straps taken out, so that M6 runs at 5.4 um
  over the whole band. The extra pairs at 2.7 um over its upper part
  had been added in top_r11 for the drop at the banks; they take a
  seventh of M6, the only layer that crosses the banks horizontally.

2 Results
=========

.. table:: Overflow into detailed routing

   ================================  ==================  ===========
   Build                             Overflowed tracks   Where
   ================================  ==================  ===========
   top_r17 (reserve 0.25)            1,644               band centre
   reserve 0.10                      18                  x 350 to 500 um
   reserve 0.10, 16 um channels      10                  x 350 to 450 um
   reserve 0.10, M6 at 5.4 um        7                   north edge
   ================================  ==================  ===========

With the straps thinned, the seven edges left were all in the top gcell
row, at x 377 to 410 um, on the nets of the row ports, whose wires turn
along the north edge on M6 to reach free M5 tracks between the memory
grid's M5 straps over the banks. top_r20 spreads the ports.
