.. ==============================================================
.. top_r24.rst
.. Bank pairs apart without regions
.. ==============================================================

=========================================
Run top_r24: bank pairs apart, no regions
=========================================

1 Purpose
=========

The run places the counter banks as in top_r23, one pair a beat slot on
either side of the band's centre with the inner pin channels 80 um
apart, and leaves the placer free: commit ``99d22a0`` built with
``POST_MACRO_PLACE_TCL`` empty, from the floorplan through global route
at 5 threads, on the lane of lane_r13.

2 Results
=========

The global route entered detailed routing with::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1674819        271612           16.22%             1 /  0 /  6
   M4             1530504        407852           26.65%             1 /  0 /  5
   M6              969934        245477           25.31%             1 /  0 /  4
   Total          8840931       1279205           14.47%             3 /  0 / 15

   [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.

The first route overflowed by 15 tracks. The nine tracks lie in and
beside the gap between the pairs, at x 400 to 500 um and y 150 to
190 um, where the overflow store, the read-out, the row front end and
the buses to the lanes now meet. Setup after the repair at global route was +19.4 ps
(from -217.6 ps) and hold +10.1 ps. The slots did not follow their
banks: slot 1's registers stood at x 284 to 435 um (tenth to ninetieth
percentile), west of the centre, and slot 0's at 258 to 349 um, with
the store between x 332 and 466 um.

.. table:: Global route, top_r21 against top_r24

   ============================  ====================  ====================
   Figure                        top_r21               top_r24
   ============================  ====================  ====================
   Overflow, first route         12 tracks             15 tracks
   Overflow into detailed route  7 tracks              9 tracks
   Setup at global route         +21.0 ps              +19.4 ps
   Hold at global route          +10.5 ps              +10.1 ps
   Wire length                   839,339 um            861,859 um
   ============================  ====================  ====================

The overflow moved from the bank row into the gap, and grew.
