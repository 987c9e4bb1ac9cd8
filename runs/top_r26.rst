.. ==============================================================
.. top_r26.rst
.. Slot regions, store comparators left free
.. ==============================================================

=================================================
Run top_r26: slot regions, store logic left free
=================================================

1 Purpose
=========

The run takes top_r25's regions and leaves out of them every unnamed
cell that the overflow store's registers feed, so that the comparators
can stand by the store. The regions then held 3,520 logic cells for
slot 0 and 1,655 for slot 1, besides their 1,348 and 1,339 registers.
It is the floorplan of commit ``99d22a0``, built through global route
at 5 threads on the lane of lane_r13.

2 Results
=========

The global route entered detailed routing with::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1675914        387057           23.10%             1 /  0 / 40
   M4             1530504        518163           33.86%             1 /  0 / 81
   M6              969934        311794           32.15%             1 /  0 / 26
   Total          8842026       1728148           19.54%             3 /  1 / 148

   [INFO GRT-9010] 414 gcell edges exceed the adjusted capacity by 502 tracks; all have free tracks.

The first route overflowed by 148 tracks. The overflow lines the east
and south edges of slot 1's region (x 500 to 550 um, y 150 to 210 um),
where the logic kept out of it stands and every net into it enters.
Setup after the repair at global route was -147.1 ps (from -573.2 ps),
hold +6.3 ps, and the wire length 1,141,425 um.

.. table:: Global route of the slot regions against top_r21

   ============================  ============  ============  ============
   Figure                        top_r21       top_r25       top_r26
   ============================  ============  ============  ============
   Overflow, first route         12            123,826       148
   Overflow into detailed route  7             stopped       502
   Setup at global route         +21.0 ps      not reached   -147.1 ps
   Wire length                   839,339 um    1,446,479 um  1,141,425 um
   ============================  ============  ============  ============

.. figure:: top_r26_congestion.png

   Global-route demand and overflowed gcell edges (red), top_r26.

3 Conclusion
============

The beat slots' tables are independent, but their pipelines are not:
both search the one overflow store every cycle, each forwards its new
entries to the other, and the read-out joins all four banks. Every
split of the slots lengthened those wires more than it shortened the
bank wires, so the bank row is kept whole. Commit ``ba3d4a6`` returns
to it, and top_r27 and top_r28 move the row instead.
