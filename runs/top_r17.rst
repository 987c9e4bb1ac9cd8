.. ==============================================================
.. top_r17.rst
.. Per-slot counter on the top_r16 floorplan
.. ==============================================================

================================================
Run top_r17: per-slot counter, top_r16 floorplan
================================================

1 Purpose
=========

The first layout of the top with the per-slot pass-one counter (review
row R12, RTL at commit ``d89d9a5``), on the floorplan, grid and settings
of top_r16 and the lane of lane_r13, built through GDS at 5 threads.

2 Results
=========

The counter's new logic (two bank pairs of six ways a bucket, the
48-entry overflow store, the read-out that joins the two slots and the
planner's four deciders) fills the band between x 260 and 600 um, and
the global route overflowed at its centre::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1406977        280834           19.96%             3 /  0 / 451
   M4             1333717        408201           30.61%             2 /  0 / 893
   M6              756890        243792           32.21%             2 /  0 / 668
   Total          7494664       1330471           17.75%             7 /  5 / 2046

   [INFO GRT-9010] 1635 gcell edges exceed the adjusted capacity by 1644 tracks; all have free tracks.

Almost every overflowed edge is horizontal (1,181 of 1,252 in the map),
at x 350 to 450 um, over and under the bank row. Tracing the nets of the
overflowed edges to their first named register gave, in order, the
read-out's own nets (542), bank read data to other bank logic (373) and
to the read-out (359), the overflow store (397), the scatter bus (180)
and the lane links (170). Detailed routing ended with no violation, and
the flow's last setup figure was -64.5 ps at the slot-0 merge count.

.. figure:: top_r17_congestion.png

   Global-route demand and overflowed gcell edges (red), top_r17.

3 Next
======

The cause is the horizontal wiring of the counter across the bank row,
where only M6 crosses the banks. Runs top_r18 to top_r20 try the bank
arrangement, the placement density, the band's M6 straps, the global
route's reserve and the row ports' pitch.
