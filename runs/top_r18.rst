.. ==============================================================
.. top_r18.rst
.. Bank arrangement and density trials at global route
.. ==============================================================

=================================================
Run top_r18: bank arrangement and density trials
=================================================

1 Purpose
=========

Three changes to top_r17 were each built through global route, to judge
whether the counter's logic could be spread or given shorter wires:

* ``PLACE_DENSITY`` of 0.40 in place of 0.55;
* the banks as two facing pairs, bank 0 mirrored with its pins east and
  bank 1 with its pins west across a shared 16 um channel, then a 24 um
  gap and banks 2 and 3 likewise, so that each slot's pins meet in one
  channel;
* both together.

2 Results
=========

Each made the route worse, as listed below.

.. table:: First global route, total overflow

   ================================  ====================
   Build                             Overflowed tracks
   ================================  ====================
   top_r17                           2,046
   density 0.40                      3,716
   facing pairs                      10,323 (stopped, GRT-0116)
   facing pairs and density 0.40     9,257 (stopped, GRT-0116)
   ================================  ====================

A lower density spread the counter over more of the band and lengthened
the same crossings. With facing pairs the overflow moved into the gap
between the pairs (x 400 to 450 um), because the read-out reads all four
banks and its wires cross the gap. The bank row of top_r17 stays.
