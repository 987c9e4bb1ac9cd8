.. ==============================================================
.. top_r25.rst
.. Slot regions with their registers' logic
.. ==============================================================

================================================
Run top_r25: slot regions with their own logic
================================================

1 Purpose
=========

top_r23's regions held the slots' registers alone, and the placer kept
their logic out. Here each region also took every unnamed cell whose
loads, traced back through logic to the first register or port, are
all registers of that slot: 5,208 cells for slot 0 and 4,916 for
slot 1. The regions covered the slot's side from 40 um behind its outer
bank to the inner edge of its pin channels, and from 12 um below the
banks to the north core edge, at (292.9, 169.5) to (369.6, 209.5) um
and (449.6, 169.5) to (526.4, 209.5) um. The gap between the pairs and
the band's lower part were left free. The banks stood as in top_r23,
and the script was the form of commit ``99d22a0``'s ``regions.tcl``
before the overflow store's comparators were left free, not committed.
The build ran through global route at 5 threads on the lane of
lane_r13.

2 Results
=========

The slots now stood by their banks (slot 0's registers at x 297 to
343 um, slot 1's at 474 to 523 um), and the clock tree's repair ended
at +27.3 ps. The global route stopped with GRT-0116::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1675334        468536           27.97%             6 /  0 / 41411
   M4             1530504        574703           37.55%             6 /  0 / 43253
   M6              969934        361533           37.27%            14 /  0 / 32844
   Total          8841446       2154699           24.37%            26 / 12 / 123826

   [WARNING GRT-1285] 3586 nets must cross the edge of the area from (0.0, 0.0) to (405.8, 210.6) um,
   but at these settings the router counts 2747 tracks across it, so the route can't finish.

The wire length was 1,446,479 um. Each slot compares its request with
all 48 entries of the overflow store, so the comparators, whose loads
are the slot's registers, joined the slot's region, and the store's
groups and counts (1,920 bits) crossed the band's centre to reach the
far slot. top_r26 leaves the logic that the store feeds out of both
regions.
